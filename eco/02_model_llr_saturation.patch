--- a/model/mlsd_model_pkg.sv
+++ b/model/mlsd_model_pkg.sv
@@ -13,6 +13,7 @@
   localparam int CONTEXTS = 256;
   localparam int METRIC_MODULUS = 1024;
   localparam int BRANCH_LIMIT = 127;
+  localparam int LLR_LIMIT = 31;
 
   // One table bank of a lane
   typedef struct packed {
@@ -189,13 +190,25 @@
     return lsb ? 2 : 3;
   endfunction
 
-  function automatic int llr_of(int m1, int m0);
-    return saturate(signed_metric(m1 - m0), 6);
+  // Difference of the two least sums, before saturation
+  function automatic int llr_difference(int m1, int m0);
+    return signed_metric(m1 - m0);
   endfunction
 
-  // Forward and backward recursions over one window
-  function automatic void decode_window(input int y[SYMBOLS], input bank_t bank,
-                                        output int llr_msb[DECODED], output int llr_lsb[DECODED]);
+  // Saturate to -31 to +31, so that -32 never appears
+  function automatic int llr_saturate(int difference);
+    if (difference > LLR_LIMIT) begin
+      return LLR_LIMIT;
+    end
+    if (difference < -LLR_LIMIT) begin
+      return -LLR_LIMIT;
+    end
+    return difference;
+  endfunction
+
+  // Forward and backward recursions over one window, giving the LLRs before saturation
+  function automatic void window_differences(input int y[SYMBOLS], input bank_t bank,
+                                             output int difference_msb[DECODED], output int difference_lsb[DECODED]);
     int alpha[SYMBOLS][4];
     int beta[SYMBOLS][4];
     int bm[4][4];
@@ -245,11 +258,29 @@
       for (int s = 0; s < 4; s++) begin
         t[s] = wrap_metric(alpha[k][s] + beta[k][s]);
       end
-      llr_msb[k-FIRST_DECODED] = llr_of(minmod(t[2], t[3]), minmod(t[0], t[1]));
-      llr_lsb[k-FIRST_DECODED] = llr_of(minmod(t[1], t[2]), minmod(t[0], t[3]));
+      difference_msb[k-FIRST_DECODED] = llr_difference(minmod(t[2], t[3]), minmod(t[0], t[1]));
+      difference_lsb[k-FIRST_DECODED] = llr_difference(minmod(t[1], t[2]), minmod(t[0], t[3]));
     end
   endfunction
 
+  function automatic void decode_window(input int y[SYMBOLS], input bank_t bank,
+                                        output int llr_msb[DECODED], output int llr_lsb[DECODED]);
+    int difference_msb[DECODED];
+    int difference_lsb[DECODED];
+    window_differences(y, bank, difference_msb, difference_lsb);
+    for (int j = 0; j < DECODED; j++) begin
+      llr_msb[j] = llr_saturate(difference_msb[j]);
+      llr_lsb[j] = llr_saturate(difference_lsb[j]);
+    end
+  endfunction
+
+  function automatic void lane_differences(input int samples[LANES][SYMBOLS], input int lane, input bank_t bank,
+                                           output int difference_msb[DECODED], output int difference_lsb[DECODED]);
+    int y[SYMBOLS];
+    cancel_window(samples, lane, bank, y);
+    window_differences(y, bank, difference_msb, difference_lsb);
+  endfunction
+
   function automatic void decode_lane(input int samples[LANES][SYMBOLS], input int lane, input bank_t bank,
                                       output int llr_msb[DECODED], output int llr_lsb[DECODED]);
     int y[SYMBOLS];
