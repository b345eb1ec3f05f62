diff -ruN a/rtl/lca.sv b/rtl/lca.sv
--- a/rtl/lca.sv
+++ b/rtl/lca.sv
@@ -94,6 +94,8 @@
   logic [LAGS+2:0] core_flags;
   logic [LAGS-1:0] sat_event;
   logic            overflow;
+  logic [12:0]     pushed_tag;
+  logic [23:0]     drop_record;
 
   lca_input u_input (
     .clk               (clk),
@@ -240,6 +242,7 @@
     .push        (push),
     .push_word   (push_word),
     .overflow    (overflow),
+    .pushed_tag  (pushed_tag),
     .out_valid   (out_valid),
     .out_ready   (out_ready),
     .out_data    (out_data),
@@ -248,6 +251,17 @@
     .out_lag     (out_lag)
   );
 
+  // DROP RECORD
+  // Cleared by the overflow bit of the clear mask, at the edge that clears the flag.
+  lca_drop_record u_drop_record (
+    .clk      (clk),
+    .rst      (rst_centre),
+    .drop     (overflow),
+    .drop_tag (pushed_tag),
+    .clear    (cfg_valid && cfg_clear[LAGS]),
+    .record   (drop_record)
+  );
+
   // RING
   lca_ring #(
     .LAGS (LAGS)
@@ -264,7 +278,8 @@
     .cfg_valid  (cfg_valid),
     .cfg_word   (cfg_word),
     .cfg_clear  (cfg_clear),
-    .core_flags (core_flags)
+    .core_flags  (core_flags),
+    .core_record (drop_record)
   );
 
 endmodule
diff -ruN a/rtl/lca_drop_record.sv b/rtl/lca_drop_record.sv
--- a/rtl/lca_drop_record.sv
+++ b/rtl/lca_drop_record.sv
@@ -0,0 +1,50 @@
+// Tag of the first output word dropped since the last clear, and a saturating count of drops.
+module lca_drop_record #(
+  parameter int COUNT_WIDTH = 11
+) (
+  input  logic                   clk,
+  input  logic                   rst,
+  input  logic                   drop,       // registered overflow event
+  input  logic [12:0]            drop_tag,   // {channel, gate, lag} of that word
+  input  logic                   clear,
+  output logic [COUNT_WIDTH+12:0] record     // {tag, count}
+);
+
+  localparam logic [COUNT_WIDTH-1:0] FULL = '1;
+
+  logic [COUNT_WIDTH-1:0] count;
+  logic [12:0]            first_tag;
+  logic                   empty;      // count is 0
+  logic                   saturated;  // count is FULL
+  logic                   first_drop;
+
+  // The clear acts before a drop of the same cycle, which then starts the new record. Empty
+  // and saturated are kept as flops beside the count, so that no wide compare of the count
+  // stands in front of its own select.
+  assign first_drop = clear || empty;
+
+  always_ff @(posedge clk) begin
+    if (rst) begin
+      count <= '0;
+      first_tag <= '0;
+      empty <= 1'b1;
+      saturated <= 1'b0;
+    end else if (drop && first_drop) begin
+      count <= COUNT_WIDTH'(1);
+      first_tag <= drop_tag;
+      empty <= 1'b0;
+      saturated <= 1'b0;
+    end else if (drop && !saturated) begin
+      count <= count + COUNT_WIDTH'(1);
+      saturated <= count == FULL - COUNT_WIDTH'(1);
+    end else if (clear) begin
+      count <= '0;
+      first_tag <= '0;
+      empty <= 1'b1;
+      saturated <= 1'b0;
+    end
+  end
+
+  assign record = {first_tag, count};
+
+endmodule
diff -ruN a/rtl/lca_ofifo.sv b/rtl/lca_ofifo.sv
--- a/rtl/lca_ofifo.sv
+++ b/rtl/lca_ofifo.sv
@@ -6,6 +6,7 @@
   input  logic         push,
   input  logic [140:0] push_word,    // {channel, gate, lag, data}
   output logic         overflow,
+  output logic [12:0]  pushed_tag,   // tag of the word pushed in the previous cycle
   output logic         out_valid,
   input  logic         out_ready,
   output logic [127:0] out_data,
@@ -75,6 +76,11 @@
     end
   end
 
+  // The record of a dropped word reads its tag one cycle later, with the overflow event.
+  always_ff @(posedge clk) begin
+    pushed_tag <= push_word[WORD_WIDTH-1:128];
+  end
+
   // OUTPUT STAGE
   // The stage takes a word only when it holds at most one, so the buffer pops
   // without looking at out_ready. Each control flop below is one multiplexer
diff -ruN a/rtl/lca_ring.sv b/rtl/lca_ring.sv
--- a/rtl/lca_ring.sv
+++ b/rtl/lca_ring.sv
@@ -14,16 +14,20 @@
   output logic            cfg_valid,
   output logic [43:0]     cfg_word,
   output logic [LAGS+2:0] cfg_clear,
-  input  logic [LAGS+2:0] core_flags
+  input  logic [LAGS+2:0] core_flags,
+  input  logic [23:0]     core_record
 );
 
-  localparam int WIDTH = 48 + LAGS;
-  localparam int STATUS_WIDTH = LAGS + 3;
+  localparam int FLAGS_WIDTH = LAGS + 3;
+  localparam int RECORD_WIDTH = 24;
+  localparam int WIDTH = 48 + LAGS + RECORD_WIDTH;
+  localparam int STATUS_WIDTH = FLAGS_WIDTH + RECORD_WIDTH;
   localparam int CONFIG_WIDTH = 44;
   localparam int FIFO_DEPTH = 4;
+  localparam int LOST_BIT = CONFIG_WIDTH + FLAGS_WIDTH;
 
   // The top mask bit clears update_lost here, so the core gets the rest
-  localparam int WORD_WIDTH = WIDTH - 1;
+  localparam int WORD_WIDTH = LOST_BIT;
 
   // RING DOMAIN SIGNALS
   logic                    ring_reset_n;
@@ -126,7 +130,8 @@
     if (ring_reset) begin
       ring_register <= '0;
     end else if (ring_upd) begin
-      ring_register[WIDTH-1:CONFIG_WIDTH] <= {update_lost, status_copy};
+      ring_register[WIDTH-1:CONFIG_WIDTH] <= {status_copy[STATUS_WIDTH-1:FLAGS_WIDTH], update_lost,
+                                              status_copy[FLAGS_WIDTH-1:0]};
     end else if (ring_en) begin
       ring_register <= {ring_in, ring_register[WIDTH-1:1]};
     end
@@ -143,7 +148,7 @@
       update_lost <= 1'b0;
     end else if (update_rejected) begin
       update_lost <= 1'b1;
-    end else if (ring_upd & ring_register[WIDTH-1]) begin
+    end else if (ring_upd & ring_register[LOST_BIT]) begin
       update_lost <= 1'b0;
     end
   end
@@ -187,7 +192,7 @@
     if (core_clear) begin
       status_hold <= '0;
     end else if (status_send) begin
-      status_hold <= core_flags;
+      status_hold <= {core_record, core_flags};
     end
   end
 
