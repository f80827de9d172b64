// Window buffer of one engine

module mlsd_window_buffer (
  input  logic            clk_i,
  input  logic            rst_ni,
  input  logic            scan_en_i,
  input  logic            beat_valid_i,
  input  logic            beat_first_i,
  input  logic            beat_last_i,
  input  logic            beat_bank_i,
  input  logic            beat_restart_i,
  input  logic            drop_i,
  input  logic [3:0][9:0] beat_data_i,
  input  logic            take_i,
  input  logic [6:0]      read_symbol_i,
  output logic [9:0]      read_sample_o,
  output logic            writing_o,
  output logic            pending_o,
  output logic [4:0]      written_beats_o,
  output logic            pending_bank_o,
  output logic            pending_restart_o,
  output logic            discard_o
);

  localparam int BEATS = mlsd_pkg::BEATS_PER_WINDOW;

  logic                  writing_q;
  logic                  pending_q;
  logic [4:0]            written_q;
  logic                  writing_d;
  logic                  pending_d;
  logic [4:0]            written_d;
  logic [4:0]            slot;
  logic [BEATS-1:0][3:0][9:0] entry;
  logic [3:0][9:0]       read_entry;

  // Beat j of a window always goes to entry j
  assign slot = beat_first_i ? 5'd0 : written_q;

  // Discard the partial window on a drop
  assign discard_o = drop_i & writing_q;

  // Track the newest window
  always_comb begin
    writing_d = writing_q;
    pending_d = pending_q;
    written_d = written_q;

    if (take_i) begin
      pending_d = 1'b0;
    end

    if (drop_i && writing_q) begin
      writing_d = 1'b0;
      pending_d = 1'b0;
      written_d = 5'd0;
    end

    if (beat_valid_i) begin
      if (beat_first_i) begin
        writing_d = !beat_last_i;
        pending_d = 1'b1;
        written_d = 5'd1;
      end else begin
        written_d = written_q + 5'd1;
        if (beat_last_i) begin
          writing_d = 1'b0;
        end
      end
    end
  end

  always_ff @(posedge clk_i) begin
    if (!rst_ni) begin
      writing_q <= 1'b0;
      pending_q <= 1'b0;
      written_q <= 5'd0;
    end else begin
      writing_q <= writing_d;
      pending_q <= pending_d;
      written_q <= written_d;
    end
  end

  // Keep the marks of the newest window until the forward unit takes it
  always_ff @(posedge clk_i) begin
    if (!rst_ni) begin
      pending_bank_o <= 1'b0;
      pending_restart_o <= 1'b0;
    end else if (beat_valid_i && beat_first_i) begin
      pending_bank_o <= beat_bank_i;
      pending_restart_o <= beat_restart_i;
    end
  end

  // Store beats behind one clock gate per entry
  for (genvar i = 0; i < BEATS; i++) begin : g_entry
    logic entry_clk;

    mlsd_clock_gate u_gate (
      .clk_i     (clk_i),
      .en_i      ((beat_valid_i && slot == 5'(i)) || !rst_ni),
      .test_en_i (scan_en_i),
      .gclk_o    (entry_clk)
    );

    logic [3:0][9:0] entry_q;

    always_ff @(posedge entry_clk) begin
      entry_q <= beat_data_i;
    end

    assign entry[i] = entry_q;
  end

  // Read one sample
  always_comb begin
    read_entry = '0;
    for (int i = 0; i < BEATS; i++) begin
      if (read_symbol_i[6:2] == 5'(i)) begin
        read_entry = entry[i];
      end
    end
  end
  assign read_sample_o = read_entry[read_symbol_i[1:0]];

  assign writing_o = writing_q;
  assign pending_o = pending_q;
  assign written_beats_o = written_q;

endmodule
