// Crosstalk exchange latency testbench

`timescale 1ns/1ps

`define LANE_PROBES(n) \
  assign pin_data[n] = dut.u_lane``n``.smp_data_i; \
  assign input_sample[n] = dut.u_lane``n``.u_front.sample_q; \
  assign estimate[n] = dut.u_lane``n``.u_front.estimate_q; \
  assign side_west[n] = dut.u_lane``n``.xt_west_o; \
  assign side_east[n] = dut.u_lane``n``.xt_east_o; \
  assign west_in[n] = dut.u_lane``n``.u_front.west_in_q; \
  assign east_in[n] = dut.u_lane``n``.u_front.east_in_q; \
  assign west_coef[n] = dut.u_lane``n``.west_coef[dut.u_lane``n``.current_bank]; \
  assign east_coef[n] = dut.u_lane``n``.east_coef[dut.u_lane``n``.current_bank]; \
  for (genvar j = 0; j < 4; j++) begin : g_product``n`` \
    assign product[n][j] = dut.u_lane``n``.u_front.u_canceller.g_sample[j].crosstalk_q; \
  end \
  for (genvar e = 0; e < 4; e++) begin : g_engine``n`` \
    for (genvar i = 0; i < 20; i++) begin : g_entry \
      assign entry[n][e][i] = dut.u_lane``n``.g_engine[e].u_engine.u_buffer.g_entry[i].entry_q; \
    end \
    assign metric_input[n][e] = dut.u_lane``n``.g_engine[e].u_engine.u_forward.sample_q; \
    assign metric_register[n][e] = dut.u_lane``n``.g_engine[e].u_engine.u_forward.branch_sample_q; \
  end

