// Adaptation registers

module mlsd_adapt_regs (
  input  logic         clk_i,
  input  logic         rst_ni,
  input  logic         reg_req_i,
  input  logic         reg_write_i,
  input  logic [9:0]   reg_addr_i,
  input  logic [13:0]  reg_wdata_i,
  output logic         reg_ack_o,
  output logic [31:0]  reg_rdata_o,
  input  logic         hold_i,
  output logic         active_o,
  input  logic         committed_i,
  input  logic [3:0]   dropped_i,
  input  logic [639:0] levels_i,
  input  logic [47:0]  coefs_i,
  output logic         table_we_o,
  output logic [1:0]   table_lane_o,
  output logic [4:0]   table_entry_o,
  output logic [11:0]  table_data_o,
  output logic [3:0]   fetch_o,
  output logic [7:0]   fetch_addr_o,
  input  logic [3:0]   fetch_done_i,
  input  logic [255:0] words_i
);

  // Map word addresses
  localparam logic [9:0] ADDR_EPOCHS     = 10'h00C;
  localparam logic [9:0] ADDR_STAT_DROPS = 10'h00D;
  localparam logic [9:0] ADDR_STAT_SEL   = 10'h00E;
  localparam logic [9:0] ADDR_STAT_SUM   = 10'h00F;
  localparam logic [9:0] ADDR_STAT_COUNT = 10'h010;

  logic        pending_q;
  logic        active_q;
  logic        reg_ack_q;
  logic [31:0] reg_rdata_q;
  logic [31:0] epochs_q;
  logic [31:0] stat_drops_q;
  logic [2:0]  drop_count_q;
  logic [9:0]  stat_sel_q;
  logic [3:0]  fetch_q;
  logic        table_we_q;
  logic [1:0]  table_lane_q;
  logic [4:0]  table_entry_q;
  logic [11:0] table_data_q;

  logic        start;
  logic        finish;
  logic        is_level;
  logic        is_coef;
  logic        is_fetch;
  logic [1:0]  sel_lane;
  logic [31:0] read_value;

  assign is_level = reg_addr_i[9:6] == 4'b0001;
  assign is_coef  = reg_addr_i[9:2] == 8'b0010_0000;
  assign is_fetch = !reg_write_i && (reg_addr_i == ADDR_STAT_SUM || reg_addr_i == ADDR_STAT_COUNT);
  assign sel_lane = stat_sel_q[9:8];

  // Start an access only while no update is pending or running
  assign start    = pending_q && !active_q && !hold_i;
  assign finish   = active_q && (!is_fetch || fetch_done_i[sel_lane]);
  assign active_o = active_q || start;

  always_ff @(posedge clk_i) begin
    if (!rst_ni) begin
      pending_q <= 1'b0;
      active_q  <= 1'b0;
      reg_ack_q <= 1'b0;
      fetch_q   <= '0;
    end else begin
      pending_q <= reg_req_i | (pending_q & ~finish);
      active_q  <= start | (active_q & ~finish);
      reg_ack_q <= finish;
      fetch_q   <= (start && is_fetch) ? 4'b0001 << sel_lane : 4'd0;
    end
  end

  // Select the read data
  always_comb begin
    read_value = '0;
    if (is_level) begin
      read_value = {{22{levels_i[160*reg_addr_i[5:4] + 10*reg_addr_i[3:0] + 9]}},
                    levels_i[160*reg_addr_i[5:4] + 10*reg_addr_i[3:0] +: 10]};
    end else if (is_coef) begin
      read_value = {18'd0, coefs_i[12*reg_addr_i[1:0] + 6 +: 6], 2'd0, coefs_i[12*reg_addr_i[1:0] +: 6]};
    end else begin
      case (reg_addr_i)
        ADDR_EPOCHS:     read_value = epochs_q;
        ADDR_STAT_DROPS: read_value = stat_drops_q;
        ADDR_STAT_SEL:   read_value = {22'd0, stat_sel_q};
        ADDR_STAT_SUM:   read_value = words_i[64*sel_lane +: 32];
        ADDR_STAT_COUNT: read_value = words_i[64*sel_lane + 32 +: 32];
        default:         read_value = '0;
      endcase
    end
  end

  always_ff @(posedge clk_i) begin
    if (!rst_ni) begin
      reg_rdata_q <= '0;
    end else if (finish) begin
      reg_rdata_q <= reg_write_i ? 32'd0 : read_value;
    end
  end

  // Apply writes
  always_ff @(posedge clk_i) begin
    if (!rst_ni) begin
      stat_sel_q <= '0;
      table_we_q <= 1'b0;
    end else begin
      table_we_q <= finish && reg_write_i && (is_level || is_coef);
      if (finish && reg_write_i && reg_addr_i == ADDR_STAT_SEL) begin
        stat_sel_q <= reg_wdata_i[9:0];
      end
    end
  end

  always_ff @(posedge clk_i) begin
    if (finish && reg_write_i) begin
      if (is_coef) begin
        table_lane_q  <= reg_addr_i[1:0];
        table_entry_q <= 5'd16;
        table_data_q  <= {reg_wdata_i[13:8], reg_wdata_i[5:0]};
      end else begin
        table_lane_q  <= reg_addr_i[5:4];
        table_entry_q <= {1'b0, reg_addr_i[3:0]};
        table_data_q  <= {2'd0, reg_wdata_i[9:0]};
      end
    end
  end

  // Count epochs and dropped statistics
  always_ff @(posedge clk_i) begin
    if (!rst_ni) begin
      epochs_q     <= '0;
      stat_drops_q <= '0;
      drop_count_q <= '0;
    end else begin
      drop_count_q <= 3'(dropped_i[0]) + 3'(dropped_i[1]) + 3'(dropped_i[2]) + 3'(dropped_i[3]);
      stat_drops_q <= stat_drops_q + {29'd0, drop_count_q};
      if (committed_i) begin
        epochs_q <= epochs_q + 32'd1;
      end
    end
  end

  assign reg_ack_o     = reg_ack_q;
  assign reg_rdata_o   = reg_rdata_q;
  assign table_we_o    = table_we_q;
  assign table_lane_o  = table_lane_q;
  assign table_entry_o = table_entry_q;
  assign table_data_o  = table_data_q;
  assign fetch_o       = fetch_q;
  assign fetch_addr_o  = stat_sel_q[7:0];

endmodule
