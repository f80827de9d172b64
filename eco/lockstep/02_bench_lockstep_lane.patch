--- a/tb/mlsd_slice_checker.sv
+++ b/tb/mlsd_slice_checker.sv
@@ -85,6 +85,12 @@
   longint llr_count;
   longint soft_llr_count;
 
+  // Strobes that a fault forced into lane 0 may bring to the LLR ports with llr_valid_o at 0, accepted on one engine
+  // for a few cycles
+  int strobe_fault_engine;
+  int strobe_fault_cycles;
+  int strobe_fault_seen;
+
   // Saturation cover per lane, engine and LLR (0 for the LSB, 1 for the MSB)
   int saturation_hits[LANES][ENGINES][2][SATURATION_BINS];
   bit saturation_required;
@@ -144,6 +150,9 @@
     early_drops = 0;
     llr_count = 0;
     soft_llr_count = 0;
+    strobe_fault_engine = -1;
+    strobe_fault_cycles = 0;
+    strobe_fault_seen = 0;
     saturation_required = 1'b0;
     foreach (saturation_hits[l, e, b, n]) begin
       saturation_hits[l][e][b][n] = 0;
@@ -385,8 +394,12 @@
     in_grace = core_in_reset && reset_cycles < RESET_GRACE_CYCLES;
     for (int e = 0; e < ENGINES; e++) begin
       if (valid[e] !== 1'b1 && !in_grace && {first[e], last[e], restart[e]} !== 3'b000) begin
