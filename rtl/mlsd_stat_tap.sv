// Statistic tap

module mlsd_stat_tap (
  input  logic                  clk_i,
  input  logic                  rst_ni,
  input  logic                  cfg_stat_en_i,
  input  logic [7:0]            cfg_decim_i,
  input  logic                  beat_valid_i,
  input  logic                  beat_first_i,
  input  logic                  beat_bank_i,
  input  logic [3:0][1:0]       decision_i,
  input  logic [1:0][15:0][9:0] levels_i,
  input  logic [3:0][5:0]       west_estimate_i,
  input  logic [3:0][5:0]       east_estimate_i,
  input  logic [3:0][9:0]       cancelled_i,
  output logic                  st_valid_o,
  output logic [7:0]            st_context_o,
  output logic [9:0]            st_error_o
);

  localparam logic [7:0] LEAST_DECIM = 8'd4;

  logic                  enable_q;
  logic [7:0]            decim_q;
  logic [7:0]            period;
  logic [7:0]            count_q;
  logic [1:0]            position_q;
  logic [1:0]            previous_q;
  logic                  tap;

  logic                  select_valid_q;
  logic [1:0]            select_position_q;
  logic                  select_bank_q;
  logic [3:0]            select_entry_q;

  logic                  level_valid_q;
  logic [1:0]            level_position_q;
  logic [3:0]            level_entry_q;
  logic [9:0]            level_q;

  logic                  context_valid_q;
  logic [1:0]            context_position_q;
  logic [7:0]            context_q;
  logic [9:0]            context_level_q;

  logic                  error_valid_q;
  logic [7:0]            error_context_q;
  logic [9:0]            error_level_q;
  logic [9:0]            error_sample_q;
  logic [10:0]           error;

  // Register the settings at the pins
  always_ff @(posedge clk_i) begin
    if (!rst_ni) begin
      enable_q <= 1'b0;
      decim_q <= 8'd0;
    end else begin
      enable_q <= cfg_stat_en_i;
      decim_q <= cfg_decim_i;
    end
  end

  assign period = (decim_q < LEAST_DECIM) ? LEAST_DECIM : decim_q;

  // Count beats and tap every D-th one, a sample further each time
  assign tap = beat_valid_i & (count_q + 8'd1 >= period);

  always_ff @(posedge clk_i) begin
    if (!rst_ni) begin
      count_q <= 8'd0;
      position_q <= 2'd0;
      previous_q <= 2'd0;
    end else if (beat_valid_i) begin
      count_q <= tap ? 8'd0 : count_q + 8'd1;
      if (tap) begin
        position_q <= position_q + 2'd1;
      end
      previous_q <= decision_i[3];
    end
  end

  // Take the decisions of the tapped sample and its predecessor
  always_ff @(posedge clk_i) begin
    if (!rst_ni) begin
      select_valid_q <= 1'b0;
    end else begin
      select_valid_q <= tap & enable_q & !(beat_first_i && position_q == 2'd0);
    end
  end

  always_ff @(posedge clk_i) begin
    select_position_q <= position_q;
    select_bank_q <= beat_bank_i;
    select_entry_q <= {(position_q == 2'd0) ? previous_q : decision_i[position_q - 2'd1], decision_i[position_q]};
  end

  // Look up the expected level
  always_ff @(posedge clk_i) begin
    if (!rst_ni) begin
      level_valid_q <= 1'b0;
    end else begin
      level_valid_q <= select_valid_q;
    end
  end

  always_ff @(posedge clk_i) begin
    level_position_q <= select_position_q;
    level_entry_q <= select_entry_q;
    level_q <= levels_i[select_bank_q][select_entry_q];
  end

  // Add the neighbors' decisions
  always_ff @(posedge clk_i) begin
    if (!rst_ni) begin
      context_valid_q <= 1'b0;
    end else begin
      context_valid_q <= level_valid_q;
    end
  end

  always_ff @(posedge clk_i) begin
    context_position_q <= level_position_q;
    context_level_q <= level_q;
    context_q <= {level_entry_q,
                  !west_estimate_i[level_position_q][5], west_estimate_i[level_position_q][4],
                  !east_estimate_i[level_position_q][5], east_estimate_i[level_position_q][4]};
  end

  // Take the cancelled sample
  always_ff @(posedge clk_i) begin
    if (!rst_ni) begin
      error_valid_q <= 1'b0;
    end else begin
      error_valid_q <= context_valid_q;
    end
  end

  always_ff @(posedge clk_i) begin
    error_context_q <= context_q;
    error_level_q <= context_level_q;
    error_sample_q <= cancelled_i[context_position_q];
  end

  // Send the saturated error
  assign error = 11'(signed'(error_sample_q)) - 11'(signed'(error_level_q));

  always_ff @(posedge clk_i) begin
    if (!rst_ni) begin
      st_valid_o <= 1'b0;
      st_context_o <= 8'd0;
      st_error_o <= 10'd0;
    end else begin
      st_valid_o <= error_valid_q;
      if (error_valid_q) begin
        st_context_o <= error_context_q;
        if (error[10] != error[9]) begin
          st_error_o <= error[10] ? 10'h200 : 10'h1ff;
        end else begin
          st_error_o <= error[9:0];
        end
      end
    end
  end

endmodule
