// Counters and statistics reads of the adaptation registers

module adapt_counts_check (
  input logic        clk_i,
  input logic        rst_ni,
  input logic        committed_i,
  input logic [3:0]  dropped_i,
  input logic [31:0] epochs,
  input logic [31:0] stat_drops,
  input logic        epochs_read,
  input logic        stat_drops_read,
  input logic        sum_read,
  input logic        count_read,
  input logic [63:0] selected_word,
  input logic [31:0] read_data
);

  logic [1:0]  cycles = 2'd0;
  logic        past_rst_n;
  logic        past2_rst_n;
  logic        past_committed;
  logic [3:0]  past2_dropped;
  logic [3:0]  past_dropped;
  logic [31:0] past_epochs;
  logic [31:0] past_stat_drops;
  logic [31:0] past2_dropped_count;
  logic        past_epochs_read;
  logic        past_stat_drops_read;
  logic        past_sum_read;
  logic        past_count_read;
  logic [63:0] past_selected_word;

  // Keep the last two cycles
  always_ff @(posedge clk_i) begin
    cycles <= cycles + {1'b0, cycles != 2'd3};
    past_rst_n <= rst_ni;
    past2_rst_n <= past_rst_n;
    past_committed <= committed_i;
    past_dropped <= dropped_i;
    past2_dropped <= past_dropped;
    past_epochs <= epochs;
    past_stat_drops <= stat_drops;
    past_epochs_read <= epochs_read;
    past_stat_drops_read <= stat_drops_read;
    past_sum_read <= sum_read;
    past_count_read <= count_read;
    past_selected_word <= selected_word;
  end

  assign past2_dropped_count = 32'(past2_dropped[0]) + 32'(past2_dropped[1]) + 32'(past2_dropped[2]) +
                               32'(past2_dropped[3]);

  // Count commits, modulo 2**32, or clear on reset
  always_comb begin
    if (cycles >= 2'd1) begin
      epochs_step: assert (epochs == (past_rst_n ? past_epochs + 32'(past_committed) : 32'd0));
    end
  end

  // Add the statistics dropped two cycles earlier, modulo 2**32, or clear on reset
  always_comb begin
    if (cycles >= 2'd2) begin
      stat_drops_step: assert (stat_drops ==
        (past_rst_n ? past_stat_drops + (past2_rst_n ? past2_dropped_count : 32'd0) : 32'd0));
    end
  end

  // Return all 32 bits of the count to a read
  always_comb begin
    if (cycles >= 2'd1 && past_epochs_read) begin
      epochs_read_data: assert (read_data == past_epochs);
    end
    if (cycles >= 2'd1 && past_stat_drops_read) begin
      stat_drops_read_data: assert (read_data == past_stat_drops);
    end
  end

  // Return each half of the fetched statistics word whole
  always_comb begin
    if (cycles >= 2'd1 && past_sum_read) begin
      sum_read_data: assert (read_data == past_selected_word[31:0]);
    end
    if (cycles >= 2'd1 && past_count_read) begin
      count_read_data: assert (read_data == past_selected_word[63:32]);
    end
  end

endmodule

bind mlsd_adapt_regs adapt_counts_check u_adapt_counts_check (
  .clk_i           (clk_i),
  .rst_ni          (rst_ni),
  .committed_i     (committed_i),
  .dropped_i       (dropped_i),
  .epochs          (epochs_q),
  .stat_drops      (stat_drops_q),
  .epochs_read     (rst_ni && finish && !reg_write_i && reg_addr_i == ADDR_EPOCHS),
  .stat_drops_read (rst_ni && finish && !reg_write_i && reg_addr_i == ADDR_STAT_DROPS),
  .sum_read        (rst_ni && finish && !reg_write_i && reg_addr_i == ADDR_STAT_SUM),
  .count_read      (rst_ni && finish && !reg_write_i && reg_addr_i == ADDR_STAT_COUNT),
  .selected_word   (words_i[64*sel_lane +: 64]),
  .read_data       (reg_rdata_o)
);