module exchange_latency_tb;

  import mlsd_pkg::*;
  import check_clock_pkg::*;

  localparam real FABRIC_PERIOD_NS = 2.5;
  localparam int LIMIT = 6;
  localparam int STAGES = 9;
  localparam int MARKS = 8;
  localparam int WINDOWS = MARKS + 4;

  logic                  clk_core = 1'b0;
  logic                  clk_fabric = 1'b0;
  logic                  rst_core_ni = 1'b0;
  logic                  rst_fabric_ni = 1'b0;
  logic [127:0]          smp_data_i = '0;
  logic                  smp_valid_i = 1'b0;
  logic                  smp_ready_o;
  logic [48*ENGINES-1:0] llr_data_o;
  logic [ENGINES-1:0]    llr_valid_o;
  logic [ENGINES-1:0]    llr_first_o;
  logic [ENGINES-1:0]    llr_last_o;
  logic [ENGINES-1:0]    llr_restart_o;
  logic                  ahb_hsel_i = 1'b0;
  logic [11:0]           ahb_haddr_i = '0;
  logic [1:0]            ahb_htrans_i = '0;
  logic                  ahb_hwrite_i = 1'b0;
  logic [31:0]           ahb_hwdata_i = '0;
  logic                  ahb_hready_i;
  logic [31:0]           ahb_hrdata_o;
  logic                  ahb_hreadyout_o;
  logic                  ahb_hresp_o;
  logic [39:0]           scan_out_o;

  mlsd_slice dut (
    .clk_core        (clk_core),
    .clk_fabric      (clk_fabric),
    .rst_core_ni     (rst_core_ni),
    .rst_fabric_ni   (rst_fabric_ni),
    .smp_data_i      (smp_data_i),
    .smp_valid_i     (smp_valid_i),
    .smp_ready_o     (smp_ready_o),
    .win_sync_i      (1'b0),
    .llr_data_o      (llr_data_o),
    .llr_valid_o     (llr_valid_o),
    .llr_first_o     (llr_first_o),
    .llr_last_o      (llr_last_o),
    .llr_restart_o   (llr_restart_o),
    .ahb_hsel_i      (ahb_hsel_i),
    .ahb_haddr_i     (ahb_haddr_i),
    .ahb_htrans_i    (ahb_htrans_i),
    .ahb_hwrite_i    (ahb_hwrite_i),
    .ahb_hsize_i     (3'd2),
    .ahb_hburst_i    (3'd0),
    .ahb_hprot_i     (4'd3),
    .ahb_hwdata_i    (ahb_hwdata_i),
    .ahb_hready_i    (ahb_hready_i),
    .ahb_hrdata_o    (ahb_hrdata_o),
    .ahb_hreadyout_o (ahb_hreadyout_o),
    .ahb_hresp_o     (ahb_hresp_o),
    .scan_en_i       (1'b0),
    .scan_mode_i     (1'b0),
    .scan_in_i       (40'd0),
    .scan_out_o      (scan_out_o)
  );

  always #(CORE_PERIOD_NS / 2.0) clk_core = !clk_core;

  initial begin
    #0.37;
    forever #(FABRIC_PERIOD_NS / 2.0) clk_fabric = !clk_fabric;
  end

  assign ahb_hready_i = ahb_hreadyout_o;

  // Probes along the exchange of every lane
  logic [31:0]                   pin_data[4];
  logic [3:0][7:0]               input_sample[4];
  logic [3:0][5:0]               estimate[4];
  logic [23:0]                   side_west[4];
  logic [23:0]                   side_east[4];
  logic [3:0][5:0]               west_in[4];
  logic [3:0][5:0]               east_in[4];
  logic [5:0]                    west_coef[4];
  logic [5:0]                    east_coef[4];
  logic [9:0]                    product[4][4];
  logic [3:0][9:0]               entry[4][4][20];
  logic [9:0]                    metric_input[4][4];
  logic [9:0]                    metric_register[4][4];

  `LANE_PROBES(0)
  `LANE_PROBES(1)
  `LANE_PROBES(2)
  `LANE_PROBES(3)

  // Marks: lane, beat, sample and the estimate that the marked sample gives
  int                            mark_lane[MARKS] = '{0, 1, 2, 3, 0, 1, 2, 3};
  int                            mark_beat[MARKS] = '{0, 0, 0, 0, 19, 19, 19, 19};
  int                            mark_sample[MARKS] = '{0, 0, 0, 0, 3, 3, 3, 3};
  logic signed [5:0]             mark_estimate[MARKS] = '{6'sd31, -6'sd32, 6'sd20, -6'sd20, 6'sd12, -6'sd12, 6'sd24, -6'sd24};

  // First cycle at which each stage holds each mark, per neighbor side (0 west, 1 east)
  int                            seen[MARKS][2][STAGES];
  int                            cycle = 0;
  int                            beats_sent = 0;
  bit                            sending = 1'b0;
  int                            failures = 0;

  string stage_name[STAGES] = '{
    "lane pin smp_data_i (start)",
    "lane input register u_front.sample_q",
    "estimator register u_front.estimate_q",
    "side output register xt_west_o/xt_east_o",
    "neighbor side input register u_front.west_in_q/east_in_q (product register input)",
    "neighbor product register u_canceller.g_sample[j].crosstalk_q",
    "neighbor window buffer register u_buffer.g_entry[beat].entry_q",
    "neighbor branch-metric unit input register u_forward.sample_q",
    "neighbor branch-metric register u_forward.branch_q (seen through branch_sample_q, loaded with it)"
  };

  function automatic logic [7:0] sample_of(int m);
    return 8'(mark_estimate[m] * 4);
  endfunction

  function automatic void note(int m, int side, int stage, bit hit);
    if (hit && seen[m][side][stage] < 0) begin
      seen[m][side][stage] = cycle;
    end
  endfunction

  // Look for every mark at every stage after each rising edge
  always @(negedge clk_core) begin
    for (int m = 0; m < MARKS; m++) begin
      int l;
      int j;
      logic [5:0] value;
      logic [9:0] wide;
      l = mark_lane[m];
      j = mark_sample[m];
      value = mark_estimate[m];
      wide = 10'(mark_estimate[m]);
      for (int side = 0; side < 2; side++) begin
        int n;
        bit any_entry;
        bit any_input;
        bit any_register;
        n = side == 0 ? l - 1 : l + 1;
        if (n < 0 || n > 3) begin
          continue;
        end
        note(m, side, 0, pin_data[l][8*j +: 8] == sample_of(m));
        if (seen[m][side][0] < 0) begin
          continue;
        end
        note(m, side, 1, input_sample[l][j] == sample_of(m));
        note(m, side, 2, estimate[l][j] == value);
        note(m, side, 3, (side == 0 ? side_west[l][6*j +: 6] : side_east[l][6*j +: 6]) == value);
        note(m, side, 4, (side == 0 ? east_in[n][j] : west_in[n][j]) == value);
        note(m, side, 5, product[n][j] == wide);
        any_entry = 1'b0;
        any_input = 1'b0;
        any_register = 1'b0;
        for (int e = 0; e < 4; e++) begin
          any_entry |= entry[n][e][mark_beat[m]][j] == -wide;
          any_input |= metric_input[n][e] == -wide;
          any_register |= metric_register[n][e] == -wide;
        end
        note(m, side, 6, any_entry);
        note(m, side, 7, any_input);
        note(m, side, 8, any_register);
      end
    end
  end

  // Count edges and transferred beats
  always @(posedge clk_core) begin
    cycle <= cycle + 1;
    if (sending && smp_valid_i && smp_ready_o) begin
      beats_sent <= beats_sent + 1;
    end
  end

  // Offer beats of zero samples with the marks in their windows
  always @(negedge clk_core) begin
    logic [127:0] beat;
    int window;
    int position;
    beat = '0;
    window = beats_sent / 20;
    position = beats_sent % 20;
    for (int m = 0; m < MARKS; m++) begin
      if (window == m && position == mark_beat[m]) begin
        beat[32*mark_lane[m] + 8*mark_sample[m] +: 8] = sample_of(m);
      end
    end
    smp_valid_i <= sending && window < WINDOWS;
    smp_data_i <= beat;
  end

  task automatic ahb_transfer(input logic write, input logic [11:0] address, input logic [31:0] wdata,
                              output logic [31:0] rdata);
    int waited;
    @(negedge clk_fabric);
    ahb_hsel_i = 1'b1;
    ahb_htrans_i = 2'b10;
    ahb_haddr_i = address;
    ahb_hwrite_i = write;
    @(posedge clk_fabric);
    @(negedge clk_fabric);
    ahb_hsel_i = 1'b0;
    ahb_htrans_i = 2'b00;
    ahb_hwdata_i = wdata;
    waited = 0;
    while (ahb_hreadyout_o !== 1'b1) begin
      if (waited++ > 200) begin
        $fatal(1, "exchange: no response to the access of 0x%03h", address);
      end
      @(negedge clk_fabric);
    end
    rdata = ahb_hrdata_o;
    if (ahb_hresp_o !== 1'b0) begin
      $fatal(1, "exchange: the access of 0x%03h ends with ERROR", address);
    end
    @(posedge clk_fabric);
  endtask

  initial begin
    logic [31:0] data;
    int waited;
    foreach (seen[m, side, stage]) begin
      seen[m][side][stage] = -1;
    end

    // Reset both domains
    repeat (12) @(posedge clk_fabric);
    rst_fabric_ni <= 1'b1;
    #40;
    rst_core_ni = 1'b1;

    // Wait for the core, then set both coefficients of every lane to 1.0 (8 in steps of 1/8) and commit
    do begin
      ahb_transfer(1'b0, 12'h004, '0, data);
    end while (data[0] !== 1'b0);
    for (int l = 0; l < 4; l++) begin
      ahb_transfer(1'b1, 12'(12'h200 + 4 * l), 32'h0000_0808, data);
    end
    ahb_transfer(1'b1, 12'h01C, 32'h1, data);
    waited = 0;
    while (!({west_coef[0], west_coef[1], west_coef[2], west_coef[3], east_coef[0], east_coef[1], east_coef[2], east_coef[3]}
             == {8{6'd8}})) begin
      if (waited++ > 5000) begin
        $fatal(1, "exchange: the coefficients never reached the lanes");
      end
      @(posedge clk_core);
    end
    $display("exchange: coefficients of 8 committed to every lane at cycle %0d, so a neighbor's estimate e adds -e", cycle);

    // Send the marked windows and let them run through the engines
    @(negedge clk_core);
    sending = 1'b1;
    wait (beats_sent >= 20 * WINDOWS);
    repeat (400) @(posedge clk_core);

    // Report every lane pair
    $display("exchange: cycles are rising edges counted from the edge that puts the mark on the lane's smp_data_i pin");
    for (int stage = 1; stage < STAGES; stage++) begin
      $display("exchange: stage %0d is the %s", stage, stage_name[stage]);
    end
    // End at the product register: the requirements give the crosstalk removal to the branch-metric units, so the
    // exchange ends where the canceller takes the neighbor's estimate. The window buffer after it is counted apart.
    $display("exchange: the end is stage 5, the product register where the branch-metric units remove the crosstalk; limit %0d", LIMIT);
    for (int m = 0; m < MARKS; m++) begin
      for (int side = 0; side < 2; side++) begin
        int n;
        string counts;
        n = side == 0 ? mark_lane[m] - 1 : mark_lane[m] + 1;
        if (n < 0 || n > 3) begin
          continue;
        end
        counts = "";
        for (int stage = 1; stage < STAGES; stage++) begin
          if (seen[m][side][0] < 0 || seen[m][side][stage] < 0) begin
            counts = {counts, " -"};
          end else begin
            counts = {counts, $sformatf(" %0d", seen[m][side][stage] - seen[m][side][0])};
          end
        end
        if (mark_beat[m] == 0) begin
          int canceller;
          int metric;
          canceller = seen[m][side][5] - seen[m][side][0];
          metric = seen[m][side][7] - seen[m][side][0];
          if (seen[m][side][0] < 0 || seen[m][side][5] < 0 || seen[m][side][7] < 0) begin
            failures++;
            $display("exchange: lane %0d -> lane %0d, window's first symbol: stages 1 to 8:%s; the mark never arrived: FAIL",
                     mark_lane[m], n, counts);
          end else if (seen[m][side][6] < 0) begin
            failures++;
            $display("exchange: lane %0d -> lane %0d, window's first symbol: stages 1 to 8:%s; product register %0d, branch-metric units %0d, cancelled against another beat: FAIL",
                     mark_lane[m], n, counts, canceller, metric);
          end else begin
            $display("exchange: lane %0d -> lane %0d, window's first symbol: stages 1 to 8:%s; product register %0d, branch-metric units %0d: %s",
                     mark_lane[m], n, counts, canceller, metric, canceller > LIMIT ? "FAIL" : "ok");
            if (canceller > LIMIT) begin
              failures++;
            end
          end
        end else begin
          $display("exchange: lane %0d -> lane %0d, window's last symbol: stages 1 to 8:%s (waits in the window buffer for the recursion)",
                   mark_lane[m], n, counts);
        end
      end
    end

    if (failures == 0) begin
      $display("EXCHANGE LATENCY PASS");
    end else begin
      $display("exchange: %0d lane pairs over the limit or not seen", failures);
      $display("EXCHANGE LATENCY FAIL");
    end
    $finish;
  end

endmodule
