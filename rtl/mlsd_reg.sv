// Core register block

module mlsd_reg
  import mlsd_reg_pkg::*;
(
  input  logic        clk_core,
  input  logic        rst_ni,
  input  logic        active_i,
  input  logic        cross_req_i,
  input  logic        cross_link_i,
  input  logic [11:2] cross_addr_i,
  input  logic        cross_write_i,
  input  logic [31:0] cross_wdata_i,
  output logic        cross_ack_o,
  output logic [31:0] cross_rdata_o,
  input  logic        window_done_i,
  input  logic        window_drop_i,
  input  logic        lockstep_error_i,
  output logic        cfg_stat_en_o,
  output logic [7:0]  cfg_decim_o,
  output logic        cfg_adapt_en_o,
  output logic [4:0]  cfg_epoch_o,
  output logic        cfg_commit_o,
  output logic        reg_req_o,
  output logic        reg_write_o,
  output logic [11:2] reg_addr_o,
  output logic [31:0] reg_wdata_o,
  input  logic        reg_ack_i,
  input  logic [31:0] reg_rdata_i,
  input  logic        stat_ready_i,
  input  logic        adapt_busy_i
);

  logic        req;
  logic        link;
  logic        ack_q;
  logic [31:0] rdata_q;
  logic        busy_q;
  logic        stale_q;

  logic        reg_req_q;
  logic        reg_write_q;
  logic [11:2] reg_addr_q;
  logic [31:0] reg_wdata_q;

  logic        adapt_en_q;
  logic        stat_en_q;
  logic [7:0]  decim_q;
  logic [4:0]  epoch_q;
  logic        commit_q;
  logic        lockstep_q;
  logic [31:0] windows_q;
  logic [31:0] drops_q;

  logic [11:0] address;
  logic        pending;
  logic        local_access;
  logic        local_write;
  logic        adapt_start;
  logic        adapt_done;
  logic [31:0] local_rdata;

  // Request and link from the fabric domain
  mlsd_sync #(
    .WIDTH       (2),
    .RESET_VALUE (2'b00)
  ) u_sync (
    .clk_i  (clk_core),
    .rst_ni (1'b1),
    .d_i    ({cross_link_i, cross_req_i}),
    .q_o    ({link, req})
  );

  // Decode a new access
  assign address = {cross_addr_i, 2'b00};
  assign pending = active_i && link && (req != ack_q) && !busy_q;
  assign local_access = pending && is_core_local(address);
  assign local_write = local_access && cross_write_i;
  assign adapt_start = pending && !is_core_local(address);
  assign adapt_done = busy_q && reg_ack_i;

  // Local read data
  always_comb begin
    case (address)
      ADDR_CTRL: local_rdata = {30'b0, stat_en_q, adapt_en_q};
      ADDR_DECIM: local_rdata = {24'b0, decim_q};
      ADDR_EPOCH: local_rdata = {27'b0, epoch_q};
      ADDR_STATUS: local_rdata = {29'b0, adapt_busy_i, stat_ready_i, lockstep_q};
      ADDR_WINDOWS: local_rdata = windows_q;
      ADDR_DROPS: local_rdata = drops_q;
      default: local_rdata = '0;
    endcase
  end

  // Acknowledge toggle and read data
  // A core reset leaves these two alone until the fabric side has dropped the link, because an
  // acknowledge that changed earlier could complete a transfer that the fabric is still waiting for.
  always_ff @(posedge clk_core) begin
    if (!link) begin
      ack_q <= 1'b0;
      rdata_q <= '0;
    end else if (local_access) begin
      ack_q <= req;
      rdata_q <= local_rdata;
    end else if (adapt_done && !stale_q) begin
      ack_q <= !ack_q;
      rdata_q <= reg_rdata_i;
    end
  end

  // Adapt register bus
  always_ff @(posedge clk_core) begin
    if (!rst_ni) begin
      busy_q <= 1'b0;
      stale_q <= 1'b0;
      reg_req_q <= 1'b0;
      reg_write_q <= 1'b0;
      reg_addr_q <= '0;
      reg_wdata_q <= '0;
    end else begin
      reg_req_q <= adapt_start;

      if (adapt_start) begin
        busy_q <= 1'b1;
        reg_write_q <= cross_write_i;
        reg_addr_q <= cross_addr_i;
        reg_wdata_q <= cross_wdata_i;
      end else if (adapt_done) begin
        busy_q <= 1'b0;
      end

      // Drop the answer to an access that the fabric side has given up
      if (adapt_done) begin
        stale_q <= 1'b0;
      end else if (busy_q && !link) begin
        stale_q <= 1'b1;
      end
    end
  end

  // Settings
  always_ff @(posedge clk_core) begin
    if (!rst_ni) begin
      adapt_en_q <= 1'b0;
      stat_en_q <= 1'b0;
      decim_q <= DECIM_RESET;
      epoch_q <= EPOCH_RESET;
      commit_q <= 1'b0;
    end else begin
      commit_q <= local_write && address == ADDR_COMMIT && cross_wdata_i[0];
      if (local_write && address == ADDR_CTRL) begin
        adapt_en_q <= cross_wdata_i[0];
        stat_en_q <= cross_wdata_i[1];
      end
      if (local_write && address == ADDR_DECIM) begin
        decim_q <= cross_wdata_i[7:0];
      end
      if (local_write && address == ADDR_EPOCH) begin
        epoch_q <= cross_wdata_i[4:0];
      end
    end
  end

  // Status and counters
  always_ff @(posedge clk_core) begin
    if (!rst_ni) begin
      lockstep_q <= 1'b0;
      windows_q <= '0;
      drops_q <= '0;
    end else begin
      if (lockstep_error_i) begin
        lockstep_q <= 1'b1;
      end else if (local_write && address == ADDR_STATUS && cross_wdata_i[0]) begin
        lockstep_q <= 1'b0;
      end
      if (window_done_i) begin
        windows_q <= windows_q + 32'd1;
      end
      if (window_drop_i) begin
        drops_q <= drops_q + 32'd1;
      end
    end
  end

  assign cross_ack_o = ack_q;
  assign cross_rdata_o = rdata_q;
  assign cfg_stat_en_o = stat_en_q;
  assign cfg_decim_o = decim_q;
  assign cfg_adapt_en_o = adapt_en_q;
  assign cfg_epoch_o = epoch_q;
  assign cfg_commit_o = commit_q;
  assign reg_req_o = reg_req_q;
  assign reg_write_o = reg_write_q;
  assign reg_addr_o = reg_addr_q;
  assign reg_wdata_o = reg_wdata_q;

endmodule
