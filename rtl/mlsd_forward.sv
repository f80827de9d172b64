// Forward recursion

module mlsd_forward (
  input  logic                  clk_i,
  input  logic                  rst_ni,
  input  logic                  scan_en_i,
  input  logic                  writing_i,
  input  logic                  pending_i,
  input  logic [4:0]            written_beats_i,
  input  logic                  pending_bank_i,
  input  logic                  pending_restart_i,
  input  logic                  discard_i,
  output logic                  take_o,
  output logic [6:0]            read_symbol_o,
  input  logic [9:0]            read_sample_i,
  input  logic [1:0]            sram_busy_i,
  input  logic [1:0][15:0][9:0] levels_i,
  output logic                  ready_o,
  output logic                  write_valid_o,
  output logic                  write_last_o,
  output logic                  write_sram_o,
  output logic [6:0]            write_address_o,
  output logic [49:0]           write_data_o,
  output logic                  done_bank_o,
  output logic                  done_restart_o,
  output logic                  done_sram_o
);

  localparam logic [6:0] LAST_SYMBOL = 7'(mlsd_pkg::SYMBOLS_PER_WINDOW - 1);

  // Offer the engine once this symbol is read. The free flag register and the five front-end
  // registers of the lane put beat j of a new window into entry j no earlier than 7 + j cycles
  // later, and by then symbols 4j to 4j+3 of the current window are read (j = 19 binds).
  localparam logic [6:0] FREE_SYMBOL = 7'd53;

  logic                  active_q;
  logic [6:0]            symbol_q;
  logic [3:0]            bank_q;
  logic                  restart_q;
  logic                  sram_q;
  logic [6:0]            symbol;
  logic                  available;
  logic                  startable;
  logic                  read;
  logic                  abort;

  logic                  sample_clk;
  logic [9:0]            sample_q;
  logic                  read_valid_q;
  logic                  read_first_q;
  logic                  read_last_q;
  logic                  read_sram_q;
  logic [6:0]            read_symbol_q;

  logic [15:0][9:0]      level;
  logic [15:0][6:0]      branch;
  logic                  branch_clk;
  logic [15:0][6:0]      branch_q;
  logic [9:0]            branch_sample_q;
  logic                  branch_valid_q;
  logic [3:0]            branch_first_q;
  logic                  branch_last_q;
  logic                  branch_sram_q;
  logic [6:0]            branch_symbol_q;

  logic [3:0][9:0]       previous;
  logic [3:0][9:0]       alpha;
  logic                  alpha_clk;
  logic [3:0][9:0]       alpha_q;
  logic [9:0]            alpha_sample_q;
  logic                  alpha_valid_q;
  logic                  alpha_last_q;
  logic                  alpha_sram_q;
  logic [6:0]            alpha_symbol_q;

  // Abort when the discarded window is the one being read, or the one about to be taken
  assign abort = discard_i & (!pending_i | !active_q);

  // Read the next sample once it is in the buffer
  assign symbol = active_q ? symbol_q : 7'd0;
  assign available = (active_q & pending_i) | !writing_i | (symbol[6:2] < written_beats_i);
  assign startable = active_q | (pending_i & !sram_busy_i[sram_q]);
  assign read = startable & available & !abort;
  assign take_o = read & !active_q;
  assign read_symbol_o = symbol;

  always_ff @(posedge clk_i) begin
    if (!rst_ni) begin
      active_q <= 1'b0;
      symbol_q <= 7'd0;
      sram_q <= 1'b0;
    end else if (abort) begin
      active_q <= 1'b0;
    end else if (read) begin
      active_q <= symbol != LAST_SYMBOL;
      symbol_q <= symbol + 7'd1;
      if (symbol == LAST_SYMBOL) begin
        sram_q <= !sram_q;
      end
    end
  end

  // Keep four copies of the bank, each selecting the levels of four branch metrics
  always_ff @(posedge clk_i) begin
    if (!rst_ni) begin
      bank_q <= '0;
      restart_q <= 1'b0;
    end else if (take_o) begin
      bank_q <= {4{pending_bank_i}};
      restart_q <= pending_restart_i;
    end
  end

  assign ready_o = !active_q | (symbol_q >= FREE_SYMBOL);

  // Hand the finished window to the backward unit
  always_ff @(posedge clk_i) begin
    if (!rst_ni) begin
      done_bank_o <= 1'b0;
      done_restart_o <= 1'b0;
      done_sram_o <= 1'b0;
    end else if (read && symbol == LAST_SYMBOL) begin
      done_bank_o <= bank_q[0];
      done_restart_o <= restart_q;
      done_sram_o <= sram_q;
    end
  end

  // Register the sample
  mlsd_clock_gate u_sample_gate (
    .clk_i     (clk_i),
    .en_i      (read | !rst_ni),
    .test_en_i (scan_en_i),
    .gclk_o    (sample_clk)
  );

  always_ff @(posedge sample_clk) begin
    sample_q <= read_sample_i;
  end

  always_ff @(posedge clk_i) begin
    if (!rst_ni) begin
      read_valid_q <= 1'b0;
    end else begin
      read_valid_q <= read;
    end
  end

  always_ff @(posedge clk_i) begin
    read_first_q <= symbol == 7'd0;
    read_last_q <= symbol == LAST_SYMBOL;
    read_sram_q <= sram_q;
    read_symbol_q <= symbol;
  end

  // Score the 16 transitions against the window's bank
  for (genvar i = 0; i < 16; i++) begin : g_branch
    assign level[i] = bank_q[i / 4] ? levels_i[1][i] : levels_i[0][i];

    mlsd_branch_metric u_metric (
      .sample_i (sample_q),
      .level_i  (level[i]),
      .metric_o (branch[i])
    );
  end

  mlsd_clock_gate u_branch_gate (
    .clk_i     (clk_i),
    .en_i      (read_valid_q | !rst_ni),
    .test_en_i (scan_en_i),
    .gclk_o    (branch_clk)
  );

  always_ff @(posedge branch_clk) begin
    branch_q <= branch;
    branch_sample_q <= sample_q;
  end

  always_ff @(posedge clk_i) begin
    if (!rst_ni) begin
      branch_valid_q <= 1'b0;
    end else begin
      branch_valid_q <= read_valid_q;
    end
  end

  always_ff @(posedge clk_i) begin
    branch_first_q <= {4{read_first_q}};
    branch_last_q <= read_last_q;
    branch_sram_q <= read_sram_q;
    branch_symbol_q <= read_symbol_q;
  end

  // Step the recursion, from zero metrics at symbol 0, with one copy of the mark per state
  for (genvar p = 0; p < 4; p++) begin : g_previous_state
    assign previous[p] = branch_first_q[p] ? '0 : alpha_q[p];
  end

  for (genvar c = 0; c < 4; c++) begin : g_state
    logic [3:0][6:0] state_branch;

    for (genvar p = 0; p < 4; p++) begin : g_previous
      assign state_branch[p] = branch_q[4 * p + c];
    end

    mlsd_acs u_acs (
      .metric_i (previous),
      .branch_i (state_branch),
      .metric_o (alpha[c])
    );
  end

  mlsd_clock_gate u_alpha_gate (
    .clk_i     (clk_i),
    .en_i      (branch_valid_q | !rst_ni),
    .test_en_i (scan_en_i),
    .gclk_o    (alpha_clk)
  );

  always_ff @(posedge alpha_clk) begin
    alpha_q <= alpha;
    alpha_sample_q <= branch_sample_q;
  end

  always_ff @(posedge clk_i) begin
    if (!rst_ni) begin
      alpha_valid_q <= 1'b0;
    end else begin
      alpha_valid_q <= branch_valid_q;
    end
  end

  always_ff @(posedge clk_i) begin
    alpha_last_q <= branch_last_q;
    alpha_sram_q <= branch_sram_q;
    alpha_symbol_q <= branch_symbol_q;
  end

  // Request the SRAM write of the word
  assign write_valid_o = alpha_valid_q;
  assign write_last_o = alpha_last_q;
  assign write_sram_o = alpha_sram_q;
  assign write_address_o = alpha_symbol_q;
  assign write_data_o = {alpha_sample_q, alpha_q};

endmodule
