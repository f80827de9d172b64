// Backward recursion and soft output

module mlsd_backward (
  input  logic                  clk_i,
  input  logic                  rst_ni,
  input  logic                  scan_en_i,
  input  logic                  start_i,
  input  logic                  window_bank_i,
  input  logic                  window_restart_i,
  input  logic                  window_sram_i,
  input  logic [1:0][15:0][9:0] levels_i,
  output logic [1:0]            sram_busy_o,
  output logic                  read_valid_o,
  output logic                  read_sram_o,
  output logic [6:0]            read_address_o,
  input  logic [1:0][63:0]      read_data_i,
  output logic [11:0]           llr_o,
  output logic                  llr_valid_o,
  output logic                  llr_first_o,
  output logic                  llr_last_o,
  output logic                  llr_restart_o,
  output logic                  llr_bank_o
);

  localparam int WARMUP = mlsd_pkg::WARMUP_SYMBOLS;
  localparam logic [6:0] LAST_SYMBOL = 7'(mlsd_pkg::SYMBOLS_PER_WINDOW - 1);
  localparam logic [6:0] LAST_WORD = 7'(WARMUP);
  localparam logic [6:0] FIRST_DECODED = 7'(mlsd_pkg::SYMBOLS_PER_WINDOW - WARMUP - 1);

  logic                  pending_q;
  logic                  active_q;
  logic [6:0]            address_q;
  logic                  bank_q;
  logic                  restart_q;
  logic                  sram_q;
  logic                  launch;

  logic                  request_valid_q;
  logic [6:0]            request_symbol_q;
  logic                  request_sram_q;
  logic                  request_bank_q;
  logic                  request_restart_q;
  logic                  output_valid_q;
  logic [6:0]            output_symbol_q;
  logic                  output_sram_q;
  logic                  output_bank_q;
  logic                  output_restart_q;

  logic                  data_clk;
  logic [49:0]           data_q;
  logic                  data_valid_q;
  logic [6:0]            data_symbol_q;
  logic [3:0]            data_bank_q;
  logic                  data_restart_q;

  logic [15:0][9:0]      level;
  logic [15:0][6:0]      branch;
  logic                  branch_clk;
  logic [15:0][6:0]      branch_q;
  logic [3:0][9:0]       branch_alpha_q;
  logic                  branch_valid_q;
  logic [3:0]            branch_first_q;
  logic [6:0]            branch_symbol_q;
  logic                  branch_bank_q;
  logic                  branch_restart_q;

  logic [3:0][9:0]       next;
  logic [3:0][9:0]       beta;
  logic                  beta_clk;
  logic [3:0][9:0]       beta_q;

  // Start when the forward unit has written word 79, or as soon as the previous window is read
  assign launch = (start_i | pending_q) & !active_q;

  always_ff @(posedge clk_i) begin
    if (!rst_ni) begin
      pending_q <= 1'b0;
      active_q <= 1'b0;
      address_q <= 7'd0;
    end else begin
      pending_q <= (start_i | pending_q) & active_q;
      if (launch) begin
        active_q <= 1'b1;
        address_q <= LAST_SYMBOL - 7'd1;
      end else if (active_q) begin
        address_q <= address_q - 7'd1;
        if (address_q == LAST_WORD) begin
          active_q <= 1'b0;
        end
      end
    end
  end

  always_ff @(posedge clk_i) begin
    if (!rst_ni) begin
      bank_q <= 1'b0;
      restart_q <= 1'b0;
      sram_q <= 1'b0;
    end else if (launch) begin
      bank_q <= window_bank_i;
      restart_q <= window_restart_i;
      sram_q <= window_sram_i;
    end
  end

  assign sram_busy_o[0] = (active_q & !sram_q) | ((start_i | pending_q) & !window_sram_i);
  assign sram_busy_o[1] = (active_q & sram_q) | ((start_i | pending_q) & window_sram_i);

  // Read words 79 down to 8
  assign read_valid_o = launch | active_q;
  assign read_sram_o = launch ? window_sram_i : sram_q;
  assign read_address_o = launch ? LAST_SYMBOL : address_q;

  always_ff @(posedge clk_i) begin
    if (!rst_ni) begin
      request_valid_q <= 1'b0;
      output_valid_q <= 1'b0;
    end else begin
      request_valid_q <= read_valid_o;
      output_valid_q <= request_valid_q;
    end
  end

  always_ff @(posedge clk_i) begin
    request_symbol_q <= read_address_o;
    request_sram_q <= read_sram_o;
    request_bank_q <= launch ? window_bank_i : bank_q;
    request_restart_q <= launch ? window_restart_i : restart_q;
    output_symbol_q <= request_symbol_q;
    output_sram_q <= request_sram_q;
    output_bank_q <= request_bank_q;
    output_restart_q <= request_restart_q;
  end

  // Register the read data straight from the macro
  mlsd_clock_gate u_data_gate (
    .clk_i     (clk_i),
    .en_i      (output_valid_q | !rst_ni),
    .test_en_i (scan_en_i),
    .gclk_o    (data_clk)
  );

  always_ff @(posedge data_clk) begin
    data_q <= output_sram_q ? read_data_i[1][49:0] : read_data_i[0][49:0];
  end

  always_ff @(posedge clk_i) begin
    if (!rst_ni) begin
      data_valid_q <= 1'b0;
    end else begin
      data_valid_q <= output_valid_q;
    end
  end

  always_ff @(posedge clk_i) begin
    data_symbol_q <= output_symbol_q;
    data_bank_q <= {4{output_bank_q}};
    data_restart_q <= output_restart_q;
  end

  // Score the 16 transitions again
  for (genvar i = 0; i < 16; i++) begin : g_branch
    assign level[i] = data_bank_q[i / 4] ? levels_i[1][i] : levels_i[0][i];

    mlsd_branch_metric u_metric (
      .sample_i (data_q[49:40]),
      .level_i  (level[i]),
      .metric_o (branch[i])
    );
  end

  mlsd_clock_gate u_branch_gate (
    .clk_i     (clk_i),
    .en_i      (data_valid_q | !rst_ni),
    .test_en_i (scan_en_i),
    .gclk_o    (branch_clk)
  );

  always_ff @(posedge branch_clk) begin
    branch_q <= branch;
    branch_alpha_q <= data_q[39:0];
  end

  always_ff @(posedge clk_i) begin
    if (!rst_ni) begin
      branch_valid_q <= 1'b0;
    end else begin
      branch_valid_q <= data_valid_q;
    end
  end

  always_ff @(posedge clk_i) begin
    branch_first_q <= {4{data_symbol_q == LAST_SYMBOL}};
    branch_symbol_q <= data_symbol_q;
    branch_bank_q <= data_bank_q[0];
    branch_restart_q <= data_restart_q;
  end

  // Step the recursion, from zero metrics after symbol 79, with one copy of the mark per state
  for (genvar c = 0; c < 4; c++) begin : g_next_state
    assign beta[c] = branch_first_q[c] ? '0 : beta_q[c];
  end

  for (genvar p = 0; p < 4; p++) begin : g_state
    logic [3:0][6:0] state_branch;

    for (genvar c = 0; c < 4; c++) begin : g_next
      assign state_branch[c] = branch_q[4 * p + c];
    end

    mlsd_acs u_acs (
      .metric_i (beta),
      .branch_i (state_branch),
      .metric_o (next[p])
    );
  end

  mlsd_clock_gate u_beta_gate (
    .clk_i     (clk_i),
    .en_i      (branch_valid_q | !rst_ni),
    .test_en_i (scan_en_i),
    .gclk_o    (beta_clk)
  );

  always_ff @(posedge beta_clk) begin
    beta_q <= next;
  end

  // Form the LLRs of symbols 71 down to 8
  mlsd_llr_unit u_llr (
    .clk_i     (clk_i),
    .rst_ni    (rst_ni),
    .scan_en_i (scan_en_i),
    .valid_i   (branch_valid_q && branch_symbol_q <= FIRST_DECODED),
    .first_i   (branch_symbol_q == FIRST_DECODED),
    .last_i    (branch_symbol_q == LAST_WORD),
    .restart_i (branch_restart_q),
    .bank_i    (branch_bank_q),
    .alpha_i   (branch_alpha_q),
    .beta_i    (beta),
    .llr_o     (llr_o),
    .valid_o   (llr_valid_o),
    .first_o   (llr_first_o),
    .last_o    (llr_last_o),
    .restart_o (llr_restart_o),
    .bank_o    (llr_bank_o)
  );

endmodule
