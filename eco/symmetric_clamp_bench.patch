diff -ruN a/tb/lca_model.sv b/tb/lca_model.sv
--- a/tb/lca_model.sv
+++ b/tb/lca_model.sv
@@ -87,6 +87,18 @@
     return int'(value);
   endfunction
 
+  // The clamp of the corrected sample from release 3.1 on is symmetric, to 2**(bits - 1) - 1 and its negative, so
+  // the code -128 never leaves the input stage.
+  function automatic int sat_symmetric(longint value, int bits);
+    longint top;
+    top = (longint'(1) <<< (bits - 1)) - 1;
+    if (value > top)
+      return int'(top);
+    if (value < -top)
+      return int'(-top);
+    return int'(value);
+  endfunction
+
   function automatic longint round_shift(longint value, int shift);
     longint quotient;
     longint remainder;
@@ -107,8 +119,8 @@
     longint yq;
     yi = longint'(xi) * pi + longint'(xq) * pq;
     yq = longint'(xq) * pi - longint'(xi) * pq;
-    zi = sat(round_shift(yi, shift), 8);
-    zq = sat(round_shift(yq, shift), 8);
+    zi = sat_symmetric(round_shift(yi, shift), 8);
+    zq = sat_symmetric(round_shift(yq, shift), 8);
   endfunction
 
   // EXPECTED WORDS OF ONE GATE END
@@ -387,6 +399,14 @@
       correct(-2048, -2048, -2048, -2048, 24, zi, zq);
       if (zi != 0 || zq != 0)
         errors++;
+
+      // -127.5 and -128.5 round to -128, which clamps to -127 as -128 and 128 do at shift 0
+      correct(-255, -257, 1, 0, 1, zi, zq);
+      if (zi != -127 || zq != -127)
+        errors++;
+      correct(-128, 128, 1, 0, 0, zi, zq);
+      if (zi != -127 || zq != 127)
+        errors++;
       return errors;
     endfunction
   endclass
diff -ruN a/tb/lca_tb.sv b/tb/lca_tb.sv
--- a/tb/lca_tb.sv
+++ b/tb/lca_tb.sv
@@ -1027,38 +1027,76 @@
             channel, pi, pq);
   endtask
 
-  task automatic test_saturate();
+  // Reads a case table, whose rows are xi xq pi pq shift zi zq, and checks the model against each row. Returns 0
+  // when the file cannot be opened.
+  function automatic bit read_cases(string path, int least, bit release_30, ref int cases[$][7]);
     int file;
     int row[7];
     int zi;
     int zq;
-    int cases[$][7];
-    int shift;
     string line;
-    logic [LAGS - 1:0] early_pattern = '0;
-    logic [LAGS - 1:0] late_pattern = '0;
-    status_t snapshot;
-
-    if (model.self_test() != 0)
-      fail("model self-test");
-    file = $fopen("tests/cases/input_stage.txt", "r");
+    file = $fopen(path, "r");
     if (file == 0) begin
-      fail("cannot open tests/cases/input_stage.txt");
-      return;
+      fail($sformatf("cannot open %s", path));
+      return 0;
     end
     while ($fgets(line, file) != 0) begin
       if (line.len() < 2 || line[0] == "#")
         continue;
-      if ($sscanf(line, "%d %d %d %d %d %d %d", row[0], row[1], row[2], row[3], row[4], row[5], row[6]) != 7)
+      if ($sscanf(line, "%d %d %d %d %d %d %d", row[0], row[1], row[2], row[3], row[4], row[5], row[6]) != 7) begin
+        fail($sformatf("unreadable row in %s: %s", path, line));
         continue;
+      end
+      // An expected -128 of release 3.0 stands for -127 from release 3.1.
+      if (release_30) begin
+        row[5] = row[5] == -128 ? -127 : row[5];
+        row[6] = row[6] == -128 ? -127 : row[6];
+      end
       correct(row[0], row[1], row[2], row[3], row[4], zi, zq);
       if (zi != row[5] || zq != row[6])
         fail($sformatf("model gives (%0d, %0d) for case %s", zi, zq, line));
       cases.push_back(row);
     end
     $fclose(file);