-        report_error($sformatf("engine %0d: llr_first_o, llr_last_o, llr_restart_o %b%b%b with llr_valid_o at 0", e,
-                               first[e], last[e], restart[e]));
+        if (e == strobe_fault_engine && strobe_fault_cycles > 0) begin
+          strobe_fault_seen++;
+        end else begin
+          report_error($sformatf("engine %0d: llr_first_o, llr_last_o, llr_restart_o %b%b%b with llr_valid_o at 0", e,
+                                 first[e], last[e], restart[e]));
+        end
       end
       if (valid[e] === 1'b1) begin
         held_llr[e] = data[48*e +: 48];
@@ -410,6 +423,9 @@
         end
       end
     end
+    if (strobe_fault_cycles > 0) begin
+      strobe_fault_cycles--;
+    end
   endfunction
 
   // Predict the statistics of one beat under every tap hypothesis
--- a/tb/mlsd_slice_tb.sv
+++ b/tb/mlsd_slice_tb.sv
@@ -19,6 +19,11 @@
   localparam real RATE_GOAL = 3.163;
   localparam int COMMIT_AT_REST_READS = 60;
 
+  // Strobe faults at the lanes' LLR ports
+  localparam int FAULT_SETTLE_CYCLES = 100;
+  localparam int STROBE_FAULT_CYCLES = 8;
+  localparam int CLEAR_SWEEP_LEAD = 8;
+
   // Input stop in mid-window
   localparam int STOP_CYCLES = 12000;
 
@@ -60,6 +65,12 @@
   localparam int CTRL_STAT_EN = 2;
   localparam int STATUS_STAT_READY = 2;
 
+  // Lane strobes
+  localparam int STROBE_VALID = 0;
+  localparam int STROBE_FIRST = 1;
+  localparam int STROBE_LAST = 2;
+  localparam int STROBE_RESTART = 3;
+
   localparam int RESP_OKAY = 0;
   localparam int RESP_ERROR = 1;
   localparam int RESP_CUT = 2;
@@ -186,6 +197,24 @@
     bench.note(text);
   endfunction
 
+  function automatic string status_text(logic [31:0] data);
+    return $sformatf("0x%08h (LOCKSTEP_LANE %03b, LOCKSTEP_ERR %b)", data, data[6:4], data[0]);
+  endfunction
+
+  // Check the lockstep fields and the unlisted bits of every STATUS read, in every test
+  int status_reads = 0;
+
+  function automatic void check_status_read(logic [31:0] data);
+    status_reads++;
+    if (data[0] !== |data[6:4]) begin
+      report_error($sformatf("STATUS reads %s: LOCKSTEP_ERR must be 1 exactly when a LOCKSTEP_LANE bit is 1",
+                             status_text(data)));
+    end
+    if (data[31:7] !== '0 || data[3] !== 1'b0) begin
+      report_error($sformatf("STATUS reads %s with unlisted bits set", status_text(data)));
+    end
+  endfunction
+
   // AHB-Lite master
 
   typedef struct {
@@ -285,6 +314,10 @@
             end
             ahb_ops[data_op].resp = RESP_OKAY;
             ahb_ops[data_op].rdata = ahb_hrdata_o;
+            if (ahb_ops[data_op].select && ahb_ops[data_op].trans >= HTRANS_NONSEQ && !ahb_ops[data_op].write
+                && ahb_ops[data_op].size == 3'd2 && ahb_ops[data_op].addr == REG_STATUS) begin
+              check_status_read(ahb_hrdata_o);
+            end
           end
           ahb_ops[data_op].waits = waits;
           waits = 0;
@@ -2386,6 +2419,253 @@
     end
   endtask
 
+  // Lockstep faults
+
+  // The bench never reaches into the slice. The lockstep runs bind in a fault injector at the lanes' LLR ports,
+  // which forces the requested strobe while fault_hold is 1 and counts every request it takes in faults_taken.
+  logic [LANES-1:0] fault_lanes_request = '0;
+  int fault_strobe_request = 0;
+  logic [ENGINES-1:0] fault_bits = '0;
+  logic fault_hold = 1'b0;
+  wire [31:0] faults_taken;
+  wire lane_strobes_quiet;
+  int fault_requests = 0;
+  int faults_injected = 0;
+  int strobe_turn = 0;
+
+  function automatic string strobe_name(int strobe);
+    case (strobe)
+      STROBE_VALID: return "llr_valid_o";
+      STROBE_FIRST: return "llr_first_o";
+      STROBE_LAST: return "llr_last_o";
+      default: return "llr_restart_o";
+    endcase
+  endfunction
+
+  // Bits of LOCKSTEP_LANE that a fault of the same strobe in the lanes of a mask sets
+  function automatic logic [2:0] differing_lanes(logic [LANES-1:0] lanes);
+    logic [2:0] bits;
+    for (int l = 1; l < LANES; l++) begin
+      bits[l-1] = lanes[l] ^ lanes[0];
+    end
+    return bits;
+  endfunction
+
+  // Take the strobes in turn. Lane 0's strobes are those at the LLR ports, so a fault that includes lane 0 leaves
+  // llr_valid_o alone, to avoid a window that the checker does not expect.
+  function automatic int next_strobe(logic [LANES-1:0] lanes);
+    strobe_turn++;
+    return lanes[0] ? STROBE_FIRST + strobe_turn % 3 : strobe_turn % 4;
+  endfunction
+
+  // Hold one request for one core period, and tell whether the injector took it
+  task automatic hold_fault(logic [LANES-1:0] lanes, int strobe, int engine, output bit taken);
+    fault_lanes_request = lanes;
+    fault_strobe_request = strobe;
+    fault_bits = '0;
+    fault_bits[engine] = 1'b1;
+    fault_requests++;
+    fault_hold = 1'b1;
+    #(period_ns);
+    taken = faults_taken === fault_requests;
+    fault_hold = 1'b0;
+  endtask
+
+  // Ask for a fault in no lane, which only the bound injector answers
+  task automatic check_injector(output bit bound);
+    @(negedge clk_core);
+    hold_fault('0, STROBE_VALID, 0, bound);
+    if (!bound) begin
+      report_error("no fault injector answers at the lanes' LLR ports, so the lockstep test cannot force a fault");
+    end
+  endtask
+
+  // Force one strobe of one engine to 1 in the lanes of a mask for one core cycle, with every lane's strobes at 0.
+  // The force starts a quarter period after a falling edge so that the checker's sampling never races it. A port
+  // that the RTL drives from a register keeps the forced value after the release until the next rising edge, so the
+  // top can see the fault for one or two cycles.
+  task automatic inject_fault(logic [LANES-1:0] lanes, int strobe, int engine);
+    bit taken;
+    @(negedge clk_core);
+    if (lane_strobes_quiet !== 1'b1) begin
+      report_error("lane strobes not all 0 where a fault is to be forced");
+    end
+    #(period_ns / 4.0);
+    if (lanes[0]) begin
+      bench.strobe_fault_engine = engine;
+      bench.strobe_fault_cycles = STROBE_FAULT_CYCLES;
+    end
+    hold_fault(lanes, strobe, engine, taken);
+    if (!taken) begin
+      report_error($sformatf("fault request %0d not taken by the injector", fault_requests));
+    end
+    faults_injected++;
+  endtask
+
+  task automatic expect_lockstep(logic [2:0] lanes, string what);
+    logic [31:0] data;
+    read_reg(REG_STATUS, data);
+    if (data[6:4] !== lanes || data[0] !== (lanes != 3'b000)) begin
+      report_error($sformatf("%s: STATUS reads %s, expected LOCKSTEP_LANE %03b, LOCKSTEP_ERR %b", what,
+                             status_text(data), lanes, lanes != 3'b000));
+    end
+  endtask
+
+  // Fault the lanes of a mask, let them settle, and check the bits that have gathered since the last clear
+  task automatic fault_lanes(logic [LANES-1:0] lanes, inout logic [2:0] gathered, input string what);
+    int strobe;
+    int engine;
+    strobe = next_strobe(lanes);
+    engine = $urandom_range(ENGINES - 1);
+    note($sformatf("%s: %s of engine %0d forced to 1 in lanes %04b", what, strobe_name(strobe), engine, lanes));
+    inject_fault(lanes, strobe, engine);
+    repeat (FAULT_SETTLE_CYCLES) @(negedge clk_core);
+    gathered |= differing_lanes(lanes);
+    expect_lockstep(gathered, what);
+  endtask
+
+  task automatic clear_lockstep(logic [31:0] value, string what);
+    write_reg(REG_STATUS, value);
+    expect_lockstep(3'b000, what);
+  endtask
+
+  // Clear the bits with lane 1's bit set while lane 2 is faulted in each core cycle of a span across the write.
+  // Every step starts at the same phase of both clocks, so that the clear lands in the same core cycle of each step.
+  task automatic sweep_clear_against_fault(int steps);
+    logic [31:0] data;
+    logic [2:0] gathered;
+    realtime repeat_ns;
+    realtime start;
+    int first_set;
+    int last_cleared;
+    repeat_ns = phase_repeat();
+    first_set = -1;
+    last_cleared = -1;
+    for (int step = 0; step < steps; step++) begin
+      /*verilator unroll_disable*/
+      gathered = 3'b000;
+      fault_lanes(4'b0010, gathered, $sformatf("clear sweep step %0d, lane 1 before the clear", step));
+      start = repeat_ns * $floor($realtime / repeat_ns + 1.0);
+      #(start - $realtime);
+      fork
+        begin
+          repeat (CLEAR_SWEEP_LEAD) @(negedge clk_core);
+          write_reg(REG_STATUS, 32'h1);
+        end
+        begin
+          repeat (step) @(negedge clk_core);
+          inject_fault(4'b0100, STROBE_RESTART, step % ENGINES);
+        end
+      join
+      repeat (FAULT_SETTLE_CYCLES) @(negedge clk_core);
+      read_reg(REG_STATUS, data);
+      if (data[6:4] === 3'b000 && data[0] === 1'b0) begin
+        last_cleared = step;
+        if (first_set >= 0) begin
+          report_error($sformatf("clear sweep step %0d: STATUS reads %s after step %0d kept lane 2's bit", step,
+                                 status_text(data), first_set));
+        end
+      end else if (data[6:4] === 3'b010 && data[0] === 1'b1) begin
+        if (first_set < 0) begin
+          first_set = step;
+        end
+      end else begin
+        report_error($sformatf("clear sweep step %0d: STATUS reads %s, expected LOCKSTEP_LANE 000 or 010 %s", step,
+                               status_text(data), "with LOCKSTEP_ERR to match"));
+      end
+      if (data[6:4] !== 3'b000) begin
+        write_reg(REG_STATUS, 32'h1);
+      end
+    end
+    note($sformatf("clear sweep: lane 2's fault cleared up to step %0d, kept from step %0d", last_cleared, first_set));
+    if (last_cleared < 0 || first_set < 0) begin
+      report_error($sformatf("clear sweep of %0d steps did not span the clear: LOCKSTEP_LANE %s %0d, kept from step %0d",
+                             steps, "cleared up to step", last_cleared, first_set));
+    end
+  endtask
+
+  task automatic test_lockstep();
+    logic [2:0] gathered;
+    logic [LANES-1:0] pairs[$];
+    int transfer_cycles;
+    bit injector_bound;
+    start_up();
+    wait_stat_ready();
+    expect_lockstep(3'b000, "after reset");
+    check_injector(injector_bound);
+    if (!injector_bound) begin
+      return;
+    end
+
+    // Each lane alone
+    for (int l = 1; l < LANES; l++) begin
+      /*verilator unroll_disable*/
+      gathered = 3'b000;
+      fault_lanes(LANES'(1 << l), gathered, $sformatf("lane %0d alone", l));
+      clear_lockstep(32'h1, $sformatf("clear after lane %0d", l));
+    end
+    gathered = 3'b000;
+    fault_lanes(4'b0001, gathered, "lane 0 alone");
+    clear_lockstep(32'h1, "clear after lane 0");
+
+    // Two lanes in the same cycle, lane 0 with lane 2 leaving lanes 1 and 3 different
+    pairs = '{4'b0110, 4'b1010, 4'b1100, 4'b0101};
+    foreach (pairs[i]) begin
+      gathered = 3'b000;
+      fault_lanes(pairs[i], gathered, $sformatf("lanes %04b together", pairs[i]));
+      clear_lockstep(32'h1, $sformatf("clear after lanes %04b", pairs[i]));
+    end
+
+    // Faults gather until a clear, and writes to bits 6:4 are ignored
+    note("faults in turn, and writes to LOCKSTEP_LANE");
+    gathered = 3'b000;
+    fault_lanes(4'b1000, gathered, "lane 3 first");
+    fault_lanes(4'b0010, gathered, "lane 1 after lane 3");
+    expect_lockstep(gathered, "read again");
+    write_reg(REG_STATUS, 32'h70);
+    expect_lockstep(gathered, "after a write of 0x70");
+    write_reg(REG_STATUS, 32'h20);
+    expect_lockstep(gathered, "after a write of 0x20");
+    write_reg(REG_STATUS, 32'hFFFF_FFFE);
+    expect_lockstep(gathered, "after a write of ones without bit 0");
+    clear_lockstep(32'h71, "after a write of 0x71");
+    write_reg(REG_STATUS, 32'h70);
+    expect_lockstep(3'b000, "after a write of 0x70 to clear bits");
+    gathered = 3'b000;
+    fault_lanes(4'b0001, gathered, "lane 0 before a clear of all bits");
+    clear_lockstep(32'hFFFF_FFFF, "after a write of ones");
+
+    // A fault in the same cycle as the clear
+    measure_transfer(transfer_cycles);
+    note("lane 2 faulted in each core cycle across a clear");
+    sweep_clear_against_fault(CLEAR_SWEEP_LEAD + transfer_cycles + 8);
+
+    // Resets, each alone
+    note("fabric reset with LOCKSTEP_LANE set");
+    gathered = 3'b000;
+    fault_lanes(4'b0100, gathered, "lane 2 before a fabric reset");
+    fabric_reset_pulse(1'b0);
+    wait_core_up();
+    expect_lockstep(gathered, "after a fabric reset");
+    note("core reset with LOCKSTEP_LANE set");
+    fault_lanes(4'b1000, gathered, "lane 3 before a core reset");
+    core_reset_pulse();
+    wait_core_up();
+    expect_lockstep(3'b000, "after a core reset");
+
+    // Windows after the faults, with the lanes back in step
+    note("windows after the faults");
+    bench.set_channel(bench.CHANNEL_RANDOM, 12.0, 0.1, 0.1);
+    bench.valid_percent = 100;
+    bench.queue_windows(12);
+    drain(20000);
+    check_counters("after the faults");
+    expect_lockstep(3'b000, "after windows with no fault");
+    note($sformatf("%0d faults forced, lane 0's strobes seen at the LLR ports in %0d cycles", faults_injected,
+                   bench.strobe_fault_seen));
+    check_lockstep();
+  endtask
+
   // Watchdog, which a long run lengthens with +watchdog_ns
   initial begin
     real watchdog_ns;
@@ -2448,10 +2728,12 @@
       "input_stop": test_input_stop();
       "stat_count": test_stat_count();
       "epoch_clamp": test_epoch_clamp();
+      "lockstep": test_lockstep();
       default: report_error($sformatf("unknown test %s", test_name));
     endcase
     repeat (20) @(negedge clk_core);
     bench.report_saturation();
+    note($sformatf("STATUS reads checked for LOCKSTEP_ERR against LOCKSTEP_LANE: %0d", status_reads));
     note($sformatf("%0d windows checked, %0d errors", bench.windows_checked, bench.error_count));
     if (bench.error_count == 0) begin
       $display("BENCH PASS");
--- /dev/null
+++ b/tb/mlsd_lockstep_faults.sv
@@ -0,0 +1,115 @@
+// Lane port fault injector
+
+module mlsd_lockstep_faults (
+  input  logic [mlsd_pkg::LANES-1:0]   lanes_i,
+  input  int                           strobe_i,
+  input  logic [mlsd_pkg::ENGINES-1:0] bits_i,
+  input  logic                         hold_i,
+  output int                           taken_o,
+  output logic                         quiet_o
+);
+
+  localparam int LANES = mlsd_pkg::LANES;
+  localparam int STROBE_VALID = 0;
+  localparam int STROBE_FIRST = 1;
+  localparam int STROBE_LAST = 2;
+
+  logic [LANES-1:0] held_lanes;
+  int held_strobe;
+
+  initial taken_o = 0;
+
+  assign quiet_o = {dut.u_lane0.llr_valid_o, dut.u_lane0.llr_first_o, dut.u_lane0.llr_last_o, dut.u_lane0.llr_restart_o,
+                    dut.u_lane1.llr_valid_o, dut.u_lane1.llr_first_o, dut.u_lane1.llr_last_o, dut.u_lane1.llr_restart_o,
+                    dut.u_lane2.llr_valid_o, dut.u_lane2.llr_first_o, dut.u_lane2.llr_last_o, dut.u_lane2.llr_restart_o,
+                    dut.u_lane3.llr_valid_o, dut.u_lane3.llr_first_o, dut.u_lane3.llr_last_o, dut.u_lane3.llr_restart_o}
+                   === '0;
+
+  task automatic force_strobe(int lane, int strobe);
+    case (lane)
+      0: case (strobe)
+        STROBE_VALID: force dut.u_lane0.llr_valid_o = bits_i;
+        STROBE_FIRST: force dut.u_lane0.llr_first_o = bits_i;
+        STROBE_LAST: force dut.u_lane0.llr_last_o = bits_i;
+        default: force dut.u_lane0.llr_restart_o = bits_i;
+      endcase
+      1: case (strobe)
+        STROBE_VALID: force dut.u_lane1.llr_valid_o = bits_i;
+        STROBE_FIRST: force dut.u_lane1.llr_first_o = bits_i;
+        STROBE_LAST: force dut.u_lane1.llr_last_o = bits_i;
+        default: force dut.u_lane1.llr_restart_o = bits_i;
+      endcase
+      2: case (strobe)
+        STROBE_VALID: force dut.u_lane2.llr_valid_o = bits_i;
+        STROBE_FIRST: force dut.u_lane2.llr_first_o = bits_i;
+        STROBE_LAST: force dut.u_lane2.llr_last_o = bits_i;
+        default: force dut.u_lane2.llr_restart_o = bits_i;
+      endcase
+      default: case (strobe)
+        STROBE_VALID: force dut.u_lane3.llr_valid_o = bits_i;
+        STROBE_FIRST: force dut.u_lane3.llr_first_o = bits_i;
+        STROBE_LAST: force dut.u_lane3.llr_last_o = bits_i;
+        default: force dut.u_lane3.llr_restart_o = bits_i;
+      endcase
+    endcase
+  endtask
+
+  task automatic release_strobe(int lane, int strobe);
+    case (lane)
+      0: case (strobe)
+        STROBE_VALID: release dut.u_lane0.llr_valid_o;
+        STROBE_FIRST: release dut.u_lane0.llr_first_o;
+        STROBE_LAST: release dut.u_lane0.llr_last_o;
+        default: release dut.u_lane0.llr_restart_o;
+      endcase
+      1: case (strobe)
+        STROBE_VALID: release dut.u_lane1.llr_valid_o;
+        STROBE_FIRST: release dut.u_lane1.llr_first_o;
+        STROBE_LAST: release dut.u_lane1.llr_last_o;
+        default: release dut.u_lane1.llr_restart_o;
+      endcase
+      2: case (strobe)
+        STROBE_VALID: release dut.u_lane2.llr_valid_o;
+        STROBE_FIRST: release dut.u_lane2.llr_first_o;
+        STROBE_LAST: release dut.u_lane2.llr_last_o;
+        default: release dut.u_lane2.llr_restart_o;
+      endcase
+      default: case (strobe)
+        STROBE_VALID: release dut.u_lane3.llr_valid_o;
+        STROBE_FIRST: release dut.u_lane3.llr_first_o;
+        STROBE_LAST: release dut.u_lane3.llr_last_o;
+        default: release dut.u_lane3.llr_restart_o;
+      endcase
+    endcase
+  endtask
+
+  // Force the requested strobe in the requested lanes while the bench holds the request
+  always @(posedge hold_i) begin
+    held_lanes = lanes_i;
+    held_strobe = strobe_i;
+    for (int l = 0; l < LANES; l++) begin
+      if (held_lanes[l]) begin
+        force_strobe(l, held_strobe);
+      end
+    end
+    taken_o = taken_o + 1;
+  end
+
+  always @(negedge hold_i) begin
+    for (int l = 0; l < LANES; l++) begin
+      if (held_lanes[l]) begin
+        release_strobe(l, held_strobe);
+      end
+    end
+  end
+
+endmodule
+
+bind mlsd_slice_tb mlsd_lockstep_faults lane_faults (
+  .lanes_i  (fault_lanes_request),
+  .strobe_i (fault_strobe_request),
+  .bits_i   (fault_bits),
+  .hold_i   (fault_hold),
+  .taken_o  (faults_taken),
+  .quiet_o  (lane_strobes_quiet)
+);
