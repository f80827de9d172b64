// Lockstep status bits of the top

module reg_lockstep_check (
  input logic       clk_core,
  input logic       rst_ni,
  input logic       lockstep_error_i,
  input logic [3:1] lockstep_lanes_i,
  input logic       clear,
  input logic       error_bit,
  input logic [3:1] lane_bits
);

  logic       checking = 1'b0;
  logic       past_rst_n;
  logic       past_clear;
  logic       past_error;
  logic [3:1] past_lanes;
  logic       past_error_bit;
  logic [3:1] past_lane_bits;

  // Keep the last cycle
  always_ff @(posedge clk_core) begin
    checking <= 1'b1;
    past_rst_n <= rst_ni;
    past_clear <= clear;
    past_error <= lockstep_error_i;
    past_lanes <= lockstep_lanes_i;
    past_error_bit <= error_bit;
    past_lane_bits <= lane_bits;
  end

  // Clear on reset
  always_comb begin
    if (checking && !past_rst_n) begin
      lockstep_err_reset: assert (!error_bit);
      lockstep_lane_reset: assert (lane_bits == 3'b000);
    end
  end

  // Set a bit that is set in the cycle of a clear
  always_comb begin
    if (checking && past_rst_n && past_clear) begin
      lockstep_err_set_wins: assert (error_bit || !past_error);
      lockstep_lane_set_wins: assert ((lane_bits & past_lanes) == past_lanes);
    end
  end

  // Clear every other bit on a clear
  always_comb begin
    if (checking && past_rst_n && past_clear) begin
      lockstep_err_cleared: assert (!error_bit || past_error);
      lockstep_lane_cleared: assert ((lane_bits & ~past_lanes) == 3'b000);
    end
  end

  // Set or hold without a clear
  always_comb begin
    if (checking && past_rst_n && !past_clear) begin
      lockstep_err_step: assert (error_bit == (past_error_bit || past_error));
      lockstep_lane_step: assert (lane_bits == (past_lane_bits | past_lanes));
    end
  end

endmodule

bind mlsd_reg reg_lockstep_check u_reg_lockstep_check (
  .clk_core         (clk_core),
  .rst_ni           (rst_ni),
  .lockstep_error_i (lockstep_error_i),
  .lockstep_lanes_i (lockstep_lanes_i),
  .clear            (local_write && address == ADDR_STATUS && cross_wdata_i[0]),
  .error_bit        (lockstep_q),
  .lane_bits        (lockstep_lane_q)
);
