// Window counters of the top

module reg_counts_check (
  input logic        clk_core,
  input logic        rst_ni,
  input logic        window_done_i,
  input logic        window_drop_i,
  input logic [31:0] windows,
  input logic [31:0] drops,
  input logic        windows_read,
  input logic        drops_read,
  input logic [31:0] read_data
);

  logic        checking = 1'b0;
  logic        past_rst_n;
  logic        past_done;
  logic        past_drop;
  logic [31:0] past_windows;
  logic [31:0] past_drops;
  logic        past_windows_read;
  logic        past_drops_read;

  // Keep the last cycle
  always_ff @(posedge clk_core) begin
    checking <= 1'b1;
    past_rst_n <= rst_ni;
    past_done <= window_done_i;
    past_drop <= window_drop_i;
    past_windows <= windows;
    past_drops <= drops;
    past_windows_read <= windows_read;
    past_drops_read <= drops_read;
  end

  // Step each count by its strobe, modulo 2**32, or clear it on reset
  always_comb begin
    if (checking) begin
      windows_step: assert (windows == (past_rst_n ? past_windows + 32'(past_done) : 32'd0));
      drops_step: assert (drops == (past_rst_n ? past_drops + 32'(past_drop) : 32'd0));
    end
  end

  // Return all 32 bits of the count to a read
  always_comb begin
    if (checking && past_windows_read) begin
      windows_read_data: assert (read_data == past_windows);
    end
    if (checking && past_drops_read) begin
      drops_read_data: assert (read_data == past_drops);
    end
  end

endmodule

bind mlsd_reg reg_counts_check u_reg_counts_check (
  .clk_core      (clk_core),
  .rst_ni        (rst_ni),
  .window_done_i (window_done_i),
  .window_drop_i (window_drop_i),
  .windows       (windows_q),
  .drops         (drops_q),
  .windows_read  (link && local_access && address == ADDR_WINDOWS),
  .drops_read    (link && local_access && address == ADDR_DROPS),
  .read_data     (cross_rdata_o)
);
