// Lane partition

module mlsd_lane #(
  parameter int ENGINES = mlsd_pkg::ENGINES
) (
  input  logic                    clk_core,
  input  logic                    rst_core_ni,
  input  logic                    smp_valid_i,
  input  logic [31:0]             smp_data_i,
  input  logic [2:0]              smp_engine_i,
  input  logic                    smp_first_i,
  input  logic                    smp_last_i,
  input  logic                    smp_restart_i,
  input  logic                    smp_drop_i,
  output logic [ENGINES-1:0]      eng_free_o,
  output logic [23:0]             xt_west_o,
  output logic [23:0]             xt_east_o,
  input  logic [23:0]             xt_west_i,
  input  logic [23:0]             xt_east_i,
  output logic [12*ENGINES-1:0]   llr_data_o,
  output logic [ENGINES-1:0]      llr_valid_o,
  output logic [ENGINES-1:0]      llr_first_o,
  output logic [ENGINES-1:0]      llr_last_o,
  output logic [ENGINES-1:0]      llr_restart_o,
  output logic                    st_valid_o,
  output logic [7:0]              st_context_o,
  output logic [9:0]              st_error_o,
  input  logic                    tbl_valid_i,
  input  logic [4:0]              tbl_addr_i,
  input  logic [11:0]             tbl_data_i,
  input  logic                    tbl_commit_i,
  output logic                    tbl_busy_o,
  input  logic                    cfg_stat_en_i,
  input  logic [7:0]              cfg_decim_i,
  input  logic                    scan_en_i,
  // The flow stitches the chains, so the inputs have no load in RTL
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [7:0]              scan_in_i,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic [7:0]              scan_out_o
);

  logic                          rst_n;

  logic                          current_bank;
  logic [1:0][15:0][9:0]         levels;
  logic [1:0][5:0]               west_coef;
  logic [1:0][5:0]               east_coef;

  logic                          window_open;
  logic                          window_drop;
  logic                          window_drop_bank;
  logic [ENGINES-1:0]            engine_busy;
  logic                          estimate_valid;
  logic                          estimate_first;
  logic                          estimate_bank;
  logic [3:0][1:0]               estimate_decision;
  logic [3:0][5:0]               west_estimate;
  logic [3:0][5:0]               east_estimate;
  logic                          beat_valid;
  logic                          beat_drop;
  logic [2:0]                    beat_engine;
  logic                          beat_first;
  logic                          beat_last;
  logic                          beat_restart;
  logic                          beat_bank;
  logic [3:0][9:0]               beat_data;

  logic [ENGINES-1:0]            engine_ready;
  logic [ENGINES-1:0][11:0]      engine_llr;
  logic [ENGINES-1:0]            engine_valid;
  logic [ENGINES-1:0]            engine_first;
  logic [ENGINES-1:0]            engine_last;
  logic [ENGINES-1:0]            engine_restart;
  logic [ENGINES-1:0]            engine_bank;

  // Register the reset at the pin
  always_ff @(posedge clk_core) begin
    rst_n <= rst_core_ni;
  end

  // Front end
  mlsd_lane_front #(
    .ENGINES (ENGINES)
  ) u_front (
    .clk_i               (clk_core),
    .rst_ni              (rst_n),
    .smp_valid_i         (smp_valid_i),
    .smp_data_i          (smp_data_i),
    .smp_engine_i        (smp_engine_i),
    .smp_first_i         (smp_first_i),
    .smp_last_i          (smp_last_i),
    .smp_restart_i       (smp_restart_i),
    .smp_drop_i          (smp_drop_i),
    .xt_west_o           (xt_west_o),
    .xt_east_o           (xt_east_o),
    .xt_west_i           (xt_west_i),
    .xt_east_i           (xt_east_i),
    .current_bank_i      (current_bank),
    .west_coef_i         (west_coef),
    .east_coef_i         (east_coef),
    .window_open_o       (window_open),
    .window_drop_o       (window_drop),
    .window_drop_bank_o  (window_drop_bank),
    .engine_busy_o       (engine_busy),
    .estimate_valid_o    (estimate_valid),
    .estimate_first_o    (estimate_first),
    .estimate_bank_o     (estimate_bank),
    .estimate_decision_o (estimate_decision),
    .west_estimate_o     (west_estimate),
    .east_estimate_o     (east_estimate),
    .beat_valid_o        (beat_valid),
    .beat_drop_o         (beat_drop),
    .beat_engine_o       (beat_engine),
    .beat_first_o        (beat_first),
    .beat_last_o         (beat_last),
    .beat_restart_o      (beat_restart),
    .beat_bank_o         (beat_bank),
    .beat_data_o         (beat_data)
  );

  // Tables
  mlsd_table_banks #(
    .ENGINES (ENGINES)
  ) u_tables (
    .clk_i              (clk_core),
    .rst_ni             (rst_n),
    .scan_en_i          (scan_en_i),
    .tbl_valid_i        (tbl_valid_i),
    .tbl_addr_i         (tbl_addr_i),
    .tbl_data_i         (tbl_data_i),
    .tbl_commit_i       (tbl_commit_i),
    .tbl_busy_o         (tbl_busy_o),
    .window_open_i      (window_open),
    .window_drop_i      (window_drop),
    .window_drop_bank_i (window_drop_bank),
    .window_done_i      (engine_valid & engine_last),
    .window_done_bank_i (engine_bank),
    .current_bank_o     (current_bank),
    .levels_o           (levels),
    .west_coef_o        (west_coef),
    .east_coef_o        (east_coef)
  );

  // Statistics
  mlsd_stat_tap u_tap (
    .clk_i           (clk_core),
    .rst_ni          (rst_n),
    .cfg_stat_en_i   (cfg_stat_en_i),
    .cfg_decim_i     (cfg_decim_i),
    .beat_valid_i    (estimate_valid),
    .beat_first_i    (estimate_first),
    .beat_bank_i     (estimate_bank),
    .decision_i      (estimate_decision),
    .levels_i        (levels),
    .west_estimate_i (west_estimate),
    .east_estimate_i (east_estimate),
    .cancelled_i     (beat_data),
    .st_valid_o      (st_valid_o),
    .st_context_o    (st_context_o),
    .st_error_o      (st_error_o)
  );

  // Window engines
  for (genvar e = 0; e < ENGINES; e++) begin : g_engine
    logic named;

    assign named = beat_engine == 3'(e);

    mlsd_engine u_engine (
      .clk_i          (clk_core),
      .rst_ni         (rst_n),
      .scan_en_i      (scan_en_i),
      .beat_valid_i   (beat_valid & named),
      .beat_first_i   (beat_first),
      .beat_last_i    (beat_last),
      .beat_bank_i    (beat_bank),
      .beat_restart_i (beat_restart),
      .drop_i         (beat_drop & named),
      .beat_data_i    (beat_data),
      .levels_i       (levels),
      .ready_o        (engine_ready[e]),
      .llr_o          (engine_llr[e]),
      .llr_valid_o    (engine_valid[e]),
      .llr_first_o    (engine_first[e]),
      .llr_last_o     (engine_last[e]),
      .llr_restart_o  (engine_restart[e]),
      .llr_bank_o     (engine_bank[e])
    );
  end

  // Offer engines that can take a window from the next cycle on
  always_ff @(posedge clk_core) begin
    if (!rst_n) begin
      eng_free_o <= '0;
    end else begin
      eng_free_o <= engine_ready & ~engine_busy;
    end
  end

  // Register the LLRs at the pins
  always_ff @(posedge clk_core) begin
    if (!rst_n) begin
      llr_data_o <= '0;
      llr_valid_o <= '0;
      llr_first_o <= '0;
      llr_last_o <= '0;
      llr_restart_o <= '0;
    end else begin
      llr_data_o <= engine_llr;
      llr_valid_o <= engine_valid;
      llr_first_o <= engine_first;
      llr_last_o <= engine_last;
      llr_restart_o <= engine_restart;
    end
  end

  // Leave the scan chains to the flow
  assign scan_out_o = '0;

endmodule
