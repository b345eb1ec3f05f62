--- a/rtl/lca.sv
+++ b/rtl/lca.sv
@@ -238,7 +238,7 @@
   lca_ofifo u_ofifo (
     .clk         (clk),
     .rst         (rst_centre),
-    .rst_n_async (rst_n_sync),
+    .rst_early   (rst_stage),
     .scan_en     (scan_en),
     .push        (push),
     .push_word   (push_word),
--- a/rtl/lca_ofifo.sv
+++ b/rtl/lca_ofifo.sv
@@ -2,7 +2,7 @@
 module lca_ofifo (
   input  logic         clk,
   input  logic         rst,
-  input  logic         rst_n_async,
+  input  logic         rst_early,    // first register stage of the core reset
   input  logic         scan_en,
   input  logic         push,
   input  logic [140:0] push_word,    // {channel, gate, lag, data}
@@ -163,7 +163,9 @@
   end
 
   // PORTS
-  assign out_valid = head_valid & rst_n_async;
+  // The forcing term is a register on clk, so out_valid changes only at a rising edge, also
+  // when the core reset asserts.
+  assign out_valid = head_valid & ~rst_early;
   assign {out_channel, out_gate, out_lag, out_data} = stage_word[stage_select];
 
   // CHECKS
--- a/rtl/lca_ring.sv
+++ b/rtl/lca_ring.sv
@@ -137,7 +137,9 @@
     end
   end
 
-  assign ring_out = ring_register[0] & ring_reset_n;
+  // The ring reset clears the register at a rising ring_clk edge, so ring_out changes only at
+  // an edge, also when the reset asserts.
+  assign ring_out = ring_register[0];
 
   // UPDATE
   assign config_push = ring_upd & ring_run & ~config_full;
