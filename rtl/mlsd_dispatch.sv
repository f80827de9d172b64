// Sample dispatcher

module mlsd_dispatch
  import mlsd_pkg::*;
(
  input  logic                          clk_core,
  input  logic                          rst_ni,
  input  logic                          active_i,
  input  logic                          scan_en_i,
  input  logic [32*LANES-1:0]           smp_data_i,
  input  logic                          smp_valid_i,
  output logic                          smp_ready_o,
  input  logic                          win_sync_i,
  input  logic [LANES-1:0][ENGINES-1:0] eng_free_i,
  output logic                          lane_valid_o,
  output logic [32*LANES-1:0]           lane_data_o,
  output logic [2:0]                    lane_engine_o,
  output logic                          lane_first_o,
  output logic                          lane_last_o,
  output logic                          lane_restart_o,
  output logic                          lane_drop_o
);

  localparam logic [4:0] LAST_BEAT = 5'(BEATS_PER_WINDOW - 1);

  logic [4:0]         count_q;
  logic [ENGINES-1:0] turn_q;
  logic               ready_q;
  logic               started_q;
  logic               restart_pending_q;
  logic               bypass_q;

  logic               lane_valid_q;
  logic [2:0]         lane_engine_q;
  logic               lane_first_q;
  logic               lane_last_q;
  logic               lane_restart_q;
  logic               lane_drop_q;

  logic [ENGINES-1:0] free_all;
  logic [ENGINES-1:0] turn_following;
  logic [2:0]         turn_index;
  logic               free_turn;
  logic               free_following;
  logic               transfer;
  logic               sync;
  logic               at_start;
  logic               at_last;
  logic               first;
  logic               last;
  logic               drop;
  logic               ready_after_transfer;
  logic               ready_without_transfer;
  logic               ready_d;

  // Free engines in all lanes
  always_comb begin
    free_all = '1;
    for (int l = 0; l < LANES; l++) begin
      free_all = free_all & eng_free_i[l];
    end
  end

  assign turn_following = {turn_q[ENGINES-2:0], turn_q[ENGINES-1]};
  assign free_turn = |(free_all & turn_q);
  assign free_following = |(free_all & turn_following);

  always_comb begin
    turn_index = '0;
    for (int e = 0; e < ENGINES; e++) begin
      if (turn_q[e]) begin
        turn_index = 3'(e);
      end
    end
  end

  // Decode the beat
  assign transfer = smp_valid_i && ready_q;
  assign sync = win_sync_i && (ready_q || started_q);
  assign at_start = count_q == '0;
  assign at_last = count_q == LAST_BEAT;
  assign first = at_start || sync;
  assign last = at_last && !sync;
  assign drop = sync && !at_start;

  // Hold ready within a window and after a drop
  assign ready_after_transfer = !last || free_following;
  assign ready_without_transfer = !at_start || bypass_q || free_turn;
  assign ready_d = active_i && (transfer ? ready_after_transfer : ready_without_transfer);

  // Window state
  always_ff @(posedge clk_core) begin
    if (!rst_ni) begin
      count_q <= '0;
      turn_q <= ENGINES'(1);
      ready_q <= 1'b0;
      started_q <= 1'b0;
      restart_pending_q <= 1'b1;
      bypass_q <= 1'b0;
    end else begin
      ready_q <= ready_d;
      started_q <= started_q || ready_q;

      if (transfer) begin
        if (first) begin
          count_q <= 5'd1;
        end else if (at_last) begin
          count_q <= '0;
        end else begin
          count_q <= count_q + 5'd1;
        end
      end else if (sync) begin
        count_q <= '0;
      end

      if (transfer && last) begin
        turn_q <= turn_following;
      end

      if (transfer && first) begin
        restart_pending_q <= 1'b0;
      end else if (sync) begin
        restart_pending_q <= 1'b1;
      end

      if (transfer) begin
        bypass_q <= 1'b0;
      end else if (drop) begin
        bypass_q <= 1'b1;
      end
    end
  end

  // Lane control
  always_ff @(posedge clk_core) begin
    if (!rst_ni) begin
      lane_valid_q <= 1'b0;
      lane_engine_q <= '0;
      lane_first_q <= 1'b0;
      lane_last_q <= 1'b0;
      lane_restart_q <= 1'b0;
      lane_drop_q <= 1'b0;
    end else begin
      lane_valid_q <= transfer;
      lane_engine_q <= turn_index;
      lane_first_q <= transfer && first;
      lane_last_q <= transfer && last;
      lane_restart_q <= transfer && first && (restart_pending_q || sync);
      lane_drop_q <= drop;
    end
  end

  // Sample input registers
  for (genvar l = 0; l < LANES; l++) begin : g_sample
    logic        gated_clk;
    logic [31:0] data_q;

    mlsd_clock_gate u_gate (
      .clk_i     (clk_core),
      .en_i      (smp_valid_i || !rst_ni),
      .test_en_i (scan_en_i),
      .gclk_o    (gated_clk)
    );

    always_ff @(posedge gated_clk) begin
      if (!rst_ni) begin
        data_q <= '0;
      end else begin
        data_q <= smp_data_i[32*l +: 32];
      end
    end

    assign lane_data_o[32*l +: 32] = data_q;
  end

  assign smp_ready_o = ready_q;
  assign lane_valid_o = lane_valid_q;
  assign lane_engine_o = lane_engine_q;
  assign lane_first_o = lane_first_q;
  assign lane_last_o = lane_last_q;
  assign lane_restart_o = lane_restart_q;
  assign lane_drop_o = lane_drop_q;

  // Hold ready between beat 0 and beat 19
  always_ff @(posedge clk_core) begin
    if (rst_ni && active_i && ready_q && !ready_d) begin
      assert (!transfer ? at_start : last);
    end
  end

endmodule
