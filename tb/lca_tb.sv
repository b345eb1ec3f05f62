`timescale 1ns / 1ps

module lca_tb;
  import lca_model_pkg::*;

  // PORTS
  logic clk = 0;
  logic rst_n = 0;
  logic in_valid = 0;
  logic [1:0] in_channel = 0;
  logic in_shot_start = 0;
  logic [11:0] in_i = 0;
  logic [11:0] in_q = 0;
  logic ph_valid = 0;
  logic [1:0] ph_channel = 0;
  logic [11:0] ph_i = 0;
  logic [11:0] ph_q = 0;
  logic out_valid;
  logic out_ready = 0;
  logic [127:0] out_data;
  logic [1:0] out_channel;
  logic [5:0] out_gate;
  logic [4:0] out_lag;
  logic ring_clk = 0;
  logic ring_rst_n = 0;
  logic ring_in = 0;
  logic ring_en = 0;
  logic ring_upd = 0;
  logic ring_out;
  logic [15:0] scan_out;

  lca dut (
    .clk(clk),
    .rst_n(rst_n),
    .in_valid(in_valid),
    .in_channel(in_channel),
    .in_shot_start(in_shot_start),
    .in_i(in_i),
    .in_q(in_q),
    .ph_valid(ph_valid),
    .ph_channel(ph_channel),
    .ph_i(ph_i),
    .ph_q(ph_q),
    .out_valid(out_valid),
    .out_ready(out_ready),
    .out_data(out_data),
    .out_channel(out_channel),
    .out_gate(out_gate),
    .out_lag(out_lag),
    .ring_clk(ring_clk),
    .ring_rst_n(ring_rst_n),
    .ring_in(ring_in),
    .ring_en(ring_en),
    .ring_upd(ring_upd),
    .ring_out(ring_out),
    .scan_en(1'b0),
    .test_mode(1'b0),
    .scan_in(16'h0000),
    .scan_out(scan_out)
  );

  // RUN STATE
  lca_model model = new();
  lca_random rng;
  string test_name = "workload";
  longint unsigned seed = 1;
  real period_ns = 0.667;
  int errors = 0;
  string first_error = "";
  longint cycle_count = 0;

  // CLOCKS
  bit clk_paused = 0;
  real ring_phase_ns = 0.0;

  initial begin : core_clock
    int period_ps;
    int high_ps;
    void'($value$plusargs("period_ns=%f", period_ns));
    period_ps = $rtoi(period_ns * 1000.0 + 0.5);
    high_ps = period_ps / 2;
    forever begin
      #((period_ps - high_ps) / 1000.0);
      if (clk_paused)
        wait (!clk_paused);
      clk = 1;
      #(high_ps / 1000.0);
      clk = 0;
    end
  end

  // The ring clock starts at a random phase, so the two clocks meet differently in every seed.
  initial begin : ring_clock
    lca_random phase_source;
    void'($value$plusargs("seed=%d", seed));
    phase_source = new(seed + 1000);
    ring_phase_ns = phase_source.range(0, 9999) / 1000.0;
    #(ring_phase_ns);
    forever begin
      ring_clk = 1;
      #5.0;
      ring_clk = 0;
      #5.0;
    end
  end

  always @(posedge clk)
    cycle_count++;

  // ERRORS
  function automatic void fail(string reason);
    errors++;
    if (errors == 1)
      first_error = reason;
    if (errors <= 20)
      $display("ERROR %0.0f ns: %s", $realtime, reason);
  endfunction

  // OUTPUT CHECK
  bit drops_allowed = 0;
  bit lossy = 0;
  longint words_taken = 0;
  longint words_dropped = 0;
  longint dropped_accounted = 0;
  bit overflow_model = 0;
  bit stalled = 0;
  logic [140:0] stalled_word;
  int reset_edges = 0;

  // OUTPUT PATH MODEL
  lca_output_path path = new();
  bit path_checked = 0;
  bit path_drops_expected = 0;
  path_word path_lost[$];
  int run_low_limit = RUN_LOWS;
  int run_low_percent = 100;
  int run_lows = 0;

  task automatic finish_run();
    $display("%0d gate ends, %0d words checked, %0d dropped", model.gate_ends, words_taken, words_dropped);
    $display("FIGURE cycles %0d", cycle_count);
    if (errors == 0)
      $display("BENCH PASS");
    else
      $display("BENCH FAIL: %0d errors, first: %s", errors, first_error);
    $finish;
  endtask

  function automatic string describe(gate_end record);
    return $sformatf("channel %0d gate %0d", record.channel, record.gate);
  endfunction

  function automatic void drop_head();
    if (!lossy)
      words_dropped += longint'(model.expected[0].left);
    void'(model.expected.pop_front());
  endfunction

  function automatic string describe_word(path_word word);
    return $sformatf("channel %0d gate %0d lag %0d", word.channel, word.gate, word.lag);
  endfunction

  function automatic void expect_drop(path_word lost);
    gate_end record;
    path_lost.push_back(lost);
    if (!path_drops_expected) begin
      fail($sformatf("path model drops %s with at most %0d low cycles a run", describe_word(lost), run_low_limit));
      return;
    end
    for (int r = 0; r < model.expected.size(); r++) begin
      record = model.expected[r];
      if (record.channel == lost.channel && record.gate == lost.gate && !record.taken[lost.lag / 2]) begin
        record.taken[lost.lag / 2] = 1;
        record.left--;
        if (record.left == 0)
          model.expected.delete(r);
        words_dropped++;
        return;
      end
    end
    fail($sformatf("path model drops %s, which no gate end owes", describe_word(lost)));
  endfunction

  function automatic void check_path();
    path.clock(out_ready === 1'b1);
    if (!path_checked)
      return;
    if (out_valid !== path.valid)
      fail($sformatf("out_valid %b, path model %b", out_valid, path.valid));
    else if (path.moved && (out_channel != path.word.channel || out_gate != path.word.gate ||
                            out_lag != path.word.lag))
      fail($sformatf("word channel %0d gate %0d lag %0d, path model %s", out_channel, out_gate, out_lag,
                     describe_word(path.word)));
    if (path.drop)
      expect_drop(path.lost);
  endfunction

  function automatic void take_word(bit [127:0] data, int channel, int gate, int lag);
    gate_end record;
    int pair;
    int limit;

    pair = lag / 2;
    if (lag % 2 != 0 || pair >= PAIRS) begin
      fail($sformatf("word with lag %0d (channel %0d gate %0d)", lag, channel, gate));
      return;
    end

    limit = (drops_allowed || lossy) ? model.expected.size() : 1;
    for (int r = 0; r < limit && r < model.expected.size(); r++) begin
      record = model.expected[r];
      if (record.channel == channel && record.gate == gate && !record.taken[pair] &&
          record.data[pair] == data) begin
        for (int s = 0; s < r; s++)
          drop_head();
        record.taken[pair] = 1;
        record.left--;
        if (record.left == 0)
          void'(model.expected.pop_front());
        words_taken++;
        return;
      end
    end

    if (model.expected.size() == 0) begin
      fail($sformatf("unexpected word channel %0d gate %0d lag %0d", channel, gate, lag));
    end else begin
      record = model.expected[0];
      if (record.channel == channel && record.gate == gate && record.taken[pair])
        fail($sformatf("word channel %0d gate %0d lag %0d delivered twice", channel, gate, lag));
      else if (record.channel == channel && record.gate == gate)
        fail($sformatf("channel %0d gate %0d lag %0d: got %h, expected %h", channel, gate, lag,
                       data, record.data[pair]));
      else
        fail($sformatf("word channel %0d gate %0d lag %0d while %s has %0d words to come",
                       channel, gate, lag, describe(record), record.left));
    end
  endfunction

  always @(posedge clk) begin
    if (!rst_n)
      reset_edges++;
    else
      reset_edges = 0;

    if (stalled && rst_n) begin
      if (out_valid !== 1'b1)
        fail("out_valid fell while out_ready was low");
      else if ({out_data, out_channel, out_gate, out_lag} !== stalled_word)
        fail("output word changed while out_ready was low");
    end

    if (!rst_n && reset_edges > 3 && out_valid !== 1'b0)
      fail("out_valid high during core reset");

    check_path();

    if (rst_n && out_valid === 1'b1 && out_ready === 1'b1) begin
      take_word(out_data, int'(out_channel), int'(out_gate), int'(out_lag));
    end else if (out_valid !== 1'b0 && out_valid !== 1'b1 && rst_n) begin
      fail("out_valid unknown");
    end

    if (words_entered < model.words_owed - owed_base)
      words_entered++;
    if (rst_n && out_ready === 1'b1 && words_left < words_entered)
      words_left++;
    if (words_entered - words_left > buffer_peak)
      buffer_peak = int'(words_entered - words_left);

    stalled = rst_n && out_valid === 1'b1 && out_ready !== 1'b1;
    stalled_word = {out_data, out_channel, out_gate, out_lag};
  end

  // BUFFER ACCOUNTING
  // An ideal buffer takes the words of each gate end one per cycle from the gate end and gives one
  // in every cycle that out_ready is high. A phase that checks every word must keep this ideal buffer
  // within the real one, which leaves the output stage to cover the update latency.
  longint owed_base = 0;
  longint words_entered = 0;
  longint words_left = 0;
  int buffer_peak = 0;
  int last_peak = 0;

  function automatic void restart_accounting();
    owed_base = model.words_owed;
    words_entered = 0;
    words_left = 0;
    buffer_peak = 0;
  endfunction

  function automatic void check_margin();
    if (buffer_peak > BUFFER_WORDS)
      fail($sformatf("ready ratio too low for the %0d-word buffer, accounting peak %0d", BUFFER_WORDS,
                     buffer_peak));
  endfunction

  // READY PATTERN
  typedef enum int {READY_ALWAYS, READY_PATTERN, READY_RANDOM, READY_LOW, READY_BOUND} ready_mode_t;
  ready_mode_t ready_mode = READY_ALWAYS;
  int ready_percent = 100;
  int ready_step = 0;
  lca_random ready_rng;

  always @(negedge clk) begin
    case (ready_mode)
      READY_ALWAYS: out_ready = 1;
      READY_PATTERN: out_ready = ready_step % 5 != 2;
      READY_RANDOM: out_ready = rng.chance(ready_percent);
      READY_BOUND: begin
        // low in up to run_low_limit cycles of each out_valid run, and whenever out_valid is low
        if (out_valid !== 1'b1)
          run_lows = 0;
        if (out_valid === 1'b1 && run_lows < run_low_limit && ready_rng.chance(run_low_percent)) begin
          out_ready = 0;
          run_lows++;
        end else begin
          out_ready = out_valid === 1'b1;
        end
      end
      default: out_ready = 0;
    endcase
    ready_step++;
  end

  // SAMPLE DRIVER
  typedef enum int {VALUES_RANDOM, VALUES_ROTATE, VALUES_SMALL} value_mode_t;
  typedef enum int {VALID_ALWAYS, VALID_93, VALID_RANDOM} valid_mode_t;

  int plan[CHANNELS][$];
  int left_in_shot[CHANNELS];
  int shot_position[CHANNELS];
  valid_mode_t valid_mode = VALID_ALWAYS;
  int valid_percent = 100;
  bit channel_random = 0;
  value_mode_t value_mode = VALUES_RANDOM;
  int phasor_percent = 100;
  int phasor_stray_percent = 2;
  bit phasor_unit = 0;
  bit stop_traffic = 0;
  bit inputs_ignored = 0;
  bit traffic_busy = 0;
  longint traffic_samples;
  longint traffic_cycles;

  // Inputs change on the falling edge, so every simulator sees them at the next rising edge.
  task automatic present(bit valid, int channel, bit shot_start, int xi, int xq,
                         bit phasor_valid, int phasor_channel, int pi, int pq);
    int ends;
    longint owed;
    @(negedge clk);
    in_valid = valid;
    in_channel = channel[1:0];
    in_shot_start = shot_start;
    in_i = xi[11:0];
    in_q = xq[11:0];
    ph_valid = phasor_valid;
    ph_channel = phasor_channel[1:0];
    ph_i = pi[11:0];
    ph_q = pq[11:0];
    if (!inputs_ignored) begin
      if (phasor_valid)
        model.phasor(phasor_channel, pi, pq);
      if (valid) begin
        ends = model.gate_ends;
        owed = model.words_owed;
        model.sample(channel, shot_start, xi, xq);
        if (path_checked && model.gate_ends != ends)
          path.schedule(channel, model.words_owed != owed ? model.expected[$].gate : 0, model.words_owed != owed);
      end
    end
  endtask

  task automatic idle_inputs();
    @(negedge clk);
    in_valid = 0;
    in_shot_start = 0;
    ph_valid = 0;
  endtask

  function automatic bit has_work(int channel);
    return left_in_shot[channel] > 0 || plan[channel].size() > 0;
  endfunction

  function automatic bit traffic_left();
    for (int c = 0; c < CHANNELS; c++)
      if (has_work(c))
        return 1;
    return 0;
  endfunction

  function automatic void plan_shots(int channel, int shots, int length);
    for (int s = 0; s < shots; s++)
      plan[channel].push_back(length);
  endfunction

  function automatic void plan_all(int shots, int length);
    for (int c = 0; c < CHANNELS; c++)
      plan_shots(c, shots, length);
  endfunction

  function automatic void clear_plan();
    for (int c = 0; c < CHANNELS; c++) begin
      plan[c].delete();
      left_in_shot[c] = 0;
    end
  endfunction

  function automatic int random_value(int position, bit in_phase);
    int amplitude;
    if (value_mode == VALUES_ROTATE) begin
      // z steps by -90 degrees at magnitude 127 on each axis
      case (position % 4)
        0: return 2032;
        1: return in_phase ? 2032 : -2032;
        2: return -2032;
        default: return in_phase ? -2032 : 2032;
      endcase
    end
    if (value_mode == VALUES_SMALL)
      amplitude = 300;
    else
      case (rng.range(0, 3))
        0: amplitude = 2048;
        1: amplitude = 700;
        2: amplitude = 200;
        default: amplitude = 40;
      endcase
    return rng.range(-amplitude, amplitude - 1);
  endfunction

  function automatic void random_phasor(output int pi, output int pq);
    if (phasor_unit) begin
      pi = 2047;
      pq = 0;
    end else begin
      pi = rng.range(-2048, 2047);
      pq = rng.range(-2048, 2047);
    end
  endfunction

  task automatic drive_traffic();
    int next_channel;
    int channel;
    bit valid;
    bit shot_start;
    int xi;
    int xq;
    bit phasor_valid;
    int phasor_channel;
    int pi;
    int pq;

    traffic_busy = 1;
    next_channel = 0;
    traffic_samples = 0;
    traffic_cycles = 0;
    while (traffic_left() && !stop_traffic) begin
      case (valid_mode)
        VALID_ALWAYS: valid = 1;
        VALID_93: valid = ((traffic_cycles + 1) * 7) / 100 == (traffic_cycles * 7) / 100;
        default: valid = rng.chance(valid_percent);
      endcase

      channel = 0;
      if (valid) begin
        if (channel_random) begin
          do
            channel = rng.range(0, CHANNELS - 1);
          while (!has_work(channel));
        end else begin
          for (int step = 0; step < CHANNELS; step++) begin
            channel = (next_channel + step) % CHANNELS;
            if (has_work(channel))
              break;
          end
          next_channel = (channel + 1) % CHANNELS;
        end
      end

      shot_start = 0;
      if (valid && left_in_shot[channel] == 0) begin
        left_in_shot[channel] = plan[channel].pop_front();
        shot_position[channel] = 0;
        shot_start = 1;
      end

      phasor_valid = 0;
      phasor_channel = 0;
      pi = 0;
      pq = 0;
      if (shot_start && rng.chance(phasor_percent)) begin
        phasor_valid = 1;
        phasor_channel = channel;
      end else if (rng.chance(phasor_stray_percent)) begin
        phasor_valid = 1;
        phasor_channel = rng.range(0, CHANNELS - 1);
      end
      if (phasor_valid)
        random_phasor(pi, pq);

      xi = 0;
      xq = 0;
      if (valid) begin
        xi = random_value(shot_position[channel], 1);
        xq = random_value(shot_position[channel], 0);
        left_in_shot[channel]--;
        shot_position[channel]++;
        traffic_samples++;
      end

      present(valid, channel, shot_start, xi, xq, phasor_valid, phasor_channel, pi, pq);
      traffic_cycles++;
    end
    idle_inputs();
    traffic_busy = 0;
  endtask

  task automatic drain(int limit = 3000);
    longint last_taken;
    int quiet;
    quiet = 0;
    last_taken = words_taken;
    while (model.expected.size() > 0) begin
      @(posedge clk);
      if (words_taken != last_taken) begin
        quiet = 0;
        last_taken = words_taken;
      end else if (++quiet > limit) begin
        if (!drops_allowed)
          fail($sformatf("%0d gate ends never came out, first %s", model.expected.size(),
                         describe(model.expected[0])));
        while (model.expected.size() > 0)
          drop_head();
      end
    end
    repeat (100) @(posedge clk);
    if (words_dropped > dropped_accounted) begin
      overflow_model = 1;
      dropped_accounted = words_dropped;
    end
    if (!drops_allowed && !path_checked)
      check_margin();
    last_peak = buffer_peak;
    restart_accounting();
  endtask

  task automatic run_traffic();
    drive_traffic();
    drain();
  endtask

  // RING DRIVER
  // The host drives on the falling edge and reads ring_out there, one bit per rising edge.
  logic [W - 1:0] ring_image = '0;
  bit ring_image_high_known = 1;
  bit update_lost_model = 0;

  int ring_edges = 0;
  int core_release_mark;
  int ring_release_mark;
  bit ring_aborted;

  always @(posedge ring_clk)
    ring_edges++;

  task automatic wait_ring(int periods);
    repeat (periods) @(posedge ring_clk);
  endtask

  task automatic ring_access(logic [W - 1:0] word, bit update, output logic [W - 1:0] old);
    old = '0;
    ring_aborted = 0;
    for (int b = 0; b < W; b++) begin
      @(negedge ring_clk);
      if (!ring_rst_n) begin
        ring_en = 0;
        ring_in = 0;
        ring_aborted = 1;
        return;
      end
      old[b] = ring_out;
      ring_in = word[b];
      ring_en = 1;
    end
    @(negedge ring_clk);
    ring_en = 0;
    ring_in = 0;
    if (old[STATUS_LSB - 1:0] !== ring_image[STATUS_LSB - 1:0] || (ring_image_high_known && old[W - 1:STATUS_LSB] !== ring_image[W - 1:STATUS_LSB]))
      fail($sformatf("ring read back %h, expected %h", old, ring_image));
    ring_image = word;
    ring_image_high_known = !update;
    if (update) begin
      ring_upd = 1;
      @(negedge ring_clk);
      ring_upd = 0;
    end
  endtask

  // Writes a word that the core takes at once and the model follows.
  task automatic ring_write(config_word_t word, output logic [W - 1:0] old);
    ring_access(word, 1, old);
    if (ring_aborted)
      return;
    if (word.mask[FLAG_UPDATE_LOST])
      update_lost_model = 0;
    model.take_word(word);
    if (word.mask[FLAG_OVERFLOW])
      overflow_model = 0;
  endtask

  // Pulses ring_upd so that it is sampled at ring edge mark + 1 + delay, that is r0 + delay.
  task automatic ring_update_at(int mark, int delay);
    do
      @(negedge ring_clk);
    while (ring_edges < mark + delay);
    if (ring_edges != mark + delay)
      fail($sformatf("bench missed ring edge r0 + %0d", delay));
    ring_upd = 1;
    @(negedge ring_clk);
    ring_upd = 0;
    ring_image_high_known = 0;
  endtask

  // A marker shifted into the cleared ring must reach ring_out after exactly W shifts.
  task automatic check_ring_width();
    logic [7:0] marker;
    logic [7:0] seen;
    int arrival;
    marker = 8'b1011_0001;
    seen = '0;
    arrival = -1;
    for (int b = 0; b < 2 * W + 16; b++) begin
      @(negedge ring_clk);
      if (ring_out !== 1'b0 && ring_out !== 1'b1)
        fail("ring_out unknown after ring reset");
      if (ring_out === 1'b1 && arrival < 0)
        arrival = b;
      if (arrival >= 0 && b - arrival < 8)
        seen[b - arrival] = ring_out;
      ring_in = b < 8 ? marker[b] : 1'b0;
      ring_en = 1;
    end
    @(negedge ring_clk);
    ring_en = 0;
    ring_in = 0;
    if (arrival != W || seen !== marker) begin
      fail($sformatf("ring width: marker back after %0d shifts as %b, the bench expects W = %0d (LAGS = %0d)",
                     arrival, seen, W, LAGS));
      finish_run();
    end
    $display("ring width %0d bits, LAGS %0d, %0d lag pairs", arrival, LAGS, PAIRS);
  endtask

  function automatic config_word_t poll_word(logic [LAGS + 3:0] mask = '0);
    config_word_t word;
    if (model.settings.length_m1 < 31)
      word = make_word(0, 0, 32, 1, 1, 0);
    else
      word = model.settings;
    word.enable = model.enabled;
    word.clear = 0;
    word.mask = mask;
    return word;
  endfunction

  task automatic read_status(output logic [LAGS + 3:0] status);
    logic [W - 1:0] old;
    config_word_t word;
    word = poll_word();
    ring_write(word, old);
    ring_access(word, 0, old);
    status = old[W - 1:STATUS_LSB];
  endtask

  task automatic check_status(string where);
    logic [LAGS + 3:0] status;
    logic [LAGS + 3:0] expected;
    wait_ring(8);
    read_status(status);
    expected = {update_lost_model, model.config_error, model.cut_short, overflow_model, model.sat_flags};
    if (status !== expected)
      fail($sformatf("%s: status %h, expected %h (sat, overflow, cut_short, config_error, update_lost)",
                     where, status, expected));
    $display("%0.0f ns: %s, status %h", $realtime, where, status);
  endtask

  task automatic clear_flags(logic [LAGS + 3:0] mask);
    logic [W - 1:0] old;
    ring_write(poll_word(mask), old);
    wait_ring(8);
  endtask

  task automatic configure(int offset, int length, int count, int shots, int shift);
    logic [W - 1:0] old;
    if (model.enabled)
      ring_write(make_word(0, offset, length, count, shots, shift), old);
    ring_write(make_word(1, offset, length, count, shots, shift), old);
    wait_ring(8);
  endtask

  // RESETS
  task automatic core_reset(real hold_ns);
    stop_traffic = 1;
    wait (!traffic_busy);
    stop_traffic = 0;
    clear_plan();

    @(negedge clk);
    #0.1;
    lossy = 1;
    inputs_ignored = 1;
    rst_n = 0;
    model.reset();
    overflow_model = 0;
    // Release just after a falling edge, so that e0 is the next rising edge at any period.
    fork
      begin
        #(hold_ns);
        @(negedge clk);
        #0.05;
        rst_n = 1;
        core_release_mark = ring_edges;
      end
    join_none

    // Junk on every port up to edge e0 + 1 must be ignored. Channel 1 is spared for the phasor at e0 + 4.
    while (!rst_n)
      present(rng.chance(70), rng.range(0, 3), rng.chance(20), rng.range(-2048, 2047), rng.range(-2048, 2047),
              1, rng.chance(34) ? 0 : rng.range(2, 3), rng.range(-2048, 2047), rng.range(-2048, 2047));
    inputs_ignored = 0;
    model.expected.delete();
    restart_accounting();
    dropped_accounted = words_dropped;
    lossy = 0;
    present(0, 0, 0, 0, 0, 0, 0, 0, 0);
    present(0, 0, 0, 0, 0, 0, 0, 0, 0);
  endtask

  task automatic ring_reset(real hold_ns);
    @(negedge ring_clk);
    #(rng.range(100, 4900) / 1000.0);
    ring_rst_n = 0;
    ring_en = 0;
    ring_upd = 0;
    update_lost_model = 0;
    #(hold_ns);
    ring_rst_n = 1;
    ring_release_mark = ring_edges;
    ring_image = '0;
    ring_image_high_known = 1;
  endtask

  // TESTS
  task automatic test_workload();
    real msps;
    configure(3, 48, 12, 3, 13);
    plan_all(7, 600);
    valid_mode = VALID_93;
    phasor_percent = 70;
    ready_mode = READY_RANDOM;
    ready_percent = 95;
    drive_traffic();
    msps = traffic_samples * 1000.0 / (traffic_cycles * period_ns);
    $display("workload: %0d samples in %0d cycles", traffic_samples, traffic_cycles);
    $display("FIGURE msps %0d", $rtoi(msps));
    drain();
    if (model.gate_ends < 2 * 3 * 12 * CHANNELS)
      fail("workload ended too few gates");
    check_status("workload");
  endtask

  task automatic test_gates();
    int long_shots;
    long_shots = 4096;
    void'($value$plusargs("shots=%d", long_shots));

    // R2: four channels end gates in consecutive cycles, every gate of the last shot
    configure(0, 32, 64, 1, 12);
    plan_all(2, 2048);
    run_traffic();
    $display("R2 four channels ending gates in consecutive cycles at length 32: %0d gate ends, all words checked",
             model.gate_ends);
    check_status("R2 length 32");

    configure(5, 128, 64, 1, 13);
    plan_all(1, 5 + 128 * 64);
    valid_mode = VALID_RANDOM;
    valid_percent = 97;
    channel_random = 1;
    run_traffic();
    check_status("length 128");

    // R2: one channel alone at full rate through a long integration
    configure(0, 32, 1, long_shots, 13);
    valid_mode = VALID_ALWAYS;
    channel_random = 0;
    plan_shots(2, long_shots, 32);
    run_traffic();
    if (model.gate_ends != 2 * 64 * CHANNELS + 64 * CHANNELS + long_shots)
      fail($sformatf("%0d gate ends", model.gate_ends));
    $display("R2 one channel alone at full rate, %0d shots of one gate", long_shots);
    check_status("R2 long integration");

    // S1: each last-shot update queued behind three others while its channel starts the next integration
    configure(0, 32, 1, 3, 12);
    plan_all(9, 32);
    run_traffic();
    $display("S1 last-shot updates queued behind others while the next integration starts: full sums checked");
    check_status("S1 queued last-shot updates");

    // An update that finds the queue idle must still wait for the sum of the gate that just ended.
    configure(0, 32, 8, 2, 12);
    plan_shots(1, 2, 256);
    run_traffic();
    $display("gate ends finding the queue idle, next gate at full rate: sums checked");
    configure(0, 32, 2, 1, 12);
    for (int gap = 1; gap <= 12; gap++)
      gate_ends_apart(rng.range(0, 3), gap);
    idle_inputs();
    drain();
    $display("two channels ending gates 1 to 12 cycles apart: sums checked");
    check_status("gate ends close together");

    // The last of four close gate ends waits longest for its update, in every queue place, while its channel
    // runs on at full rate toward its next gate end.
    configure(0, 32, 1, 1, 12);
    for (int align = 0; align < 4; align++)
      for (int gap = 0; gap < 8; gap++)
        fourth_gate_end_waits(align, gap);
    idle_inputs();
    drain();
    check_status("fourth of four close gate ends");
  endtask

  // Channels 0 to 2 end a gate in consecutive cycles and channel 3 ends one gap cycles later, then 32 samples
  // after that once more. Gate ends of channel 0 alone first move the queue on by align places.
  task automatic fourth_gate_end_waits(int align, int gap);
    for (int a = 0; a < align; a++)
      for (int n = 0; n < 32; n++)
        present_sample(0, n);
    for (int n = 0; n < 31; n++)
      for (int c = 0; c < CHANNELS; c++)
        present_sample(c, n);
    for (int c = 0; c < 3; c++)
      present_sample(c, 31);
    repeat (gap)
      idle_inputs();
    present_sample(3, 31);
    for (int n = 0; n < 32; n++)
      present_sample(3, n);
    repeat (40)
      idle_inputs();
  endtask

  // Channel first ends gate 0 on an idle queue and keeps sampling at full rate, and another channel
  // ends its gate 0 gap cycles later.
  task automatic gate_ends_apart(int first, int gap);
    int second;
    second = (first + 1 + rng.range(0, 2)) % CHANNELS;
    for (int n = 0; n < 31; n++)
      present_sample(first, n);
    for (int n = 0; n < 31; n++)
      present_sample(second, n);
    repeat (40)
      idle_inputs();
    for (int n = 31; n < 31 + gap; n++)
      present_sample(first, n);
    present_sample(second, 31);
    for (int n = 31 + gap; n < 64; n++)
      present_sample(first, n);
    for (int n = 32; n < 64; n++)
      present_sample(second, n);
  endtask

  task automatic present_sample(int channel, int position);
    int pi;
    int pq;
    random_phasor(pi, pq);
    present(1, channel, position == 0, random_value(position, 1), random_value(position, 0), position == 0,
            channel, pi, pq);
  endtask

  task automatic test_saturate();
    int file;
    int row[7];
    int zi;
    int zq;
    int cases[$][7];
    int shift;
    string line;
    logic [LAGS - 1:0] early_pattern = '0;
    logic [LAGS - 1:0] late_pattern = '0;
    logic [FLAG_UPDATE_LOST:0] snapshot;

    if (model.self_test() != 0)
      fail("model self-test");
    file = $fopen("tests/cases/input_stage.txt", "r");
    if (file == 0) begin
      fail("cannot open tests/cases/input_stage.txt");
      return;
    end
    while ($fgets(line, file) != 0) begin
      if (line.len() < 2 || line[0] == "#")
        continue;
      if ($sscanf(line, "%d %d %d %d %d %d %d", row[0], row[1], row[2], row[3], row[4], row[5], row[6]) != 7)
        continue;
      correct(row[0], row[1], row[2], row[3], row[4], zi, zq);
      if (zi != row[5] || zq != row[6])
        fail($sformatf("model gives (%0d, %0d) for case %s", zi, zq, line));
      cases.push_back(row);
    end
    $fclose(file);
    if (cases.size() < 20)
      fail("case table too short");

    // Lag k gains 128 - k products of 2 * 127 * 127 per shot, so lags 0 to 3 have clamped after 536 shots
    // and lags 0 to 7 after 551.
    for (int k = 0; k < LAGS; k++) begin
      if (longint'(536) * (128 - k) * 2 * 127 * 127 > 64'h7fffffff)
        early_pattern[k] = 1;
      if (longint'(551) * (128 - k) * 2 * 127 * 127 > 64'h7fffffff)
        late_pattern[k] = 1;
    end

    // R4: 32-bit saturation in two steps with a snapshot between
    configure(0, 128, 1, 551, 15);
    value_mode = VALUES_ROTATE;
    phasor_unit = 1;
    phasor_stray_percent = 0;
    plan_shots(1, 536, 128);
    drive_traffic();
    if (model.sat_flags != early_pattern)
      fail($sformatf("saturation pattern %h in the model after 536 shots", model.sat_flags));
    wait_ring(8);
    read_status(snapshot);
    if (snapshot[LAGS - 1:0] !== early_pattern)
      fail($sformatf("R4 snapshot shows saturation %h, expected %h", snapshot[LAGS - 1:0], early_pattern));
    plan_shots(1, 15, 128);
    run_traffic();
    if (model.sat_flags != late_pattern)
      fail($sformatf("saturation pattern %h in the model after 551 shots", model.sat_flags));
    clear_flags(snapshot);
    $display("R4 saturation of lags %h after the snapshot %h must survive its clear", late_pattern & ~early_pattern,
             early_pattern);
    check_status("R4 saturation between snapshot and clear");
    clear_flags('1);
    check_status("saturation cleared");

    // input stage corner cases, one shot each
    value_mode = VALUES_SMALL;
    phasor_unit = 0;
    shift = -1;
    for (int n = 0; n < cases.size(); n++) begin
      if (cases[n][4] != shift) begin
        shift = cases[n][4];
        configure(0, 32, 1, 1, shift);
      end
      for (int s = 0; s < 32; s++) begin
        if (s == 0 || s == 5)
          present(1, n % 4, s == 0, cases[n][0], cases[n][1], s == 0, n % 4, cases[n][2], cases[n][3]);
        else
          present(1, n % 4, 0, random_value(s, 1), random_value(s, 0), 0, 0, 0, 0);
      end
    end
    idle_inputs();
    drain();
    check_status("input stage cases");
  endtask

  task automatic test_ready();
    configure(2, 32, 16, 1, 12);

    // R1: stalls in the pattern 1,1,0,1,1 against bursts of four gate ends
    ready_mode = READY_PATTERN;
    plan_all(2, 2 + 32 * 16);
    run_traffic();
    $display("R1 ready 1,1,0,1,1: every word once, buffer accounting peak %0d of %0d", last_peak, BUFFER_WORDS);
    check_status("R1 ready pattern");

    // R1: random stalls against bursts of two gate ends
    // Four-channel bursts overflow the real buffer at 92% random ready, although the ideal buffer peaks at
    // seven words, because the update latency fills part of it before the first word leaves.
    ready_mode = READY_RANDOM;
    ready_percent = 85;
    plan_shots(0, 2, 2 + 32 * 16);
    plan_shots(2, 2, 2 + 32 * 16);
    run_traffic();
    $display("R1 ready random %0d%%: every word once, buffer accounting peak %0d of %0d", ready_percent, last_peak,
             BUFFER_WORDS);
    check_status("R1 ready random");

    // overflow, every word of a whole integration against a stopped estimator
    configure(2, 32, 16, 2, 12);
    ready_mode = READY_LOW;
    drops_allowed = 1;
    words_taken = 0;
    words_dropped = 0;
    plan_all(2, 2 + 32 * 16);
    drive_traffic();
    repeat (300) @(posedge clk);
    if (buffer_peak <= BUFFER_WORDS)
      fail($sformatf("overflow phase: the ideal buffer peaked at %0d words only", buffer_peak));
    ready_mode = READY_RANDOM;
    ready_percent = 50;
    drain(500);
    if (words_taken < BUFFER_WORDS)
      fail($sformatf("only %0d words left the full buffer", words_taken));
    if (words_dropped == 0)
      fail("no word was dropped");
    $display("overflow: %0d words delivered, %0d dropped", words_taken, words_dropped);
    check_status("overflow");
    clear_flags('1);
    check_status("overflow cleared");

    // entries cleared after the drops
    drops_allowed = 0;
    ready_mode = READY_PATTERN;
    plan_all(2, 2 + 32 * 16);
    run_traffic();
    $display("after overflow: every word once, buffer accounting peak %0d of %0d", last_peak, BUFFER_WORDS);
    check_status("after overflow");
  endtask

  task automatic test_burst();
    int shots[$] = '{70, 128, 128, 100, 128, 128};
    configure(0, 32, 4, 2, 12);
    phasor_percent = 100;
    phasor_stray_percent = 5;
    foreach (shots[s])
      for (int c = 0; c < CHANNELS; c++)
        plan[c].push_back(shots[s]);
    run_traffic();
    if (!model.cut_short)
      fail("cut-short case not reached in the model");
    check_status("R5 short first shot then full shots from a random SRAM start");
    clear_flags('1);
    check_status("burst cleared");

    // the same at 93% valid and random channel order
    valid_mode = VALID_93;
    channel_random = 1;
    ready_mode = READY_PATTERN;
    foreach (shots[s])
      for (int c = 0; c < CHANNELS; c++)
        plan[c].push_back(shots[s]);
    run_traffic();
    check_status("burst at 93%");
  endtask

  task automatic test_gaps();
    int offset;
    int length;
    int count;
    int shots;
    int span;
    for (int round = 0; round < 3; round++) begin
      offset = rng.range(0, 40);
      length = rng.range(32, 128);
      count = rng.range(1, 5);
      shots = rng.range(1, 3);
      span = offset + length * count;
      configure(offset, length, count, shots, rng.range(10, 14));
      valid_mode = VALID_RANDOM;
      valid_percent = rng.range(40, 100);
      channel_random = 1;
      ready_mode = READY_RANDOM;
      ready_percent = 85;
      phasor_percent = 60;
      for (int c = 0; c < CHANNELS; c++)
        for (int s = 0; s < shots * rng.range(1, 2); s++)
          if (rng.chance(10))
            plan[c].push_back(rng.range(1, span - 1));
          else if (rng.chance(50))
            plan[c].push_back(span);
          else
            plan[c].push_back(span + rng.range(1, 20));
      run_traffic();
      check_status($sformatf("gaps round %0d", round));
      clear_flags('1);
    end

    // R3: input that stops right after the last sample of an integration
    configure(3, 32, 2, 2, 12);
    valid_mode = VALID_ALWAYS;
    channel_random = 0;
    ready_mode = READY_ALWAYS;
    plan_all(2, 3 + 64);
    run_traffic();
    check_status("R3 input stopping after the last sample of an integration");

    // R3: 93% valid with random gaps
    configure(0, 48, 6, 2, 12);
    valid_mode = VALID_RANDOM;
    valid_percent = 93;
    channel_random = 1;
    plan_all(4, 288);
    run_traffic();
    check_status("R3 93% valid with random gaps");
  endtask

  task automatic test_ring();
    logic [W - 1:0] old;
    logic [LAGS + 3:0] status;
    config_word_t words[6];

    // same settings during an integration, then other settings
    configure(0, 32, 8, 8, 12);
    plan_all(8, 256);
    fork
      run_traffic();
      begin
        check_status("S3 same settings during an integration, no effect");
        ring_write(make_word(1, 1, 32, 8, 8, 12), old);
        check_status("S3 other settings during an integration, rejected with config_error");
        clear_flags(1 << FLAG_CONFIG_ERROR);
        check_status("config error cleared");
      end
    join
    check_status("after integration");

    // clear with the same settings abandons the integration
    plan_all(3, 256);
    run_traffic();
    ring_write(make_word(1, 0, 32, 8, 8, 12, 1), old);
    wait_ring(8);
    plan_all(8, 256);
    run_traffic();
    check_status("after clear");

    // Four updates fill the buffer while the core clock is stopped, so the next two are lost.
    words[0] = make_word(0, 4, 40, 2, 3, 11);
    words[1] = make_word(0, 5, 41, 2, 3, 11);
    words[2] = make_word(0, 6, 33, 2, 1, 12);
    words[3] = make_word(1, 6, 33, 2, 1, 12);
    words[4] = make_word(1, 6, 3, 2, 1, 12, 0, 1 << FLAG_UPDATE_LOST);
    words[5] = make_word(0, 9, 50, 1, 1, 12);
    @(negedge clk);
    clk_paused = 1;
    for (int n = 0; n < 6; n++)
      ring_access(words[n], 1, old);
    clk_paused = 0;
    for (int n = 0; n < 4; n++)
      model.take_word(words[n]);
    update_lost_model = 1;
    wait_ring(8);
    plan_all(2, 6 + 66);
    run_traffic();
    check_status("R6 updates faster than the core takes them, update_lost once the buffer is full");
    clear_flags(1 << FLAG_UPDATE_LOST);
    check_status("update_lost cleared");

    // a flag raised after the snapshot survives a clear of the flags that were read
    ring_write(make_word(1, 6, 20, 2, 1, 12), old);
    wait_ring(8);
    read_status(status);
    if (!status[FLAG_CONFIG_ERROR])
      fail("config_error missing from the snapshot");
    plan_shots(0, 1, 30);
    plan_shots(0, 1, 72);
    run_traffic();
    clear_flags(status);
    if (!model.cut_short)
      fail("cut-short case not reached in the model");
    check_status("flag raised between snapshot and clear");
    clear_flags('1);

    // a clear that meets the flag's event keeps the flag
    plan_shots(3, 1500, 1);
    fork
      drive_traffic();
      clear_flags(1 << FLAG_CUT_SHORT);
    join
    drain();
    check_status("clear against event");

    // A ring reset empties the config buffer at both ends, so the core takes no word again after it.
    // The clear words left behind in the buffer would abandon the integration that runs across the reset.
    configure(0, 32, 4, 3, 12);
    for (int round = 0; round < 3; round++) begin
      for (int n = 0; n < 4 + round; n++)
        ring_write(make_word(1, 0, 32, 4, 3, 12, 1), old);
      wait_ring(8);
      plan_all(3, 128);
      fork
        run_traffic();
        begin
          repeat (rng.range(200, 700)) @(posedge clk);
          ring_reset(40.0);
        end
      join
      check_status($sformatf("ring reset %0d during an integration, after %0d words", round, 4 + round));
    end

    // A word held in the buffer by a stopped core clock meets a ring reset on an idle ring. The reset empties the
    // buffer at both ends, so the bad length in that word must never reach the core as a config error.
    @(negedge clk);
    clk_paused = 1;
    ring_access(make_word(1, 0, 3, 4, 3, 12), 1, old);
    wait_ring(2);
    fork
      ring_reset(45.0);
      begin
        wait (!ring_rst_n);
        #0.1;
        clk_paused = 0;
      end
    join
    check_status("ring reset with a word held behind a stopped core clock");
  endtask

  task automatic test_reset();
    logic [W - 1:0] old;
    logic [LAGS + 3:0] status;
    config_word_t word;
    int phasor_i;
    int phasor_q;

    // Nothing has written a phasor since power-up, so every channel must use (2047, 0).
    configure(0, 32, 8, 2, 12);
    phasor_percent = 0;
    phasor_stray_percent = 0;
    plan_all(4, 256);
    run_traffic();
    check_status("reset phasor (2047, 0) after power-up");
    phasor_percent = 100;
    phasor_stray_percent = 2;

    // R5: core reset in mid-integration, then a phasor at e0 + 4 and an update at r0 + 6
    configure(0, 32, 8, 2, 12);
    ring_write(make_word(1, 0, 20, 8, 2, 12), old);
    plan_all(6, 256);
    valid_mode = VALID_93;
    fork
      drive_traffic();
      begin
        repeat (rng.range(1500, 3000)) @(posedge clk);
        word = make_word(1, 0, 32, 4, 1, 12);
        ring_access(word, 0, old);
        phasor_i = rng.range(-2048, 2047);
        phasor_q = rng.range(-2048, 2047);
        fork
          begin
            core_reset(40.0 + rng.range(0, 4) * period_ns);
            present(0, 0, 0, 0, 0, 1, 1, phasor_i, phasor_q);
            idle_inputs();
          end
          begin
            wait (!rst_n);
            wait (rst_n);
            ring_update_at(core_release_mark, 6);
          end
        join
      end
    join
    model.take_word(word);
    wait_ring(8);
    phasor_percent = 0;
    phasor_stray_percent = 0;
    valid_mode = VALID_ALWAYS;
    plan_all(2, 128);
    run_traffic();
    $display("R5 core reset mid-integration: entries unwritten afterwards, channels 0, 2 and 3 on phasor (2047, 0)");
    check_status("R5 core reset");

    // ring reset in mid-shift and mid-traffic, then an all-zero update at r0 + 6
    phasor_percent = 80;
    phasor_stray_percent = 2;
    plan_all(6, 128);
    fork
      run_traffic();
      begin
        repeat (rng.range(100, 400)) @(posedge clk);
        fork
          ring_access(poll_word(), 1, old);
          begin
            wait_ring(rng.range(5, 50));
            ring_reset(40.0);
          end
        join
        wait_ring(3);
        @(negedge ring_clk);
        if (ring_out !== 1'b0)
          fail("ring_out high after ring reset");
        ring_update_at(ring_release_mark, 6);
        model.take_word('0);
      end
    join
    check_status("ring reset");
    clear_flags('1);

    // both resets together at their minimum length
    plan_all(6, 128);
    fork
      drive_traffic();
      begin
        repeat (rng.range(300, 600)) @(posedge clk);
        fork
          core_reset(40.0);
          begin
            #(rng.range(0, 2000) / 1000.0);
            ring_reset(40.0);
          end
        join
      end
    join
    wait_ring(8);
    check_status("both resets");
    configure(0, 32, 4, 2, 12);
    phasor_percent = 0;
    phasor_stray_percent = 0;
    plan_all(4, 128);
    run_traffic();
    check_status("reset phasor (2047, 0) after both resets");

    // core reset alone, then an update as soon as the ring takes one
    for (int delay = 2; delay < 6; delay++) begin
      word = make_word(1, 0, 40, 2, 1, 11);
      ring_access(word, 0, old);
      core_reset(40.0);
      ring_update_at(core_release_mark, delay);
      wait_ring(8);
      ring_access(make_word(1, 0, 64, 1, 1, 11), 1, old);
      wait_ring(8);
      ring_access(make_word(0, 0, 64, 1, 1, 11), 1, old);
      ring_access(make_word(0, 0, 64, 1, 1, 11), 0, old);
      status = old[W - 1:STATUS_LSB];
      if (status[FLAG_UPDATE_LOST] == status[FLAG_CONFIG_ERROR])
        fail($sformatf("update at r0 + %0d: update_lost %b and config_error %b", delay,
                       status[FLAG_UPDATE_LOST], status[FLAG_CONFIG_ERROR]));
      if (status[FLAG_UPDATE_LOST]) begin
        model.take_word(make_word(1, 0, 64, 1, 1, 11));
        update_lost_model = 1;
      end else begin
        model.take_word(word);
        model.take_word(make_word(1, 0, 64, 1, 1, 11));
      end
      model.take_word(make_word(0, 0, 64, 1, 1, 11));
      check_status($sformatf("S4 update at r0 + %0d after a core reset, accepted or update_lost", delay));
      clear_flags('1);
      update_lost_model = 0;
    end
    configure(0, 40, 2, 1, 11);
    plan_all(1, 80);
    run_traffic();
    check_status("after early updates");
  endtask

  task automatic test_reset_sweep();
    logic [W - 1:0] old;
    config_word_t word;
    real offset_ns;

    configure(0, 32, 1, 1, 12);
    for (int trial = 0; trial < 48; trial++) begin
      offset_ns = -6.0 + trial * period_ns + rng.range(0, 600) / 1000.0;
      word = make_word(1, trial, 32 + trial, 1, 1, 12);
      ring_write(make_word(0, trial, 32 + trial, 1, 1, 12), old);
      wait_ring(8);

      // ring reset swept across the update, which arrives whole or not at all
      fork
        ring_access(word, 1, old);
        begin
          wait_ring(W);
          #(10.0 + offset_ns);
          ring_rst_n = 0;
          update_lost_model = 0;
          #40.0;
          ring_rst_n = 1;
        end
      join
      ring_image = '0;
      ring_image_high_known = 1;
      wait_ring(8);
      ring_write(word, old);
      wait_ring(8);
      plan_all(1, 2 * trial + 32);
      run_traffic();
    end
    check_status("reset sweep");
  endtask

  // Four channels end gates of every shot in consecutive cycles, so 32 words enter back to back, and out_ready
  // is low in as many cycles of each out_valid run as the estimator may leave it low.
  task automatic test_drain_bound();
    void'($value$plusargs("lows=%d", run_low_limit));
    configure(0, 32, 4, 1, 12);
    path_checked = 1;
    ready_mode = READY_BOUND;

    // low cycles at the start of each run, while words still enter
    run_low_percent = 100;
    plan_all(3, 128);
    run_traffic();
    $display("drain bound, %0d low cycles at the start of each run: every word once, buffer peak %0d of %0d",
             run_low_limit, path.buffer_peak, BUFFER_WORDS);
    if (path.buffer_peak != BUFFER_WORDS - 1)
      fail($sformatf("buffer peak %0d, the bound leaves %0d", path.buffer_peak, BUFFER_WORDS - 1));
    check_status("drain bound at the start of each run");

    // the same number spread through each run
    run_low_percent = 30;
    plan_all(3, 128);
    run_traffic();
    $display("drain bound, %0d low cycles spread through each run: every word once", run_low_limit);
    check_status("drain bound spread through each run");
  endtask

  // One low cycle more than the bound in each out_valid run.
  task automatic test_drain_beyond();
    int ends_before;
    int ends;
    ends_before = model.gate_ends;
    configure(0, 32, 4, 1, 12);
    path_checked = 1;
    path_drops_expected = 1;
    ready_mode = READY_BOUND;
    run_low_limit = RUN_LOWS + 1;

    // Seven low cycles from the start of a run lose the eleventh word of the burst, the third word of
    // the second gate end.
    run_low_percent = 100;
    plan_all(2, 128);
    run_traffic();
    ends = model.gate_ends - ends_before;
    if (path_lost.size() != ends / CHANNELS)
      fail($sformatf("%0d words dropped in %0d bursts", path_lost.size(), ends / CHANNELS));
    foreach (path_lost[n])
      if (path_lost[n].channel != 1 || path_lost[n].lag != 2 * path.pair_at(2))
        fail($sformatf("dropped %s, not the eleventh word of its burst", describe_word(path_lost[n])));
    foreach (path_lost[n])
      $display("dropped %s", describe_word(path_lost[n]));
    $display("drain beyond, %0d low cycles at the start of each run: %0d words delivered, %0d dropped",
             run_low_limit, words_taken, words_dropped);
    check_status("drain beyond at the start of each run");
    path_lost.delete();

    // spread through each run, where the seventh low cycle may come too late to drop a word
    run_low_percent = 40;
    plan_all(2, 128);
    run_traffic();
    foreach (path_lost[n])
      $display("dropped %s", describe_word(path_lost[n]));
    $display("drain beyond, %0d low cycles spread through each run: %0d dropped", run_low_limit, path_lost.size());
    check_status("drain beyond spread through each run");
    clear_flags('1);
    check_status("overflow cleared");

    // the dropped words' entries start from zero in the next integration
    path_drops_expected = 0;
    run_low_limit = RUN_LOWS;
    plan_all(2, 128);
    run_traffic();
    $display("after the drops: every word once with fresh sums");
    check_status("after the drops");
  endtask

  // MAIN
  initial begin : main
    void'($value$plusargs("test=%s", test_name));
    void'($value$plusargs("seed=%d", seed));
    rng = new(seed);
    ready_rng = new(seed + 2000);
    $display("run %s seed %0d period %0.3f ns ring phase %0.3f ns", test_name, seed, period_ns, ring_phase_ns);

    // both resets from power-up
    #(rng.range(45, 70));
    ring_rst_n = 1;
    #(rng.range(0, 10));
    rst_n = 1;
    wait_ring(8);
    check_ring_width();
    repeat (4) @(posedge clk);

    case (test_name)
      "workload": test_workload();
      "gates": test_gates();
      "saturate": test_saturate();
      "ready": test_ready();
      "burst": test_burst();
      "gaps": test_gaps();
      "ring": test_ring();
      "reset": test_reset();
      "reset_sweep": test_reset_sweep();
      "drain_bound": test_drain_bound();
      "drain_beyond": test_drain_beyond();
      "drain": begin
        test_drain_bound();
        test_drain_beyond();
      end
      default: fail($sformatf("unknown test %s", test_name));
    endcase
    finish_run();
  end

  // WATCHDOG
  initial begin : watchdog
    #400000.0;
    fail("watchdog: run did not finish");
    finish_run();
  end

endmodule
