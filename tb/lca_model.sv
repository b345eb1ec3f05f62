package lca_model_pkg;

  // The DUT is built with its default LAGS, so this copy must match it; the bench checks W at time 0.
  localparam int LAGS = 15;
  localparam int PAIRS = (LAGS + 1) / 2;
  localparam int W = 48 + LAGS;
  localparam int STATUS_LSB = 44;

  // status bits above the saturation flags
  localparam int FLAG_OVERFLOW = LAGS;
  localparam int FLAG_CUT_SHORT = LAGS + 1;
  localparam int FLAG_CONFIG_ERROR = LAGS + 2;
  localparam int FLAG_UPDATE_LOST = LAGS + 3;
  localparam int CHANNELS = 4;
  localparam int GATES = 64;

  // RANDOM SOURCE
  // A private xorshift generator keeps every run repeatable across simulators.
  class lca_random;
    bit [63:0] state;

    function new(longint unsigned seed);
      state = seed * 64'h9E3779B97F4A7C15 + 64'h2545F4914F6CDD1D;
      if (state == 0)
        state = 1;
      void'(next());
    endfunction

    function int unsigned next();
      state ^= state << 13;
      state ^= state >> 7;
      state ^= state << 17;
      return state[31:0] ^ state[63:32];
    endfunction

    function int range(int low, int high);
      return low + int'(next() % (high - low + 1));
    endfunction

    function bit chance(int percent);
      return (next() % 100) < percent;
    endfunction
  endclass

  // CONFIG WORD
  typedef struct packed {
    logic [LAGS + 3:0] mask;
    logic [4:0] shift;
    logic [11:0] shots_m1;
    logic [5:0] count_m1;
    logic [6:0] length_m1;
    logic [11:0] offset;
    logic clear;
    logic enable;
  } config_word_t;

  function automatic config_word_t make_word(bit enable, int offset, int length, int count,
                                             int shots, int shift, bit clear = 0,
                                             logic [LAGS + 3:0] mask = '0);
    config_word_t word;
    word.enable = enable;
    word.clear = clear;
    word.offset = offset[11:0];
    word.length_m1 = 7'(length - 1);
    word.count_m1 = 6'(count - 1);
    word.shots_m1 = 12'(shots - 1);
    word.shift = shift[4:0];
    word.mask = mask;
    return word;
  endfunction

  // ARITHMETIC
  function automatic int sat(longint value, int bits);
    longint top;
    longint bottom;
    top = (longint'(1) <<< (bits - 1)) - 1;
    bottom = -(longint'(1) <<< (bits - 1));
    if (value > top)
      return int'(top);
    if (value < bottom)
      return int'(bottom);
    return int'(value);
  endfunction

  function automatic longint round_shift(longint value, int shift);
    longint quotient;
    longint remainder;
    longint half;
    if (shift == 0)
      return value;
    quotient = value >>> shift;
    remainder = value - (quotient <<< shift);
    half = longint'(1) <<< (shift - 1);
    if (remainder > half || (remainder == half && quotient[0]))
      quotient++;
    return quotient;
  endfunction

  function automatic void correct(int xi, int xq, int pi, int pq, int shift,
                                  output int zi, output int zq);
    longint yi;
    longint yq;
    yi = longint'(xi) * pi + longint'(xq) * pq;
    yq = longint'(xq) * pi - longint'(xi) * pq;
    zi = sat(round_shift(yi, shift), 8);
    zq = sat(round_shift(yq, shift), 8);
  endfunction

  // EXPECTED WORDS OF ONE GATE END
  class gate_end;
    int channel;
    int gate;
    bit [127:0] data[PAIRS];
    bit taken[PAIRS];
    int left;

    function new(int channel, int gate);
      this.channel = channel;
      this.gate = gate;
      left = PAIRS;
    endfunction
  endclass

  class lca_model;
    // settings
    bit enabled;
    int offset;
    int length;
    int count;
    int shots;
    int shift;
    config_word_t settings;

    // phasors
    int pending_i[CHANNELS];
    int pending_q[CHANNELS];
    int active_i[CHANNELS];
    int active_q[CHANNELS];

    // channel sequencing
    bit running[CHANNELS];
    int index[CHANNELS];
    int shot[CHANNELS];
    int tap_i[CHANNELS][LAGS];
    int tap_q[CHANNELS][LAGS];
    longint sum_i[CHANNELS][LAGS];
    longint sum_q[CHANNELS][LAGS];

    // banks
    int bank_i[LAGS][CHANNELS * GATES];
    int bank_q[LAGS][CHANNELS * GATES];
    bit written[CHANNELS * GATES];

    // core flags
    bit [LAGS - 1:0] sat_flags;
    bit cut_short;
    bit config_error;

    // output
    gate_end expected[$];
    int gate_ends;
    longint words_owed;

    function new();
      reset();
    endfunction

    function void reset();
      enabled = 0;
      offset = 0;
      length = 1;
      count = 1;
      shots = 1;
      shift = 0;
      settings = '0;
      for (int c = 0; c < CHANNELS; c++) begin
        pending_i[c] = 2047;
        pending_q[c] = 0;
        active_i[c] = 2047;
        active_q[c] = 0;
        running[c] = 0;
      end
      for (int a = 0; a < CHANNELS * GATES; a++)
        written[a] = 0;
      sat_flags = '0;
      cut_short = 0;
      config_error = 0;
    endfunction

    function bit same_settings(config_word_t word);
      return word.offset == settings.offset && word.length_m1 == settings.length_m1 &&
             word.count_m1 == settings.count_m1 && word.shots_m1 == settings.shots_m1 &&
             word.shift == settings.shift;
    endfunction

    function void load(config_word_t word);
      settings = word;
      offset = int'(word.offset);
      length = int'(word.length_m1) + 1;
      count = int'(word.count_m1) + 1;
      shots = int'(word.shots_m1) + 1;
      shift = int'(word.shift);
    endfunction

    function void abandon();
      for (int c = 0; c < CHANNELS; c++)
        running[c] = 0;
    endfunction

    // CONFIG WORD TAKEN BY THE CORE
    function void take_word(config_word_t word);
      sat_flags &= ~word.mask[LAGS - 1:0];
      if (word.mask[FLAG_CUT_SHORT])
        cut_short = 0;
      if (word.mask[FLAG_CONFIG_ERROR])
        config_error = 0;

      if (word.length_m1 < 31 || word.shift > 24) begin
        config_error = 1;
        return;
      end

      if (!enabled) begin
        load(word);
        if (word.enable) begin
          enabled = 1;
          abandon();
        end
      end else if (!word.enable) begin
        enabled = 0;
        load(word);
        abandon();
      end else if (!same_settings(word)) begin
        config_error = 1;
      end else if (word.clear) begin
        abandon();
      end
    endfunction

    function void phasor(int channel, int pi, int pq);
      pending_i[channel] = pi;
      pending_q[channel] = pq;
    endfunction

    // SAMPLE TAKEN BY THE CORE
    function void sample(int channel, bit shot_start, int xi, int xq);
      int zi;
      int zq;
      int ri;
      int rq;
      int gate;
      int position;

      if (shot_start) begin
        active_i[channel] = pending_i[channel];
        active_q[channel] = pending_q[channel];
        if (enabled)
          start_shot(channel);
      end
      if (!enabled || !running[channel])
        return;

      correct(xi, xq, active_i[channel], active_q[channel], shift, zi, zq);
      tap_i[channel][0] = zi;
      tap_q[channel][0] = zq;

      position = index[channel] - offset;
      if (position >= 0 && position < count * length) begin
        for (int k = 0; k < LAGS; k++) begin
          ri = zi * tap_i[channel][k] + zq * tap_q[channel][k];
          rq = zq * tap_i[channel][k] - zi * tap_q[channel][k];
          sum_i[channel][k] += longint'(ri);
          sum_q[channel][k] += longint'(rq);
        end
        gate = position / length;
        if (position % length == length - 1)
          end_gate(channel, gate);
      end

      for (int k = LAGS - 1; k > 0; k--) begin
        tap_i[channel][k] = tap_i[channel][k - 1];
        tap_q[channel][k] = tap_q[channel][k - 1];
      end
      index[channel]++;
    endfunction

    function void start_shot(int channel);
      if (running[channel] && index[channel] - 1 < offset + count * length - 1)
        cut_short = 1;
      if (running[channel])
        shot[channel] = (shot[channel] + 1) % shots;
      else
        shot[channel] = 0;
      running[channel] = 1;
      index[channel] = 0;
      for (int k = 0; k < LAGS; k++) begin
        tap_i[channel][k] = 0;
        tap_q[channel][k] = 0;
        sum_i[channel][k] = 0;
        sum_q[channel][k] = 0;
      end
      if (shot[channel] == 0)
        for (int g = 0; g < GATES; g++)
          written[channel * GATES + g] = 0;
    endfunction

    // BANK UPDATE AT A GATE END
    function void end_gate(int channel, int gate);
      int address;
      longint old_i;
      longint old_q;
      longint new_i;
      longint new_q;
      gate_end record;

      address = channel * GATES + gate;
      gate_ends++;
      for (int k = 0; k < LAGS; k++) begin
        old_i = written[address] ? longint'(bank_i[k][address]) : 0;
        old_q = written[address] ? longint'(bank_q[k][address]) : 0;
        new_i = old_i + sum_i[channel][k];
        new_q = old_q + sum_q[channel][k];
        bank_i[k][address] = sat(new_i, 32);
        bank_q[k][address] = sat(new_q, 32);
        if (longint'(bank_i[k][address]) != new_i || longint'(bank_q[k][address]) != new_q)
          sat_flags[k] = 1;
        sum_i[channel][k] = 0;
        sum_q[channel][k] = 0;
      end
      written[address] = 1;

      if (shot[channel] == shots - 1) begin
        record = new(channel, gate);
        for (int j = 0; j < PAIRS; j++) begin
          record.data[j][31:0] = bank_i[2 * j][address];
          record.data[j][63:32] = bank_q[2 * j][address];
          if (2 * j + 1 < LAGS) begin
            record.data[j][95:64] = bank_i[2 * j + 1][address];
            record.data[j][127:96] = bank_q[2 * j + 1][address];
          end
        end
        expected.push_back(record);
        words_owed += PAIRS;
        for (int k = 0; k < LAGS; k++) begin
          bank_i[k][address] = 0;
          bank_q[k][address] = 0;
        end
      end
    endfunction

    // SELF-TEST OF THE ARITHMETIC
    function int self_test();
      int errors;
      int zi;
      int zq;
      lca_model probe;

      errors = 0;
      if (round_shift(3, 1) != 2 || round_shift(1, 1) != 0 || round_shift(-1, 1) != 0 ||
          round_shift(-3, 1) != -2 || round_shift(5, 1) != 2 || round_shift(10, 2) != 2 ||
          round_shift(-10, 2) != -2 || round_shift(7, 2) != 2 || round_shift(-5, 2) != -1)
        errors++;
      if (sat(longint'(1) <<< 31, 32) != 32'h7fffffff || sat(-(longint'(1) <<< 31) - 1, 32) != 32'h80000000)
        errors++;

      // lag 1 of (3, 4) then (1, -2) is (-5, -10)
      probe = new();
      probe.take_word(make_word(1, 0, 32, 1, 1, 0));
      probe.phasor(0, 1, 0);
      probe.sample(0, 1, 3, 4);
      probe.sample(0, 0, 1, -2);
      for (int n = 2; n < 32; n++)
        probe.sample(0, 0, 0, 0);
      if (probe.expected.size() != 1)
        errors++;
      else if (probe.expected[0].data[0][95:64] != -5 || probe.expected[0].data[0][127:96] != -10 ||
               probe.expected[0].data[0][31:0] != 30 || probe.expected[0].data[0][63:32] != 0)
        errors++;

      correct(-2048, -2048, -2048, -2048, 24, zi, zq);
      if (zi != 0 || zq != 0)
        errors++;
      return errors;
    endfunction
  endclass

  // OUTPUT PATH
  localparam int BUFFER_WORDS = 8;
  localparam int STAGE_WORDS = 2;
  localparam int RUN_LOWS = BUFFER_WORDS - STAGE_WORDS;  // low out_ready cycles allowed in one out_valid run
  localparam int ENTRY_DELAY = 16;  // edge taking the gate's last sample to the edge of its first word
  localparam int UPDATE_SPACING = 4;
  localparam int LAST_SPACING = PAIRS > UPDATE_SPACING ? PAIRS : UPDATE_SPACING;

  typedef struct {
    longint entry;
    int channel;
    int gate;
    int lag;
  } path_word;

  class lca_output_path;
    longint edges;
    longint previous_entry;
    longint previous_last_entry;
    path_word incoming[$];
    path_word buffer[$];
    path_word stage[$];
    int buffer_peak;

    // after each edge
    bit valid;
    bit moved;
    path_word word;
    bit drop;
    path_word lost;

    function new();
      edges = 0;
      previous_entry = -LAST_SPACING;
      previous_last_entry = -LAST_SPACING;
      buffer_peak = 0;
    endfunction

    // pairs west of the centre from the centre out, then the east pairs
    function int pair_at(int position);
      return position < PAIRS / 2 ? PAIRS / 2 - 1 - position : position;
    endfunction

    // A gate end whose last sample is taken at the next edge.
    function void schedule(int channel, int gate, bit last_shot);
      longint entry;
      path_word next;
      entry = edges + 1 + ENTRY_DELAY;
      if (entry < previous_entry + UPDATE_SPACING)
        entry = previous_entry + UPDATE_SPACING;
      if (entry < previous_last_entry + LAST_SPACING)
        entry = previous_last_entry + LAST_SPACING;
      previous_entry = entry;
      if (!last_shot)
        return;
      previous_last_entry = entry;
      for (int position = 0; position < PAIRS; position++) begin
        next.entry = entry + position;
        next.channel = channel;
        next.gate = gate;
        next.lag = 2 * pair_at(position);
        incoming.push_back(next);
      end
    endfunction

    // One rising edge with the out_ready that it samples.
    function void clock(bit ready);
      int held;
      bit pop;
      edges++;
      held = buffer.size();
      valid = stage.size() > 0;
      moved = valid && ready;
      pop = held > 0 && stage.size() < STAGE_WORDS;
      drop = 0;
      if (moved)
        word = stage.pop_front();
      if (pop)
        stage.push_back(buffer.pop_front());
      if (incoming.size() > 0 && incoming[0].entry == edges) begin
        if (held < BUFFER_WORDS) begin
          buffer.push_back(incoming.pop_front());
        end else begin
          drop = 1;
          lost = incoming.pop_front();
        end
      end
      if (buffer.size() > buffer_peak)
        buffer_peak = buffer.size();
    endfunction
  endclass

endpackage
