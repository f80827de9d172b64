--- a/tb/mlsd_slice_tb.sv
+++ b/tb/mlsd_slice_tb.sv
@@ -27,6 +27,9 @@
   // Input stop in mid-window
   localparam int STOP_CYCLES = 12000;
 
+  // Top register reads timed with the register crossing free, before a fabric reset abandons an adapt access
+  localparam int REFERENCE_READS = 6;
+
   // Cycles allowed on either side of a timed epoch for the registers at the adaptation partition's pins and at STATUS
   localparam int EPOCH_REGISTER_CYCLES = 4;
 
@@ -690,14 +693,14 @@
     rst_core_ni = 1'b1;
   endtask
 
-  // Hold the fabric reset for its minimum length and return at the falling edge of the release
-  task automatic fabric_reset_pulse(bit aligned);
+  // Hold the fabric reset, for its minimum length unless told otherwise, and return at the falling edge of the release
+  task automatic fabric_reset_pulse(bit aligned, int cycles = FABRIC_RESET_CYCLES);
     if (!aligned) begin
       @(negedge clk_fabric);
     end
     rst_fabric_ni = 1'b0;
     drive_idle();
-    repeat (FABRIC_RESET_CYCLES) @(posedge clk_fabric);
+    repeat (cycles) @(posedge clk_fabric);
     @(negedge clk_fabric);
     rst_fabric_ni = 1'b1;
   endtask
@@ -1371,6 +1374,161 @@
     drain(40000);
     check_counters("after fabric resets");
     check_lockstep();
