// Lane front end

module mlsd_lane_front #(
  parameter int ENGINES = mlsd_pkg::ENGINES
) (
  input  logic                 clk_i,
  input  logic                 rst_ni,
  input  logic                 smp_valid_i,
  input  logic [31:0]          smp_data_i,
  input  logic [2:0]           smp_engine_i,
  input  logic                 smp_first_i,
  input  logic                 smp_last_i,
  input  logic                 smp_restart_i,
  input  logic                 smp_drop_i,
  output logic [23:0]          xt_west_o,
  output logic [23:0]          xt_east_o,
  input  logic [23:0]          xt_west_i,
  input  logic [23:0]          xt_east_i,
  input  logic                 current_bank_i,
  input  logic [1:0][5:0]      west_coef_i,
  input  logic [1:0][5:0]      east_coef_i,
  output logic                 window_open_o,
  output logic                 window_drop_o,
  output logic                 window_drop_bank_o,
  output logic [ENGINES-1:0]   engine_busy_o,
  output logic                 estimate_valid_o,
  output logic                 estimate_first_o,
  output logic                 estimate_bank_o,
  output logic [3:0][1:0]      estimate_decision_o,
  output logic [3:0][5:0]      west_estimate_o,
  output logic [3:0][5:0]      east_estimate_o,
  output logic                 beat_valid_o,
  output logic                 beat_drop_o,
  output logic [2:0]           beat_engine_o,
  output logic                 beat_first_o,
  output logic                 beat_last_o,
  output logic                 beat_restart_o,
  output logic                 beat_bank_o,
  output logic [3:0][9:0]      beat_data_o
);

  // Stage 1 is the input register, 2 the estimator, 3 the side outputs, 4 the side
  // inputs and 5 the products of the canceller.
  localparam int FIRST = 2;
  localparam int LAST = 5;

  logic [3:0][7:0]              sample_q;
  logic                         valid_q;
  logic                         drop_q;
  logic [2:0]                   engine_q;
  logic                         first_q;
  logic                         last_q;
  logic                         restart_q;

  logic [ENGINES-1:0]           receiving_q;
  logic [ENGINES-1:0]           window_bank_q;
  logic                         held_bank;
  logic                         held_receiving;
  logic                         beat_bank;

  logic [LAST:FIRST]            stage_valid_q;
  logic [LAST:FIRST]            stage_drop_q;
  logic [LAST:FIRST][2:0]       stage_engine_q;
  logic [LAST:FIRST]            stage_first_q;
  logic [LAST:FIRST]            stage_last_q;
  logic [LAST:FIRST]            stage_restart_q;
  logic [LAST:FIRST]            stage_bank_q;

  logic [3:0][7:0]              estimate_sample_q;
  logic [3:0][5:0]              estimate_q;
  logic [3:0][1:0]              decision_q;
  logic [3:0][7:0]              side_sample_q;
  logic [3:0][7:0]              neighbor_sample_q;
  logic [3:0][5:0]              west_in_q;
  logic [3:0][5:0]              east_in_q;
  logic [5:0]                   west_coef_q;
  logic [5:0]                   east_coef_q;

  // Register the beat and its marks at the pins
  always_ff @(posedge clk_i) begin
    if (!rst_ni) begin
      valid_q <= 1'b0;
      drop_q <= 1'b0;
    end else begin
      valid_q <= smp_valid_i;
      drop_q <= smp_drop_i;
    end
  end

  always_ff @(posedge clk_i) begin
    sample_q <= smp_data_i;
    engine_q <= smp_engine_i;
    first_q <= smp_first_i;
    last_q <= smp_last_i;
    restart_q <= smp_restart_i;
  end

  // Give beat 0 the current bank and later beats the bank of their window
  always_comb begin
    held_bank = 1'b0;
    held_receiving = 1'b0;
    for (int e = 0; e < ENGINES; e++) begin
      if (engine_q == 3'(e)) begin
        held_bank = window_bank_q[e];
        held_receiving = receiving_q[e];
      end
    end
  end

  assign beat_bank = first_q ? current_bank_i : held_bank;

  for (genvar e = 0; e < ENGINES; e++) begin : g_window
    logic named;

    assign named = engine_q == 3'(e);

    always_ff @(posedge clk_i) begin
      if (!rst_ni) begin
        receiving_q[e] <= 1'b0;
        window_bank_q[e] <= 1'b0;
      end else if (valid_q && named && first_q) begin
        receiving_q[e] <= !last_q;
        window_bank_q[e] <= current_bank_i;
      end else if ((valid_q && named && last_q) || (drop_q && named)) begin
        receiving_q[e] <= 1'b0;
      end
    end
  end

  // Count windows on the banks from beat 0
  assign window_open_o = valid_q & first_q;
  assign window_drop_o = drop_q & held_receiving;
  assign window_drop_bank_o = held_bank;

  // Carry the marks along the pipeline
  always_ff @(posedge clk_i) begin
    if (!rst_ni) begin
      stage_valid_q <= '0;
      stage_drop_q <= '0;
    end else begin
      stage_valid_q <= {stage_valid_q[LAST-1:FIRST], valid_q};
      stage_drop_q <= {stage_drop_q[LAST-1:FIRST], drop_q};
    end
  end

  always_ff @(posedge clk_i) begin
    stage_engine_q <= {stage_engine_q[LAST-1:FIRST], engine_q};
    stage_first_q <= {stage_first_q[LAST-1:FIRST], first_q};
    stage_last_q <= {stage_last_q[LAST-1:FIRST], last_q};
    stage_restart_q <= {stage_restart_q[LAST-1:FIRST], restart_q};
    stage_bank_q <= {stage_bank_q[LAST-1:FIRST], beat_bank};
  end

  // Hold an engine busy while any of its beats or drops is on the way
  for (genvar e = 0; e < ENGINES; e++) begin : g_busy
    logic [LAST:FIRST] stage_named;

    for (genvar k = FIRST; k <= LAST; k++) begin : g_stage
      assign stage_named[k] = (stage_valid_q[k] | stage_drop_q[k]) & (stage_engine_q[k] == 3'(e));
    end

    assign engine_busy_o[e] = receiving_q[e] | ((valid_q | drop_q) & (engine_q == 3'(e))) | (|stage_named);
  end

  // Estimate each sample and decide its level
  always_ff @(posedge clk_i) begin
    for (int j = 0; j < 4; j++) begin
      estimate_q[j] <= sample_q[j][7:2];
      decision_q[j] <= {!sample_q[j][7], sample_q[j][6]};
    end
    estimate_sample_q <= sample_q;
  end

  assign estimate_valid_o = stage_valid_q[2];
  assign estimate_first_o = stage_first_q[2];
  assign estimate_bank_o = stage_bank_q[2];
  assign estimate_decision_o = decision_q;

  // Send the estimates to both neighbors from separate registers
  always_ff @(posedge clk_i) begin
    if (!rst_ni) begin
      xt_west_o <= '0;
      xt_east_o <= '0;
    end else begin
      xt_west_o <= estimate_q;
      xt_east_o <= estimate_q;
    end
  end

  always_ff @(posedge clk_i) begin
    side_sample_q <= estimate_sample_q;
  end

  // Register the neighbors' estimates at the pins, with the coefficients of the beat's bank
  always_ff @(posedge clk_i) begin
    west_in_q <= xt_west_i;
    east_in_q <= xt_east_i;
    neighbor_sample_q <= side_sample_q;
    west_coef_q <= west_coef_i[stage_bank_q[3]];
    east_coef_q <= east_coef_i[stage_bank_q[3]];
  end

  assign west_estimate_o = west_in_q;
  assign east_estimate_o = east_in_q;

  // Cancel the crosstalk
  mlsd_canceller u_canceller (
    .clk_i           (clk_i),
    .sample_i        (neighbor_sample_q),
    .west_estimate_i (west_in_q),
    .east_estimate_i (east_in_q),
    .west_coef_i     (west_coef_q),
    .east_coef_i     (east_coef_q),
    .cancelled_o     (beat_data_o)
  );

  assign beat_valid_o = stage_valid_q[5];
  assign beat_drop_o = stage_drop_q[5];
  assign beat_engine_o = stage_engine_q[5];
  assign beat_first_o = stage_first_q[5];
  assign beat_last_o = stage_last_q[5];
  assign beat_restart_o = stage_restart_q[5];
  assign beat_bank_o = stage_bank_q[5];

endmodule
