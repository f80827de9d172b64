// Window engine

module mlsd_engine (
  input  logic                  clk_i,
  input  logic                  rst_ni,
  input  logic                  scan_en_i,
  input  logic                  beat_valid_i,
  input  logic                  beat_first_i,
  input  logic                  beat_last_i,
  input  logic                  beat_bank_i,
  input  logic                  beat_restart_i,
  input  logic                  drop_i,
  input  logic [3:0][9:0]       beat_data_i,
  input  logic [1:0][15:0][9:0] levels_i,
  output logic                  ready_o,
  output logic [11:0]           llr_o,
  output logic                  llr_valid_o,
  output logic                  llr_first_o,
  output logic                  llr_last_o,
  output logic                  llr_restart_o,
  output logic                  llr_bank_o
);

  logic                  writing;
  logic                  pending;
  logic [4:0]            written_beats;
  logic                  pending_bank;
  logic                  pending_restart;
  logic                  discard;
  logic                  take;
  logic [6:0]            read_symbol;
  logic [9:0]            read_sample;

  logic                  forward_ready;
  logic                  write_valid;
  logic                  write_last;
  logic                  write_sram;
  logic [6:0]            write_address;
  logic [49:0]           write_data;
  logic                  done_bank;
  logic                  done_restart;
  logic                  done_sram;

  logic [1:0]            sram_busy;
  logic                  read_valid;
  logic                  read_sram;
  logic [6:0]            read_address;

  logic [1:0]            enable_q;
  logic [1:0]            write_enable_q;
  logic [1:0][6:0]       address_q;
  logic                  last_write_q;
  logic                  write_data_clk;
  logic [49:0]           write_data_q;
  logic [1:0][63:0]      read_data;

  // Buffer the window
  mlsd_window_buffer u_buffer (
    .clk_i             (clk_i),
    .rst_ni            (rst_ni),
    .scan_en_i         (scan_en_i),
    .beat_valid_i      (beat_valid_i),
    .beat_first_i      (beat_first_i),
    .beat_last_i       (beat_last_i),
    .beat_bank_i       (beat_bank_i),
    .beat_restart_i    (beat_restart_i),
    .drop_i            (drop_i),
    .beat_data_i       (beat_data_i),
    .take_i            (take),
    .read_symbol_i     (read_symbol),
    .read_sample_o     (read_sample),
    .writing_o         (writing),
    .pending_o         (pending),
    .written_beats_o   (written_beats),
    .pending_bank_o    (pending_bank),
    .pending_restart_o (pending_restart),
    .discard_o         (discard)
  );

  // Run the forward recursion
  mlsd_forward u_forward (
    .clk_i             (clk_i),
    .rst_ni            (rst_ni),
    .scan_en_i         (scan_en_i),
    .writing_i         (writing),
    .pending_i         (pending),
    .written_beats_i   (written_beats),
    .pending_bank_i    (pending_bank),
    .pending_restart_i (pending_restart),
    .discard_i         (discard),
    .take_o            (take),
    .read_symbol_o     (read_symbol),
    .read_sample_i     (read_sample),
    .sram_busy_i       (sram_busy),
    .levels_i          (levels_i),
    .ready_o           (forward_ready),
    .write_valid_o     (write_valid),
    .write_last_o      (write_last),
    .write_sram_o      (write_sram),
    .write_address_o   (write_address),
    .write_data_o      (write_data),
    .done_bank_o       (done_bank),
    .done_restart_o    (done_restart),
    .done_sram_o       (done_sram)
  );

  assign ready_o = !writing & !pending & forward_ready;

  // Run the backward recursion
  mlsd_backward u_backward (
    .clk_i            (clk_i),
    .rst_ni           (rst_ni),
    .scan_en_i        (scan_en_i),
    .start_i          (last_write_q),
    .window_bank_i    (done_bank),
    .window_restart_i (done_restart),
    .window_sram_i    (done_sram),
    .levels_i         (levels_i),
    .sram_busy_o      (sram_busy),
    .read_valid_o     (read_valid),
    .read_sram_o      (read_sram),
    .read_address_o   (read_address),
    .read_data_i      (read_data),
    .llr_o            (llr_o),
    .llr_valid_o      (llr_valid_o),
    .llr_first_o      (llr_first_o),
    .llr_last_o       (llr_last_o),
    .llr_restart_o    (llr_restart_o),
    .llr_bank_o       (llr_bank_o)
  );

  // Register the requests of both units next to each macro
  for (genvar s = 0; s < 2; s++) begin : g_request
    logic forward_here;
    logic backward_here;

    assign forward_here = write_valid & (write_sram == 1'(s));
    assign backward_here = read_valid & (read_sram == 1'(s));

    always_ff @(posedge clk_i) begin
      if (!rst_ni) begin
        enable_q[s] <= 1'b0;
        write_enable_q[s] <= 1'b0;
      end else begin
        enable_q[s] <= forward_here | backward_here;
        write_enable_q[s] <= forward_here;
      end
    end

    always_ff @(posedge clk_i) begin
      address_q[s] <= forward_here ? write_address : read_address;
    end
  end

  always_ff @(posedge clk_i) begin
    if (!rst_ni) begin
      last_write_q <= 1'b0;
    end else begin
      last_write_q <= write_valid & write_last;
    end
  end

  mlsd_clock_gate u_write_data_gate (
    .clk_i     (clk_i),
    .en_i      (write_valid | !rst_ni),
    .test_en_i (scan_en_i),
    .gclk_o    (write_data_clk)
  );

  always_ff @(posedge write_data_clk) begin
    write_data_q <= write_data;
  end

  // Alternate windows between two memories
  for (genvar s = 0; s < 2; s++) begin : g_sram
    mlsd_sram_128x64 u_sram (
      .clk_i   (clk_i),
      .ce_i    (enable_q[s]),
      .we_i    (write_enable_q[s]),
      .addr_i  (address_q[s]),
      .wdata_i ({14'd0, write_data_q}),
      .rdata_o (read_data[s])
    );
  end

  // Check that the two units never meet on one memory
  always_ff @(posedge clk_i) begin
    if (rst_ni) begin
      assert (!(write_valid && read_valid && write_sram == read_sram));
      assert (!(beat_valid_i && beat_first_i && pending && !take && !drop_i));
    end
  end

endmodule
