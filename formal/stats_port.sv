// Sequencer access to the statistics port

module stats_port_check (
  input logic       clk_i,
  input logic       rst_ni,
  input logic       seq_read_o,
  input logic       seq_write_o,
  input logic       drop_o,
  input logic       clear,
  input logic       sweeping,
  input logic       quiet,
  input logic       dropping
);

  logic started = 1'b0;
  logic past_rst_n;
  logic past_drop;

  // Start from a reset cycle
  always_comb begin
    if (!started) begin
      first_cycle_in_reset: assume (!rst_ni);
    end
  end

  always_ff @(posedge clk_i) begin
    started <= 1'b1;
    past_rst_n <= rst_ni;
    past_drop <= drop_o;
  end

  // Drop statistics in the cycle before each sequencer access, so that no write-back is due
  always_comb begin
    if (started && (seq_read_o || seq_write_o)) begin
      drop_before_access: assert (!past_rst_n || past_drop);
    end
  end

  // Write only to clear after reset and in the sweep
  always_comb begin
    if (started && seq_write_o) begin
      write_in_clear_or_sweep: assert (clear || sweeping);
    end
  end

  // Strengthening invariant: statistics stay dropped from the end of an epoch through the sweep
  always_comb begin
    if (started && (quiet || sweeping)) begin
      dropping_before_sweep: assert (dropping);
    end
  end

endmodule

bind mlsd_adapt_control stats_port_check u_stats_port_check (
  .clk_i       (clk_i),
  .rst_ni      (rst_ni),
  .seq_read_o  (seq_read_o),
  .seq_write_o (seq_write_o),
  .drop_o      (drop_o),
  .clear       (clear_q),
  .sweeping    (state_q == SWEEP),
  .quiet       (state_q == QUIET),
  .dropping    (drop_q)
);