-    if (cases.size() < 20)
-      fail("case table too short");
+    if (cases.size() < least)
+      fail($sformatf("case table %s too short: %0d rows", path, cases.size()));
+    return 1;
+  endfunction
+
+  // Case n of a table is one shot of 32 samples on channel n % 4, with its phasor written at the shot start, and
+  // the case's sample as samples 0 and 5 of the shot's single gate. That gate end sends every lag out, so the
+  // case's power reaches the output in lag 0, and its product with itself in lag 5.
+  task automatic drive_cases(int cases[$][7]);
+    int shift;
+    shift = -1;
+    for (int n = 0; n < cases.size(); n++) begin
+      if (cases[n][4] != shift) begin
+        shift = cases[n][4];
+        configure(0, 32, 1, 1, shift);
+      end
+      for (int s = 0; s < 32; s++) begin
+        if (s == 0 || s == 5)
+          present(1, n % 4, s == 0, cases[n][0], cases[n][1], s == 0, n % 4, cases[n][2], cases[n][3]);
+        else
+          present(1, n % 4, 0, random_value(s, 1), random_value(s, 0), 0, 0, 0, 0);
+      end
+    end
+  endtask
+
+  task automatic test_saturate();
+    int cases[$][7];
+    int clamp_cases[$][7];
+    logic [LAGS - 1:0] early_pattern = '0;
+    logic [LAGS - 1:0] late_pattern = '0;
+    status_t snapshot;
+
+    if (model.self_test() != 0)
+      fail("model self-test");
+    if (!read_cases("tests/cases/input_stage.txt", 20, 1, cases))
+      return;
+    // every row of the symmetric clamp's table
+    if (!read_cases("tests/cases/symmetric_clamp.txt", 56, 0, clamp_cases))
+      return;
 
     // Lag k gains 128 - k products of 2 * 127 * 127 per shot, so lags 0 to 3 have clamped after 536 shots
     // and lags 0 to 7 after 551.
@@ -1096,22 +1134,16 @@
     // input stage corner cases, one shot each
     value_mode = VALUES_SMALL;
     phasor_unit = 0;
-    shift = -1;
-    for (int n = 0; n < cases.size(); n++) begin
-      if (cases[n][4] != shift) begin
-        shift = cases[n][4];
-        configure(0, 32, 1, 1, shift);
-      end
-      for (int s = 0; s < 32; s++) begin
-        if (s == 0 || s == 5)
-          present(1, n % 4, s == 0, cases[n][0], cases[n][1], s == 0, n % 4, cases[n][2], cases[n][3]);
-        else
-          present(1, n % 4, 0, random_value(s, 1), random_value(s, 0), 0, 0, 0, 0);
-      end
-    end
+    drive_cases(cases);
     idle_inputs();
     drain();
     check_status("input stage cases");
+
+    // the symmetric clamp of release 3.1 at ties, bounds and extremes on I and Q
+    drive_cases(clamp_cases);
+    idle_inputs();
+    drain();
+    check_status("symmetric clamp cases");
   endtask
 
   task automatic test_ready();
diff -ruN a/tb/xcheck_tb.sv b/tb/xcheck_tb.sv
--- a/tb/xcheck_tb.sv
+++ b/tb/xcheck_tb.sv
@@ -27,6 +27,7 @@
   logic ring_upd = 0;
   logic ring_out;
   logic [15:0] scan_out;
+  bit scan_stitched = $test$plusargs("scan_stitched");
 
   lca dut (
     .clk(clk),
@@ -156,7 +157,9 @@
       fail($sformatf("ring_out is %b during reset", ring_out));
     else if ($isunknown(ring_out))
       fail("ring_out is unknown");
-    if ($isunknown(scan_out))
+    // In a netlist with its chains stitched, scan_out shows the last flop of each chain, which
+    // need not be reset in function mode.
+    if (!scan_stitched && $isunknown(scan_out))
       fail($sformatf("scan_out is %b", scan_out));
   end
 
