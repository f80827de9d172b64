--- a/rtl/mlsd_llr_unit.sv
+++ b/rtl/mlsd_llr_unit.sv
@@ -42,12 +42,12 @@
     return ((b - a) >= 10'd512) ? b : a;
   endfunction
 
-  // Return a 10-bit difference saturated to 6 bits
+  // Return a 10-bit difference saturated to -31 to +31, so that the LLR has a 5-bit magnitude
   function automatic logic [5:0] saturate(input logic [9:0] value);
     if (!value[9] && value[8:5] != 4'b0000) begin
       return 6'sd31;
-    end else if (value[9] && value[8:5] != 4'b1111) begin
-      return -6'sd32;
+    end else if (value[9] && (value[8:5] != 4'b1111 || value[4:0] == 5'b00000)) begin
+      return -6'sd31;
     end else begin
       return value[5:0];
     end
