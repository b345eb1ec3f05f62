diff -ruN a/tb/lca_model.sv b/tb/lca_model.sv
--- a/tb/lca_model.sv
+++ b/tb/lca_model.sv
@@ -3,8 +3,10 @@
   // The DUT is built with its default LAGS, so this copy must match it; the bench checks W at time 0.
   localparam int LAGS = 15;
   localparam int PAIRS = (LAGS + 1) / 2;
-  localparam int W = 48 + LAGS;
+  localparam int W = 72 + LAGS;
   localparam int STATUS_LSB = 44;
+  localparam int DROP_LSB = 48 + LAGS;
+  localparam int STATUS_BITS = W - STATUS_LSB;
 
   // status bits above the saturation flags
   localparam int FLAG_OVERFLOW = LAGS;
@@ -14,6 +16,9 @@
   localparam int CHANNELS = 4;
   localparam int GATES = 64;
 
+  typedef logic [LAGS + 3:0] flags_t;
+  typedef logic [STATUS_BITS - 1:0] status_t;
+
   // RANDOM SOURCE
   // A private xorshift generator keeps every run repeatable across simulators.
   class lca_random;
@@ -110,6 +115,7 @@
   class gate_end;
     int channel;
     int gate;
+    int serial;  // number of the gate end, counted from power-up
     bit [127:0] data[PAIRS];
     bit taken[PAIRS];
     int left;
@@ -331,6 +337,7 @@
 
       if (shot[channel] == shots - 1) begin
         record = new(channel, gate);
+        record.serial = gate_ends;
         for (int j = 0; j < PAIRS; j++) begin
           record.data[j][31:0] = bank_i[2 * j][address];
           record.data[j][63:32] = bank_q[2 * j][address];
@@ -397,6 +404,7 @@
     int channel;
     int gate;
     int lag;
+    int serial;
   } path_word;
 
   class lca_output_path;
@@ -422,13 +430,25 @@
       buffer_peak = 0;
     endfunction
 
+    // A core reset empties the buffer, the stage and every update still to come.
+    function void flush();
+      incoming.delete();
+      buffer.delete();
+      stage.delete();
+      previous_entry = edges - LAST_SPACING;
+      previous_last_entry = edges - LAST_SPACING;
+      valid = 0;
+      moved = 0;
+      drop = 0;
+    endfunction
+
     // pairs west of the centre from the centre out, then the east pairs
     function int pair_at(int position);
       return position < PAIRS / 2 ? PAIRS / 2 - 1 - position : position;
     endfunction
 
     // A gate end whose last sample is taken at the next edge.
-    function void schedule(int channel, int gate, bit last_shot);
+    function void schedule(int channel, int gate, bit last_shot, int serial);
       longint entry;
       path_word next;
       entry = edges + 1 + ENTRY_DELAY;
@@ -445,6 +465,7 @@
         next.channel = channel;
         next.gate = gate;
         next.lag = 2 * pair_at(position);
+        next.serial = serial;
         incoming.push_back(next);
       end
     endfunction
@@ -476,4 +497,434 @@
     endfunction
   endclass
 
