// Sequencer with gate and shot counters, config decode, gate-end queue and bank update issue.
module lca_seq #(
  parameter int LAGS = 16
) (
  input  logic            clk,
  input  logic            rst,

  input  logic            sample_valid,
  input  logic [1:0]      sample_channel,
  input  logic            sample_shot_start,
  output logic [4:0]      shift,
  output logic            flag_adv,
  output logic [1:0]      flag_channel,
  output logic            flag_shot_start,
  output logic            flag_in_gate,
  output logic            flag_gate_first,
  output logic            flag_gate_last,

  output logic            upd_valid,
  output logic [1:0]      upd_channel,
  output logic [5:0]      upd_gate,
  output logic            upd_written,
  output logic            upd_last,

  input  logic            cfg_valid,
  input  logic [43:0]     cfg_word,
  input  logic [LAGS+2:0] cfg_clear,
  input  logic [LAGS-1:0] sat_event,
  input  logic            overflow_event,
  output logic [LAGS+2:0] core_flags
);

  localparam int PAIRS = (LAGS + 1) / 2;
  localparam int UPDATE_GAP = 4;
  localparam int LAST_GAP = PAIRS > UPDATE_GAP ? PAIRS : UPDATE_GAP;
  localparam int GAP_BITS = $clog2(LAST_GAP + 1);

  // An entry is written two cycles before its gate-end sample reaches bc_*. It then waits so
  // that the update leaves six cycles after that sample, once every slice holds the sum.
  localparam int BROADCAST_LEAD = 2;
  localparam int UPDATE_DELAY = 6;
  localparam int ENTRY_WAIT = BROADCAST_LEAD + UPDATE_DELAY - 1;

  localparam logic [1:0] PHASE_IDLE = 2'd0;
  localparam logic [1:0] PHASE_OFFSET = 2'd1;
  localparam logic [1:0] PHASE_GATE = 2'd2;
  localparam logic [1:0] PHASE_DONE = 2'd3;

  // SETTINGS
  logic        enabled;
  logic [11:0] offset;
  logic [6:0]  length_m1;
  logic [5:0]  count_m1;
  logic [11:0] shots_m1;

  // CONFIG WORD
  logic        word_enable;
  logic        word_clear;
  logic [11:0] word_offset;
  logic [6:0]  word_length_m1;
  logic [5:0]  word_count_m1;
  logic [11:0] word_shots_m1;
  logic [4:0]  word_shift;
  logic        word_bad;
  logic        word_same;
  logic        word_reject;
  logic        word_load;
  logic        word_restart;

  assign word_enable = cfg_word[0];
  assign word_clear = cfg_word[1];
  assign word_offset = cfg_word[13:2];
  assign word_length_m1 = cfg_word[20:14];
  assign word_count_m1 = cfg_word[26:21];
  assign word_shots_m1 = cfg_word[38:27];
  assign word_shift = cfg_word[43:39];

  assign word_bad = word_length_m1 < 7'd31 || word_shift > 5'd24;
  assign word_same = {word_offset, word_length_m1, word_count_m1, word_shots_m1, word_shift} == {offset, length_m1, count_m1, shots_m1, shift};
  assign word_reject = cfg_valid && (word_bad || (enabled && word_enable && !word_same));
  assign word_load = cfg_valid && !word_reject;
  assign word_restart = word_load && (!enabled || !word_enable || word_clear);

  always_ff @(posedge clk) begin
    if (rst) begin
      enabled <= 1'b0;
      offset <= '0;
      length_m1 <= '0;
      count_m1 <= '0;
      shots_m1 <= '0;
      shift <= '0;
    end else if (word_load) begin
      enabled <= word_enable;
      offset <= word_offset;
      length_m1 <= word_length_m1;
      count_m1 <= word_count_m1;
      shots_m1 <= word_shots_m1;
      shift <= word_shift;
    end
  end

  // SHOT START STATE
  // A shot start sample is index 0, so its flags and the state after it depend on the
  // settings alone.
  logic        start_in_gate;
  logic [1:0]  start_phase;
  logic [11:0] start_count;

  always_comb begin
    start_in_gate = offset == '0;
    if (offset == '0) begin
      start_phase = PHASE_GATE;
      start_count = 12'(length_m1) - 12'd1;
    end else if (offset == 12'd1) begin
      start_phase = PHASE_GATE;
      start_count = 12'(length_m1);
    end else begin
      start_phase = PHASE_OFFSET;
      start_count = offset - 12'd1;
    end
  end

  // CHANNEL COUNTERS
  // In the offset phase count holds the offset samples still to come, this one included. In
  // a gate it holds the samples of the gate that follow this one.
  logic [1:0]  phase [4];
  logic [11:0] count [4];
  logic [5:0]  gate [4];
  logic [11:0] shots_left [4];

  logic        step_in_gate [4];
  logic        step_first [4];
  logic        step_last [4];
  logic [1:0]  step_phase [4];
  logic [11:0] step_count [4];
  logic [5:0]  step_gate [4];
  logic        new_integration [4];
  logic        running [4];

  always_comb begin
    for (int c = 0; c < 4; c++) begin
      step_in_gate[c] = 1'b0;
      step_first[c] = 1'b0;
      step_last[c] = 1'b0;
      step_phase[c] = phase[c];
      step_count[c] = count[c];
      step_gate[c] = gate[c];
      if (phase[c] == PHASE_OFFSET) begin
        if (count[c] == 12'd1) begin
          step_phase[c] = PHASE_GATE;
          step_count[c] = 12'(length_m1);
          step_gate[c] = '0;
        end else begin
          step_count[c] = count[c] - 12'd1;
        end
      end
      if (phase[c] == PHASE_GATE) begin
        step_in_gate[c] = 1'b1;
        step_first[c] = count[c] == 12'(length_m1);
        step_last[c] = count[c] == '0;
        if (count[c] != '0) begin
          step_count[c] = count[c] - 12'd1;
        end else if (gate[c] == count_m1) begin
          step_phase[c] = PHASE_DONE;
        end else begin
          step_count[c] = 12'(length_m1);
          step_gate[c] = gate[c] + 6'd1;
        end
      end
      new_integration[c] = phase[c] == PHASE_IDLE || shots_left[c] == '0;
      running[c] = phase[c] == PHASE_OFFSET || phase[c] == PHASE_GATE;
    end
  end

  logic advance;

  assign advance = sample_valid && enabled;

  always_ff @(posedge clk) begin
    for (int c = 0; c < 4; c++) begin
      if (rst || word_restart) begin
        phase[c] <= PHASE_IDLE;
      end else if (advance && sample_channel == 2'(c)) begin
        if (sample_shot_start) begin
          phase[c] <= start_phase;
          count[c] <= start_count;
          gate[c] <= '0;
          shots_left[c] <= new_integration[c] ? shots_m1 : shots_left[c] - 12'd1;
        end else begin
          phase[c] <= step_phase[c];
          count[c] <= step_count[c];
          gate[c] <= step_gate[c];
        end
      end
    end
  end

  // Q1 SAMPLE FLAGS
  logic       q1_adv;
  logic [1:0] q1_channel;
  logic       q1_shot_start;
  logic       q1_in_gate;
  logic       q1_first;
  logic       q1_last;
  logic [5:0] q1_gate;
  logic       q1_last_shot;
  logic       q1_new_integration;
  logic       q1_cut_short;

  always_ff @(posedge clk) begin
    if (rst) begin
      q1_adv <= 1'b0;
      q1_shot_start <= 1'b0;
      q1_in_gate <= 1'b0;
      q1_first <= 1'b0;
      q1_last <= 1'b0;
      q1_new_integration <= 1'b0;
      q1_cut_short <= 1'b0;
    end else begin
      q1_adv <= advance;
      q1_shot_start <= advance && sample_shot_start;
      q1_in_gate <= advance && (sample_shot_start ? start_in_gate : step_in_gate[sample_channel]);
      q1_first <= advance && (sample_shot_start ? start_in_gate : step_first[sample_channel]);
      q1_last <= advance && !sample_shot_start && step_last[sample_channel];
      q1_new_integration <= advance && sample_shot_start && new_integration[sample_channel];
      q1_cut_short <= advance && sample_shot_start && running[sample_channel];
    end
  end

  always_ff @(posedge clk) begin
    q1_channel <= sample_channel;
    q1_gate <= gate[sample_channel];
    q1_last_shot <= shots_left[sample_channel] == '0;
  end

  // WRITTEN BITS
  // Bits are read and set at the gate end and cleared at the first shot start of an
  // integration, both in sample order, so a queued update keeps the bit of its own gate end.
  logic [255:0] written;
  logic         q2_written;

  always_ff @(posedge clk) begin
    for (int c = 0; c < 4; c++) begin
      for (int g = 0; g < 64; g++) begin
        if (rst || (q1_new_integration && q1_channel == 2'(c))) begin
          written[64 * c + g] <= 1'b0;
        end else if (q1_last && q1_channel == 2'(c) && q1_gate == 6'(g)) begin
          written[64 * c + g] <= 1'b1;
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    q2_written <= written[{q1_channel, q1_gate}];
  end

  // Q2 TO Q4 FLAG PIPELINE
  logic       q2_adv;
  logic [1:0] q2_channel;
  logic       q2_shot_start;
  logic       q2_in_gate;
  logic       q2_first;
  logic       q2_last;
  logic [5:0] q2_gate;
  logic       q2_last_shot;
  logic       q3_adv;
  logic [1:0] q3_channel;
  logic       q3_shot_start;
  logic       q3_in_gate;
  logic       q3_first;
  logic       q3_last;

  always_ff @(posedge clk) begin
    if (rst) begin
      q2_adv <= 1'b0;
      q2_shot_start <= 1'b0;
      q2_in_gate <= 1'b0;
      q2_first <= 1'b0;
      q2_last <= 1'b0;
      q3_adv <= 1'b0;
      q3_shot_start <= 1'b0;
      q3_in_gate <= 1'b0;
      q3_first <= 1'b0;
      q3_last <= 1'b0;
      flag_adv <= 1'b0;
      flag_shot_start <= 1'b0;
      flag_in_gate <= 1'b0;
      flag_gate_first <= 1'b0;
      flag_gate_last <= 1'b0;
    end else begin
      q2_adv <= q1_adv;
      q2_shot_start <= q1_shot_start;
      q2_in_gate <= q1_in_gate;
      q2_first <= q1_first;
      q2_last <= q1_last;
      q3_adv <= q2_adv;
      q3_shot_start <= q2_shot_start;
      q3_in_gate <= q2_in_gate;
      q3_first <= q2_first;
      q3_last <= q2_last;
      flag_adv <= q3_adv;
      flag_shot_start <= q3_shot_start;
      flag_in_gate <= q3_in_gate;
      flag_gate_first <= q3_first;
      flag_gate_last <= q3_last;
    end
  end

  always_ff @(posedge clk) begin
    q2_channel <= q1_channel;
    q2_gate <= q1_gate;
    q2_last_shot <= q1_last_shot;
    q3_channel <= q2_channel;
    flag_channel <= q3_channel;
  end

  // GATE END QUEUE
  // One entry per channel is enough because the fourth of four back-to-back gate ends is
  // issued before any channel can end another gate.
  logic [1:0] entry_channel [4];
  logic [5:0] entry_gate [4];
  logic       entry_written [4];
  logic       entry_last [4];
  logic [3:0] entry_wait [4];
  logic [1:0] write_pointer;
  logic [1:0] read_pointer;
  logic [2:0] fill;
  logic       push;
  logic       pop;

  assign push = q2_last;

  always_ff @(posedge clk) begin
    if (push) begin
      entry_channel[write_pointer] <= q2_channel;
      entry_gate[write_pointer] <= q2_gate;
      entry_written[write_pointer] <= q2_written;
      entry_last[write_pointer] <= q2_last_shot;
    end
  end

  always_ff @(posedge clk) begin
    for (int e = 0; e < 4; e++) begin
      if (rst) begin
        entry_wait[e] <= '0;
      end else if (push && write_pointer == 2'(e)) begin
        entry_wait[e] <= 4'(ENTRY_WAIT);
      end else if (entry_wait[e] != '0) begin
        entry_wait[e] <= entry_wait[e] - 4'd1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      write_pointer <= '0;
      read_pointer <= '0;
      fill <= '0;
    end else begin
      if (push) begin
        write_pointer <= write_pointer + 2'd1;
      end
      if (pop) begin
        read_pointer <= read_pointer + 2'd1;
      end
      fill <= fill + 3'(push) - 3'(pop);
    end
  end

  // UPDATE ISSUE
  // The slices' sum registers carry the results of a last-shot update to the centre for the
  // next LAST_GAP cycles, and every update writes them, so any update waits that long.
  logic [GAP_BITS-1:0] gap_any;
  logic [GAP_BITS-1:0] gap_last;

  assign pop = fill != '0 && entry_wait[read_pointer] == '0 && gap_any >= GAP_BITS'(UPDATE_GAP) && gap_last >= GAP_BITS'(LAST_GAP);

  always_ff @(posedge clk) begin
    if (rst) begin
      gap_any <= GAP_BITS'(UPDATE_GAP);
      gap_last <= GAP_BITS'(LAST_GAP);
    end else begin
      if (pop) begin
        gap_any <= GAP_BITS'(1);
      end else if (gap_any < GAP_BITS'(UPDATE_GAP)) begin
        gap_any <= gap_any + GAP_BITS'(1);
      end
      if (pop && entry_last[read_pointer]) begin
        gap_last <= GAP_BITS'(1);
      end else if (gap_last < GAP_BITS'(LAST_GAP)) begin
        gap_last <= gap_last + GAP_BITS'(1);
      end
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      upd_valid <= 1'b0;
      upd_channel <= '0;
      upd_gate <= '0;
      upd_written <= 1'b0;
      upd_last <= 1'b0;
    end else begin
      upd_valid <= pop;
      if (pop) begin
        upd_channel <= entry_channel[read_pointer];
        upd_gate <= entry_gate[read_pointer];
        upd_written <= entry_written[read_pointer];
        upd_last <= entry_last[read_pointer];
      end
    end
  end

  // CORE FLAGS
  // The clear mask acts before the events of the same cycle, so an event always survives.
  logic [LAGS+2:0] flag_event;
  logic [LAGS+2:0] flag_clear;

  assign flag_event = {word_reject, q1_cut_short, overflow_event, sat_event};
  assign flag_clear = cfg_valid ? cfg_clear : '0;

  always_ff @(posedge clk) begin
    if (rst) begin
      core_flags <= '0;
    end else begin
      core_flags <= (core_flags & ~flag_clear) | flag_event;
    end
  end

  // CHECKS
  always_ff @(posedge clk) begin
    if (!rst && push && !pop) begin
      queue_room: assert (fill != 3'd4);
    end
  end

endmodule
