// Sample input stage from the port registers to the broadcast registers.
module lca_input (
  input  logic        clk,
  input  logic        rst,

  input  logic        in_valid,
  input  logic [1:0]  in_channel,
  input  logic        in_shot_start,
  input  logic [11:0] in_i,
  input  logic [11:0] in_q,
  input  logic        ph_valid,
  input  logic [1:0]  ph_channel,
  input  logic [11:0] ph_i,
  input  logic [11:0] ph_q,

  output logic        sample_valid,
  output logic [1:0]  sample_channel,
  output logic        sample_shot_start,
  input  logic [4:0]  shift,
  input  logic        flag_adv,
  input  logic [1:0]  flag_channel,
  input  logic        flag_shot_start,
  input  logic        flag_in_gate,
  input  logic        flag_gate_first,
  input  logic        flag_gate_last,

  output logic        bc_adv,
  output logic [1:0]  bc_channel,
  output logic [15:0] bc_sample,
  output logic        bc_shot_start,
  output logic        bc_in_gate,
  output logic        bc_gate_first,
  output logic        bc_gate_last
);

  localparam logic signed [11:0] PHASOR_RESET_I = 12'sd2047;

  // ARITHMETIC
  function automatic logic [2:0] booth_digit(input logic [12:0] bits, input int j);
    booth_digit[2] = bits[2 * j + 2];
    booth_digit[1] = bits[2 * j + 2] != bits[2 * j + 1] && bits[2 * j + 1] == bits[2 * j];
    booth_digit[0] = bits[2 * j + 1] != bits[2 * j];
  endfunction

  function automatic logic [24:0] booth_row(input logic [2:0] digit, input logic signed [11:0] multiplicand, input int j);
    logic signed [12:0] magnitude;
    logic signed [12:0] term;
    if (digit[0]) begin
      magnitude = 13'(multiplicand);
    end else if (digit[1]) begin
      magnitude = 13'(multiplicand) <<< 1;
    end else begin
      magnitude = '0;
    end
    term = digit[2] ? ~magnitude : magnitude;
    return 25'(term) << (2 * j);
  endfunction

  function automatic logic [49:0] compress(input logic [24:0] a, input logic [24:0] b, input logic [24:0] c);
    logic [24:0] sum;
    logic [24:0] carry;
    sum = a ^ b ^ c;
    carry = ((a & b) | (a & c) | (b & c)) << 1;
    return {carry, sum};
  endfunction

  function automatic logic signed [8:0] clip(input logic signed [24:0] value);
    if (value > 25'sd255) begin
      return 9'sd255;
    end
    if (value < -25'sd256) begin
      return -9'sd256;
    end
    return value[8:0];
  endfunction

  function automatic logic [7:0] saturate(input logic signed [9:0] value);
    if (value > 10'sd127) begin
      return 8'h7f;
    end
    if (value < -10'sd128) begin
      return 8'h80;
    end
    return value[7:0];
  endfunction

  // I0 PORT REGISTERS
  logic               s0_valid;
  logic [1:0]         s0_channel;
  logic               s0_shot_start;
  logic signed [11:0] s0_i;
  logic signed [11:0] s0_q;
  logic               p0_valid;
  logic [1:0]         p0_channel;
  logic signed [11:0] p0_i;
  logic signed [11:0] p0_q;

  always_ff @(posedge clk) begin
    if (rst) begin
      s0_valid <= 1'b0;
      p0_valid <= 1'b0;
    end else begin
      s0_valid <= in_valid;
      p0_valid <= ph_valid;
    end
  end

  always_ff @(posedge clk) begin
    s0_channel <= in_channel;
    s0_shot_start <= in_shot_start;
    s0_i <= in_i;
    s0_q <= in_q;
    p0_channel <= ph_channel;
    p0_i <= ph_i;
    p0_q <= ph_q;
  end

  assign sample_valid = s0_valid;
  assign sample_channel = s0_channel;
  assign sample_shot_start = s0_shot_start;

  // PHASORS
  logic signed [11:0] pending_i [4];
  logic signed [11:0] pending_q [4];
  logic signed [11:0] active_i [4];
  logic signed [11:0] active_q [4];
  logic               shot_take;
  logic               phasor_bypass;
  logic signed [11:0] start_i;
  logic signed [11:0] start_q;

  assign shot_take = s0_valid && s0_shot_start;
  assign phasor_bypass = p0_valid && p0_channel == s0_channel;
  assign start_i = phasor_bypass ? p0_i : pending_i[s0_channel];
  assign start_q = phasor_bypass ? p0_q : pending_q[s0_channel];

  always_ff @(posedge clk) begin
    for (int c = 0; c < 4; c++) begin
      if (rst) begin
        pending_i[c] <= PHASOR_RESET_I;
        pending_q[c] <= '0;
        active_i[c] <= PHASOR_RESET_I;
        active_q[c] <= '0;
      end else begin
        if (p0_valid && p0_channel == 2'(c)) begin
          pending_i[c] <= p0_i;
          pending_q[c] <= p0_q;
        end
        if (shot_take && s0_channel == 2'(c)) begin
          active_i[c] <= start_i;
          active_q[c] <= start_q;
        end
      end
    end
  end

  // I1 BOOTH DIGITS AND PHASOR
  // Radix-4 digits of the sample, each held as {negative, double, single}.
  logic [2:0]         digit_i [6];
  logic [2:0]         digit_q [6];
  logic signed [11:0] p1_i;
  logic signed [11:0] p1_q;

  always_ff @(posedge clk) begin
    for (int j = 0; j < 6; j++) begin
      digit_i[j] <= booth_digit({s0_i, 1'b0}, j);
      digit_q[j] <= booth_digit({s0_q, 1'b0}, j);
    end
    p1_i <= shot_take ? start_i : active_i[s0_channel];
    p1_q <= shot_take ? start_q : active_q[s0_channel];
  end

  // I2 PARTIAL PRODUCTS
  // Each output sums twelve Booth rows and one row of sign corrections. Three levels of
  // carry-save adders leave four rows, so the carry propagation waits for I3.
  logic [24:0] rows_i [13];
  logic [24:0] rows_q [13];
  logic [24:0] level1_i [9];
  logic [24:0] level1_q [9];
  logic [24:0] level2_i [6];
  logic [24:0] level2_q [6];
  logic [24:0] level3_i [4];
  logic [24:0] level3_q [4];
  logic [2:0]  negated_i [6];

  always_comb begin
    for (int j = 0; j < 6; j++) begin
      negated_i[j] = {!digit_i[j][2], digit_i[j][1:0]};
      rows_i[2 * j] = booth_row(digit_i[j], p1_i, j);
      rows_i[2 * j + 1] = booth_row(digit_q[j], p1_q, j);
      rows_q[2 * j] = booth_row(digit_q[j], p1_i, j);
      rows_q[2 * j + 1] = booth_row(negated_i[j], p1_q, j);
      if (j > 0) begin
        rows_i[2 * j][2 * j - 2] = digit_i[j - 1][2];
        rows_i[2 * j + 1][2 * j - 2] = digit_q[j - 1][2];
        rows_q[2 * j][2 * j - 2] = digit_q[j - 1][2];
        rows_q[2 * j + 1][2 * j - 2] = negated_i[j - 1][2];
      end
    end
    rows_i[12] = 25'({digit_i[5][2] && digit_q[5][2], digit_i[5][2] ^ digit_q[5][2]}) << 10;
    rows_q[12] = 25'({digit_q[5][2] && negated_i[5][2], digit_q[5][2] ^ negated_i[5][2]}) << 10;

    for (int g = 0; g < 4; g++) begin
      {level1_i[2 * g + 1], level1_i[2 * g]} = compress(rows_i[3 * g], rows_i[3 * g + 1], rows_i[3 * g + 2]);
      {level1_q[2 * g + 1], level1_q[2 * g]} = compress(rows_q[3 * g], rows_q[3 * g + 1], rows_q[3 * g + 2]);
    end
    level1_i[8] = rows_i[12];
    level1_q[8] = rows_q[12];

    for (int g = 0; g < 3; g++) begin
      {level2_i[2 * g + 1], level2_i[2 * g]} = compress(level1_i[3 * g], level1_i[3 * g + 1], level1_i[3 * g + 2]);
      {level2_q[2 * g + 1], level2_q[2 * g]} = compress(level1_q[3 * g], level1_q[3 * g + 1], level1_q[3 * g + 2]);
    end

    for (int g = 0; g < 2; g++) begin
      {level3_i[2 * g + 1], level3_i[2 * g]} = compress(level2_i[3 * g], level2_i[3 * g + 1], level2_i[3 * g + 2]);
      {level3_q[2 * g + 1], level3_q[2 * g]} = compress(level2_q[3 * g], level2_q[3 * g + 1], level2_q[3 * g + 2]);
    end
  end

  logic [24:0] partial_i [4];
  logic [24:0] partial_q [4];

  always_ff @(posedge clk) begin
    partial_i <= level3_i;
    partial_q <= level3_q;
  end

  // I3 CORRECTED SAMPLE
  logic [24:0]        level4_i [3];
  logic [24:0]        level4_q [3];
  logic [24:0]        level5_i [2];
  logic [24:0]        level5_q [2];
  logic signed [24:0] y3_i;
  logic signed [24:0] y3_q;

  always_comb begin
    {level4_i[1], level4_i[0]} = compress(partial_i[0], partial_i[1], partial_i[2]);
    {level4_q[1], level4_q[0]} = compress(partial_q[0], partial_q[1], partial_q[2]);
    level4_i[2] = partial_i[3];
    level4_q[2] = partial_q[3];
    {level5_i[1], level5_i[0]} = compress(level4_i[0], level4_i[1], level4_i[2]);
    {level5_q[1], level5_q[0]} = compress(level4_q[0], level4_q[1], level4_q[2]);
  end

  always_ff @(posedge clk) begin
    y3_i <= level5_i[0] + level5_i[1];
    y3_q <= level5_q[0] + level5_q[1];
  end

  // SHIFT SETTING
  // The setting is delayed to meet the samples at I4 in the order the sequencer saw them,
  // so a word that changes the shift acts on the first sample the sequencer takes after it.
  logic [4:0] shift_early;
  logic [4:0] shift_late;
  logic [4:0] shift_now;

  always_ff @(posedge clk) begin
    shift_early <= shift;
    shift_late <= shift_early;
    shift_now <= shift_late;
  end

  // I4 SHIFT AND ROUND
  // The shifted value is clipped to nine bits, which still saturates the same way at I5.
  logic [24:0]        guard_mask;
  logic [24:0]        sticky_mask;
  logic signed [24:0] floor_i;
  logic signed [24:0] floor_q;
  logic               round_i;
  logic               round_q;
  logic signed [8:0]  z4_i;
  logic signed [8:0]  z4_q;
  logic               z4_round_i;
  logic               z4_round_q;

  always_comb begin
    for (int b = 0; b < 25; b++) begin
      guard_mask[b] = 5'(b + 1) == shift_now;
      sticky_mask[b] = 5'(b + 1) < shift_now;
    end
  end

  assign floor_i = y3_i >>> shift_now;
  assign floor_q = y3_q >>> shift_now;
  assign round_i = |(y3_i & guard_mask) && (|(y3_i & sticky_mask) || floor_i[0]);
  assign round_q = |(y3_q & guard_mask) && (|(y3_q & sticky_mask) || floor_q[0]);

  always_ff @(posedge clk) begin
    z4_i <= clip(floor_i);
    z4_q <= clip(floor_q);
    z4_round_i <= round_i;
    z4_round_q <= round_q;
  end

  // I5 BROADCAST REGISTERS
  always_ff @(posedge clk) begin
    if (rst) begin
      bc_adv <= 1'b0;
      bc_channel <= '0;
      bc_shot_start <= 1'b0;
      bc_in_gate <= 1'b0;
      bc_gate_first <= 1'b0;
      bc_gate_last <= 1'b0;
    end else begin
      bc_adv <= flag_adv;
      bc_channel <= flag_channel;
      bc_shot_start <= flag_shot_start;
      bc_in_gate <= flag_in_gate;
      bc_gate_first <= flag_gate_first;
      bc_gate_last <= flag_gate_last;
    end
  end

  always_ff @(posedge clk) begin
    bc_sample <= {saturate(10'(z4_q) + 10'(z4_round_q)), saturate(10'(z4_i) + 10'(z4_round_i))};
  end

endmodule
