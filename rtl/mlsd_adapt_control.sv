// Clear, epoch and update sequencing

module mlsd_adapt_control (
  input  logic       clk_i,
  input  logic       rst_ni,
  input  logic       adapt_en_i,
  input  logic [4:0] epoch_i,
  input  logic       commit_i,
  input  logic       reg_active_i,
  input  logic [3:0] update_done_i,
  input  logic       landed_i,
  output logic       seq_read_o,
  output logic       seq_write_o,
  output logic [7:0] seq_addr_o,
  output logic       drop_o,
  output logic       update_active_o,
  output logic       update_start_o,
  output logic       writeout_start_o,
  output logic       committed_o,
  output logic       hold_o,
  output logic       stat_ready_o,
  output logic       adapt_busy_o
);

  typedef enum logic [2:0] {
    IDLE,
    QUIET,
    SWEEP,
    DERIVE,
    WRITE,
    MANUAL
  } state_e;

  state_e      state_q;
  state_e      state_d;
  logic        clear_q;
  logic [7:0]  clear_addr_q;
  logic        stat_ready_q;
  logic [20:0] limit_q;
  logic [20:0] timer_q;
  logic        drop_q;
  logic        commit_pending_q;
  logic [1:0]  quiet_q;
  logic [8:0]  sweep_q;
  logic        adapt_busy_q;

  logic        counting;
  logic        expire;
  logic        manual_start;
  logic        derive_done;
  logic [4:0]  exponent;

  // Clear every word once after reset
  always_ff @(posedge clk_i) begin
    if (!rst_ni) begin
      clear_q      <= 1'b1;
      clear_addr_q <= '0;
      stat_ready_q <= 1'b0;
    end else if (clear_q) begin
      clear_addr_q <= clear_addr_q + 8'd1;
      if (clear_addr_q == 8'd255) begin
        clear_q      <= 1'b0;
        stat_ready_q <= 1'b1;
      end
    end
  end

  // Clamp the epoch exponent to 10..20
  always_comb begin
    if (epoch_i < 5'd10) begin
      exponent = 5'd10;
    end else if (epoch_i > 5'd20) begin
      exponent = 5'd20;
    end else begin
      exponent = epoch_i;
    end
  end

  // Time the epoch from the last commit, the end of the clear or ADAPT_EN rising
  assign counting = adapt_en_i && stat_ready_q && !drop_q && (state_q == IDLE || state_q == MANUAL);
  assign expire   = counting && timer_q >= limit_q;

  always_ff @(posedge clk_i) begin
    if (!rst_ni) begin
      limit_q <= '0;
      timer_q <= '0;
    end else begin
      limit_q <= (21'd1 << exponent) - 21'd1;
      if (!adapt_en_i || landed_i) begin
        timer_q <= '0;
      end else if (counting) begin
        timer_q <= timer_q + 21'd1;
      end
    end
  end

  // Step through quiet, sweep, derivation and write-out
  assign manual_start = state_q == IDLE && !expire && commit_pending_q && !reg_active_i;
  assign derive_done  = &update_done_i;

  always_comb begin
    state_d = state_q;
    case (state_q)
      IDLE: begin
        if (expire) begin
          state_d = QUIET;
        end else if (manual_start) begin
          state_d = MANUAL;
        end
      end
      // Let the last statistic write back and a register read finish before the sweep takes the ports
      QUIET: begin
        if (quiet_q == 2'd3 && !reg_active_i) begin
          state_d = SWEEP;
        end
      end
      SWEEP: begin
        if (sweep_q == 9'd511) begin
          state_d = DERIVE;
        end
      end
      DERIVE: begin
        if (derive_done) begin
          state_d = WRITE;
        end
      end
      WRITE: begin
        if (landed_i) begin
          state_d = IDLE;
        end
      end
      default: begin
        if (landed_i) begin
          state_d = (drop_q || expire) ? QUIET : IDLE;
        end
      end
    endcase
  end

  always_ff @(posedge clk_i) begin
    if (!rst_ni) begin
      state_q          <= IDLE;
      drop_q           <= 1'b0;
      commit_pending_q <= 1'b0;
      quiet_q          <= '0;
      sweep_q          <= '0;
      adapt_busy_q     <= 1'b0;
    end else begin
      state_q          <= state_d;
      adapt_busy_q     <= state_d != IDLE;
      commit_pending_q <= commit_i | (commit_pending_q & ~manual_start);
      if (expire) begin
        drop_q <= 1'b1;
      end else if (state_q == WRITE && landed_i) begin
        drop_q <= 1'b0;
      end
      if (state_q == QUIET) begin
        quiet_q <= quiet_q + {1'b0, quiet_q != 2'd3};
      end else begin
        quiet_q <= '0;
      end
      if (state_q == SWEEP) begin
        sweep_q <= sweep_q + 9'd1;
      end else begin
        sweep_q <= '0;
      end
    end
  end

  // Clear with zeros, sweep with a read and a clear of each word
  assign seq_read_o  = state_q == SWEEP && !sweep_q[0];
  assign seq_write_o = clear_q || (state_q == SWEEP && sweep_q[0]);
  assign seq_addr_o  = clear_q ? clear_addr_q : sweep_q[8:1];

  assign drop_o           = clear_q | drop_q;
  assign update_active_o  = state_q == SWEEP || state_q == DERIVE;
  assign update_start_o   = state_q == SWEEP && sweep_q == 9'd0;
  assign writeout_start_o = manual_start || (state_q == DERIVE && derive_done);
  assign committed_o      = landed_i;
  assign hold_o           = state_q != IDLE || commit_pending_q;
  assign stat_ready_o     = stat_ready_q;
  assign adapt_busy_o     = adapt_busy_q;

endmodule
