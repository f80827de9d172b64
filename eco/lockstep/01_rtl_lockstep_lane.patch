--- a/rtl/mlsd_llr_merge.sv
+++ b/rtl/mlsd_llr_merge.sv
@@ -17,7 +17,8 @@
   output logic [ENGINES-1:0]                  llr_first_o,
   output logic [ENGINES-1:0]                  llr_last_o,
   output logic [ENGINES-1:0]                  llr_restart_o,
-  output logic                                lockstep_error_o
+  output logic                                lockstep_error_o,
+  output logic [LANES-1:1]                    lockstep_lanes_o
 );
 
   localparam int STROBES = 4 * ENGINES;
@@ -25,6 +26,7 @@
   logic [LANES-1:0][STROBES-1:0] strobe_q;
   logic [LANES-1:1]              mismatch_q;
   logic                          lockstep_error_q;
+  logic [LANES-1:1]              lane_error_q;
 
   // Strobes of every lane
   always_ff @(posedge clk_core) begin
@@ -42,11 +44,13 @@
     if (!rst_ni) begin
       mismatch_q <= '0;
       lockstep_error_q <= 1'b0;
+      lane_error_q <= '0;
     end else begin
       for (int l = 1; l < LANES; l++) begin
         mismatch_q[l] <= active_i && (strobe_q[l] != strobe_q[0]);
       end
       lockstep_error_q <= |mismatch_q;
+      lane_error_q <= mismatch_q;
     end
   end
 
@@ -81,5 +85,6 @@
   assign llr_last_o = strobe_q[0][2*ENGINES +: ENGINES];
   assign llr_restart_o = strobe_q[0][3*ENGINES +: ENGINES];
   assign lockstep_error_o = lockstep_error_q;
+  assign lockstep_lanes_o = lane_error_q;
 
 endmodule
--- a/rtl/mlsd_reg.sv
+++ b/rtl/mlsd_reg.sv
@@ -16,6 +16,7 @@
   input  logic        window_done_i,
   input  logic        window_drop_i,
   input  logic        lockstep_error_i,
+  input  logic [3:1]  lockstep_lanes_i,
   output logic        cfg_stat_en_o,
   output logic [7:0]  cfg_decim_o,
   output logic        cfg_adapt_en_o,
@@ -49,6 +50,7 @@
   logic [4:0]  epoch_q;
   logic        commit_q;
   logic        lockstep_q;
+  logic [3:1]  lockstep_lane_q;
   logic [31:0] windows_q;
   logic [31:0] drops_q;
 
@@ -85,7 +87,7 @@
       ADDR_CTRL: local_rdata = {30'b0, stat_en_q, adapt_en_q};
       ADDR_DECIM: local_rdata = {24'b0, decim_q};
       ADDR_EPOCH: local_rdata = {27'b0, epoch_q};
-      ADDR_STATUS: local_rdata = {29'b0, adapt_busy_i, stat_ready_i, lockstep_q};
+      ADDR_STATUS: local_rdata = {25'b0, lockstep_lane_q, 1'b0, adapt_busy_i, stat_ready_i, lockstep_q};
       ADDR_WINDOWS: local_rdata = windows_q;
       ADDR_DROPS: local_rdata = drops_q;
       default: local_rdata = '0;
@@ -165,6 +167,7 @@
   always_ff @(posedge clk_core) begin
     if (!rst_ni) begin
       lockstep_q <= 1'b0;
+      lockstep_lane_q <= '0;
       windows_q <= '0;
       drops_q <= '0;
     end else begin
@@ -173,6 +176,13 @@
       end else if (local_write && address == ADDR_STATUS && cross_wdata_i[0]) begin
         lockstep_q <= 1'b0;
       end
+      for (int l = 1; l <= 3; l++) begin
+        if (lockstep_lanes_i[l]) begin
+          lockstep_lane_q[l] <= 1'b1;
+        end else if (local_write && address == ADDR_STATUS && cross_wdata_i[0]) begin
+          lockstep_lane_q[l] <= 1'b0;
+        end
+      end
       if (window_done_i) begin
         windows_q <= windows_q + 32'd1;
       end
--- a/rtl/mlsd_slice.sv
+++ b/rtl/mlsd_slice.sv
@@ -59,6 +59,7 @@
   logic [LANES-1:0][ENGINES-1:0]      lane_llr_last;
   logic [LANES-1:0][ENGINES-1:0]      lane_llr_restart;
   logic                               lockstep_error;
+  logic [LANES-1:1]                   lockstep_lanes;
 
   // Statistics and tables
   logic [LANES-1:0]                   st_valid;
@@ -316,7 +317,8 @@
     .llr_first_o      (llr_first_o),
     .llr_last_o       (llr_last_o),
     .llr_restart_o    (llr_restart_o),
-    .lockstep_error_o (lockstep_error)
+    .lockstep_error_o (lockstep_error),
+    .lockstep_lanes_o (lockstep_lanes)
   );
 
   // Core registers
@@ -334,6 +336,7 @@
     .window_done_i    (lane_smp_last),
     .window_drop_i    (lane_smp_drop),
     .lockstep_error_i (lockstep_error),
+    .lockstep_lanes_i (lockstep_lanes),
     .cfg_stat_en_o    (cfg_stat_en),
     .cfg_decim_o      (cfg_decim),
     .cfg_adapt_en_o   (cfg_adapt_en),
