--- a/tb/lca_tb.sv
+++ b/tb/lca_tb.sv
@@ -116,6 +116,35 @@
       $display("ERROR %0.0f ns: %s", $realtime, reason);
   endfunction
 
+  // OUTPUTS AT CLOCK EDGES
+  // The RTL and the netlists that the bench runs on have no delays, so an output moves in the time step of its
+  // clock edge, and a change at any other time fails, even one just ahead of the edge. A change out of X is the
+  // power-up reset acting and passes.
+  realtime clk_edge_time = 0.0;
+  realtime ring_edge_time = 0.0;
+  logic out_valid_seen = 1'bx;
+  logic ring_out_seen = 1'bx;
+
+  always @(posedge clk)
+    clk_edge_time = $realtime;
+
+  always @(posedge ring_clk)
+    ring_edge_time = $realtime;
+
+  always @(out_valid) begin
+    if (!$isunknown(out_valid_seen) && $realtime != clk_edge_time)
+      fail($sformatf("out_valid went %b at %0.3f ns, %0.3f ns after the last rising clk edge", out_valid,
+                     $realtime, $realtime - clk_edge_time));
+    out_valid_seen = out_valid;
+  end
+
+  always @(ring_out) begin
+    if (!$isunknown(ring_out_seen) && $realtime != ring_edge_time)
+      fail($sformatf("ring_out went %b at %0.3f ns, %0.3f ns after the last rising ring_clk edge", ring_out,
+                     $realtime, $realtime - ring_edge_time));
+    ring_out_seen = ring_out;
+  end
+
   // OUTPUT CHECK
   bit drops_allowed = 0;
   bit lossy = 0;
@@ -124,6 +153,8 @@
   bit stalled = 0;
   logic [140:0] stalled_word;
   int reset_edges = 0;
+  int held_falls = 0;  // core resets with out_valid high at the fall
+  int ring_held_falls = 0;  // ring resets between edges with ring_out high
 
   // OUTPUT PATH MODEL
   lca_output_path path = new();
@@ -184,8 +215,8 @@
     fail($sformatf("path model drops %s, which no gate end owes", describe_word(lost)));
   endfunction
 
-  // The path model runs in every phase. A core reset empties it, and the reset check below covers out_valid
-  // until rst_n rises, since it lets out_valid linger for three edges after the fall.
+  // The path model runs in every phase. A core reset empties it, and the reset checks cover out_valid until
+  // rst_n rises, since out_valid may stay high up to the second rising edge after the fall.
   function automatic void check_path();
     if (!rst_n) begin
       path.flush();
@@ -259,8 +290,8 @@
         fail("output word changed while out_ready was low");
     end
 
