// Adaptation partition

module mlsd_adapt
  import mlsd_pkg::*;
(
  input  logic        clk_core,
  input  logic        rst_core_ni,
  input  logic [3:0]  st_valid_i,
  input  logic [31:0] st_context_i,
  input  logic [39:0] st_error_i,
  output logic [3:0]  tbl_valid_o,
  output logic [3:0]  tbl_commit_o,
  output logic [4:0]  tbl_addr_o,
  output logic [11:0] tbl_data_o,
  input  logic [3:0]  tbl_busy_i,
  input  logic        cfg_adapt_en_i,
  input  logic [4:0]  cfg_epoch_i,
  input  logic        cfg_commit_i,
  input  logic        reg_req_i,
  input  logic        reg_write_i,
  input  logic [11:2] reg_addr_i,
  input  logic [31:0] reg_wdata_i,
  output logic        reg_ack_o,
  output logic [31:0] reg_rdata_o,
  output logic        stat_ready_o,
  output logic        adapt_busy_o,
  input  logic        scan_en_i,
  input  logic [3:0]  scan_in_i,
  output logic [3:0]  scan_out_o
);

  // Register the reset at the pin
  logic rst_n_q;

  always_ff @(posedge clk_core) begin
    rst_n_q <= rst_core_ni;
  end

  // Register the inputs
  logic [3:0]  st_valid_q;
  logic [31:0] st_context_q;
  logic [39:0] st_error_q;
  logic [3:0]  tbl_busy_q;
  logic        cfg_adapt_en_q;
  logic [4:0]  cfg_epoch_q;
  logic        cfg_commit_q;
  logic        reg_req_q;
  logic        reg_write_q;
  logic [9:0]  reg_addr_q;
  logic [13:0] reg_wdata_q;

  always_ff @(posedge clk_core) begin
    if (!rst_n_q) begin
      st_valid_q     <= '0;
      tbl_busy_q     <= '0;
      cfg_adapt_en_q <= 1'b0;
      cfg_epoch_q    <= '0;
      cfg_commit_q   <= 1'b0;
      reg_req_q      <= 1'b0;
    end else begin
      st_valid_q     <= st_valid_i;
      tbl_busy_q     <= tbl_busy_i;
      cfg_adapt_en_q <= cfg_adapt_en_i;
      cfg_epoch_q    <= cfg_epoch_i;
      cfg_commit_q   <= cfg_commit_i;
      reg_req_q      <= reg_req_i;
    end
  end

  always_ff @(posedge clk_core) begin
    st_context_q <= st_context_i;
    st_error_q   <= st_error_i;
    reg_write_q  <= reg_write_i;
    reg_addr_q   <= reg_addr_i;
    reg_wdata_q  <= reg_wdata_i[13:0];
  end

  // Sequence the clear and the updates
  logic       seq_read;
  logic       seq_write;
  logic [7:0] seq_addr;
  logic       drop;
  logic       update_active;
  logic       update_start;
  logic       writeout_start;
  logic       committed;
  logic       hold;
  logic       reg_active;
  logic [3:0] update_done;
  logic       landed;

  mlsd_adapt_control u_control (
    .clk_i            (clk_core),
    .rst_ni           (rst_n_q),
    .adapt_en_i       (cfg_adapt_en_q),
    .epoch_i          (cfg_epoch_q),
    .commit_i         (cfg_commit_q),
    .reg_active_i     (reg_active),
    .update_done_i    (update_done),
    .landed_i         (landed),
    .seq_read_o       (seq_read),
    .seq_write_o      (seq_write),
    .seq_addr_o       (seq_addr),
    .drop_o           (drop),
    .update_active_o  (update_active),
    .update_start_o   (update_start),
    .writeout_start_o (writeout_start),
    .committed_o      (committed),
    .hold_o           (hold),
    .stat_ready_o     (stat_ready_o),
    .adapt_busy_o     (adapt_busy_o)
  );

  // Accumulate and derive per lane
  logic [3:0]   dropped;
  logic [3:0]   fetch;
  logic [7:0]   fetch_addr;
  logic [3:0]   fetch_done;
  logic [3:0]   sweep_valid;
  logic [255:0] words;
  logic [639:0] levels;
  logic [47:0]  coefs;
  logic [3:0]   level_we;
  logic [15:0]  level_entry;
  logic [39:0]  level;
  logic [3:0]   coef_we;
  logic [47:0]  coef;

  for (genvar l = 0; l < LANES; l++) begin : g_lane
    mlsd_adapt_stats u_stats (
      .clk_i         (clk_core),
      .rst_ni        (rst_n_q),
      .scan_en_i     (scan_en_i),
      .st_valid_i    (st_valid_q[l]),
      .st_context_i  (st_context_q[8*l +: 8]),
      .st_error_i    (st_error_q[10*l +: 10]),
      .drop_i        (drop),
      .dropped_o     (dropped[l]),
      .seq_read_i    (seq_read),
      .seq_write_i   (seq_write),
      .seq_addr_i    (seq_addr),
      .fetch_i       (fetch[l]),
      .fetch_addr_i  (fetch_addr),
      .fetch_done_o  (fetch_done[l]),
      .sweep_valid_o (sweep_valid[l]),
      .word_o        (words[64*l +: 64])
    );

    mlsd_adapt_update u_update (
      .clk_i         (clk_core),
      .rst_ni        (rst_n_q),
      .scan_en_i     (scan_en_i),
      .active_i      (update_active),
      .start_i       (update_start),
      .word_valid_i  (sweep_valid[l]),
      .word_i        (words[64*l +: 64]),
      .levels_i      (levels[160*l +: 160]),
      .coef_i        (coefs[12*l +: 12]),
      .level_we_o    (level_we[l]),
      .level_entry_o (level_entry[4*l +: 4]),
      .level_o       (level[10*l +: 10]),
      .coef_we_o     (coef_we[l]),
      .coef_o        (coef[12*l +: 12]),
      .done_o        (update_done[l])
    );
  end

  // Hold the register copy of the tables
  logic        table_we;
  logic [1:0]  table_lane;
  logic [4:0]  table_entry;
  logic [11:0] table_data;

  mlsd_adapt_tables u_tables (
    .clk_i         (clk_core),
    .rst_ni        (rst_n_q),
    .scan_en_i     (scan_en_i),
    .reg_we_i      (table_we),
    .reg_lane_i    (table_lane),
    .reg_entry_i   (table_entry),
    .reg_data_i    (table_data),
    .level_we_i    (level_we),
    .level_entry_i (level_entry),
    .level_i       (level),
    .coef_we_i     (coef_we),
    .coef_i        (coef),
    .levels_o      (levels),
    .coefs_o       (coefs)
  );

  // Drive the table bus
  mlsd_adapt_writeout u_writeout (
    .clk_i        (clk_core),
    .rst_ni       (rst_n_q),
    .start_i      (writeout_start),
    .busy_i       (tbl_busy_q),
    .levels_i     (levels),
    .coefs_i      (coefs),
    .tbl_valid_o  (tbl_valid_o),
    .tbl_commit_o (tbl_commit_o),
    .tbl_addr_o   (tbl_addr_o),
    .tbl_data_o   (tbl_data_o),
    .landed_o     (landed)
  );

  // Serve the register bus
  mlsd_adapt_regs u_regs (
    .clk_i         (clk_core),
    .rst_ni        (rst_n_q),
    .reg_req_i     (reg_req_q),
    .reg_write_i   (reg_write_q),
    .reg_addr_i    (reg_addr_q),
    .reg_wdata_i   (reg_wdata_q),
    .reg_ack_o     (reg_ack_o),
    .reg_rdata_o   (reg_rdata_o),
    .hold_i        (hold),
    .active_o      (reg_active),
    .committed_i   (committed),
    .dropped_i     (dropped),
    .levels_i      (levels),
    .coefs_i       (coefs),
    .table_we_o    (table_we),
    .table_lane_o  (table_lane),
    .table_entry_o (table_entry),
    .table_data_o  (table_data),
    .fetch_o       (fetch),
    .fetch_addr_o  (fetch_addr),
    .fetch_done_i  (fetch_done),
    .words_i       (words)
  );

  // Tie off the scan chains until they are stitched
  assign scan_out_o = '0;

  // Drop write bits that no register has
  logic unused_inputs;
  assign unused_inputs = ^{scan_in_i, reg_wdata_i[31:14]};

endmodule
