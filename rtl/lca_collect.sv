// Result chains that carry the lag sums of a gate end to the centre.
module lca_collect #(
  parameter int LAGS = 16
) (
  input  logic              clk,
  input  logic              rst,

  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [LAGS-1:0]   res_valid,  // odd lags follow their even partner
  /* verilator lint_on UNUSEDSIGNAL */
  input  logic [64*LAGS-1:0] res_data,
  input  logic [1:0]        res_channel,
  input  logic [5:0]        res_gate,

  output logic              push,
  output logic [140:0]      push_word
);

  localparam int PAIRS = (LAGS + 1) / 2;
  localparam int WEST = PAIRS / 2;  // pairs west of the centre
  localparam int HEAD_WEST = WEST - 1;
  localparam int HEAD_EAST = WEST;

  // PAIR WORDS
  logic [127:0] pair_word [PAIRS];
  logic [PAIRS-1:0] load;

  for (genvar j = 0; j < PAIRS; j++) begin : gen_pair
    assign load[j] = res_valid[2 * j];

    if (2 * j + 1 < LAGS) begin : gen_two
      assign pair_word[j] = res_data[128 * j +: 128];
    end else begin : gen_one
      assign pair_word[j] = {64'h0, res_data[128 * j +: 64]};
    end
  end

  // CHAINS
  logic [127:0]     word [PAIRS];
  logic [PAIRS-1:0] full;
  logic             east_move;

  // The east chain waits while the west chain still has words.
  assign east_move = !full[HEAD_WEST];

  for (genvar j = 0; j < WEST; j++) begin : gen_west
    logic         feed;
    logic [127:0] behind;

    if (j == 0) begin : gen_end
      assign feed = 1'b0;
      assign behind = '0;
    end else begin : gen_hop
      assign feed = full[j - 1];
      assign behind = word[j - 1];
    end

    always_ff @(posedge clk) begin
      if (rst) begin
        full[j] <= 1'b0;
      end else begin
        full[j] <= load[j] || feed;
      end
    end

    always_ff @(posedge clk) begin
      if (load[j]) begin
        word[j] <= pair_word[j];
      end else if (feed) begin
        word[j] <= behind;
      end
    end
  end

  for (genvar j = WEST; j < PAIRS; j++) begin : gen_east
    logic         feed;
    logic [127:0] behind;

    if (j == PAIRS - 1) begin : gen_end
      assign feed = 1'b0;
      assign behind = '0;
    end else begin : gen_hop
      assign feed = full[j + 1];
      assign behind = word[j + 1];
    end

    always_ff @(posedge clk) begin
      if (rst) begin
        full[j] <= 1'b0;
      end else if (load[j]) begin
        full[j] <= 1'b1;
      end else if (east_move) begin
        full[j] <= feed;
      end
    end

    always_ff @(posedge clk) begin
      if (load[j]) begin
        word[j] <= pair_word[j];
      end else if (east_move && feed) begin
        word[j] <= behind;
      end
    end
  end

  // TAGS
  logic [1:0] tag_channel;
  logic [5:0] tag_gate;
  logic [4:0] west_lag;
  logic [4:0] east_lag;

  always_ff @(posedge clk) begin
    if (load[HEAD_EAST]) begin
      tag_channel <= res_channel;
      tag_gate <= res_gate;
      west_lag <= 5'(2 * HEAD_WEST);
      east_lag <= 5'(2 * HEAD_EAST);
    end else if (full[HEAD_WEST]) begin
      west_lag <= west_lag - 5'd2;
    end else if (full[HEAD_EAST]) begin
      east_lag <= east_lag + 5'd2;
    end
  end

  // PUSH
  assign push = full[HEAD_WEST] || full[HEAD_EAST];

  always_comb begin
    if (full[HEAD_WEST]) begin
      push_word = {tag_channel, tag_gate, west_lag, word[HEAD_WEST]};
    end else begin
      push_word = {tag_channel, tag_gate, east_lag, word[HEAD_EAST]};
    end
  end

endmodule
