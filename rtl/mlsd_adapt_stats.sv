// Statistics memory of one lane

module mlsd_adapt_stats (
  input  logic        clk_i,
  input  logic        rst_ni,
  input  logic        scan_en_i,
  input  logic        st_valid_i,
  input  logic [7:0]  st_context_i,
  input  logic [9:0]  st_error_i,
  input  logic        drop_i,
  output logic        dropped_o,
  input  logic        seq_read_i,
  input  logic        seq_write_i,
  input  logic [7:0]  seq_addr_i,
  input  logic        fetch_i,
  input  logic [7:0]  fetch_addr_i,
  output logic        fetch_done_o,
  output logic        sweep_valid_o,
  output logic [63:0] word_o
);

  logic        mem_ce_q;
  logic        mem_we_q;
  logic        mem_add_q;
  logic [7:0]  mem_addr_q;
  logic [9:0]  error_q;
  logic        write_pending_q;
  logic        fetch_pending_q;
  logic        sweep_read1_q;
  logic        sweep_read2_q;
  logic        fetch_read1_q;
  logic        fetch_read2_q;
  logic        sweep_valid_q;
  logic        fetch_done_q;
  logic [63:0] word_q;

  logic        seq_busy;
  logic        take;
  logic        fetch_take;
  logic [63:0] rdata;
  logic [63:0] wdata;

  // Arbitrate the port in the order sequencer, write-back, statistic, register read
  // A statistic one cycle behind another would meet its write-back, so it is dropped and counted.
  // Lanes send at most one statistic every four cycles, so this never happens in operation.
  assign seq_busy   = seq_read_i | seq_write_i;
  assign take       = st_valid_i & ~drop_i & ~seq_busy & ~write_pending_q;
  assign fetch_take = fetch_pending_q & ~seq_busy & ~write_pending_q & ~take;
  assign dropped_o  = st_valid_i & ~take;

  always_ff @(posedge clk_i) begin
    if (!rst_ni) begin
      mem_ce_q        <= 1'b0;
      mem_we_q        <= 1'b0;
      mem_add_q       <= 1'b0;
      mem_addr_q      <= '0;
      write_pending_q <= 1'b0;
      fetch_pending_q <= 1'b0;
      sweep_read1_q   <= 1'b0;
      sweep_read2_q   <= 1'b0;
      fetch_read1_q   <= 1'b0;
      fetch_read2_q   <= 1'b0;
      sweep_valid_q   <= 1'b0;
      fetch_done_q    <= 1'b0;
    end else begin
      mem_ce_q        <= seq_busy | write_pending_q | take | fetch_take;
      mem_we_q        <= seq_write_i | write_pending_q;
      mem_add_q       <= write_pending_q;
      write_pending_q <= take;
      fetch_pending_q <= fetch_i | (fetch_pending_q & ~fetch_take);
      sweep_read1_q   <= seq_read_i;
      sweep_read2_q   <= sweep_read1_q;
      fetch_read1_q   <= fetch_take;
      fetch_read2_q   <= fetch_read1_q;
      sweep_valid_q   <= sweep_read2_q;
      fetch_done_q    <= fetch_read2_q;
      if (seq_busy) begin
        mem_addr_q <= seq_addr_i;
      end else if (take) begin
        mem_addr_q <= st_context_i;
      end else if (fetch_take) begin
        mem_addr_q <= fetch_addr_i;
      end
    end
  end

  always_ff @(posedge clk_i) begin
    if (take) begin
      error_q <= st_error_i;
    end
  end

  // Add in the read-data cycle and write back at the next edge
  logic [10:0] sum_low;
  logic [21:0] sum_high_up;
  logic [21:0] sum_high_down;
  logic [21:0] sum_high;
  logic [16:0] count_low;
  logic [15:0] count_high_up;
  logic [15:0] count_high;

  // Carry-select the upper bits to keep the read data on a short add
  assign sum_low       = {1'b0, rdata[9:0]} + {1'b0, error_q};
  assign sum_high_up   = rdata[31:10] + 22'd1;
  assign sum_high_down = rdata[31:10] - 22'd1;
  always_comb begin
    case ({error_q[9], sum_low[10]})
      2'b01:   sum_high = sum_high_up;
      2'b10:   sum_high = sum_high_down;
      default: sum_high = rdata[31:10];
    endcase
  end

  assign count_low     = {1'b0, rdata[47:32]} + 17'd1;
  assign count_high_up = rdata[63:48] + 16'd1;
  assign count_high    = count_low[16] ? count_high_up : rdata[63:48];

  assign wdata = mem_add_q ? {count_high, count_low[15:0], sum_high, sum_low[9:0]} : 64'd0;

  mlsd_sram_256x64 u_sram (
    .clk_i   (clk_i),
    .ce_i    (mem_ce_q),
    .we_i    (mem_we_q),
    .addr_i  (mem_addr_q),
    .wdata_i (wdata),
    .rdata_o (rdata)
  );

  // Capture sweep and register reads
  logic clk_word;

  mlsd_clock_gate u_word_gate (
    .clk_i     (clk_i),
    .en_i      (sweep_read2_q | fetch_read2_q | ~rst_ni),
    .test_en_i (scan_en_i),
    .gclk_o    (clk_word)
  );

  always_ff @(posedge clk_word) begin
    word_q <= rdata;
  end

  assign fetch_done_o  = fetch_done_q;
  assign sweep_valid_o = sweep_valid_q;
  assign word_o        = word_q;

endmodule
