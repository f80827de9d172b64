// Register copy of the lane tables

module mlsd_adapt_tables
  import mlsd_pkg::*;
(
  input  logic         clk_i,
  input  logic         rst_ni,
  input  logic         scan_en_i,
  input  logic         reg_we_i,
  input  logic [1:0]   reg_lane_i,
  input  logic [4:0]   reg_entry_i,
  input  logic [11:0]  reg_data_i,
  input  logic [3:0]   level_we_i,
  input  logic [15:0]  level_entry_i,
  input  logic [39:0]  level_i,
  input  logic [3:0]   coef_we_i,
  input  logic [47:0]  coef_i,
  output logic [639:0] levels_o,
  output logic [47:0]  coefs_o
);

  for (genvar l = 0; l < LANES; l++) begin : g_lane
    logic        clk_lane;
    logic        reg_lane_we;
    logic [9:0]  level_q [TABLE_ENTRIES];
    logic [11:0] coef_q;

    assign reg_lane_we = reg_we_i && reg_lane_i == 2'(l);

    // Open the lane's gate only for a write
    mlsd_clock_gate u_gate (
      .clk_i     (clk_i),
      .en_i      (reg_lane_we | level_we_i[l] | coef_we_i[l] | ~rst_ni),
      .test_en_i (scan_en_i),
      .gclk_o    (clk_lane)
    );

    for (genvar i = 0; i < TABLE_ENTRIES; i++) begin : g_entry
      always_ff @(posedge clk_lane) begin
        if (!rst_ni) begin
          level_q[i] <= NOMINAL_LEVEL[i % 4];
        end else if (level_we_i[l] && level_entry_i[4*l +: 4] == 4'(i)) begin
          level_q[i] <= level_i[10*l +: 10];
        end else if (reg_lane_we && reg_entry_i == 5'(i)) begin
          level_q[i] <= reg_data_i[9:0];
        end
      end

      assign levels_o[160*l + 10*i +: 10] = level_q[i];
    end

    always_ff @(posedge clk_lane) begin
      if (!rst_ni) begin
        coef_q <= '0;
      end else if (coef_we_i[l]) begin
        coef_q <= coef_i[12*l +: 12];
      end else if (reg_lane_we && reg_entry_i == 5'd16) begin
        coef_q <= reg_data_i;
      end
    end

    assign coefs_o[12*l +: 12] = coef_q;
  end

endmodule
