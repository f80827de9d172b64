--- a/rtl/mlsd_ahb.sv
+++ b/rtl/mlsd_ahb.sv
@@ -43,6 +43,7 @@
   logic        req_q;
   logic        req_d;
   logic        link_q;
+  logic        unlinked_q;
   logic [11:2] addr_q;
   logic        write_q;
   logic [31:0] wdata_q;
@@ -151,7 +152,9 @@
     endcase
 
     // Clear the request while the core is in reset
-    if (!core_up) begin
+    // The link falls first, and the request only once the link has been low for a whole cycle, because the core
+    // synchronizes the two bits apart and must never see the request fall while the link still stands.
+    if (!core_up && !link_q && unlinked_q) begin
       req_d = 1'b0;
     end
   end
@@ -162,8 +165,11 @@
       hreadyout_q <= 1'b1;
       hresp_q <= 1'b0;
       hrdata_q <= '0;
-      req_q <= 1'b0;
       link_q <= 1'b0;
+      unlinked_q <= !link_q;
+      if (!link_q && unlinked_q) begin
+        req_q <= 1'b0;
+      end
     end else begin
       state_q <= state_d;
       hreadyout_q <= state_d == IDLE || state_d == ERROR_SECOND;
@@ -171,6 +177,7 @@
       hrdata_q <= hrdata_d;
       req_q <= req_d;
       link_q <= core_up;
+      unlinked_q <= !link_q;
     end
   end
 
--- a/rtl/mlsd_reg.sv
+++ b/rtl/mlsd_reg.sv
@@ -55,7 +55,7 @@
   logic [31:0] drops_q;
 
   logic [11:0] address;
-  logic        pending;
+  logic        request;
   logic        local_access;
   logic        local_write;
   logic        adapt_start;
@@ -74,11 +74,13 @@
   );
 
   // Decode a new access
+  // An adapt access that a fabric reset abandoned holds only the adapt register bus, so top registers are
+  // served beside it while a new adapt access waits for its answer.
   assign address = {cross_addr_i, 2'b00};
-  assign pending = active_i && link && (req != ack_q) && !busy_q;
-  assign local_access = pending && is_core_local(address);
+  assign request = active_i && link && (req != ack_q);
+  assign local_access = request && is_core_local(address) && (!busy_q || stale_q);
   assign local_write = local_access && cross_write_i;
-  assign adapt_start = pending && !is_core_local(address);
+  assign adapt_start = request && !is_core_local(address) && !busy_q;
   assign adapt_done = busy_q && reg_ack_i;
 
   // Local read data