+    test_abandoned_access();
+  endtask
+
+  // Cut an EPOCHS read that waits on a held write-out with a fabric reset, then read CTRL in the first cycle after
+  // the release while the input stays stopped
+  task automatic test_abandoned_access();
+    bank_t second[LANES];
+    bank_t third[LANES];
+    bank_t read_back[LANES];
+    logic [31:0] ctrl;
+    logic [31:0] epochs;
+    logic [31:0] data;
+    int resp;
+    bit landed;
+    int stop_beat;
+    int delay_cycles;
+    int reset_cycles;
+    int stalled;
+    int reference;
+    int bound;
+    int resumed;
+
+    // Draw the stop, the delay to the reset and its length
+    stop_beat = $urandom_range(19, 1);
+    delay_cycles = $urandom_range(600, 200);
+    reset_cycles = $urandom_range(FABRIC_RESET_CYCLES + 4, FABRIC_RESET_CYCLES);
+    for (int l = 0; l < LANES; l++) begin
+      /*verilator unroll_disable*/
+      second[l] = shifted_bank(bench.channel_bank(l), 3, 6'h00);
+      third[l] = shifted_bank(bench.channel_bank(l), -4, 6'h02);
+    end
+    note("fabric reset across an EPOCHS read that waits on a held write-out, then a CTRL read");
+    ctrl = 32'(CTRL_STAT_EN);
+    write_reg(REG_CTRL, ctrl);
+    read_reg(REG_EPOCHS, epochs);
+
+    // Stop the input for good after some beats of a window
+    bench.valid_percent = 100;
+    bench.queue_windows(3);
+    wait_windows(bench.windows_done + 2);
+    bench.gap_length = 1 << 30;
+    bench.gap_beat = stop_beat;
+    for (int i = 0; i < 200 && bench.gap_beat >= 0; i++) begin
+      /*verilator unroll_disable*/
+      @(negedge clk_core);
+    end
+    stalled = bench.window_index - 1;
+    note($sformatf("smp_valid_i held low at beat %0d of window %0d", bench.window_beat, stalled));
+    if (bench.window_beat != stop_beat) begin
+      report_error($sformatf("input stop at beat %0d, planned at beat %0d", bench.window_beat, stop_beat));
+    end
+    repeat (300) @(negedge clk_core);
+
+    // Commit a set into the bank that no window uses, then one into the bank of the stalled window
+    write_tables(second);
+    commit_at_rest(second, epochs + 1, "before the abandoned access", landed);
+    if (!landed) begin
+      return;
+    end
+    note("COMMIT into the bank of the stalled window");
+    write_tables(third);
+    write_reg(REG_COMMIT, 32'h1);
+    read_reg(REG_STATUS, data);
+    if (!data[2]) begin
+      report_error("STATUS.ADAPT_BUSY 0 after a COMMIT into the bank of a stalled window");
+    end
+
+    // Time CTRL reads with nothing waiting in the crossing. The first transfer after a fabric reset must complete
+    // normally, so it may take the longest of their wait states, and one more for a phase of the clocks they missed.
+    ahb_ops.delete();
+    for (int i = 0; i < REFERENCE_READS; i++) begin
+      /*verilator unroll_disable*/
+      ahb_ops.push_back(make_op(1'b0, REG_CTRL, '0));
+    end
+    ahb_run(1'b0);
+    reference = 0;
+    foreach (ahb_ops[i]) begin
+      if (ahb_ops[i].resp != RESP_OKAY || ahb_ops[i].rdata != ctrl) begin
+        report_error($sformatf("CTRL read %0d with the crossing free: %s, 0x%08h, expected OKAY, 0x%08h", i,
+                               resp_name(ahb_ops[i].resp), ahb_ops[i].rdata, ctrl));
+      end
+      if (ahb_ops[i].waits > reference) begin
+        reference = ahb_ops[i].waits;
+      end
+    end
+    bound = reference + 1;
+    note($sformatf("CTRL reads with the crossing free take at most %0d wait states", reference));
+
+    // Cut a waiting EPOCHS read with a fabric reset
+    note($sformatf("EPOCHS read while the write-out waits, fabric reset of %0d cycles %0d core cycles after its start",
+                   reset_cycles, delay_cycles));
+    fork
+      begin
+        ahb_single(1'b0, REG_EPOCHS, '0, data, resp);
+      end
+      begin
+        repeat (delay_cycles) @(negedge clk_core);
+        fabric_reset_pulse(1'b0, reset_cycles);
+      end
+    join
+    if (resp != RESP_CUT) begin
+      report_error($sformatf("EPOCHS read during the held write-out: %s, expected it cut by the fabric reset",
+                             resp_name(resp)));
+    end
+
+    // Read CTRL in the first cycle after the release
+    ahb_ops.delete();
+    ahb_ops.push_back(make_op(1'b0, REG_CTRL, '0));
+    ahb_run(1'b1);
+    if (ahb_ops[0].resp != RESP_OKAY) begin
+      report_error($sformatf("CTRL read in the first cycle after the fabric reset: %s, expected OKAY",
+                             resp_name(ahb_ops[0].resp)));
+    end else begin
+      note($sformatf("CTRL read in the first cycle after the fabric reset: %0d wait states, at most %0d allowed",
+                     ahb_ops[0].waits, bound));
+      if (ahb_ops[0].waits > bound) begin
+        report_error($sformatf("CTRL read in the first cycle after the fabric reset: %0d wait states, more than %0d",
+                               ahb_ops[0].waits, bound));
+      end
+      if (ahb_ops[0].rdata != ctrl) begin
+        report_error($sformatf("CTRL read in the first cycle after the fabric reset gives 0x%08h, expected 0x%08h",
+                               ahb_ops[0].rdata, ctrl));
+      end
+    end
+
+    // Resume the input, and let a read that the bus gave up on end before the next transfer
+    note("input resumed, the held write-out lands once the stalled window leaves its bank");
+    bench.hold_cycles = 0;
+    resumed = 0;
+    while (resumed < AHB_TIMEOUT_CYCLES && ahb_hreadyout_o !== 1'b1) begin
+      /*verilator unroll_disable*/
+      @(negedge clk_fabric);
+      resumed++;
+    end
+    if (resumed > 0) begin
+      note($sformatf("the CTRL read left waiting ended %0d fabric cycles after the input resumed", resumed));
+    end
+    drain(20000);
+    wait_adapt_idle();
+    bench.current_version = bench.add_version(third);
+    expect_reg(REG_EPOCHS, epochs + 2, "EPOCHS after the held write-out");
+    expect_reg(REG_CTRL, ctrl, "CTRL after the held write-out");
+    read_tables(read_back);
+    for (int l = 0; l < LANES; l++) begin
+      /*verilator unroll_disable*/
+      if (read_back[l] != third[l]) begin
+        report_error($sformatf("lane %0d tables after the held write-out read %s", l, bench.bank_text(read_back[l])));
+      end
+    end
+
+    // Decode on the landed set
+    bench.queue_windows(8);
+    drain(20000);
+    check_counters("after the abandoned access");
+    check_lockstep();
   endtask
 
   task automatic test_both_resets();
@@ -2716,6 +2874,10 @@
         test_sync_before_ready();
       end
       "fabric_reset": test_fabric_reset();
+      "abandoned_access": begin
+        start_up();
+        test_abandoned_access();
+      end
       "both_resets": test_both_resets();
       "registers": test_registers();
       "statistics": test_statistics();
