// Lockstep error and lane bits of the top

module slice_lockstep_check (
  input logic        clk_core,
  input logic        rst_ni,
  input logic        lockstep_error,
  input logic [3:1]  lockstep_lanes,
  input logic        error_bit,
  input logic [3:1]  lane_bits,
  input logic        status_read,
  input logic [31:0] read_data
);

  logic started = 1'b0;
  logic past_status_read;

  // Start from a reset cycle
  always_comb begin
    if (!started) begin
      first_cycle_in_reset: assume (!rst_ni);
    end
  end

  // Note the reads made after the first reset cycle, since the state in that cycle is arbitrary
  always_ff @(posedge clk_core) begin
    started <= 1'b1;
    past_status_read <= started && status_read;
  end

  // Raise the merge's error output exactly with some lane output
  // This also makes the invariant below inductive at depth 1.
  always_comb begin
    if (started) begin
      merge_error_with_lane: assert (lockstep_error == |lockstep_lanes);
    end
  end

  // Hold LOCKSTEP_ERR exactly while some bit of LOCKSTEP_LANE is set
  always_comb begin
    if (started) begin
      error_with_lane: assert (error_bit == |lane_bits);
    end
  end

  // Return the same relation in every read of STATUS
  always_comb begin
    if (started && past_status_read) begin
      status_read_error_with_lane: assert (read_data[0] == |read_data[6:4]);
    end
  end

endmodule

bind mlsd_slice slice_lockstep_check u_slice_lockstep_check (
  .clk_core       (clk_core),
  .rst_ni         (core_rst_n),
  .lockstep_error (lockstep_error),
  .lockstep_lanes (lockstep_lanes),
  .error_bit      (u_reg.lockstep_q),
  .lane_bits      (u_reg.lockstep_lane_q),
  .status_read    (u_reg.local_access && u_reg.address == mlsd_reg_pkg::ADDR_STATUS),
  .read_data      (cross_rdata)
);