-    if (!rst_n && reset_edges > 3 && out_valid !== 1'b0)
-      fail("out_valid high during core reset");
+    if (!rst_n && reset_edges >= 3 && out_valid !== 1'b0)
+      fail("out_valid high after the second rising clk edge of a core reset");
 
     check_path();
 
@@ -559,6 +590,7 @@
   // RING DRIVER
   // The host drives on the falling edge and reads ring_out there, one bit per rising edge.
   localparam real RING_PERIOD_NS = 10.0;
+  localparam int RING_PERIOD_PS = 10000;
   localparam int OLD_WIDTH = 48 + LAGS;  // ring width of release 1.0
 
   ring_view ring = new();
@@ -827,16 +859,88 @@
   endtask
 
   // RESETS
-  task automatic core_reset(real hold_ns);
+  // Called in the time step in which rst_n falls, before it falls. Up to the next rising clk edge out_valid and the
+  // word keep their values. A fall registered one edge late may leave out_valid high to the second edge, and the
+  // word may then change only if it moved at the first.
+  task automatic watch_core_fall();
+    logic valid;
+    logic [140:0] word;
+    real fall_ns;
+    bit moved;
+    valid = out_valid;
+    word = {out_data, out_channel, out_gate, out_lag};
+    fall_ns = $realtime;
+    if (valid === 1'b1)
+      held_falls++;
+    fork
+      begin
+        @(posedge clk);
+        if (out_valid !== valid)
+          fail($sformatf("out_valid changed from %b to %b between the rst_n fall at %0.3f ns and the next clk edge",
+                         valid, out_valid, fall_ns));
+        else if (valid === 1'b1 && {out_data, out_channel, out_gate, out_lag} !== word)
+          fail($sformatf("output word changed between the rst_n fall at %0.3f ns and the next rising clk edge",
+                         fall_ns));
+        moved = out_valid === 1'b1 && out_ready === 1'b1;
+        @(posedge clk);
+        if (valid === 1'b1 && !moved && out_valid === 1'b1 && {out_data, out_channel, out_gate, out_lag} !== word)
+          fail($sformatf("another word presented after the rst_n fall at %0.3f ns, with the first not moved", fall_ns));
+      end
+    join_none
+  endtask
+
+  // Called before ring_rst_n falls, as above. Up to the next rising ring_clk edge ring_out keeps its value, and it
+  // is low after the second. A fall on an edge may or may not act at that edge, so only the second part holds.
+  task automatic watch_ring_fall();
+    logic value;
+    real fall_ns;
+    bit on_edge;
+    value = ring_out;
+    fall_ns = $realtime;
+    on_edge = (longint'($realtime * 1000.0 + 0.5) - longint'(ring_phase_ns * 1000.0 + 0.5)) % RING_PERIOD_PS == 0;
+    if (value === 1'b1 && !on_edge)
+      ring_held_falls++;
+    fork
+      begin
+        @(posedge ring_clk);
+        if (!on_edge && ring_out !== value)
+          fail($sformatf("ring_out changed from %b to %b between the ring_rst_n fall at %0.3f ns and the next edge",
+                         value, ring_out, fall_ns));
+        @(posedge ring_clk);
+        @(negedge ring_clk);
+        if (!ring_rst_n && ring_out !== 1'b0)
+          fail($sformatf("ring_out %b after the second rising ring_clk edge from the ring_rst_n fall at %0.3f ns",
+                         ring_out, fall_ns));
+      end
+    join_none
+  endtask
+
+  function automatic int clk_period_ps();
+    return $rtoi(period_ns * 1000.0 + 0.5);
+  endfunction
+
+  // Waits until lead_ps before a rising clk edge.
+  task automatic ahead_of_clk_edge(int lead_ps);
+    @(posedge clk);
+    #((clk_period_ps() - lead_ps) / 1000.0);
+  endtask
+
+  // With lead_ps given, rst_n falls that far ahead of a rising clk edge, else just after a falling one.
+  task automatic core_reset(real hold_ns, int lead_ps = -1);
     stop_traffic = 1;
     wait (!traffic_busy);
     stop_traffic = 0;
     clear_plan();
 
-    @(negedge clk);
-    #0.1;
+    if (lead_ps < 0) begin
+      @(negedge clk);
+      #0.1;
+    end else begin
+      ahead_of_clk_edge(lead_ps);
+    end
     lossy = 1;
     inputs_ignored = 1;
+    watch_core_fall();
     rst_n = 0;
     model.reset();
     drops.reset($realtime);
@@ -863,9 +967,16 @@
     present(0, 0, 0, 0, 0, 0, 0, 0, 0);
   endtask
 
-  task automatic ring_reset(real hold_ns);
-    @(negedge ring_clk);
-    #(rng.range(100, 4900) / 1000.0);
+  // With lead_ps given, ring_rst_n falls that far ahead of a rising ring_clk edge, else in the low half of the period.
+  task automatic ring_reset(real hold_ns, int lead_ps = -1);
+    if (lead_ps < 0) begin
+      @(negedge ring_clk);
+      #(rng.range(100, 4900) / 1000.0);
+    end else begin
+      @(posedge ring_clk);
+      #((RING_PERIOD_PS - lead_ps) / 1000.0);
+    end
+    watch_ring_fall();
     ring_rst_n = 0;
     ring_en = 0;
     ring_upd = 0;
@@ -929,6 +1040,13 @@
              model.gate_ends);
     check_status("R2 length 32");
 
+    // Two shots an integration over all 64 gates, so that the second shot reads back every entry
+    configure(0, 32, 64, 2, 12);
+    plan_all(2, 2048);
+    run_traffic();
+    $display("two shots an integration over 64 gates: %0d gate ends, all words checked", model.gate_ends);
+    check_status("two shots over 64 gates");
+
     configure(5, 128, 64, 1, 13);
     plan_all(1, 5 + 128 * 64);
     valid_mode = VALID_RANDOM;
@@ -943,7 +1061,7 @@
     channel_random = 0;
     plan_shots(2, long_shots, 32);
     run_traffic();
-    if (model.gate_ends != 2 * 64 * CHANNELS + 64 * CHANNELS + long_shots)
+    if (model.gate_ends != 2 * 64 * CHANNELS + 2 * 64 * CHANNELS + 64 * CHANNELS + long_shots)
       fail($sformatf("%0d gate ends", model.gate_ends));
     $display("R2 one channel alone at full rate, %0d shots of one gate", long_shots);
     check_status("R2 long integration");
@@ -1295,6 +1413,9 @@
     logic [W - 1:0] old;
     status_t status;
     config_word_t words[6];
+    logic [W - 1:0] pattern;
+    int leads[$];
+    int falls;
 
     // same settings during an integration, then other settings
     configure(0, 32, 8, 8, 12);
@@ -1431,6 +1552,24 @@
     release_output();
     clear_flags(1 << FLAG_OVERFLOW);
     check_status("drop record cleared");
+
+    // RING RESET AGAINST A HIGH RING_OUT
+    // A pattern with bit 0 set stands in the ring while ring_rst_n falls at points across the ring period.
+    leads = {10, 2500, 5000, 7500, RING_PERIOD_PS - 10, rng.range(1, RING_PERIOD_PS - 1)};
+    falls = ring_held_falls;
+    foreach (leads[n]) begin
+      for (int b = 0; b < W; b++)
+        pattern[b] = rng.chance(50);
+      pattern[0] = 1;
+      ring_access(pattern, 0, old);
+      ring_reset(40.0, leads[n]);
+      wait_ring(8);
+    end
+    $display("ring reset with ring_out high %0d ps ahead of a rising ring_clk edge and at %0d other points",
+             leads[0], leads.size() - 1);
+    if (ring_held_falls - falls != leads.size())
+      fail($sformatf("%0d of %0d ring resets met a high ring_out", ring_held_falls - falls, leads.size()));
+    check_status("ring resets against a high ring_out");
   endtask
 
   task automatic test_reset();
@@ -1439,6 +1578,9 @@
     config_word_t word;
     int phasor_i;
     int phasor_q;
+    int period_ps;
+    int leads[$];
+    int falls;
 
     // Nothing has written a phasor since power-up, so every channel must use (2047, 0).
     configure(0, 32, 8, 2, 12);
@@ -1592,6 +1734,29 @@
     wait_ring(8);
     check_status("drop record cleared by a core reset");
     old_width_read("release 1.0 read after a core reset");
+
+    // CORE RESET AGAINST A HELD WORD
+    // The words of one gate end wait behind a low out_ready while rst_n falls at points across the cycle. The
+    // fall 10 ps ahead of the rising edge is the one that an output forced straight from rst_n gets wrong.
+    period_ps = clk_period_ps();
+    leads = {10, period_ps / 4, period_ps / 2, 3 * period_ps / 4, period_ps - 10, rng.range(1, period_ps - 1)};
+    falls = held_falls;
+    foreach (leads[n]) begin
+      configure(0, 32, 1, 1, 12);
+      ready_mode = READY_LOW;
+      plan_shots(rng.range(0, CHANNELS - 1), 1, 32);
+      drive_traffic();
+      repeat (40) @(posedge clk);
+      if (out_valid !== 1'b1)
+        fail($sformatf("no word waits ahead of the core reset %0d ps before a rising clk edge", leads[n]));
+      core_reset(40.0, leads[n]);
+      ready_mode = READY_ALWAYS;
+    end
+    $display("core reset against a held word %0d ps ahead of a rising clk edge: %0d falls with out_valid high",
+             leads[0], held_falls - falls);
+    if (held_falls - falls != leads.size())
+      fail($sformatf("%0d of %0d core resets met a held word", held_falls - falls, leads.size()));
+    check_status("core resets against a held word");
   endtask
 
   task automatic test_reset_sweep();
@@ -1612,6 +1777,7 @@
         begin
           wait_ring(W);
           #(10.0 + offset_ns);
+          watch_ring_fall();
           ring_rst_n = 0;
           update_lost_model = 0;
           #40.0;
@@ -1625,6 +1791,7 @@
       plan_all(1, 2 * trial + 32);
       run_traffic();
     end
+    $display("reset sweep: ring_out high at %0d of 48 falls between ring edges", ring_held_falls);
     check_status("reset sweep");
   endtask
 
--- a/tb/xcheck_tb.sv
+++ b/tb/xcheck_tb.sv
@@ -145,6 +145,14 @@
       $display("ERROR %0.3f ns: %s", $realtime, reason);
   endfunction
 
+  // The ring reset clears the ring register at a ring_clk edge, so ring_out is known from the
+  // second rising ring_clk edge of the reset on.
+  int ring_reset_edges = 0;
+
+  always @(posedge ring_clk)
+    if (in_reset)
+      ring_reset_edges++;
+
   always @(negedge clk) begin
     checks++;
     valid_cycles += out_valid === 1'b1;
@@ -153,10 +161,12 @@
       fail($sformatf("out_valid is %b during reset", out_valid));
     else if ($isunknown(out_valid))
       fail("out_valid is unknown");
-    if (in_reset && ring_out !== 1'b0)
-      fail($sformatf("ring_out is %b during reset", ring_out));
-    else if ($isunknown(ring_out))
+    if (in_reset) begin
+      if (ring_reset_edges >= 2 && ring_out !== 1'b0)
+        fail($sformatf("ring_out is %b during reset", ring_out));
+    end else if ($isunknown(ring_out)) begin
       fail("ring_out is unknown");
+    end
     // In a netlist with its chains stitched, scan_out shows the last flop of each chain, which
     // need not be reset in function mode.
     if (!scan_stitched && $isunknown(scan_out))
