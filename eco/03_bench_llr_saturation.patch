--- a/tb/mlsd_slice_checker.sv
+++ b/tb/mlsd_slice_checker.sv
@@ -24,6 +24,14 @@
   // Noise bound of the bounded channel, below half the level spacing of 64
   localparam int BOUNDED_NOISE = 20;
 
+  // LLR range and saturation bins, by the difference before saturation
+  localparam int LLR_LIMIT = 31;
+  localparam int BIN_AT_MINUS_32 = 0;
+  localparam int BIN_BELOW_MINUS_32 = 1;
+  localparam int BIN_AT_PLUS_31 = 2;
+  localparam int BIN_ABOVE_PLUS_31 = 3;
+  localparam int SATURATION_BINS = 4;
+
   // Log
   int error_count;
   longint cycle;
@@ -68,6 +76,10 @@
   int early_drops;
   longint llr_count;
   longint soft_llr_count;
+
+  // Saturation cover per lane, engine and LLR (0 for the LSB, 1 for the MSB)
+  int saturation_hits[LANES][ENGINES][2][SATURATION_BINS];
+  bit saturation_required;
   mlsd_window_record current;
   mlsd_window_record engine_queue[ENGINES][$];
   mlsd_window_record finished[$];
@@ -118,6 +130,10 @@
     early_drops = 0;
     llr_count = 0;
     soft_llr_count = 0;
+    saturation_required = 1'b0;
+    foreach (saturation_hits[l, e, b, n]) begin
+      saturation_hits[l][e][b][n] = 0;
+    end
     stat_track = 1'b0;
     stat_decim = 4;
     hypotheses = 0;
@@ -213,6 +229,64 @@
     return -1;
   endfunction
 
+  // Count an LLR whose difference lies in a saturation bin and that was seen at the limit
+  function void cover_saturation(int e, int lane, int msb, int difference, int seen);
+    int bin;
+    int limit;
+    if (difference == -LLR_LIMIT - 1) begin
+      bin = BIN_AT_MINUS_32;
+    end else if (difference < -LLR_LIMIT - 1) begin
+      bin = BIN_BELOW_MINUS_32;
+    end else if (difference == LLR_LIMIT) begin
+      bin = BIN_AT_PLUS_31;
+    end else if (difference > LLR_LIMIT) begin
+      bin = BIN_ABOVE_PLUS_31;
+    end else begin
+      return;
+    end
+    limit = (bin == BIN_AT_MINUS_32 || bin == BIN_BELOW_MINUS_32) ? -LLR_LIMIT : LLR_LIMIT;
+    if (seen == limit) begin
+      saturation_hits[lane][e][msb][bin]++;
+    end
+  endfunction
+
+  // Print the saturation cover, and fail on every empty bin if the run must fill them
+  function void report_saturation();
+    string line;
+    string empty;
+    int missed;
+    missed = 0;
+    empty = "";
+    note("LLR saturation cover, hits with the difference at -32, below -32, at +31, above +31 (LLR -31, -31, +31, +31)");
+    for (int l = 0; l < LANES; l++) begin
+      for (int e = 0; e < ENGINES; e++) begin
+        line = $sformatf("cover lane %0d engine %0d", l, e);
+        for (int b = 1; b >= 0; b--) begin
+          line = {line, $sformatf("  %s", b ? "MSB" : "LSB")};
+          for (int n = 0; n < SATURATION_BINS; n++) begin
+            line = {line, $sformatf(" %5d", saturation_hits[l][e][b][n])};
+            if (saturation_hits[l][e][b][n] == 0) begin
+              missed++;
+              if (missed <= 8) begin
+                empty = {empty, $sformatf(" (lane %0d engine %0d %s bin %0d)", l, e, b ? "MSB" : "LSB", n)};
+              end
+            end
+          end
+        end
+        $display("%s", line);
+      end
+    end
+    line = $sformatf("%0d of %0d saturation bins filled", LANES * ENGINES * 2 * SATURATION_BINS - missed,
+                     LANES * ENGINES * 2 * SATURATION_BINS);
+    if (saturation_required) begin
+      line = {line, ", all required in this run"};
+    end
+    note(line);
+    if (saturation_required && missed > 0) begin
+      report_error($sformatf("%0d saturation bins empty:%s", missed, empty));
+    end
+  endfunction
+
   // Check one cycle of LLRs of one engine
   function void check_llr(int e, logic first, logic last, logic restart, logic [47:0] data);
     mlsd_window_record rec;
@@ -246,10 +320,18 @@
       rec.seen_msb[l][k-FIRST] = seen_msb;
       rec.seen_lsb[l][k-FIRST] = seen_lsb;
       llr_count += 2;
