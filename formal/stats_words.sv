// Read-modify-write of the statistics words

module stats_words_check (
  input logic        clk_i,
  input logic        rst_ni,
  input logic        st_valid_i,
  input logic [7:0]  st_context_i,
  input logic [9:0]  st_error_i,
  input logic        dropped_o,
  input logic        seq_read_i,
  input logic        seq_write_i,
  input logic [7:0]  seq_addr_i,
  input logic        mem_ce,
  input logic        mem_we,
  input logic [7:0]  mem_addr,
  input logic [63:0] mem_wdata,
  input logic [63:0] old_word,
  output logic [7:0] watched,
  input logic [63:0] watched_word
);

  logic [1:0]  cycles = 2'd0;
  logic        accepted;
  logic        taken_q;
  logic [7:0]  taken_context_q;
  logic [9:0]  taken_error_q;
  logic        update_q;
  logic [7:0]  update_context_q;
  logic [9:0]  update_error_q;
  logic        zeroed_q;
  logic [7:0]  zeroed_addr_q;
  logic        writing;
  logic [31:0] new_sum;
  logic [31:0] new_count;
  logic [7:0]  watched_q;
  logic        watched_written_q;
  logic [63:0] watched_word_q;

  // Follow each accepted statistic to its write-back
  assign accepted = rst_ni && st_valid_i && !dropped_o;

  always_ff @(posedge clk_i) begin
    cycles <= cycles + {1'b0, cycles != 2'd3};
    taken_q <= accepted;
    taken_context_q <= st_context_i;
    taken_error_q <= st_error_i;
    update_q <= rst_ni && taken_q;
    update_context_q <= taken_context_q;
    update_error_q <= taken_error_q;
    zeroed_q <= rst_ni && seq_write_i;
    zeroed_addr_q <= seq_addr_i;
  end

  // Keep the port free in the cycle after an accepted statistic
  // The sequencer does so, and the proof of the whole partition checks this as an assertion.
  always_comb begin
    if (cycles >= 2'd1) begin
      sequencer_quiet: assume (!(taken_q && (seq_read_i || seq_write_i)));
    end
  end

  assign writing = mem_ce && mem_we;
  assign new_sum = old_word[31:0] + {{22{update_error_q[9]}}, update_error_q};
  assign new_count = old_word[63:32] + 32'd1;

  // Write back the old word plus the statistic, modulo 2**32 in each half
  always_comb begin
    if (cycles >= 2'd2 && update_q) begin
      update_written: assert (writing && mem_addr == update_context_q);
      sum_step: assert (mem_wdata[31:0] == new_sum);
      count_step: assert (mem_wdata[63:32] == new_count);
    end
  end

  // Write zero for the sequencer's writes
  always_comb begin
    if (cycles >= 2'd2 && zeroed_q) begin
      zero_written: assert (writing && mem_addr == zeroed_addr_q && mem_wdata == 64'd0);
    end
  end

  // Write nothing else
  always_comb begin
    if (cycles >= 2'd2 && writing) begin
      no_other_write: assert (update_q || zeroed_q);
    end
  end

  // Keep each word that is not written
  // The watched address is never loaded, so it is a free constant and the check covers every word.
  always_ff @(posedge clk_i) begin
    watched_q <= watched_q;
    watched_written_q <= writing && mem_addr == watched_q;
    watched_word_q <= watched_word;
  end

  assign watched = watched_q;

  always_comb begin
    if (cycles >= 2'd1 && !watched_written_q) begin
      word_kept: assert (watched_word == watched_word_q);
    end
  end

endmodule

bind mlsd_adapt_stats stats_words_check u_stats_words_check (
  .clk_i        (clk_i),
  .rst_ni       (rst_ni),
  .st_valid_i   (st_valid_i),
  .st_context_i (st_context_i),
  .st_error_i   (st_error_i),
  .dropped_o    (dropped_o),
  .seq_read_i   (seq_read_i),
  .seq_write_i  (seq_write_i),
  .seq_addr_i   (seq_addr_i),
  .mem_ce       (u_sram.ce_i),
  .mem_we       (u_sram.we_i),
  .mem_addr     (u_sram.addr_i),
  .mem_wdata    (u_sram.wdata_i),
  .old_word     (u_sram.u_macro.mem[u_sram.addr_i]),
  .watched      (),
  .watched_word (u_sram.u_macro.mem[u_stats_words_check.watched])
);
