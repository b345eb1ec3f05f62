// One lag of the correlator with its taps, product, gate sums, bank update and result chain stage.
module lca_slice #(
  parameter int LAG = 0,
  parameter int LAGS = 16
) (
  input  logic        clk,
  input  logic        rst,
  input  logic        test_mode,

  input  logic        bc_adv,
  input  logic [1:0]  bc_channel,
  input  logic [15:0] bc_sample,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic        bc_shot_start,  // unused in slice 0
  /* verilator lint_on UNUSEDSIGNAL */
  input  logic        bc_in_gate,
  input  logic        bc_gate_first,
  input  logic        bc_gate_last,

  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [63:0] tap_in,  // unused in slice 0
  /* verilator lint_on UNUSEDSIGNAL */
  output logic [63:0] tap_out,

  input  logic        upd_valid,
  input  logic [1:0]  upd_channel,
  input  logic [5:0]  upd_gate,
  input  logic        upd_written,
  input  logic        upd_last,

  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [63:0] chain_in,  // sum register one pair farther out, unused at the chain ends
  /* verilator lint_on UNUSEDSIGNAL */
  output logic        res_valid,
  output logic [63:0] res_data,
  output logic [1:0]  res_channel,
  output logic [5:0]  res_gate,
  output logic        sat_event
);

  localparam int RESULT_LATENCY = 4;  // upd_valid in to res_valid out, cycles
  localparam int PARTS = LAG == 0 ? 1 : 2;  // I, and Q except in slice 0

  localparam int PAIRS = (LAGS + 1) / 2;
  localparam int WEST = PAIRS / 2;  // pairs west of the centre
  localparam int PAIR = LAG / 2;
  localparam bit ON_WEST = PAIR < WEST;
  localparam bit MOVES = ON_WEST ? PAIR > 0 : PAIR < PAIRS - 1;
  localparam int DRAIN_START = ON_WEST ? WEST - 1 : PAIRS - 1;
  localparam int MOVE_LAST = PAIRS - 1 - WEST;  // highest count that moves on the east side
  localparam int DRAIN_BITS = DRAIN_START > 1 ? $clog2(DRAIN_START + 1) : 1;

  // S0 BROADCAST CAPTURE
  logic        s0_adv;
  logic [1:0]  s0_channel;
  logic [15:0] s0_sample;
  /* verilator lint_off UNDRIVEN */
  /* verilator lint_off UNUSEDSIGNAL */
  logic        s0_shot_start;  // not built in slice 0
  /* verilator lint_on UNUSEDSIGNAL */
  /* verilator lint_on UNDRIVEN */
  logic        s0_in_gate;
  logic        s0_gate_first;
  logic        s0_gate_last;

  // The broadcast reaches the far slice with no time to spare, so these
  // registers take it with no reset and no enable.
  always_ff @(posedge clk) begin
    s0_adv <= bc_adv;
    s0_channel <= bc_channel;
    s0_sample <= bc_sample;
    s0_in_gate <= bc_in_gate;
    s0_gate_first <= bc_gate_first;
    s0_gate_last <= bc_gate_last;
  end

  // S1 TAP SELECT
  // Products outside a gate are never summed, so only in-gate samples enter
  // the product pipeline.
  logic [15:0] tap_operand;
  logic        product_valid;
  logic [15:0] s1_sample;
  logic [15:0] s1_tap;

  assign product_valid = s0_adv && s0_in_gate;

  always_ff @(posedge clk) begin
    if (product_valid) begin
      s1_sample <= s0_sample;
    end
  end

  if (LAG == 0) begin : gen_first_tap
    // Lag 0 multiplies the sample by itself, so the sample register is its tap.
    assign tap_operand = s0_sample;
    assign s1_tap = s1_sample;
  end else begin : gen_chain_tap
    logic [15:0] tap_previous;

    always_ff @(posedge clk) begin
      s0_shot_start <= bc_shot_start;
    end

    assign tap_previous = tap_in[16 * s0_channel +: 16];
    assign tap_operand = s0_shot_start ? 16'h0000 : tap_previous;

    always_ff @(posedge clk) begin
      if (product_valid) begin
        s1_tap <= tap_operand;
      end
    end
  end

  // TAP CHAIN
  if (LAG < LAGS - 1) begin : gen_taps
    logic [15:0] taps [4];

    for (genvar c = 0; c < 4; c++) begin : gen_channel
      always_ff @(posedge clk) begin
        if (s0_adv && s0_channel == 2'(c)) begin
          taps[c] <= tap_operand;
        end
      end

      assign tap_out[16 * c +: 16] = taps[c];
    end
  end else begin : gen_no_taps
    assign tap_out = '0;
  end

  // STAGE CONTROL
  logic       s1_valid;
  logic [1:0] s1_channel;
  logic       s1_gate_first;
  logic       s1_gate_last;
  logic       s2_valid;
  logic [1:0] s2_channel;
  logic       s2_gate_first;
  logic       s2_gate_last;
  logic [3:0] s3_hit;       // accumulate into this channel
  logic [3:0] s3_continue;  // add to this channel's running sum
  logic       s3_gate_last;
  logic [3:0] s4_hit;
  logic [3:0] s4_continue;
  logic       s4_gate_last;

  always_ff @(posedge clk) begin
    if (rst) begin
      s1_valid <= 1'b0;
      s2_valid <= 1'b0;
      s4_hit <= '0;
    end else begin
      s1_valid <= product_valid;
      s2_valid <= s1_valid;
      s4_hit <= s3_hit;
    end
  end

  always_ff @(posedge clk) begin
    s1_channel <= s0_channel;
    s1_gate_first <= s0_gate_first;
    s1_gate_last <= s0_gate_last;
    s2_channel <= s1_channel;
    s2_gate_first <= s1_gate_first;
    s2_gate_last <= s1_gate_last;
    s3_gate_last <= s2_gate_last;
    s4_continue <= s3_continue;
    s4_gate_last <= s3_gate_last;
  end

  always_ff @(posedge clk) begin
    for (int c = 0; c < 4; c++) begin
      if (rst) begin
        s3_hit[c] <= 1'b0;
      end else begin
        s3_hit[c] <= s2_valid && s2_channel == 2'(c);
      end
      s3_continue[c] <= s2_channel == 2'(c) && !s2_gate_first;
    end
  end

  // BANK COMMAND
  // Read and write reach the macro three cycles apart. Updates come at
  // least four cycles apart, so a read never meets a write.
  logic       mem_access;
  logic       mem_write;
  logic [7:0] mem_address;
  logic       entry_written;
  logic       entry_last;
  logic                      read_issued;
  logic [RESULT_LATENCY-3:0] read_stage;  // read data out, read data held
  logic                      read_out;
  logic                      read_held;

  // A read is the one access without a write.
  assign read_issued = mem_access && !mem_write;
  assign read_out = read_stage[0];
  assign read_held = read_stage[RESULT_LATENCY-3];

  always_ff @(posedge clk) begin
    if (rst) begin
      mem_access <= 1'b0;
      mem_write <= 1'b0;
      read_stage <= '0;
    end else begin
      mem_access <= upd_valid || read_held;
      mem_write <= read_held;
      read_stage <= {read_stage[RESULT_LATENCY-4:0], read_issued};
    end
  end

  always_ff @(posedge clk) begin
    if (upd_valid) begin
      mem_address <= {upd_channel, upd_gate};
      entry_written <= upd_written;
      entry_last <= upd_last;
    end
  end

  // BANK
  logic [63:0] mem_write_data;
  /* verilator lint_off UNUSEDSIGNAL */
  logic [63:0] mem_read_data;  // Q half unused in slice 0
  /* verilator lint_on UNUSEDSIGNAL */

  lca_sram u_sram (
    .clk        (clk),
    .test_mode  (test_mode),
    .access     (mem_access),
    .write      (mem_write),
    .address    (mem_address),
    .write_data (mem_write_data),
    .read_data  (mem_read_data)
  );

  logic [32*PARTS-1:0] read_word;

  always_ff @(posedge clk) begin
    if (read_out) begin
      read_word <= mem_read_data[32*PARTS-1:0];
    end
  end

  // PRODUCT AND SUMS
  // Part 0 is I and part 1 is Q. Lag 0 is the sample power, whose Q part is
  // always zero, so slice 0 builds part 0 alone and its bank holds Q at zero.
  function automatic logic signed [11:0] times_low(logic signed [7:0] factor, logic [3:0] nibble);
    return factor * $signed({1'b0, nibble});
  endfunction

  function automatic logic signed [11:0] times_high(logic signed [7:0] factor, logic signed [3:0] nibble);
    return factor * nibble;
  endfunction

  logic signed [7:0]   sample_i;
  logic signed [7:0]   sample_q;
  logic signed [7:0]   tap_i;
  logic signed [7:0]   tap_q;
  logic [32*PARTS-1:0] entry_word;
  logic [PARTS-1:0]    clamp;

  assign sample_i = s1_sample[7:0];
  assign sample_q = s1_sample[15:8];
  assign tap_i = s1_tap[7:0];
  assign tap_q = s1_tap[15:8];

  for (genvar part = 0; part < PARTS; part++) begin : gen_part
    logic signed [7:0] by_tap_i;  // factor of the tap's I
    logic signed [7:0] by_tap_q;  // factor of the tap's Q

    if (part == 0) begin : gen_i
      assign by_tap_i = sample_i;
      assign by_tap_q = sample_q;
    end else begin : gen_q
      assign by_tap_i = sample_q;
      assign by_tap_q = sample_i;
    end

    // S2 PARTIAL PRODUCTS
    // Each 8x8 product is split by the nibbles of the tap, so that a stage
    // holds four partial product rows and not eight.
    logic signed [11:0] s2_tap_i_low;
    logic signed [11:0] s2_tap_i_high;
    logic signed [11:0] s2_tap_q_low;
    logic signed [11:0] s2_tap_q_high;

    always_ff @(posedge clk) begin
      if (s1_valid) begin
        s2_tap_i_low <= times_low(by_tap_i, tap_i[3:0]);
        s2_tap_i_high <= times_high(by_tap_i, tap_i[7:4]);
        s2_tap_q_low <= times_low(by_tap_q, tap_q[3:0]);
        s2_tap_q_high <= times_high(by_tap_q, tap_q[7:4]);
      end
    end

    // S3 PRODUCT SUM
    logic signed [16:0] s3_product;

    always_ff @(posedge clk) begin
      if (s2_valid) begin
        if (part == 0) begin
          s3_product <= 17'(s2_tap_i_low) + 17'(s2_tap_q_low) + (17'(s2_tap_i_high) <<< 4) + (17'(s2_tap_q_high) <<< 4);
        end else begin
          s3_product <= 17'(s2_tap_i_low) - 17'(s2_tap_q_low) + (17'(s2_tap_i_high) <<< 4) - (17'(s2_tap_q_high) <<< 4);
        end
      end
    end

    // S4 GATE SUMS, LOW HALF
    // The 24-bit gate sums are added in two 12-bit halves on consecutive
    // stages. A half only ever adds to itself, so the carry can wait a cycle.
    logic [11:0]       acc_low [4];
    logic [11:0]       pending_low [4];
    logic [11:0]       running_low;
    logic [12:0]       sum_low;
    logic              s4_carry;
    logic signed [4:0] s4_product;

    // The first sample of a gate selects no channel, which restarts the sum.
    always_comb begin
      running_low = '0;
      for (int c = 0; c < 4; c++) begin
        if (s3_continue[c]) begin
          running_low = running_low | acc_low[c];
        end
      end
    end

    assign sum_low = 13'(running_low) + 13'(s3_product[11:0]);

    always_ff @(posedge clk) begin
      for (int c = 0; c < 4; c++) begin
        if (s3_hit[c]) begin
          acc_low[c] <= sum_low[11:0];
        end
        if (s3_hit[c] && s3_gate_last) begin
          pending_low[c] <= sum_low[11:0];
        end
      end
    end

    always_ff @(posedge clk) begin
      s4_carry <= sum_low[12];
      s4_product <= s3_product[16:12];
    end

    // S5 GATE SUMS, HIGH HALF
    logic signed [11:0] acc_high [4];
    logic signed [11:0] pending_high [4];
    logic signed [11:0] running_high;
    logic signed [11:0] sum_high;

    always_comb begin
      running_high = '0;
      for (int c = 0; c < 4; c++) begin
        if (s4_continue[c]) begin
          running_high = running_high | acc_high[c];
        end
      end
    end

    assign sum_high = running_high + 12'(s4_product) + 12'(s4_carry);

    always_ff @(posedge clk) begin
      for (int c = 0; c < 4; c++) begin
        if (s4_hit[c]) begin
          acc_high[c] <= sum_high;
        end
        if (s4_hit[c] && s4_gate_last) begin
          pending_high[c] <= sum_high;
        end
      end
    end

    // GATE SUM FOR THE BANK
    // The high half of a gate sum settles six cycles after its last sample
    // was broadcast, two cycles before the earliest update takes it here.
    logic signed [23:0] add;

    always_ff @(posedge clk) begin
      if (read_issued) begin
        add <= {pending_high[mem_address[7:6]], pending_low[mem_address[7:6]]};
      end
    end

    // SATURATING ADD
    logic signed [31:0] old;
    logic signed [32:0] total;

    assign old = entry_written ? read_word[32 * part +: 32] : '0;
    assign total = 33'(old) + 33'(add);
    assign clamp[part] = total[32] != total[31];
    assign entry_word[32 * part +: 32] = clamp[part] ? {total[32], {31{!total[32]}}} : total[31:0];
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      sat_event <= 1'b0;
    end else begin
      sat_event <= read_held && (|clamp);
    end
  end

  // SUM REGISTER
  // One register is the bank's write data and the result chain stage. A
  // last-shot update leaves the entry at zero through a gate at the macro
  // pins, so the register keeps the sum for the chain.
  logic [32*PARTS-1:0] sum_word;
  logic                chain_move;

  always_ff @(posedge clk) begin
    if (read_held) begin
      sum_word <= entry_word;
    end else if (chain_move) begin
      sum_word <= chain_in[32*PARTS-1:0];
    end
  end

  // Keep this a select. The same gate written as an AND mask gave wrong result
  // words in the bench under Verilator 5.046, though the event-driven simulator
  // passed it.
  assign mem_write_data = entry_last ? 64'h0 : 64'(sum_word);
  assign res_data = 64'(sum_word);
  assign res_valid = mem_write && entry_last;
  assign res_channel = mem_address[7:6];
  assign res_gate = mem_address[5:0];

  // RESULT CHAIN
  // Every slice loads its sum in the same cycle. The west pairs then move one
  // pair toward the centre each cycle while the centre takes the nearest west
  // word, and the east pairs follow once the west words are out. Each slice
  // counts its own window, so no control runs along the chain.
  if (MOVES) begin : gen_chain
    logic [DRAIN_BITS-1:0] drain_count;

    always_ff @(posedge clk) begin
      if (rst) begin
        drain_count <= '0;
      end else if (read_held && entry_last) begin
        drain_count <= DRAIN_BITS'(DRAIN_START);
      end else if (drain_count != '0) begin
        drain_count <= drain_count - DRAIN_BITS'(1);
      end
    end

    if (ON_WEST) begin : gen_west
      assign chain_move = drain_count != '0;
    end else begin : gen_east
      assign chain_move = drain_count != '0 && drain_count <= DRAIN_BITS'(MOVE_LAST);
    end
  end else begin : gen_chain_end
    assign chain_move = 1'b0;
  end

endmodule
