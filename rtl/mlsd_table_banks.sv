// Level and coefficient banks

module mlsd_table_banks #(
  parameter int ENGINES = mlsd_pkg::ENGINES
) (
  input  logic                  clk_i,
  input  logic                  rst_ni,
  input  logic                  scan_en_i,
  input  logic                  tbl_valid_i,
  input  logic [4:0]            tbl_addr_i,
  input  logic [11:0]           tbl_data_i,
  input  logic                  tbl_commit_i,
  output logic                  tbl_busy_o,
  input  logic                  window_open_i,
  input  logic                  window_drop_i,
  input  logic                  window_drop_bank_i,
  input  logic [ENGINES-1:0]    window_done_i,
  input  logic [ENGINES-1:0]    window_done_bank_i,
  output logic                  current_bank_o,
  output logic [1:0][15:0][9:0] levels_o,
  output logic [1:0][5:0]       west_coef_o,
  output logic [1:0][5:0]       east_coef_o
);

  localparam int ENTRIES = mlsd_pkg::TABLE_ENTRIES;
  // An engine holds at most three windows (arriving, forward and backward), twelve in a lane
  localparam int COUNT_WIDTH = 4;

  logic                          valid_q;
  logic [4:0]                    address_q;
  logic [11:0]                   data_q;
  logic                          commit_q;
  logic                          busy_seen_q;
  logic                          current_q;
  logic                          write;
  logic                          current_d;
  logic [1:0][COUNT_WIDTH-1:0]   count_q;
  logic [1:0][COUNT_WIDTH-1:0]   count_d;

  // Register the table bus at the pins, with the busy flag that the writer saw
  always_ff @(posedge clk_i) begin
    if (!rst_ni) begin
      valid_q <= 1'b0;
      commit_q <= 1'b0;
      busy_seen_q <= 1'b0;
    end else begin
      valid_q <= tbl_valid_i;
      commit_q <= tbl_commit_i;
      busy_seen_q <= tbl_busy_o;
    end
  end

  always_ff @(posedge clk_i) begin
    address_q <= tbl_addr_i;
    data_q <= tbl_data_i;
  end

  assign write = valid_q & !busy_seen_q;

  // Swap banks on commit
  assign current_d = current_q ^ commit_q;

  always_ff @(posedge clk_i) begin
    if (!rst_ni) begin
      current_q <= 1'b0;
    end else begin
      current_q <= current_d;
    end
  end

  assign current_bank_o = current_q;

  // Count the windows in flight on each bank
  for (genvar b = 0; b < 2; b++) begin : g_count
    logic                   opened;
    logic [COUNT_WIDTH-1:0] closed;

    assign opened = window_open_i & (current_q == 1'(b));

    always_comb begin
      closed = COUNT_WIDTH'(window_drop_i & (window_drop_bank_i == 1'(b)));
      for (int e = 0; e < ENGINES; e++) begin
        closed = closed + COUNT_WIDTH'(window_done_i[e] & (window_done_bank_i[e] == 1'(b)));
      end
    end

    assign count_d[b] = count_q[b] + COUNT_WIDTH'(opened) - closed;

    always_ff @(posedge clk_i) begin
      if (!rst_ni) begin
        count_q[b] <= '0;
      end else begin
        count_q[b] <= count_d[b];
      end
    end
  end

  // Flag windows on the bank that is not current
  always_ff @(posedge clk_i) begin
    if (!rst_ni) begin
      tbl_busy_o <= 1'b0;
    end else begin
      tbl_busy_o <= count_d[!current_d] != '0;
    end
  end

  // Write entries of the bank that is not current, one clock gate per entry
  for (genvar b = 0; b < 2; b++) begin : g_bank
    for (genvar i = 0; i <= ENTRIES; i++) begin : g_entry
      logic entry_clk;

      mlsd_clock_gate u_gate (
        .clk_i     (clk_i),
        .en_i      ((write && current_q != 1'(b) && address_q == 5'(i)) || !rst_ni),
        .test_en_i (scan_en_i),
        .gclk_o    (entry_clk)
      );

      if (i < ENTRIES) begin : g_level
        logic [9:0] level_q;

        always_ff @(posedge entry_clk) begin
          if (!rst_ni) begin
            level_q <= mlsd_pkg::NOMINAL_LEVEL[i % 4];
          end else begin
            level_q <= data_q[9:0];
          end
        end

        assign levels_o[b][i] = level_q;
      end else begin : g_coef
        logic [5:0] west_q;
        logic [5:0] east_q;

        always_ff @(posedge entry_clk) begin
          if (!rst_ni) begin
            west_q <= '0;
            east_q <= '0;
          end else begin
            west_q <= data_q[5:0];
            east_q <= data_q[11:6];
          end
        end

        assign west_coef_o[b] = west_q;
        assign east_coef_o[b] = east_q;
      end
    end
  end

  // Check the window counts
  always_ff @(posedge clk_i) begin
    if (rst_ni) begin
      for (int b = 0; b < 2; b++) begin
        assert (count_d[b] != '1);
      end
    end
  end

endmodule
