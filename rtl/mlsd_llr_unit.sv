// Soft output of one symbol

module mlsd_llr_unit (
  input  logic            clk_i,
  input  logic            rst_ni,
  input  logic            scan_en_i,
  input  logic            valid_i,
  input  logic            first_i,
  input  logic            last_i,
  input  logic            restart_i,
  input  logic            bank_i,
  input  logic [3:0][9:0] alpha_i,
  input  logic [3:0][9:0] beta_i,
  output logic [11:0]     llr_o,
  output logic            valid_o,
  output logic            first_o,
  output logic            last_o,
  output logic            restart_o,
  output logic            bank_o
);

  logic            sum_clk;
  logic            minimum_clk;
  logic [3:0][9:0] sum_q;
  logic            sum_valid_q;
  logic            sum_first_q;
  logic            sum_last_q;
  logic            sum_restart_q;
  logic            sum_bank_q;
  logic [9:0]      msb_one_q;
  logic [9:0]      msb_zero_q;
  logic [9:0]      lsb_one_q;
  logic [9:0]      lsb_zero_q;
  logic            minimum_valid_q;
  logic            minimum_first_q;
  logic            minimum_last_q;
  logic            minimum_restart_q;
  logic            minimum_bank_q;

  // Return the smaller of two metrics modulo 1024
  function automatic logic [9:0] minmod(input logic [9:0] a, input logic [9:0] b);
    return ((b - a) >= 10'd512) ? b : a;
  endfunction

  // Return a 10-bit difference saturated to 6 bits
  function automatic logic [5:0] saturate(input logic [9:0] value);
    if (!value[9] && value[8:5] != 4'b0000) begin
      return 6'sd31;
    end else if (value[9] && value[8:5] != 4'b1111) begin
      return -6'sd32;
    end else begin
      return value[5:0];
    end
  endfunction

  // Add forward and backward metrics
  mlsd_clock_gate u_sum_gate (
    .clk_i     (clk_i),
    .en_i      (valid_i | !rst_ni),
    .test_en_i (scan_en_i),
    .gclk_o    (sum_clk)
  );

  always_ff @(posedge sum_clk) begin
    for (int s = 0; s < 4; s++) begin
      sum_q[s] <= alpha_i[s] + beta_i[s];
    end
  end

  always_ff @(posedge clk_i) begin
    if (!rst_ni) begin
      sum_valid_q <= 1'b0;
      sum_first_q <= 1'b0;
      sum_last_q <= 1'b0;
      sum_restart_q <= 1'b0;
      sum_bank_q <= 1'b0;
    end else begin
      sum_valid_q <= valid_i;
      sum_first_q <= valid_i & first_i;
      sum_last_q <= valid_i & last_i;
      sum_restart_q <= valid_i & first_i & restart_i;
      sum_bank_q <= bank_i;
    end
  end

  // Take the least sum of each bit value
  mlsd_clock_gate u_minimum_gate (
    .clk_i     (clk_i),
    .en_i      (sum_valid_q | !rst_ni),
    .test_en_i (scan_en_i),
    .gclk_o    (minimum_clk)
  );

  always_ff @(posedge minimum_clk) begin
    msb_one_q <= minmod(sum_q[2], sum_q[3]);
    msb_zero_q <= minmod(sum_q[0], sum_q[1]);
    lsb_one_q <= minmod(sum_q[1], sum_q[2]);
    lsb_zero_q <= minmod(sum_q[0], sum_q[3]);
  end

  always_ff @(posedge clk_i) begin
    if (!rst_ni) begin
      minimum_valid_q <= 1'b0;
      minimum_first_q <= 1'b0;
      minimum_last_q <= 1'b0;
      minimum_restart_q <= 1'b0;
      minimum_bank_q <= 1'b0;
    end else begin
      minimum_valid_q <= sum_valid_q;
      minimum_first_q <= sum_first_q;
      minimum_last_q <= sum_last_q;
      minimum_restart_q <= sum_restart_q;
      minimum_bank_q <= sum_bank_q;
    end
  end

  // Subtract and saturate
  always_ff @(posedge clk_i) begin
    if (!rst_ni) begin
      llr_o <= '0;
      valid_o <= 1'b0;
      first_o <= 1'b0;
      last_o <= 1'b0;
      restart_o <= 1'b0;
      bank_o <= 1'b0;
    end else begin
      if (minimum_valid_q) begin
        llr_o <= {saturate(msb_one_q - msb_zero_q), saturate(lsb_one_q - lsb_zero_q)};
      end
      valid_o <= minimum_valid_q;
      first_o <= minimum_first_q;
      last_o <= minimum_last_q;
      restart_o <= minimum_restart_q;
      bank_o <= minimum_bank_q;
    end
  end

endmodule