+  // DROP RECORD
+  localparam int DROP_COUNT_LIMIT = 2047;
+
+  // bits W - 1 down to DROP_LSB of the ring register
+  typedef struct packed {
+    logic [1:0] channel;
+    logic [5:0] gate;
+    logic [4:0] lag;
+    logic [10:0] count;
+  } drop_fields_t;
+
+  function automatic string describe_drops(drop_fields_t fields);
+    if (fields.count == 0)
+      return "empty";
+    return $sformatf("count %0d, first channel %0d gate %0d lag %0d", fields.count, fields.channel, fields.gate,
+                     fields.lag);
+  endfunction
+
+  class drop_record;
+    int count;
+    int channel;
+    int gate;
+    int lag;
+
+    function new();
+      clear();
+    endfunction
+
+    function void clear();
+      count = 0;
+      channel = 0;
+      gate = 0;
+      lag = 0;
+    endfunction
+
+    function void drop(int channel, int gate, int lag);
+      if (count == 0) begin
+        this.channel = channel;
+        this.gate = gate;
+        this.lag = lag;
+      end
+      if (count < DROP_COUNT_LIMIT)
+        count++;
+    endfunction
+
+    // A clear takes effect before a drop of the same edge, so that drop stays as the first.
+    function void step(bit clear_now, bit dropped, int channel, int gate, int lag);
+      if (clear_now)
+        clear();
+      if (dropped)
+        drop(channel, gate, lag);
+    endfunction
+
+    function drop_fields_t fields();
+      drop_fields_t value;
+      value.channel = channel[1:0];
+      value.gate = gate[5:0];
+      value.lag = lag[4:0];
+      value.count = count[10:0];
+      return value;
+    endfunction
+  endclass
+
+  // DROP RECORD SEEN THROUGH THE CROSSING
+  // Every drop is kept with the time of its core edge. A clear lands somewhere in a window after its update, so
+  // each clear keeps the range of drops that can be the first one it leaves in the record. A snapshot narrows
+  // that range whenever it can only be explained through one clear.
+  class drop_history;
+    real drop_time[$];
+    int drop_channel[$];
+    int drop_gate[$];
+    int drop_lag[$];
+    real clear_after[$];
+    real clear_until[$];
+    int clear_low[$];
+    int clear_high[$];
+    real period_ns = 0.667;  // core clock, for the edges between drops
+
+    // candidates of the last query, with the clear and the first drop behind each
+    drop_fields_t candidate[$];
+    int candidate_clear[$];
+    int candidate_first[$];
+
+    function new();
+      reset(0.0);
+    endfunction
+
+    function void drop(real time_ns, int channel, int gate, int lag);
+      drop_time.push_back(time_ns);
+      drop_channel.push_back(channel);
+      drop_gate.push_back(gate);
+      drop_lag.push_back(lag);
+    endfunction
+
+    function void add_clear(real after_ns, real until_ns, int low, int high);
+      int place;
+      place = clear_after.size();
+      while (place > 0 && clear_after[place - 1] > after_ns)
+        place--;
+      clear_after.insert(place, after_ns);
+      clear_until.insert(place, until_ns);
+      clear_low.insert(place, low);
+      clear_high.insert(place, high);
+    endfunction
+
+    // The overflow bit of a clear mask, taken by the core within latest_ns of its update.
+    function void clear(real update_ns, real latest_ns);
+      add_clear(update_ns, update_ns + latest_ns, 0, 1 << 30);
+    endfunction
+
+    // A core reset clears the record at once, and the bench's path model drops nothing while it lasts.
+    function void reset(real time_ns);
+      add_clear(time_ns, time_ns, drop_time.size(), drop_time.size());
+    endfunction
+
+    // index of the first drop at or after a time, and of the first one after it
+    function int first_from(real time_ns);
+      int low;
+      int high;
+      int middle;
+      low = 0;
+      high = drop_time.size();
+      while (low < high) begin
+        middle = (low + high) / 2;
+        if (drop_time[middle] < time_ns)
+          low = middle + 1;
+        else
+          high = middle;
+      end
+      return low;
+    endfunction
+
+    function int first_after(real time_ns);
+      int low;
+      int high;
+      int middle;
+      low = 0;
+      high = drop_time.size();
+      while (low < high) begin
+        middle = (low + high) / 2;
+        if (drop_time[middle] <= time_ns)
+          low = middle + 1;
+        else
+          high = middle;
+      end
+      return low;
+    endfunction
+
+    // Every record of a core cycle from start_ns to end_ns.
+    function void candidates(real start_ns, real end_ns);
+      real moments[$];
+      int lasts[int][$];
+      int clears[int][$];
+      bit known[longint];
+      int last;
+      int k;
+      int low;
+      int high;
+      int reached;
+      real latest;
+      drop_record on_drop;
+      drop_record early;
+      drop_record cleared;
+
+      candidate.delete();
+      candidate_clear.delete();
+      candidate_first.delete();
+      moments.push_back(start_ns);
+      for (int d = first_after(start_ns); d < drop_time.size() && drop_time[d] <= end_ns; d++)
+        moments.push_back(drop_time[d]);
+      moments.push_back(end_ns);
+
+      // the latest clear that can have landed by each moment, or an earlier one while it is on its way
+      foreach (moments[m]) begin
+        last = first_after(moments[m]) - 1;
+        k = clear_after.size() - 1;
+        while (k > 0 && clear_after[k] >= moments[m])
+          k--;
+        forever begin
+          latest = clear_until[k] < moments[m] ? clear_until[k] : moments[m];
+          low = first_after(clear_after[k]);
+          if (low < clear_low[k])
+            low = clear_low[k];
+          high = first_from(latest);
+          if (high > clear_high[k])
+            high = clear_high[k];
+          if (low > last + 1)
+            low = last + 1;
+          for (int first = low; first <= high; first++) begin
+            lasts[first].push_back(last);
+            clears[first].push_back(k);
+          end
+          if (k == 0 || moments[m] >= clear_until[k])
+            break;
+          k--;
+        end
+      end
+
+      // One replay for each first drop, read at each moment in turn, which come in time order. The clear
+      // lands either on the edge of that drop or on an earlier edge without a drop.
+      foreach (lasts[first]) begin
+        on_drop = new();
+        early = new();
+        if (first < drop_time.size()) begin
+          on_drop.step(1, 1, drop_channel[first], drop_gate[first], drop_lag[first]);
+          early.step(1, 0, 0, 0, 0);
+          early.step(0, 1, drop_channel[first], drop_gate[first], drop_lag[first]);
+        end
+        reached = first;
+        foreach (lasts[first][n]) begin
+          last = lasts[first][n];
+          k = clears[first][n];
+          while (reached < last) begin
+            reached++;
+            on_drop.step(0, 1, drop_channel[reached], drop_gate[reached], drop_lag[reached]);
+            early.step(0, 1, drop_channel[reached], drop_gate[reached], drop_lag[reached]);
+          end
+          if (last < first) begin
+            cleared = new();
+            cleared.step(1, 0, 0, 0, 0);
+            add_candidate(cleared.fields(), k, first, known);
+          end else begin
+            if (lands_on(first, k))
+              add_candidate(on_drop.fields(), k, first, known);
+            if (lands_before(first, k))
+              add_candidate(early.fields(), k, first, known);
+          end
+        end
+      end
+    endfunction
+
+    function void add_candidate(drop_fields_t value, int which, int first, ref bit known[longint]);
+      longint key;
+      key = (longint'(which) << 48) | (longint'(first) << 24) | longint'(value);
+      if (known.exists(key))
+        return;
+      known[key] = 1;
+      candidate.push_back(value);
+      candidate_clear.push_back(which);
+      candidate_first.push_back(first);
+    endfunction
+
+    function bit lands_on(int first, int which);
+      return clear_after[which] < drop_time[first] && drop_time[first] <= clear_until[which];
+    endfunction
+
+    // whether a core edge without a drop lies in the window of clear which, before drop first
+    function bit lands_before(int first, int which);
+      real low;
+      real landing;
+      int back;
+      if (clear_until[which] == clear_after[which])
+        return 1;
+      low = clear_after[which];
+      if (first > 0 && drop_time[first - 1] > low)
+        low = drop_time[first - 1];
+      back = $rtoi($ceil((drop_time[first] - clear_until[which]) / period_ns));
+      if (back < 1)
+        back = 1;
+      landing = drop_time[first] - back * period_ns;
+      return landing > low + period_ns / 4;
+    endfunction
+
+    // Checks a snapshot against the records of its window and narrows the clear behind it.
+    function bit allows(drop_fields_t seen, real start_ns, real end_ns, output string expected);
+      int matched;
+      int which;
+      int low;
+      int high;
+      bit one_clear;
+
+      candidates(start_ns, end_ns);
+      matched = 0;
+      one_clear = 1;
+      foreach (candidate[c])
+        if (candidate[c] == seen) begin
+          if (matched == 0) begin
+            which = candidate_clear[c];
+            low = candidate_first[c];
+            high = candidate_first[c];
+          end else if (candidate_clear[c] != which) begin
+            one_clear = 0;
+          end else begin
+            if (candidate_first[c] < low)
+              low = candidate_first[c];
+            if (candidate_first[c] > high)
+              high = candidate_first[c];
+          end
+          matched++;
+        end
+
+      expected = "";
+      for (int c = 0; c < candidate.size() && c < 3; c++)
+        expected = {expected, c == 0 ? "" : " or ", describe_drops(candidate[c])};
+      if (candidate.size() > 3)
+        expected = {expected, $sformatf(" or %0d more", candidate.size() - 3)};
+      if (matched == 0)
+        return 0;
+      if (one_clear) begin
+        if (clear_low[which] < low)
+          clear_low[which] = low;
+        if (clear_high[which] > high)
+          clear_high[which] = high;
+      end
+      return 1;
+    endfunction
+
+    // 1 or 0 when every record of the window agrees on overflow, otherwise -1.
+    function int overflow_state(real start_ns, real end_ns);
+      int set;
+      candidates(start_ns, end_ns);
+      set = 0;
+      foreach (candidate[c])
+        if (candidate[c].count != 0)
+          set++;
+      if (set == 0)
+        return 0;
+      if (set == candidate.size())
+        return 1;
+      return -1;
+    endfunction
+
+  endclass
+
+  // HOST VIEW OF THE RING REGISTER
+  // The host knows what it shifted in. Each update loads a snapshot into the status field, whose bits may come
+  // out over several accesses, and the drop record is checked once the record and overflow have all been read.
+  class ring_view;
+    logic [W - 1:0] image;
+    int source[W];  // snapshot bit in each place, -1 where the host knows the value
+    bit open;
+    bit checked;
+    bit zero_allowed;
+    real start_ns;
+    real end_ns;
+    logic [W - 1:0] seen;
+    logic [W - 1:0] read_mask;
+    drop_fields_t last;
+    int snapshots;
+
+    function new();
+      forget();
+      last = '0;
+      snapshots = 0;
+    endfunction
+
+    function void forget();
+      image = '0;
+      foreach (source[p])
+        source[p] = -1;
+      open = 0;
+    endfunction
+
+    // An update from update_ns, whose snapshot shows the core from start_ns on.
+    function void load(real update_ns, real start_ns, bit zero_allowed);
+      for (int p = STATUS_LSB; p < W; p++)
+        source[p] = p;
+      open = 1;
+      checked = 0;
+      read_mask = '0;
+      seen = 'x;
+      end_ns = update_ns;
+      this.start_ns = start_ns;
+      this.zero_allowed = zero_allowed;
+    endfunction
+
+    // After bits shifts of word, with old read out. Returns 0 if a bit the host knows reads back wrong.
+    function bit shifted(logic [W - 1:0] word, logic [W - 1:0] old, int bits);
+      logic [W - 1:0] next_image;
+      int next_source[W];
+      bit good;
+      good = 1;
+      for (int b = 0; b < bits; b++)
+        if (source[b] < 0) begin
+          if (old[b] !== image[b])
+            good = 0;
+        end else if (open) begin
+          seen[source[b]] = old[b];
+          read_mask[source[b]] = 1;
+        end
+      for (int p = 0; p < W; p++)
+        if (p + bits < W) begin
+          next_image[p] = image[p + bits];
+          next_source[p] = source[p + bits];
+        end else begin
+          next_image[p] = word[p + bits - W];
+          next_source[p] = -1;
+        end
+      image = next_image;
+      source = next_source;
+      return good;
+    endfunction
+
+    function bit ready();
+      return open && !checked && (&read_mask[W - 1:DROP_LSB]) && read_mask[STATUS_LSB + FLAG_OVERFLOW];
+    endfunction
+
+    // The errors of a snapshot that has been read in full.
+    function void check(drop_history drops, ref string errors[$]);
+      drop_fields_t fields;
+      logic overflow;
+      string expected;
+      string when;
+      checked = 1;
+      snapshots++;
+      fields = seen[W - 1:DROP_LSB];
+      overflow = seen[STATUS_LSB + FLAG_OVERFLOW];
+      last = fields;
+      when = $sformatf("snapshot at %0.0f ns", end_ns);
+      if ($isunknown({fields, overflow})) begin
+        errors.push_back($sformatf("%s: drop record %h, overflow %b", when, fields, overflow));
+        return;
+      end
+
+      // one core cycle
+      if ((fields.count != 0) != overflow)
+        errors.push_back($sformatf("%s: overflow %b with drop_count %0d", when, overflow, fields.count));
+      else if (fields.count == 0 && fields != '0)
+        errors.push_back($sformatf("%s: drop tag %h with drop_count 0", when, fields[23:11]));
+      else if (fields.lag[0] || fields.lag > 2 * (PAIRS - 1))
+        errors.push_back($sformatf("%s: drop_lag %0d", when, fields.lag));
+
+      // against the model
+      if (zero_allowed && fields == '0 && !overflow)
+        return;
+      if (!drops.allows(fields, start_ns, end_ns, expected))
+        errors.push_back($sformatf("%s: drop record %s, model %s", when, describe_drops(fields), expected));
+    endfunction
+  endclass
+
 endpackage
diff -ruN a/tb/lca_tb.sv b/tb/lca_tb.sv
--- a/tb/lca_tb.sv
+++ b/tb/lca_tb.sv
@@ -121,15 +121,14 @@
   bit lossy = 0;
   longint words_taken = 0;
   longint words_dropped = 0;
-  longint dropped_accounted = 0;
-  bit overflow_model = 0;
   bit stalled = 0;
   logic [140:0] stalled_word;
   int reset_edges = 0;
 
   // OUTPUT PATH MODEL
   lca_output_path path = new();
-  bit path_checked = 0;
+  drop_history drops = new();
+  bit drain_phase = 0;
   bit path_drops_expected = 0;
   path_word path_lost[$];
   int run_low_limit = RUN_LOWS;
@@ -138,6 +137,7 @@
 
   task automatic finish_run();
     $display("%0d gate ends, %0d words checked, %0d dropped", model.gate_ends, words_taken, words_dropped);
+    $display("%0d status snapshots checked, %0d drops in the record model", ring.snapshots, drops.drop_time.size());
     $display("FIGURE cycles %0d", cycle_count);
     if (errors == 0)
       $display("BENCH PASS");
@@ -163,13 +163,16 @@
   function automatic void expect_drop(path_word lost);
     gate_end record;
     path_lost.push_back(lost);
-    if (!path_drops_expected) begin
-      fail($sformatf("path model drops %s with at most %0d low cycles a run", describe_word(lost), run_low_limit));
+    if (!path_drops_expected && !drops_allowed) begin
+      if (drain_phase)
+        fail($sformatf("path model drops %s with at most %0d low cycles a run", describe_word(lost), run_low_limit));
+      else
+        fail($sformatf("path model drops %s in a phase without drops", describe_word(lost)));
       return;
     end
     for (int r = 0; r < model.expected.size(); r++) begin
       record = model.expected[r];
-      if (record.channel == lost.channel && record.gate == lost.gate && !record.taken[lost.lag / 2]) begin
+      if (record.serial == lost.serial && !record.taken[lost.lag / 2]) begin
         record.taken[lost.lag / 2] = 1;
         record.left--;
         if (record.left == 0)
@@ -181,18 +184,24 @@
     fail($sformatf("path model drops %s, which no gate end owes", describe_word(lost)));
   endfunction
 
+  // The path model runs in every phase. A core reset empties it, and the reset check below covers out_valid
+  // until rst_n rises, since it lets out_valid linger for three edges after the fall.
   function automatic void check_path();
-    path.clock(out_ready === 1'b1);
-    if (!path_checked)
+    if (!rst_n) begin
+      path.flush();
       return;
+    end
+    path.clock(out_ready === 1'b1);
+    if (path.drop) begin
+      drops.drop($realtime, path.lost.channel, path.lost.gate, path.lost.lag);
+      expect_drop(path.lost);
+    end
     if (out_valid !== path.valid)
       fail($sformatf("out_valid %b, path model %b", out_valid, path.valid));
     else if (path.moved && (out_channel != path.word.channel || out_gate != path.word.gate ||
                             out_lag != path.word.lag))
       fail($sformatf("word channel %0d gate %0d lag %0d, path model %s", out_channel, out_gate, out_lag,
                      describe_word(path.word)));
-    if (path.drop)
-      expect_drop(path.lost);
   endfunction
 
   function automatic void take_word(bit [127:0] data, int channel, int gate, int lag);
@@ -365,8 +374,9 @@
         ends = model.gate_ends;
         owed = model.words_owed;
         model.sample(channel, shot_start, xi, xq);
-        if (path_checked && model.gate_ends != ends)
-          path.schedule(channel, model.words_owed != owed ? model.expected[$].gate : 0, model.words_owed != owed);
+        if (model.gate_ends != ends)
+          path.schedule(channel, model.words_owed != owed ? model.expected[$].gate : 0, model.words_owed != owed,
+                        model.gate_ends);
       end
     end
   endtask
@@ -535,11 +545,7 @@
       end
     end
     repeat (100) @(posedge clk);
-    if (words_dropped > dropped_accounted) begin
-      overflow_model = 1;
-      dropped_accounted = words_dropped;
-    end
-    if (!drops_allowed && !path_checked)
+    if (!drops_allowed && !drain_phase)
       check_margin();
     last_peak = buffer_peak;
     restart_accounting();
@@ -552,8 +558,10 @@
 
   // RING DRIVER
   // The host drives on the falling edge and reads ring_out there, one bit per rising edge.
-  logic [W - 1:0] ring_image = '0;
-  bit ring_image_high_known = 1;
+  localparam real RING_PERIOD_NS = 10.0;
+  localparam int OLD_WIDTH = 48 + LAGS;  // ring width of release 1.0
+
+  ring_view ring = new();
   bit update_lost_model = 0;
 
   int ring_edges = 0;
@@ -561,17 +569,77 @@
   int ring_release_mark;
   bit ring_aborted;
 
-  always @(posedge ring_clk)
+  // SNAPSHOT WINDOWS
+  real update_time = 0.0;
+  real update_start = 0.0;  // earliest core state that the update's snapshot may show
+  bit update_zero_allowed = 0;
+  real core_fall_time = 0.0;
+  real core_release_time = 0.0;
+  real ring_release_time = 0.0;
+  real pause_time = -1.0e9;
+  real resume_time = -1.0e9;
+
+  always @(posedge ring_clk) begin
     ring_edges++;
+    if (ring_upd === 1'b1 && ring_rst_n === 1'b1) begin
+      update_time = $realtime;
+      update_start = update_time - 6 * RING_PERIOD_NS;
+      // The crossing is held through a core reset and a stopped core clock, so the copy may be older.
+      if (rst_n !== 1'b1 || update_time - core_release_time < 10 * RING_PERIOD_NS)
+        update_start = earlier(update_start, core_fall_time - 6 * RING_PERIOD_NS);
+      if (clk_paused || update_time - resume_time < 10 * RING_PERIOD_NS)
+        update_start = earlier(update_start, pause_time - 6 * RING_PERIOD_NS);
+      // After a ring reset the copy reads zero until the first snapshot crosses.
+      update_zero_allowed = update_time - ring_release_time < 10 * RING_PERIOD_NS;
+    end
+  end
+
+  always @(posedge clk_paused)
+    pause_time = $realtime;
+
+  always @(negedge clk_paused)
+    resume_time = $realtime;
+
+  always @(negedge rst_n)
+    core_fall_time = $realtime;
+
+  always @(posedge rst_n)
+    core_release_time = $realtime;
+
+  always @(posedge ring_rst_n)
+    ring_release_time = $realtime;
+
+  function automatic real earlier(real a, real b);
+    return a < b ? a : b;
+  endfunction
+
+  function automatic void check_snapshot();
+    string errors[$];
+    if (!ring.ready())
+      return;
+    ring.check(drops, errors);
+    foreach (errors[e])
+      fail(errors[e]);
+  endfunction
 
   task automatic wait_ring(int periods);
     repeat (periods) @(posedge ring_clk);
   endtask
 
-  task automatic ring_access(logic [W - 1:0] word, bit update, output logic [W - 1:0] old);
+  // Called on a falling ring edge.
+  task automatic pulse_update();
+    ring_upd = 1;
+    @(negedge ring_clk);
+    ring_upd = 0;
+    ring.load(update_time, update_start, update_zero_allowed);
+  endtask
+
+  // Shifts the low bits of word in, W of them unless the host is of release 1.0.
+  task automatic ring_access(logic [W - 1:0] word, bit update, output logic [W - 1:0] old, input int bits = W);
+    logic [W - 1:0] image;
     old = '0;
     ring_aborted = 0;
-    for (int b = 0; b < W; b++) begin
+    for (int b = 0; b < bits; b++) begin
       @(negedge ring_clk);
       if (!ring_rst_n) begin
         ring_en = 0;
@@ -586,27 +654,29 @@
     @(negedge ring_clk);
     ring_en = 0;
     ring_in = 0;
-    if (old[STATUS_LSB - 1:0] !== ring_image[STATUS_LSB - 1:0] || (ring_image_high_known && old[W - 1:STATUS_LSB] !== ring_image[W - 1:STATUS_LSB]))
-      fail($sformatf("ring read back %h, expected %h", old, ring_image));
-    ring_image = word;
-    ring_image_high_known = !update;
-    if (update) begin
-      ring_upd = 1;
-      @(negedge ring_clk);
-      ring_upd = 0;
-    end
+    image = ring.image;
+    if (!ring.shifted(word, old, bits))
+      fail($sformatf("ring read back %h, expected %h", old, image));
+    check_snapshot();
+    if (update)
+      pulse_update();
   endtask
 
-  // Writes a word that the core takes at once and the model follows.
-  task automatic ring_write(config_word_t word, output logic [W - 1:0] old);
-    ring_access(word, 1, old);
-    if (ring_aborted)
-      return;
+  // The model takes a word as the core does, at once.
+  function automatic void take_config(config_word_t word);
     if (word.mask[FLAG_UPDATE_LOST])
       update_lost_model = 0;
     model.take_word(word);
     if (word.mask[FLAG_OVERFLOW])
-      overflow_model = 0;
+      drops.clear(update_time, 4 * RING_PERIOD_NS);
+  endfunction
+
+  // Writes a word that the core takes at once and the model follows.
+  task automatic ring_write(config_word_t word, output logic [W - 1:0] old);
+    ring_access(W'(word), 1, old);
+    if (ring_aborted)
+      return;
+    take_config(word);
   endtask
 
   // Pulses ring_upd so that it is sampled at ring edge mark + 1 + delay, that is r0 + delay.
@@ -616,10 +686,7 @@
     while (ring_edges < mark + delay);
     if (ring_edges != mark + delay)
       fail($sformatf("bench missed ring edge r0 + %0d", delay));
-    ring_upd = 1;
-    @(negedge ring_clk);
-    ring_upd = 0;
-    ring_image_high_known = 0;
+    pulse_update();
   endtask
 
   // A marker shifted into the cleared ring must reach ring_out after exactly W shifts.
@@ -652,7 +719,34 @@
     $display("ring width %0d bits, LAGS %0d, %0d lag pairs", arrival, LAGS, PAIRS);
   endtask
 
-  function automatic config_word_t poll_word(logic [LAGS + 3:0] mask = '0);
+  // The probe of a host that does not know W: zeros through the whole register, then a single one, counted
+  // from its own shift until it reaches ring_out.
+  task automatic probe_width(string where);
+    logic [W - 1:0] old;
+    int shifts;
+    ring_access('0, 0, old);
+    ring_access('0, 0, old, 8);
+    ring_in = 1;
+    ring_en = 1;
+    shifts = 1;
+    forever begin
+      @(negedge ring_clk);
+      if (ring_out === 1'b1 || shifts > 2 * W)
+        break;
+      if (ring_out !== 1'b0)
+        fail($sformatf("%s: ring_out %b in the width probe", where, ring_out));
+      ring_in = 0;
+      shifts++;
+    end
+    ring_en = 0;
+    ring_in = 0;
+    ring.image = 1;
+    if (shifts != W)
+      fail($sformatf("%s: width probe counts %0d shifts, W is %0d", where, shifts, W));
+    $display("%0.0f ns: %s, %0d bits", $realtime, where, shifts);
+  endtask
+
+  function automatic config_word_t poll_word(flags_t mask = '0);
     config_word_t word;
     if (model.settings.length_m1 < 31)
       word = make_word(0, 0, 32, 1, 1, 0);
@@ -664,28 +758,61 @@
     return word;
   endfunction
 
-  task automatic read_status(output logic [LAGS + 3:0] status);
+  task automatic read_status(output status_t status);
     logic [W - 1:0] old;
     config_word_t word;
     word = poll_word();
     ring_write(word, old);
-    ring_access(word, 0, old);
+    ring_access(W'(word), 0, old);
     status = old[W - 1:STATUS_LSB];
   endtask
 
+  // Flags of release 1.0 that the last snapshot must show. Overflow comes from the drop model, and is taken as
+  // read where a clear may or may not have landed in the snapshot's window.
+  function automatic flags_t expected_flags(flags_t seen);
+    flags_t expected;
+    int overflow;
+    overflow = drops.overflow_state(ring.start_ns, ring.end_ns);
+    expected = {update_lost_model, model.config_error, model.cut_short, overflow == 1, model.sat_flags};
+    if (overflow < 0)
+      expected[FLAG_OVERFLOW] = seen[FLAG_OVERFLOW];
+    return expected;
+  endfunction
+
   task automatic check_status(string where);
-    logic [LAGS + 3:0] status;
-    logic [LAGS + 3:0] expected;
+    status_t status;
+    flags_t expected;
     wait_ring(8);
     read_status(status);
-    expected = {update_lost_model, model.config_error, model.cut_short, overflow_model, model.sat_flags};
-    if (status !== expected)
+    expected = expected_flags(status[FLAG_UPDATE_LOST:0]);
+    if (status[FLAG_UPDATE_LOST:0] !== expected)
       fail($sformatf("%s: status %h, expected %h (sat, overflow, cut_short, config_error, update_lost)",
-                     where, status, expected));
-    $display("%0.0f ns: %s, status %h", $realtime, where, status);
+                     where, status[FLAG_UPDATE_LOST:0], expected));
+    $display("%0.0f ns: %s, status %h, drop record %s", $realtime, where, status[FLAG_UPDATE_LOST:0],
+             describe_drops(ring.last));
+  endtask
+
+  // A host of release 1.0 shifts 63 bits. It reads the flags of release 1.0 in place and leaves the old drop
+  // record in the low bits, where the next full access reads it.
+  task automatic old_width_read(string where);
+    logic [W - 1:0] old;
+    config_word_t word;
+    flags_t flags;
+    flags_t expected;
+    word = poll_word();
+    wait_ring(8);
+    ring_write(word, old);
+    ring_access(W'(word), 0, old, OLD_WIDTH);
+    flags = old[OLD_WIDTH - 1:STATUS_LSB];
+    ring_access(W'(word), 0, old);
+    expected = expected_flags(flags);
+    if (flags !== expected)
+      fail($sformatf("%s: flags %h in a %0d-bit read, expected %h", where, flags, OLD_WIDTH, expected));
+    $display("%0.0f ns: %s, flags %h, then drop record %s in bits %0d:0", $realtime, where, flags,
+             describe_drops(ring.last), W - OLD_WIDTH - 1);
   endtask
 
-  task automatic clear_flags(logic [LAGS + 3:0] mask);
+  task automatic clear_flags(flags_t mask);
     logic [W - 1:0] old;
     ring_write(poll_word(mask), old);
     wait_ring(8);
@@ -712,7 +839,7 @@
     inputs_ignored = 1;
     rst_n = 0;
     model.reset();
-    overflow_model = 0;
+    drops.reset($realtime);
     // Release just after a falling edge, so that e0 is the next rising edge at any period.
     fork
       begin
@@ -731,7 +858,6 @@
     inputs_ignored = 0;
     model.expected.delete();
     restart_accounting();
-    dropped_accounted = words_dropped;
     lossy = 0;
     present(0, 0, 0, 0, 0, 0, 0, 0, 0);
     present(0, 0, 0, 0, 0, 0, 0, 0, 0);
@@ -747,10 +873,30 @@
     #(hold_ns);
     ring_rst_n = 1;
     ring_release_mark = ring_edges;
-    ring_image = '0;
-    ring_image_high_known = 1;
+    ring.forget();
   endtask
 
+  // DROPS
+  // Shots of four channels against a stopped output, set up by configure(0, 32, 4, 1, 12). Ten words stay in
+  // the path and every later word is dropped.
+  task automatic drop_words(int shots);
+    drops_allowed = 1;
+    ready_mode = READY_LOW;
+    plan_all(shots, 128);
+    drive_traffic();
+    repeat (80) @(posedge clk);
+  endtask
+
+  task automatic release_output();
+    ready_mode = READY_ALWAYS;
+    drain();
+    drops_allowed = 0;
+  endtask
+
+  function automatic bit same_tag(drop_fields_t fields, path_word word);
+    return fields.channel == word.channel && fields.gate == word.gate && fields.lag == word.lag;
+  endfunction
+
   // TESTS
   task automatic test_workload();
     real msps;
@@ -891,7 +1037,7 @@
     string line;
     logic [LAGS - 1:0] early_pattern = '0;
     logic [LAGS - 1:0] late_pattern = '0;
-    logic [FLAG_UPDATE_LOST:0] snapshot;
+    status_t snapshot;
 
     if (model.self_test() != 0)
       fail("model self-test");
@@ -940,7 +1086,7 @@
     run_traffic();
     if (model.sat_flags != late_pattern)
       fail($sformatf("saturation pattern %h in the model after 551 shots", model.sat_flags));
-    clear_flags(snapshot);
+    clear_flags(snapshot[FLAG_UPDATE_LOST:0]);
     $display("R4 saturation of lags %h after the snapshot %h must survive its clear", late_pattern & ~early_pattern,
              early_pattern);
     check_status("R4 saturation between snapshot and clear");
@@ -969,6 +1115,7 @@
   endtask
 
   task automatic test_ready();
+    drop_fields_t first;
     configure(2, 32, 16, 1, 12);
 
     // R1: stalls in the pattern 1,1,0,1,1 against bursts of four gate ends
@@ -1001,6 +1148,19 @@
     repeat (300) @(posedge clk);
     if (buffer_peak <= BUFFER_WORDS)
       fail($sformatf("overflow phase: the ideal buffer peaked at %0d words only", buffer_peak));
+    check_status("overflow, first integration");
+    first = ring.last;
+
+    // past the count's limit, then further drops at the limit
+    for (int round = 0; round < 2; round++) begin
+      plan_all(round == 0 ? 8 : 2, 2 + 32 * 16);
+      drive_traffic();
+      repeat (300) @(posedge clk);
+      check_status(round == 0 ? "drop count at its limit" : "further drops at the limit");
+      if (ring.last.count != DROP_COUNT_LIMIT || ring.last[23:11] != first[23:11])
+        fail($sformatf("after %0d drops: drop record %s, expected count %0d and the first tag of %s", words_dropped,
+                       describe_drops(ring.last), DROP_COUNT_LIMIT, describe_drops(first)));
+    end
     ready_mode = READY_RANDOM;
     ready_percent = 50;
     drain(500);
@@ -1101,7 +1261,7 @@
 
   task automatic test_ring();
     logic [W - 1:0] old;
-    logic [LAGS + 3:0] status;
+    status_t status;
     config_word_t words[6];
 
     // same settings during an integration, then other settings
@@ -1159,7 +1319,7 @@
     plan_shots(0, 1, 30);
     plan_shots(0, 1, 72);
     run_traffic();
-    clear_flags(status);
+    clear_flags(status[FLAG_UPDATE_LOST:0]);
     if (!model.cut_short)
       fail("cut-short case not reached in the model");
     check_status("flag raised between snapshot and clear");
@@ -1207,11 +1367,43 @@
       end
     join
     check_status("ring reset with a word held behind a stopped core clock");
+
+    // DROP RECORD
+    configure(0, 32, 4, 1, 12);
+    drop_words(1);
+    check_status("drops against a stopped output");
+    old_width_read("release 1.0 read after drops");
+    probe_width("width probe after drops");
+
+    // a clear of overflow among drops
+    fork
+      drop_words(4);
+      begin
+        repeat (rng.range(0, 600)) @(posedge clk);
+        clear_flags(1 << FLAG_OVERFLOW);
+      end
+    join
+    check_status("clear of overflow among drops");
+
+    // a ring reset among drops keeps the record
+    fork
+      drop_words(2);
+      begin
+        repeat (rng.range(100, 800)) @(posedge clk);
+        ring_reset(40.0);
+      end
+    join
+    wait_ring(8);
+    check_status("ring reset among drops");
+    old_width_read("release 1.0 read after a ring reset");
+    release_output();
+    clear_flags(1 << FLAG_OVERFLOW);
+    check_status("drop record cleared");
   endtask
 
   task automatic test_reset();
     logic [W - 1:0] old;
-    logic [LAGS + 3:0] status;
+    status_t status;
     config_word_t word;
     int phasor_i;
     int phasor_q;
@@ -1344,6 +1536,30 @@
     plan_all(1, 80);
     run_traffic();
     check_status("after early updates");
+
+    // DROP RECORD THROUGH THE RESETS
+    configure(0, 32, 4, 1, 12);
+    drop_words(1);
+    check_status("drops before a ring reset");
+    ring_reset(40.0);
+    wait_ring(8);
+    check_status("drop record kept through a ring reset");
+    old_width_read("release 1.0 read after a ring reset");
+    probe_width("width probe after a ring reset");
+
+    // a core reset alone among drops clears the record
+    fork
+      drop_words(4);
+      begin
+        repeat (rng.range(300, 1500)) @(posedge clk);
+        core_reset(40.0);
+      end
+    join
+    ready_mode = READY_ALWAYS;
+    drops_allowed = 0;
+    wait_ring(8);
+    check_status("drop record cleared by a core reset");
+    old_width_read("release 1.0 read after a core reset");
   endtask
 
   task automatic test_reset_sweep();
@@ -1370,8 +1586,7 @@
           ring_rst_n = 1;
         end
       join
-      ring_image = '0;
-      ring_image_high_known = 1;
+      ring.forget();
       wait_ring(8);
       ring_write(word, old);
       wait_ring(8);
@@ -1386,7 +1601,7 @@
   task automatic test_drain_bound();
     void'($value$plusargs("lows=%d", run_low_limit));
     configure(0, 32, 4, 1, 12);
-    path_checked = 1;
+    drain_phase = 1;
     ready_mode = READY_BOUND;
 
     // low cycles at the start of each run, while words still enter
@@ -1411,18 +1626,31 @@
   task automatic test_drain_beyond();
     int ends_before;
     int ends;
+    int count;
+    int landed;
+    logic [W - 1:0] old;
+    config_word_t word;
     ends_before = model.gate_ends;
     configure(0, 32, 4, 1, 12);
-    path_checked = 1;
+    drain_phase = 1;
     path_drops_expected = 1;
     ready_mode = READY_BOUND;
     run_low_limit = RUN_LOWS + 1;
 
     // Seven low cycles from the start of a run lose the eleventh word of the burst, the third word of
-    // the second gate end.
+    // the second gate end. The bursts come one at a time, each followed by a snapshot.
     run_low_percent = 100;
-    plan_all(2, 128);
-    run_traffic();
+    for (int burst = 0; burst < 8; burst++) begin
+      for (int n = 32 * (burst % 4); n < 32 * (burst % 4) + 32; n++)
+        for (int c = 0; c < CHANNELS; c++)
+          present_sample(c, n);
+      idle_inputs();
+      drain();
+      check_status($sformatf("drain beyond, burst %0d", burst));
+      if (path_lost.size() == 0 || ring.last.count != path_lost.size() || !same_tag(ring.last, path_lost[0]))
+        fail($sformatf("after burst %0d: drop record %s, expected count %0d from the first drop", burst,
+                       describe_drops(ring.last), path_lost.size()));
+    end
     ends = model.gate_ends - ends_before;
     if (path_lost.size() != ends / CHANNELS)
       fail($sformatf("%0d words dropped in %0d bursts", path_lost.size(), ends / CHANNELS));
@@ -1433,7 +1661,46 @@
       $display("dropped %s", describe_word(path_lost[n]));
     $display("drain beyond, %0d low cycles at the start of each run: %0d words delivered, %0d dropped",
              run_low_limit, words_taken, words_dropped);
-    check_status("drain beyond at the start of each run");
+    path_lost.delete();
+
+    // A burst of sixteen drops moves three core cycles a trial against the update of a clear of overflow, from
+    // after the clear to before it. The record must hold the drops of the burst from the one at which the clear
+    // landed.
+    configure(0, 32, 1, 1, 12);
+    run_low_limit = RUN_LOWS + 16;
+    landed = 0;
+    word = poll_word(1 << FLAG_OVERFLOW);
+    for (int trial = 0; trial < 20; trial++) begin
+      path_lost.delete();
+      ring_access(W'(word), 0, old);
+      fork
+        begin
+          repeat (3 * trial) @(posedge clk);
+          for (int n = 0; n < 32; n++)
+            for (int c = 0; c < CHANNELS; c++)
+              present_sample(c, n);
+          idle_inputs();
+        end
+        begin
+          repeat (12) @(negedge ring_clk);
+          pulse_update();
+          take_config(word);
+        end
+      join
+      drain();
+      check_status($sformatf("clear across a burst, trial %0d", trial));
+      count = ring.last.count;
+      if (count > path_lost.size() || (count > 0 && !same_tag(ring.last, path_lost[path_lost.size() - count])))
+        fail($sformatf("clear across a burst: drop record %s, expected the last %0d of %0d drops",
+                       describe_drops(ring.last), count, path_lost.size()));
+      if (count > 0 && count < path_lost.size())
+        landed++;
+    end
+    if (landed == 0)
+      fail("no clear landed among the drops of a burst");
+    $display("clear across a burst: landed among the drops in %0d of 20 trials", landed);
+    configure(0, 32, 4, 1, 12);
+    run_low_limit = RUN_LOWS + 1;
     path_lost.delete();
 
     // spread through each run, where the seventh low cycle may come too late to drop a word
@@ -1466,6 +1733,7 @@
 
     // both resets from power-up
     #(rng.range(45, 70));
+    drops.period_ns = $rtoi(period_ns * 1000.0 + 0.5) / 1000.0;
     ring_rst_n = 1;
     #(rng.range(0, 10));
     rst_n = 1;
diff -ruN a/tb/xcheck_tb.sv b/tb/xcheck_tb.sv
--- a/tb/xcheck_tb.sv
+++ b/tb/xcheck_tb.sv
@@ -113,7 +113,7 @@
   // that every update also loads the status field that the next shift reads out. Settings
   // are two gates of 32 samples in one shot, enabled, with no offset and no shift.
   localparam int LAGS = 15;
-  localparam int WIDTH = 48 + LAGS;
+  localparam int WIDTH = 72 + LAGS;
   localparam logic [WIDTH-1:0] CONFIG = WIDTH'({5'd0, 12'd0, 6'd1, 7'd31, 12'd0, 1'b0, 1'b1});
 
   initial begin
