diff -ruN a/rtl/lca_input.sv b/rtl/lca_input.sv
--- a/rtl/lca_input.sv
+++ b/rtl/lca_input.sv
@@ -74,12 +74,14 @@
     return value[8:0];
   endfunction
 
+  // The clamp is symmetric, so the code -128 never leaves the input stage and a sample that
+  // clips on both sides has no mean offset.
   function automatic logic [7:0] saturate(input logic signed [9:0] value);
     if (value > 10'sd127) begin
       return 8'h7f;
     end
-    if (value < -10'sd128) begin
-      return 8'h80;
+    if (value < -10'sd127) begin
+      return 8'h81;
     end
     return value[7:0];
   endfunction
