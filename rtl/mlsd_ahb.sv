// AHB-Lite slave

module mlsd_ahb
  import mlsd_reg_pkg::*;
(
  input  logic        clk_fabric,
  input  logic        rst_fabric_ni,
  input  logic        ahb_hsel_i,
  input  logic [11:0] ahb_haddr_i,
  input  logic [1:0]  ahb_htrans_i,
  input  logic        ahb_hwrite_i,
  input  logic [2:0]  ahb_hsize_i,
  input  logic [31:0] ahb_hwdata_i,
  input  logic        ahb_hready_i,
  output logic [31:0] ahb_hrdata_o,
  output logic        ahb_hreadyout_o,
  output logic        ahb_hresp_o,
  input  logic        core_active_i,
  input  logic        cross_ack_i,
  input  logic [31:0] cross_rdata_i,
  output logic        cross_req_o,
  output logic        cross_link_o,
  output logic [11:2] cross_addr_o,
  output logic        cross_write_o,
  output logic [31:0] cross_wdata_o
);

  typedef enum logic [2:0] {
    IDLE,
    DATA,
    ISSUE,
    WAIT,
    ERROR_FIRST,
    ERROR_SECOND
  } state_t;

  state_t      state_q;
  state_t      state_d;
  logic        hreadyout_q;
  logic        hresp_q;
  logic [31:0] hrdata_q;
  logic [31:0] hrdata_d;
  logic        req_q;
  logic        req_d;
  logic        link_q;
  logic [11:2] addr_q;
  logic        write_q;
  logic [31:0] wdata_q;

  logic        core_up;
  logic        ack;
  logic        accept;
  logic        bad;
  logic        settled;
  logic        capture_access;
  logic        capture_wdata;
  logic [31:0] fabric_rdata;
  logic        unused;

  // SEQ and NONSEQ are handled alike
  assign unused = ahb_htrans_i[0];

  // Core state, kept through a fabric reset so that the first transfer after it completes
  mlsd_sync #(
    .WIDTH       (1),
    .RESET_VALUE (1'b0)
  ) u_core_sync (
    .clk_i  (clk_fabric),
    .rst_ni (1'b1),
    .d_i    (core_active_i),
    .q_o    (core_up)
  );

  // Acknowledge toggle
  mlsd_sync #(
    .WIDTH       (1),
    .RESET_VALUE (1'b0)
  ) u_ack_sync (
    .clk_i  (clk_fabric),
    .rst_ni (rst_fabric_ni),
    .d_i    (cross_ack_i),
    .q_o    (ack)
  );

  // Decode the address phase
  assign accept = ahb_hsel_i && ahb_hready_i && ahb_htrans_i[1] && hreadyout_q;
  assign bad = ahb_hsize_i != 3'd2 || !is_mapped(ahb_haddr_i) || (ahb_hwrite_i && is_read_only(ahb_haddr_i));
  assign settled = ack == req_q;
  assign fabric_rdata = (ahb_haddr_i == ADDR_ID) ? ID_VALUE : {31'b0, !core_up};

  // Transfer state
  always_comb begin
    state_d = state_q;
    req_d = req_q;
    hrdata_d = hrdata_q;
    capture_access = 1'b0;
    capture_wdata = 1'b0;

    case (state_q)
      IDLE,
      ERROR_SECOND: begin
        state_d = IDLE;
        if (accept) begin
          if (bad || (!is_fabric(ahb_haddr_i) && !core_up)) begin
            state_d = ERROR_FIRST;
          end else if (is_fabric(ahb_haddr_i)) begin
            hrdata_d = fabric_rdata;
          end else begin
            capture_access = 1'b1;
            if (ahb_hwrite_i) begin
              state_d = DATA;
            end else if (settled) begin
              req_d = !req_q;
              state_d = WAIT;
            end else begin
              state_d = ISSUE;
            end
          end
        end
      end

      DATA,
      ISSUE: begin
        capture_wdata = state_q == DATA;
        if (!core_up) begin
          state_d = ERROR_FIRST;
        end else if (settled) begin
          req_d = !req_q;
          state_d = WAIT;
        end else begin
          state_d = ISSUE;
        end
      end

      WAIT: begin
        if (!core_up) begin
          state_d = ERROR_FIRST;
        end else if (settled) begin
          hrdata_d = cross_rdata_i;
          state_d = IDLE;
        end
      end

      ERROR_FIRST: begin
        state_d = ERROR_SECOND;
      end

      default: begin
        state_d = IDLE;
      end
    endcase

    // Clear the request while the core is in reset
    if (!core_up) begin
      req_d = 1'b0;
    end
  end

  always_ff @(posedge clk_fabric) begin
    if (!rst_fabric_ni) begin
      state_q <= IDLE;
      hreadyout_q <= 1'b1;
      hresp_q <= 1'b0;
      hrdata_q <= '0;
      req_q <= 1'b0;
      link_q <= 1'b0;
    end else begin
      state_q <= state_d;
      hreadyout_q <= state_d == IDLE || state_d == ERROR_SECOND;
      hresp_q <= state_d == ERROR_FIRST || state_d == ERROR_SECOND;
      hrdata_q <= hrdata_d;
      req_q <= req_d;
      link_q <= core_up;
    end
  end

  // Hold the access for the core
  // These registers have no reset because a fabric reset must not change an access that the core may still be performing.
  always_ff @(posedge clk_fabric) begin
    if (capture_access) begin
      addr_q <= ahb_haddr_i[11:2];
      write_q <= ahb_hwrite_i;
    end
    if (capture_wdata) begin
      wdata_q <= ahb_hwdata_i;
    end
  end

  assign ahb_hrdata_o = hrdata_q;
  assign ahb_hreadyout_o = hreadyout_q;
  assign ahb_hresp_o = hresp_q;
  assign cross_req_o = req_q;
  assign cross_link_o = link_q;
  assign cross_addr_o = addr_q;
  assign cross_write_o = write_q;
  assign cross_wdata_o = wdata_q;

endmodule
