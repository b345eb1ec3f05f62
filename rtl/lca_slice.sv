// One lag of the correlator with its taps, product, gate sums and bank update.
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
  input  logic        bc_shot_start,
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

  output logic        res_valid,
  output logic [63:0] res_data,
  output logic [1:0]  res_channel,
  output logic [5:0]  res_gate,
  output logic        sat_event
);

  localparam int RESULT_LATENCY = 4;  // upd_valid in to res_valid out, cycles

  // S0 BROADCAST CAPTURE
  logic        s0_adv;
  logic [1:0]  s0_channel;
  logic [15:0] s0_sample;
  /* verilator lint_off UNUSEDSIGNAL */
  logic        s0_shot_start;  // unused in slice 0
  /* verilator lint_on UNUSEDSIGNAL */
  logic        s0_in_gate;
  logic        s0_gate_first;
  logic        s0_gate_last;

  // The broadcast reaches the far slice with no time to spare, so these
  // registers take it with no reset and no enable.
  always_ff @(posedge clk) begin
    s0_adv <= bc_adv;
    s0_channel <= bc_channel;
    s0_sample <= bc_sample;
    s0_shot_start <= bc_shot_start;
    s0_in_gate <= bc_in_gate;
    s0_gate_first <= bc_gate_first;
    s0_gate_last <= bc_gate_last;
  end

  // S1 TAP SELECT
  logic [15:0] tap_operand;
  logic        product_valid;

  if (LAG == 0) begin : gen_first_tap
    assign tap_operand = s0_sample;
  end else begin : gen_chain_tap
    logic [15:0] tap_previous;

    assign tap_previous = tap_in[16 * s0_channel +: 16];
    assign tap_operand = s0_shot_start ? 16'h0000 : tap_previous;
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

  // S1 OPERANDS
  // Products outside a gate are never summed, so only in-gate samples enter
  // the product pipeline.
  logic        s1_valid;
  logic [1:0]  s1_channel;
  logic        s1_gate_first;
  logic        s1_gate_last;
  logic [15:0] s1_sample;
  logic [15:0] s1_tap;

  assign product_valid = s0_adv && s0_in_gate;

  always_ff @(posedge clk) begin
    if (rst) begin
      s1_valid <= 1'b0;
    end else begin
      s1_valid <= product_valid;
    end
  end

  always_ff @(posedge clk) begin
    s1_channel <= s0_channel;
    s1_gate_first <= s0_gate_first;
    s1_gate_last <= s0_gate_last;
  end

  always_ff @(posedge clk) begin
    if (product_valid) begin
      s1_sample <= s0_sample;
      s1_tap <= tap_operand;
    end
  end

  // S2 PARTIAL PRODUCTS
  // Each 8x8 product is split by the nibbles of the tap, so that a stage
  // holds four partial product rows and not eight.
  function automatic logic signed [11:0] times_low(logic signed [7:0] factor, logic [3:0] nibble);
    return factor * $signed({1'b0, nibble});
  endfunction

  function automatic logic signed [11:0] times_high(logic signed [7:0] factor, logic signed [3:0] nibble);
    return factor * nibble;
  endfunction

  logic signed [7:0]  sample_i;
  logic signed [7:0]  sample_q;
  logic signed [7:0]  tap_i;
  logic signed [7:0]  tap_q;
  logic               s2_valid;
  logic [1:0]         s2_channel;
  logic               s2_gate_first;
  logic               s2_gate_last;
  logic signed [11:0] s2_ii_low;
  logic signed [11:0] s2_ii_high;
  logic signed [11:0] s2_qq_low;
  logic signed [11:0] s2_qq_high;
  logic signed [11:0] s2_qi_low;
  logic signed [11:0] s2_qi_high;
  logic signed [11:0] s2_iq_low;
  logic signed [11:0] s2_iq_high;

  assign sample_i = s1_sample[7:0];
  assign sample_q = s1_sample[15:8];
  assign tap_i = s1_tap[7:0];
  assign tap_q = s1_tap[15:8];

  always_ff @(posedge clk) begin
    if (rst) begin
      s2_valid <= 1'b0;
    end else begin
      s2_valid <= s1_valid;
    end
  end

  always_ff @(posedge clk) begin
    s2_channel <= s1_channel;
    s2_gate_first <= s1_gate_first;
    s2_gate_last <= s1_gate_last;
  end

  always_ff @(posedge clk) begin
    if (s1_valid) begin
      s2_ii_low <= times_low(sample_i, tap_i[3:0]);
      s2_ii_high <= times_high(sample_i, tap_i[7:4]);
      s2_qq_low <= times_low(sample_q, tap_q[3:0]);
      s2_qq_high <= times_high(sample_q, tap_q[7:4]);
      s2_qi_low <= times_low(sample_q, tap_i[3:0]);
      s2_qi_high <= times_high(sample_q, tap_i[7:4]);
      s2_iq_low <= times_low(sample_i, tap_q[3:0]);
      s2_iq_high <= times_high(sample_i, tap_q[7:4]);
    end
  end

  // S3 PRODUCT SUMS
  logic [3:0]         s3_hit;       // accumulate into this channel
  logic [3:0]         s3_continue;  // add to this channel's running sum
  logic               s3_gate_last;
  logic signed [16:0] s3_product_i;
  logic signed [16:0] s3_product_q;

  always_ff @(posedge clk) begin
    for (int c = 0; c < 4; c++) begin
      if (rst) begin
        s3_hit[c] <= 1'b0;
      end else begin
        s3_hit[c] <= s2_valid && s2_channel == 2'(c);
      end
      s3_continue[c] <= s2_channel == 2'(c) && !s2_gate_first;
    end
    s3_gate_last <= s2_gate_last;
  end

  always_ff @(posedge clk) begin
    if (s2_valid) begin
      s3_product_i <= 17'(s2_ii_low) + 17'(s2_qq_low) + (17'(s2_ii_high) <<< 4) + (17'(s2_qq_high) <<< 4);
      s3_product_q <= 17'(s2_qi_low) - 17'(s2_iq_low) + (17'(s2_qi_high) <<< 4) - (17'(s2_iq_high) <<< 4);
    end
  end

  // S4 GATE SUMS, LOW HALF
  // The 24-bit gate sums are added in two 12-bit halves on consecutive
  // stages. A half only ever adds to itself, so the carry can wait a cycle.
  logic [11:0]       acc_low_i [4];
  logic [11:0]       acc_low_q [4];
  logic [11:0]       pending_low_i [4];
  logic [11:0]       pending_low_q [4];
  logic [11:0]       running_low_i;
  logic [11:0]       running_low_q;
  logic [12:0]       sum_low_i;
  logic [12:0]       sum_low_q;
  logic [3:0]        s4_hit;
  logic [3:0]        s4_continue;
  logic              s4_gate_last;
  logic              s4_carry_i;
  logic              s4_carry_q;
  logic signed [4:0] s4_product_i;
  logic signed [4:0] s4_product_q;

  // The first sample of a gate selects no channel, which restarts the sum.
  always_comb begin
    running_low_i = '0;
    running_low_q = '0;
    for (int c = 0; c < 4; c++) begin
      if (s3_continue[c]) begin
        running_low_i = running_low_i | acc_low_i[c];
        running_low_q = running_low_q | acc_low_q[c];
      end
    end
  end

  assign sum_low_i = 13'(running_low_i) + 13'(s3_product_i[11:0]);
  assign sum_low_q = 13'(running_low_q) + 13'(s3_product_q[11:0]);

  always_ff @(posedge clk) begin
    for (int c = 0; c < 4; c++) begin
      if (s3_hit[c]) begin
        acc_low_i[c] <= sum_low_i[11:0];
        acc_low_q[c] <= sum_low_q[11:0];
      end
      if (s3_hit[c] && s3_gate_last) begin
        pending_low_i[c] <= sum_low_i[11:0];
        pending_low_q[c] <= sum_low_q[11:0];
      end
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      s4_hit <= '0;
    end else begin
      s4_hit <= s3_hit;
    end
  end

  always_ff @(posedge clk) begin
    s4_continue <= s3_continue;
    s4_gate_last <= s3_gate_last;
    s4_carry_i <= sum_low_i[12];
    s4_carry_q <= sum_low_q[12];
    s4_product_i <= s3_product_i[16:12];
    s4_product_q <= s3_product_q[16:12];
  end

  // S5 GATE SUMS, HIGH HALF
  logic signed [11:0] acc_high_i [4];
  logic signed [11:0] acc_high_q [4];
  logic signed [11:0] pending_high_i [4];
  logic signed [11:0] pending_high_q [4];
  logic signed [11:0] running_high_i;
  logic signed [11:0] running_high_q;
  logic signed [11:0] sum_high_i;
  logic signed [11:0] sum_high_q;

  always_comb begin
    running_high_i = '0;
    running_high_q = '0;
    for (int c = 0; c < 4; c++) begin
      if (s4_continue[c]) begin
        running_high_i = running_high_i | acc_high_i[c];
        running_high_q = running_high_q | acc_high_q[c];
      end
    end
  end

  assign sum_high_i = running_high_i + 12'(s4_product_i) + 12'(s4_carry_i);
  assign sum_high_q = running_high_q + 12'(s4_product_q) + 12'(s4_carry_q);

  always_ff @(posedge clk) begin
    for (int c = 0; c < 4; c++) begin
      if (s4_hit[c]) begin
        acc_high_i[c] <= sum_high_i;
        acc_high_q[c] <= sum_high_q;
      end
      if (s4_hit[c] && s4_gate_last) begin
        pending_high_i[c] <= sum_high_i;
        pending_high_q[c] <= sum_high_q;
      end
    end
  end

  // BANK COMMAND
  // Read and write reach the macro three cycles apart. Updates come at
  // least four cycles apart, so a read never meets a write.
  logic [RESULT_LATENCY-2:0] upd_stage;  // read issued, read data out, read data held
  logic                      mem_access;
  logic                      mem_write;
  logic [7:0]                mem_address;
  logic [63:0]               mem_write_data;
  logic [63:0]               mem_read_data;
  logic                      entry_written;
  logic                      entry_last;

  always_ff @(posedge clk) begin
    if (rst) begin
      upd_stage <= '0;
      mem_access <= 1'b0;
      mem_write <= 1'b0;
    end else begin
      upd_stage <= {upd_stage[RESULT_LATENCY-3:0], upd_valid};
      mem_access <= upd_valid || upd_stage[RESULT_LATENCY-2];
      mem_write <= upd_stage[RESULT_LATENCY-2];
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
  lca_sram u_sram (
    .clk        (clk),
    .test_mode  (test_mode),
    .access     (mem_access),
    .write      (mem_write),
    .address    (mem_address),
    .write_data (mem_write_data),
    .read_data  (mem_read_data)
  );

  // READ DATA AND GATE SUM
  logic [63:0]        read_word;
  logic signed [23:0] add_i;
  logic signed [23:0] add_q;

  // The high half of a gate sum settles six cycles after its last sample was
  // broadcast, two cycles before the earliest update takes it here.
  always_ff @(posedge clk) begin
    if (upd_stage[0]) begin
      add_i <= {pending_high_i[mem_address[7:6]], pending_low_i[mem_address[7:6]]};
      add_q <= {pending_high_q[mem_address[7:6]], pending_low_q[mem_address[7:6]]};
    end
    if (upd_stage[1]) begin
      read_word <= mem_read_data;
    end
  end

  // SATURATING ADD
  logic signed [31:0] old_i;
  logic signed [31:0] old_q;
  logic signed [32:0] total_i;
  logic signed [32:0] total_q;
  logic               clamp_i;
  logic               clamp_q;
  logic signed [31:0] entry_i;
  logic signed [31:0] entry_q;

  assign old_i = entry_written ? read_word[31:0] : '0;
  assign old_q = entry_written ? read_word[63:32] : '0;

  assign total_i = 33'(old_i) + 33'(add_i);
  assign total_q = 33'(old_q) + 33'(add_q);
  assign clamp_i = total_i[32] != total_i[31];
  assign clamp_q = total_q[32] != total_q[31];
  assign entry_i = clamp_i ? {total_i[32], {31{!total_i[32]}}} : total_i[31:0];
  assign entry_q = clamp_q ? {total_q[32], {31{!total_q[32]}}} : total_q[31:0];

  // WRITE BACK AND RESULT
  always_ff @(posedge clk) begin
    if (rst) begin
      res_valid <= 1'b0;
      sat_event <= 1'b0;
    end else begin
      res_valid <= upd_stage[RESULT_LATENCY-2] && entry_last;
      sat_event <= upd_stage[RESULT_LATENCY-2] && (clamp_i || clamp_q);
    end
  end

  always_ff @(posedge clk) begin
    if (upd_stage[RESULT_LATENCY-2]) begin
      mem_write_data <= entry_last ? 64'h0 : {entry_q, entry_i};
    end
    if (upd_stage[RESULT_LATENCY-2] && entry_last) begin
      res_data <= {entry_q, entry_i};
    end
  end

  assign res_channel = mem_address[7:6];
  assign res_gate = mem_address[5:0];

endmodule
