// Crosstalk canceller

module mlsd_canceller (
  input  logic            clk_i,
  input  logic [3:0][7:0] sample_i,
  input  logic [3:0][5:0] west_estimate_i,
  input  logic [3:0][5:0] east_estimate_i,
  input  logic [5:0]      west_coef_i,
  input  logic [5:0]      east_coef_i,
  output logic [3:0][9:0] cancelled_o
);

  logic signed [5:0] west_coef;
  logic signed [5:0] east_coef;

  assign west_coef = west_coef_i;
  assign east_coef = east_coef_i;

  for (genvar j = 0; j < 4; j++) begin : g_sample
    logic signed [5:0]  west_estimate;
    logic signed [5:0]  east_estimate;
    logic signed [11:0] west_product;
    logic signed [11:0] east_product;
    logic signed [12:0] sum;
    logic signed [9:0]  crosstalk_q;
    logic signed [7:0]  sample_q;

    assign west_estimate = west_estimate_i[j];
    assign east_estimate = east_estimate_i[j];

    // Weigh the neighbors' estimates
    assign west_product = west_coef * west_estimate;
    assign east_product = east_coef * east_estimate;
    assign sum = west_product + east_product;

    // Register the products with the own sample
    always_ff @(posedge clk_i) begin
      crosstalk_q <= 10'(sum >>> 3);
      sample_q <= sample_i[j];
    end

    // Subtract
    assign cancelled_o[j] = 10'(sample_q) - crosstalk_q;
  end

endmodule
