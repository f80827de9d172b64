// Primrose-MLSD slice

module mlsd_slice
  import mlsd_pkg::*;
(
  input  logic                   clk_core,
  input  logic                   clk_fabric,
  input  logic                   rst_core_ni,
  input  logic                   rst_fabric_ni,
  input  logic [127:0]           smp_data_i,
  input  logic                   smp_valid_i,
  output logic                   smp_ready_o,
  input  logic                   win_sync_i,
  output logic [48*ENGINES-1:0]  llr_data_o,
  output logic [ENGINES-1:0]     llr_valid_o,
  output logic [ENGINES-1:0]     llr_first_o,
  output logic [ENGINES-1:0]     llr_last_o,
  output logic [ENGINES-1:0]     llr_restart_o,
  input  logic                   ahb_hsel_i,
  input  logic [11:0]            ahb_haddr_i,
  input  logic [1:0]             ahb_htrans_i,
  input  logic                   ahb_hwrite_i,
  input  logic [2:0]             ahb_hsize_i,
  input  logic [2:0]             ahb_hburst_i,
  input  logic [3:0]             ahb_hprot_i,
  input  logic [31:0]            ahb_hwdata_i,
  input  logic                   ahb_hready_i,
  output logic [31:0]            ahb_hrdata_o,
  output logic                   ahb_hreadyout_o,
  output logic                   ahb_hresp_o,
  input  logic                   scan_en_i,
  input  logic                   scan_mode_i,
  input  logic [39:0]            scan_in_i,
  output logic [39:0]            scan_out_o
);

  // Resets
  logic                               core_rst_n;
  logic                               core_active;

  // Dispatcher to lanes
  logic                               lane_smp_valid;
  logic [32*LANES-1:0]                lane_smp_data;
  logic [2:0]                         lane_smp_engine;
  logic                               lane_smp_first;
  logic                               lane_smp_last;
  logic                               lane_smp_restart;
  logic                               lane_smp_drop;
  logic [LANES-1:0][ENGINES-1:0]      eng_free;

  // Exchange
  logic [LANES-1:0][23:0]             xt_west;
  logic [LANES-1:0][23:0]             xt_east;

  // Lanes to merge
  logic [LANES-1:0][12*ENGINES-1:0]   lane_llr_data;
  logic [LANES-1:0][ENGINES-1:0]      lane_llr_valid;
  logic [LANES-1:0][ENGINES-1:0]      lane_llr_first;
  logic [LANES-1:0][ENGINES-1:0]      lane_llr_last;
  logic [LANES-1:0][ENGINES-1:0]      lane_llr_restart;
  logic                               lockstep_error;

  // Statistics and tables
  logic [LANES-1:0]                   st_valid;
  logic [LANES-1:0][CONTEXT_WIDTH-1:0] st_context;
  logic [LANES-1:0][ERROR_WIDTH-1:0]  st_error;
  logic [LANES-1:0]                   tbl_valid;
  logic [LANES-1:0]                   tbl_commit;
  logic [4:0]                         tbl_addr;
  logic [11:0]                        tbl_data;
  logic [LANES-1:0]                   tbl_busy;

  // Settings and register bus
  logic                               cfg_stat_en;
  logic [7:0]                         cfg_decim;
  logic                               cfg_adapt_en;
  logic [4:0]                         cfg_epoch;
  logic                               cfg_commit;
  logic                               reg_req;
  logic                               reg_write;
  logic [11:2]                        reg_addr;
  logic [31:0]                        reg_wdata;
  logic                               reg_ack;
  logic [31:0]                        reg_rdata;
  logic                               stat_ready;
  logic                               adapt_busy;

  // Register crossing
  logic                               cross_req;
  logic                               cross_link;
  logic [11:2]                        cross_addr;
  logic                               cross_write;
  logic [31:0]                        cross_wdata;
  logic                               cross_ack;
  logic [31:0]                        cross_rdata;

  // Unused inputs and outer exchange outputs
  logic                               unused;

  assign unused = ^{ahb_hburst_i, ahb_hprot_i, scan_in_i[39:36], xt_west[0], xt_east[LANES-1]};

  // Core reset
  mlsd_reset u_reset (
    .clk_core      (clk_core),
    .rst_core_ni   (rst_core_ni),
    .scan_mode_i   (scan_mode_i),
    .core_rst_no   (core_rst_n),
    .core_active_o (core_active)
  );

  // Dispatcher
  mlsd_dispatch u_dispatch (
    .clk_core       (clk_core),
    .rst_ni         (core_rst_n),
    .active_i       (core_active),
    .scan_en_i      (scan_en_i),
    .smp_data_i     (smp_data_i),
    .smp_valid_i    (smp_valid_i),
    .smp_ready_o    (smp_ready_o),
    .win_sync_i     (win_sync_i),
    .eng_free_i     (eng_free),
    .lane_valid_o   (lane_smp_valid),
    .lane_data_o    (lane_smp_data),
    .lane_engine_o  (lane_smp_engine),
    .lane_first_o   (lane_smp_first),
    .lane_last_o    (lane_smp_last),
    .lane_restart_o (lane_smp_restart),
    .lane_drop_o    (lane_smp_drop)
  );

  // Lane 0
  mlsd_lane u_lane0 (
    .clk_core      (clk_core),
    .rst_core_ni   (core_rst_n),
    .smp_valid_i   (lane_smp_valid),
    .smp_data_i    (lane_smp_data[0 +: 32]),
    .smp_engine_i  (lane_smp_engine),
    .smp_first_i   (lane_smp_first),
    .smp_last_i    (lane_smp_last),
    .smp_restart_i (lane_smp_restart),
    .smp_drop_i    (lane_smp_drop),
    .eng_free_o    (eng_free[0]),
    .xt_west_o     (xt_west[0]),
    .xt_east_o     (xt_east[0]),
    .xt_west_i     ('0),
    .xt_east_i     (xt_west[1]),
    .llr_data_o    (lane_llr_data[0]),
    .llr_valid_o   (lane_llr_valid[0]),
    .llr_first_o   (lane_llr_first[0]),
    .llr_last_o    (lane_llr_last[0]),
    .llr_restart_o (lane_llr_restart[0]),
    .st_valid_o    (st_valid[0]),
    .st_context_o  (st_context[0]),
    .st_error_o    (st_error[0]),
    .tbl_valid_i   (tbl_valid[0]),
    .tbl_addr_i    (tbl_addr),
    .tbl_data_i    (tbl_data),
    .tbl_commit_i  (tbl_commit[0]),
    .tbl_busy_o    (tbl_busy[0]),
    .cfg_stat_en_i (cfg_stat_en),
    .cfg_decim_i   (cfg_decim),
    .scan_en_i     (scan_en_i),
    .scan_in_i     (scan_in_i[7:0]),
    .scan_out_o    (scan_out_o[7:0])
  );

  // Lane 1
  mlsd_lane u_lane1 (
    .clk_core      (clk_core),
    .rst_core_ni   (core_rst_n),
    .smp_valid_i   (lane_smp_valid),
    .smp_data_i    (lane_smp_data[32 +: 32]),
    .smp_engine_i  (lane_smp_engine),
    .smp_first_i   (lane_smp_first),
    .smp_last_i    (lane_smp_last),
    .smp_restart_i (lane_smp_restart),
    .smp_drop_i    (lane_smp_drop),
    .eng_free_o    (eng_free[1]),
    .xt_west_o     (xt_west[1]),
    .xt_east_o     (xt_east[1]),
    .xt_west_i     (xt_east[0]),
    .xt_east_i     (xt_west[2]),
    .llr_data_o    (lane_llr_data[1]),
    .llr_valid_o   (lane_llr_valid[1]),
    .llr_first_o   (lane_llr_first[1]),
    .llr_last_o    (lane_llr_last[1]),
    .llr_restart_o (lane_llr_restart[1]),
    .st_valid_o    (st_valid[1]),
    .st_context_o  (st_context[1]),
    .st_error_o    (st_error[1]),
    .tbl_valid_i   (tbl_valid[1]),
    .tbl_addr_i    (tbl_addr),
    .tbl_data_i    (tbl_data),
    .tbl_commit_i  (tbl_commit[1]),
    .tbl_busy_o    (tbl_busy[1]),
    .cfg_stat_en_i (cfg_stat_en),
    .cfg_decim_i   (cfg_decim),
    .scan_en_i     (scan_en_i),
    .scan_in_i     (scan_in_i[15:8]),
    .scan_out_o    (scan_out_o[15:8])
  );

  // Lane 2
  mlsd_lane u_lane2 (
    .clk_core      (clk_core),
    .rst_core_ni   (core_rst_n),
    .smp_valid_i   (lane_smp_valid),
    .smp_data_i    (lane_smp_data[64 +: 32]),
    .smp_engine_i  (lane_smp_engine),
    .smp_first_i   (lane_smp_first),
    .smp_last_i    (lane_smp_last),
    .smp_restart_i (lane_smp_restart),
    .smp_drop_i    (lane_smp_drop),
    .eng_free_o    (eng_free[2]),
    .xt_west_o     (xt_west[2]),
    .xt_east_o     (xt_east[2]),
    .xt_west_i     (xt_east[1]),
    .xt_east_i     (xt_west[3]),
    .llr_data_o    (lane_llr_data[2]),
    .llr_valid_o   (lane_llr_valid[2]),
    .llr_first_o   (lane_llr_first[2]),
    .llr_last_o    (lane_llr_last[2]),
    .llr_restart_o (lane_llr_restart[2]),
    .st_valid_o    (st_valid[2]),
    .st_context_o  (st_context[2]),
    .st_error_o    (st_error[2]),
    .tbl_valid_i   (tbl_valid[2]),
    .tbl_addr_i    (tbl_addr),
    .tbl_data_i    (tbl_data),
    .tbl_commit_i  (tbl_commit[2]),
    .tbl_busy_o    (tbl_busy[2]),
    .cfg_stat_en_i (cfg_stat_en),
    .cfg_decim_i   (cfg_decim),
    .scan_en_i     (scan_en_i),
    .scan_in_i     (scan_in_i[23:16]),
    .scan_out_o    (scan_out_o[23:16])
  );

  // Lane 3
  mlsd_lane u_lane3 (
    .clk_core      (clk_core),
    .rst_core_ni   (core_rst_n),
    .smp_valid_i   (lane_smp_valid),
    .smp_data_i    (lane_smp_data[96 +: 32]),
    .smp_engine_i  (lane_smp_engine),
    .smp_first_i   (lane_smp_first),
    .smp_last_i    (lane_smp_last),
    .smp_restart_i (lane_smp_restart),
    .smp_drop_i    (lane_smp_drop),
    .eng_free_o    (eng_free[3]),
    .xt_west_o     (xt_west[3]),
    .xt_east_o     (xt_east[3]),
    .xt_west_i     (xt_east[2]),
    .xt_east_i     ('0),
    .llr_data_o    (lane_llr_data[3]),
    .llr_valid_o   (lane_llr_valid[3]),
    .llr_first_o   (lane_llr_first[3]),
    .llr_last_o    (lane_llr_last[3]),
    .llr_restart_o (lane_llr_restart[3]),
    .st_valid_o    (st_valid[3]),
    .st_context_o  (st_context[3]),
    .st_error_o    (st_error[3]),
    .tbl_valid_i   (tbl_valid[3]),
    .tbl_addr_i    (tbl_addr),
    .tbl_data_i    (tbl_data),
    .tbl_commit_i  (tbl_commit[3]),
    .tbl_busy_o    (tbl_busy[3]),
    .cfg_stat_en_i (cfg_stat_en),
    .cfg_decim_i   (cfg_decim),
    .scan_en_i     (scan_en_i),
    .scan_in_i     (scan_in_i[31:24]),
    .scan_out_o    (scan_out_o[31:24])
  );

  // Adaptation
  mlsd_adapt u_adapt (
    .clk_core       (clk_core),
    .rst_core_ni    (core_rst_n),
    .st_valid_i     (st_valid),
    .st_context_i   (st_context),
    .st_error_i     (st_error),
    .tbl_valid_o    (tbl_valid),
    .tbl_commit_o   (tbl_commit),
    .tbl_addr_o     (tbl_addr),
    .tbl_data_o     (tbl_data),
    .tbl_busy_i     (tbl_busy),
    .cfg_adapt_en_i (cfg_adapt_en),
    .cfg_epoch_i    (cfg_epoch),
    .cfg_commit_i   (cfg_commit),
    .reg_req_i      (reg_req),
    .reg_write_i    (reg_write),
    .reg_addr_i     (reg_addr),
    .reg_wdata_i    (reg_wdata),
    .reg_ack_o      (reg_ack),
    .reg_rdata_o    (reg_rdata),
    .stat_ready_o   (stat_ready),
    .adapt_busy_o   (adapt_busy),
    .scan_en_i      (scan_en_i),
    .scan_in_i      (scan_in_i[35:32]),
    .scan_out_o     (scan_out_o[35:32])
  );

  // LLR merge
  mlsd_llr_merge u_llr_merge (
    .clk_core         (clk_core),
    .rst_ni           (core_rst_n),
    .active_i         (core_active),
    .scan_en_i        (scan_en_i),
    .lane_data_i      (lane_llr_data),
    .lane_valid_i     (lane_llr_valid),
    .lane_first_i     (lane_llr_first),
    .lane_last_i      (lane_llr_last),
    .lane_restart_i   (lane_llr_restart),
    .llr_data_o       (llr_data_o),
    .llr_valid_o      (llr_valid_o),
    .llr_first_o      (llr_first_o),
    .llr_last_o       (llr_last_o),
    .llr_restart_o    (llr_restart_o),
    .lockstep_error_o (lockstep_error)
  );

  // Core registers
  mlsd_reg u_reg (
    .clk_core         (clk_core),
    .rst_ni           (core_rst_n),
    .active_i         (core_active),
    .cross_req_i      (cross_req),
    .cross_link_i     (cross_link),
    .cross_addr_i     (cross_addr),
    .cross_write_i    (cross_write),
    .cross_wdata_i    (cross_wdata),
    .cross_ack_o      (cross_ack),
    .cross_rdata_o    (cross_rdata),
    .window_done_i    (lane_smp_last),
    .window_drop_i    (lane_smp_drop),
    .lockstep_error_i (lockstep_error),
    .cfg_stat_en_o    (cfg_stat_en),
    .cfg_decim_o      (cfg_decim),
    .cfg_adapt_en_o   (cfg_adapt_en),
    .cfg_epoch_o      (cfg_epoch),
    .cfg_commit_o     (cfg_commit),
    .reg_req_o        (reg_req),
    .reg_write_o      (reg_write),
    .reg_addr_o       (reg_addr),
    .reg_wdata_o      (reg_wdata),
    .reg_ack_i        (reg_ack),
    .reg_rdata_i      (reg_rdata),
    .stat_ready_i     (stat_ready),
    .adapt_busy_i     (adapt_busy)
  );

  // AHB-Lite slave
  mlsd_ahb u_ahb (
    .clk_fabric      (clk_fabric),
    .rst_fabric_ni   (rst_fabric_ni),
    .ahb_hsel_i      (ahb_hsel_i),
    .ahb_haddr_i     (ahb_haddr_i),
    .ahb_htrans_i    (ahb_htrans_i),
    .ahb_hwrite_i    (ahb_hwrite_i),
    .ahb_hsize_i     (ahb_hsize_i),
    .ahb_hwdata_i    (ahb_hwdata_i),
    .ahb_hready_i    (ahb_hready_i),
    .ahb_hrdata_o    (ahb_hrdata_o),
    .ahb_hreadyout_o (ahb_hreadyout_o),
    .ahb_hresp_o     (ahb_hresp_o),
    .core_active_i   (core_active),
    .cross_ack_i     (cross_ack),
    .cross_rdata_i   (cross_rdata),
    .cross_req_o     (cross_req),
    .cross_link_o    (cross_link),
    .cross_addr_o    (cross_addr),
    .cross_write_o   (cross_write),
    .cross_wdata_o   (cross_wdata)
  );

  // Top chains, stitched by the flow
  assign scan_out_o[39:36] = '0;

endmodule