-      soft_llr_count += (seen_msb > -32 && seen_msb < 31) + (seen_lsb > -32 && seen_lsb < 31);
+      soft_llr_count += (seen_msb > -LLR_LIMIT && seen_msb < LLR_LIMIT) + (seen_lsb > -LLR_LIMIT && seen_lsb < LLR_LIMIT);
       if ($isunknown(data[12*l +: 12])) begin
         report_error($sformatf("engine %0d window %0d lane %0d symbol %0d: unknown LLR", e, rec.index, l, k));
       end
+      if (seen_msb < -LLR_LIMIT || seen_lsb < -LLR_LIMIT) begin
+        report_error($sformatf("engine %0d window %0d lane %0d symbol %0d: LLR (MSB, LSB) (%0d, %0d) below -%0d", e,
+                               rec.index, l, k, seen_msb, seen_lsb, LLR_LIMIT));
+      end
+      if (!rec.deferred) begin
+        cover_saturation(e, l, 1, rec.difference_msb[l][k-FIRST], seen_msb);
+        cover_saturation(e, l, 0, rec.difference_lsb[l][k-FIRST], seen_lsb);
+      end
       if (!rec.deferred && !rec.lane_failed[l]) begin
         if (seen_msb != rec.expected_msb[l][k-FIRST] || seen_lsb != rec.expected_lsb[l][k-FIRST]) begin
           rec.lane_failed[l] = 1'b1;
--- a/tb/mlsd_slice_tb.sv
+++ b/tb/mlsd_slice_tb.sv
@@ -797,6 +797,7 @@
     write_reg(REG_DECIM, 32'd8);
     write_reg(REG_CTRL, 32'(CTRL_ADAPT_EN | CTRL_STAT_EN));
     note("streaming 200 windows with smp_valid_i held at 1");
+    bench.saturation_required = 1'b1;
     bench.valid_percent = 100;
     bench.queue_windows(200);
     @(negedge clk_core);
@@ -825,6 +826,17 @@
         break;
       end
     end
+
+    // Fill the saturation bins with many soft LLRs, which uniform samples give against tables with a strong ISI
+    note("streaming 160 windows of uniform samples against tables with a strong ISI");
+    bench.set_channel(bench.CHANNEL_UNIFORM, 0.0, 0.48, 0.0);
+    for (int l = 0; l < LANES; l++) begin
+      /*verilator unroll_disable*/
+      banks[l] = bench.channel_bank(l);
+    end
+    commit_tables(banks);
+    bench.queue_windows(160);
+    drain(20000);
     check_counters("after the workload");
     expect_reg(REG_STAT_DROPS, 32'h0, "STAT_DROPS");
     check_lockstep();
@@ -1880,6 +1892,7 @@
       default: report_error($sformatf("unknown test %s", test_name));
     endcase
     repeat (20) @(negedge clk_core);
+    bench.report_saturation();
     note($sformatf("%0d windows checked, %0d errors", bench.windows_checked, bench.error_count));
     if (bench.error_count == 0) begin
       $display("BENCH PASS");
--- a/tb/mlsd_window_record.sv
+++ b/tb/mlsd_window_record.sv
@@ -12,6 +12,8 @@
   int expected_lsb[mlsd_model_pkg::LANES][mlsd_model_pkg::DECODED];
   int seen_msb[mlsd_model_pkg::LANES][mlsd_model_pkg::DECODED];
   int seen_lsb[mlsd_model_pkg::LANES][mlsd_model_pkg::DECODED];
+  int difference_msb[mlsd_model_pkg::LANES][mlsd_model_pkg::DECODED];
+  int difference_lsb[mlsd_model_pkg::LANES][mlsd_model_pkg::DECODED];
   bit lane_failed[mlsd_model_pkg::LANES];
   int emitted;
   longint last_beat_cycle;
@@ -31,7 +33,7 @@
     end
   endfunction
 
-  // Compute the LLRs of every lane with one bank per lane
+  // Compute the LLRs of every lane with one bank per lane, and the differences they saturate
   function void predict(mlsd_model_pkg::bank_t banks[mlsd_model_pkg::LANES]);
     int msb[mlsd_model_pkg::DECODED];
     int lsb[mlsd_model_pkg::DECODED];
@@ -41,6 +43,11 @@
         expected_msb[l][j] = msb[j];
         expected_lsb[l][j] = lsb[j];
       end
+      mlsd_model_pkg::lane_differences(samples, l, banks[l], msb, lsb);
+      for (int j = 0; j < mlsd_model_pkg::DECODED; j++) begin
+        difference_msb[l][j] = msb[j];
+        difference_lsb[l][j] = lsb[j];
+      end
     end
   endfunction
 
