// LLR merge and lockstep check

module mlsd_llr_merge
  import mlsd_pkg::*;
(
  input  logic                                clk_core,
  input  logic                                rst_ni,
  input  logic                                active_i,
  input  logic                                scan_en_i,
  input  logic [LANES-1:0][12*ENGINES-1:0]    lane_data_i,
  input  logic [LANES-1:0][ENGINES-1:0]       lane_valid_i,
  input  logic [LANES-1:0][ENGINES-1:0]       lane_first_i,
  input  logic [LANES-1:0][ENGINES-1:0]       lane_last_i,
  input  logic [LANES-1:0][ENGINES-1:0]       lane_restart_i,
  output logic [48*ENGINES-1:0]               llr_data_o,
  output logic [ENGINES-1:0]                  llr_valid_o,
  output logic [ENGINES-1:0]                  llr_first_o,
  output logic [ENGINES-1:0]                  llr_last_o,
  output logic [ENGINES-1:0]                  llr_restart_o,
  output logic                                lockstep_error_o
);

  localparam int STROBES = 4 * ENGINES;

  logic [LANES-1:0][STROBES-1:0] strobe_q;
  logic [LANES-1:1]              mismatch_q;
  logic                          lockstep_error_q;

  // Strobes of every lane
  always_ff @(posedge clk_core) begin
    if (!rst_ni) begin
      strobe_q <= '0;
    end else begin
      for (int l = 0; l < LANES; l++) begin
        strobe_q[l] <= {lane_restart_i[l], lane_last_i[l], lane_first_i[l], lane_valid_i[l]};
      end
    end
  end

  // Compare each lane with lane 0
  always_ff @(posedge clk_core) begin
    if (!rst_ni) begin
      mismatch_q <= '0;
      lockstep_error_q <= 1'b0;
    end else begin
      for (int l = 1; l < LANES; l++) begin
        mismatch_q[l] <= active_i && (strobe_q[l] != strobe_q[0]);
      end
      lockstep_error_q <= |mismatch_q;
    end
  end

  // LLR registers, one gate per lane and engine
  for (genvar l = 0; l < LANES; l++) begin : g_lane
    for (genvar e = 0; e < ENGINES; e++) begin : g_engine
      logic        gated_clk;
      logic [11:0] data_q;

      mlsd_clock_gate u_gate (
        .clk_i     (clk_core),
        .en_i      (lane_valid_i[l][e] || !rst_ni),
        .test_en_i (scan_en_i),
        .gclk_o    (gated_clk)
      );

      always_ff @(posedge gated_clk) begin
        if (!rst_ni) begin
          data_q <= '0;
        end else begin
          data_q <= lane_data_i[l][12*e +: 12];
        end
      end

      assign llr_data_o[48*e + 12*l +: 12] = data_q;
    end
  end

  // Output strobes of lane 0
  assign llr_valid_o = strobe_q[0][0 +: ENGINES];
  assign llr_first_o = strobe_q[0][ENGINES +: ENGINES];
  assign llr_last_o = strobe_q[0][2*ENGINES +: ENGINES];
  assign llr_restart_o = strobe_q[0][3*ENGINES +: ENGINES];
  assign lockstep_error_o = lockstep_error_q;

endmodule
