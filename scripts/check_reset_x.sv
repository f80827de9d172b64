// Four-state reset testbench

`timescale 1ns/1ps

module reset_x_tb;

  import mlsd_pkg::*;
  import check_clock_pkg::*;

  localparam real FABRIC_PERIOD_NS = 2.5;
  localparam real CORE_RESET_NS = 32.0;
  localparam int FABRIC_RESET_CYCLES = 8;
  localparam int CHECK_CYCLES = 3000;
  localparam int EPOCH_EXPONENT = 10;

  logic                  clk_core = 1'b0;
  logic                  clk_fabric = 1'b0;
  logic                  rst_core_ni = 1'b0;
  logic                  rst_fabric_ni = 1'b0;
  logic [127:0]          smp_data_i = '0;
  logic                  smp_valid_i = 1'b0;
  logic                  smp_ready_o;
  logic                  win_sync_i = 1'b0;
  logic [48*ENGINES-1:0] llr_data_o;
  logic [ENGINES-1:0]    llr_valid_o;
  logic [ENGINES-1:0]    llr_first_o;
  logic [ENGINES-1:0]    llr_last_o;
  logic [ENGINES-1:0]    llr_restart_o;
  logic                  ahb_hsel_i = 1'b0;
  logic [11:0]           ahb_haddr_i = '0;
  logic [1:0]            ahb_htrans_i = '0;
  logic                  ahb_hwrite_i = 1'b0;
  logic [2:0]            ahb_hsize_i = 3'd2;
  logic [31:0]           ahb_hwdata_i = '0;
  logic                  ahb_hready_i;
  logic [31:0]           ahb_hrdata_o;
  logic                  ahb_hreadyout_o;
  logic                  ahb_hresp_o;
  logic [39:0]           scan_out_o;

  bit                    core_released = 1'b0;
  bit                    fabric_released = 1'b0;
  int                    failures = 0;
  int                    windows_out = 0;

  mlsd_slice dut (
    .clk_core        (clk_core),
    .clk_fabric      (clk_fabric),
    .rst_core_ni     (rst_core_ni),
    .rst_fabric_ni   (rst_fabric_ni),
    .smp_data_i      (smp_data_i),
    .smp_valid_i     (smp_valid_i),
    .smp_ready_o     (smp_ready_o),
    .win_sync_i      (win_sync_i),
    .llr_data_o      (llr_data_o),
    .llr_valid_o     (llr_valid_o),
    .llr_first_o     (llr_first_o),
    .llr_last_o      (llr_last_o),
    .llr_restart_o   (llr_restart_o),
    .ahb_hsel_i      (ahb_hsel_i),
    .ahb_haddr_i     (ahb_haddr_i),
    .ahb_htrans_i    (ahb_htrans_i),
    .ahb_hwrite_i    (ahb_hwrite_i),
    .ahb_hsize_i     (ahb_hsize_i),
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

  // Run both clocks from the start, out of phase
  always #(CORE_PERIOD_NS / 2.0) clk_core = !clk_core;

  initial begin
    #0.37;
    forever #(FABRIC_PERIOD_NS / 2.0) clk_fabric = !clk_fabric;
  end

  // The slave is the only one on the bus
  assign ahb_hready_i = ahb_hreadyout_o;

  // Report a signal with unknown bits once per name
  string reported[string];

  function automatic void expect_known(string name, logic [255:0] value, int width);
    if ($isunknown(value) && !reported.exists(name)) begin
      reported[name] = name;
      failures++;
      $display("reset: %.2f ns: %s is unknown (%0d bits: %0h)", $realtime, name, width, value);
    end
  endfunction

  // Check the core-domain control outputs and the partitions' control pins on every core cycle
  always @(negedge clk_core) begin
    if (core_released) begin
      expect_known("smp_ready_o", 256'(smp_ready_o), 1);
      expect_known("llr_valid_o", 256'(llr_valid_o), ENGINES);
      expect_known("llr_first_o", 256'(llr_first_o), ENGINES);
      expect_known("llr_last_o", 256'(llr_last_o), ENGINES);
      expect_known("llr_restart_o", 256'(llr_restart_o), ENGINES);
      expect_known("u_lane*.tbl_busy_o", 256'(dut.tbl_busy), LANES);
      expect_known("u_lane*.eng_free_o", 256'(dut.eng_free), LANES * ENGINES);
      expect_known("u_lane*.st_valid_o", 256'(dut.st_valid), LANES);
      expect_known("u_lane*.llr_valid_o", 256'(dut.lane_llr_valid), LANES * ENGINES);
      expect_known("u_lane*.llr_first_o", 256'(dut.lane_llr_first), LANES * ENGINES);
      expect_known("u_lane*.llr_last_o", 256'(dut.lane_llr_last), LANES * ENGINES);
      expect_known("u_lane*.llr_restart_o", 256'(dut.lane_llr_restart), LANES * ENGINES);
      expect_known("u_adapt.tbl_valid_o", 256'(dut.tbl_valid), LANES);
      expect_known("u_adapt.tbl_commit_o", 256'(dut.tbl_commit), LANES);
      expect_known("u_adapt.reg_ack_o", 256'(dut.reg_ack), 1);
      expect_known("u_adapt.stat_ready_o", 256'(dut.stat_ready), 1);
      expect_known("u_adapt.adapt_busy_o", 256'(dut.adapt_busy), 1);
      expect_known("lane smp_valid_i", 256'(dut.lane_smp_valid), 1);
      expect_known("lane smp_first_i", 256'(dut.lane_smp_first), 1);
      expect_known("lane smp_last_i", 256'(dut.lane_smp_last), 1);
      expect_known("lane smp_drop_i", 256'(dut.lane_smp_drop), 1);
      expect_known("u_reg.cross_ack_o", 256'(dut.cross_ack), 1);
      for (int e = 0; e < ENGINES; e++) begin
        if (llr_valid_o[e] === 1'b1) begin
          expect_known($sformatf("llr_data_o of engine %0d", e), 256'(llr_data_o[48*e +: 48]), 48);
        end
      end
    end
  end

  // Check the fabric-domain outputs on every fabric cycle
  always @(negedge clk_fabric) begin
    if (fabric_released) begin
      expect_known("ahb_hreadyout_o", 256'(ahb_hreadyout_o), 1);
      expect_known("ahb_hresp_o", 256'(ahb_hresp_o), 1);
      expect_known("u_ahb.cross_req_o", 256'(dut.cross_req), 1);
    end
  end

  // Check every word that the sweep reads from the statistics memories
  for (genvar l = 0; l < LANES; l++) begin : g_sweep
    always @(negedge clk_core) begin
      if (core_released && dut.u_adapt.g_lane[l].u_stats.sweep_valid_o === 1'b1) begin
        expect_known($sformatf("u_adapt statistics word swept from lane %0d", l),
                     256'(dut.u_adapt.g_lane[l].u_stats.word_o), 64);
      end
    end
  end

  // Count the unknown words of one lane's statistics memory
  function automatic int unknown_words(int l);
    int count;
    count = 0;
    for (int i = 0; i < 256; i++) begin
      case (l)
        0: count += $isunknown(dut.u_adapt.g_lane[0].u_stats.u_sram.u_macro.mem[i]);
        1: count += $isunknown(dut.u_adapt.g_lane[1].u_stats.u_sram.u_macro.mem[i]);
        2: count += $isunknown(dut.u_adapt.g_lane[2].u_stats.u_sram.u_macro.mem[i]);
        default: count += $isunknown(dut.u_adapt.g_lane[3].u_stats.u_sram.u_macro.mem[i]);
      endcase
    end
    return count;
  endfunction

  // Count windows that leave
  always @(posedge clk_core) begin
    for (int e = 0; e < ENGINES; e++) begin
      if (llr_valid_o[e] === 1'b1 && llr_last_o[e] === 1'b1) begin
        windows_out++;
      end
    end
  end

  // One AHB transfer; the data phase ends on the edge after a falling edge with HREADYOUT high
  task automatic ahb_transfer(input logic write, input logic [11:0] address, input logic [31:0] wdata,
                              output logic [31:0] rdata, output logic error);
    int waited;
    @(negedge clk_fabric);
    ahb_hsel_i = 1'b1;
    ahb_htrans_i = 2'b10;
    ahb_haddr_i = address;
    ahb_hwrite_i = write;
    ahb_hsize_i = 3'd2;
    @(posedge clk_fabric);
    @(negedge clk_fabric);
    ahb_hsel_i = 1'b0;
    ahb_htrans_i = 2'b00;
    ahb_hwdata_i = wdata;
    waited = 0;
    while (ahb_hreadyout_o !== 1'b1) begin
      if (waited++ > 200) begin
        $fatal(1, "reset: no response to the access of 0x%03h", address);
      end
      @(negedge clk_fabric);
    end
    rdata = ahb_hrdata_o;
    error = ahb_hresp_o;
    @(posedge clk_fabric);
  endtask

  task automatic read_register(string name, input logic [11:0] address, output logic [31:0] data, input bit quiet = 0);
    logic error;
    ahb_transfer(1'b0, address, '0, data, error);
    if ($isunknown(data) || $isunknown(error)) begin
      failures++;
      $display("reset: %.2f ns: read of %s returns %b, response %b", $realtime, name, data, error);
    end else if (!quiet) begin
      $display("reset: %.2f ns: %s reads 0x%08h%s", $realtime, name, data, error ? ", ERROR" : "");
    end
  endtask

  // Read a register until a bit reaches a value
  task automatic poll_register(string name, input logic [11:0] address, input int bit_index, input logic value,
                               output logic [31:0] data);
    int polls;
    polls = 0;
    do begin
      read_register(name, address, data, 1'b1);
      polls++;
    end while (data[bit_index] !== value && !$isunknown(data) && polls < 200);
    $display("reset: %.2f ns: %s reads 0x%08h after %0d reads", $realtime, name, data, polls);
    if (data[bit_index] !== value) begin
      failures++;
      $display("reset: %s[%0d] never reads %b", name, bit_index, value);
    end
  endtask

  task automatic write_register(string name, input logic [11:0] address, input logic [31:0] data);
    logic [31:0] unused;
    logic error;
    ahb_transfer(1'b1, address, data, unused, error);
    if (error !== 1'b0) begin
      failures++;
      $display("reset: %.2f ns: write of %s ends with response %b", $realtime, name, error);
    end
  endtask

  // Confirm that the run starts from unknown registers, or the check proves nothing
  initial begin
    #(CORE_PERIOD_NS / 4.0);
    if ($isunknown(dut.eng_free) && $isunknown(dut.u_ahb.hreadyout_q)) begin
      $display("reset: %.2f ns: the lanes' eng_free_o and the slave's HREADYOUT register start unknown", $realtime);
    end else begin
      failures++;
      $display("reset: the registers do not start unknown, so the run is not four-state from X");
    end
  end

  // Release the core reset after its minimum length, asynchronously
  initial begin
    #(CORE_RESET_NS);
    rst_core_ni = 1'b1;
    core_released = 1'b1;
    $display("reset: %.2f ns: rst_core_ni released after %.1f ns", $realtime, CORE_RESET_NS);
  end

  // Release the fabric reset after its minimum length, on a fabric edge
  initial begin
    repeat (FABRIC_RESET_CYCLES) @(posedge clk_fabric);
    rst_fabric_ni <= 1'b1;
    @(negedge clk_fabric);
    fabric_released = 1'b1;
    $display("reset: %.2f ns: rst_fabric_ni released after %0d fabric cycles", $realtime, FABRIC_RESET_CYCLES);
  end

  // Send beats of known samples whenever the slice is ready
  always @(negedge clk_core) begin
    if (core_released) begin
      smp_valid_i <= 1'b1;
      for (int i = 0; i < 4; i++) begin
        smp_data_i[32*i +: 32] <= $urandom;
      end
    end
  end

  initial begin
    logic [31:0] data;
    void'($urandom(11));
    wait (core_released && fabric_released);

    // Wait until the core is seen out of reset, then read the status
    poll_register("DOMAIN", 12'h004, 0, 1'b0, data);
    read_register("STATUS", 12'h020, data);
    read_register("ID", 12'h000, data);

    // Check the statistics memories once the clear is reported done
    poll_register("STATUS", 12'h020, 1, 1'b1, data);
    for (int l = 0; l < LANES; l++) begin
      int unknown;
      unknown = unknown_words(l);
      if (unknown > 0) begin
        failures++;
        $display("reset: %.2f ns: %0d words of the statistics memory of lane %0d are unknown after the clear", $realtime, unknown, l);
      end
    end
    $display("reset: %.2f ns: statistics memories checked for unknown words after STAT_READY", $realtime);

    // Run one short epoch, so that tables derived from the cleared statistics reach the lanes
    write_register("EPOCH", 12'h018, 32'(EPOCH_EXPONENT));
    write_register("CTRL", 12'h010, 32'h3);
    repeat (CHECK_CYCLES) @(posedge clk_core);

    // Read the status and counters after the run
    read_register("STATUS", 12'h020, data);
    if (data[1] !== 1'b1) begin
      failures++;
      $display("reset: STATUS.STAT_READY is not set after the run");
    end
    read_register("WINDOWS", 12'h024, data);
    read_register("EPOCHS", 12'h030, data);
    if (data === 32'd0) begin
      $display("reset: no epoch was committed, the tables were not refreshed during the run");
      failures++;
    end
    for (int l = 0; l < LANES; l++) begin
      read_register($sformatf("LEVEL[%0d][5]", l), 12'(12'h100 + 12'h40 * l + 12'd20), data);
      read_register($sformatf("COEF[%0d]", l), 12'(12'h200 + 4 * l), data);
    end
    if ($isunknown({dut.u_lane0.levels, dut.u_lane1.levels, dut.u_lane2.levels, dut.u_lane3.levels})
        || $isunknown({dut.u_lane0.west_coef, dut.u_lane1.west_coef, dut.u_lane2.west_coef, dut.u_lane3.west_coef})
        || $isunknown({dut.u_lane0.east_coef, dut.u_lane1.east_coef, dut.u_lane2.east_coef, dut.u_lane3.east_coef})) begin
      failures++;
      $display("reset: a lane's table banks hold unknown bits after the epoch");
    end else begin
      $display("reset: every lane's table banks are known after the epoch");
    end
    $display("reset: %0d windows left the slice while checked", windows_out);
    if (windows_out == 0) begin
      failures++;
      $display("reset: no window left the slice, the LLR path was not exercised");
    end

    if (failures == 0) begin
      $display("RESET X PASS");
    end else begin
      $display("reset: %0d failures", failures);
      $display("RESET X FAIL");
    end
    $finish;
  end

endmodule
