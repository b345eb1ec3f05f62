// Centre of the result chains, which tags and pushes the word of the nearest pair each cycle.
module lca_collect #(
  parameter int LAGS = 16
) (
  input  logic               clk,
  input  logic               rst,

  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [LAGS-1:0]    res_valid,  // only the centre slice's is used
  input  logic [64*LAGS-1:0] res_data,   // only the two pairs beside the centre are used
  /* verilator lint_on UNUSEDSIGNAL */
  input  logic [1:0]         res_channel,  // from the centre slice
  input  logic [5:0]         res_gate,

  output logic               push,
  output logic [140:0]       push_word
);

  localparam int PAIRS = (LAGS + 1) / 2;
  localparam int WEST = PAIRS / 2;  // pairs west of the centre
  localparam int CENTRE = 2 * WEST;  // first slice east of the centre
  localparam logic [4:0] WEST_FIRST = 5'(2 * (WEST - 1));
  localparam logic [4:0] EAST_FIRST = 5'(2 * WEST);
  localparam logic [4:0] EAST_LAST = 5'(2 * (PAIRS - 1));

  // NEAREST PAIRS
  logic [127:0] west_word;
  logic [127:0] east_word;

  assign west_word = res_data[64 * (CENTRE - 2) +: 128];

  if (CENTRE + 1 < LAGS) begin : gen_east_two
    assign east_word = res_data[64 * CENTRE +: 128];
  end else begin : gen_east_one
    assign east_word = {64'h0, res_data[64 * CENTRE +: 64]};
  end

  // WORD COUNT
  // The chains load in the cycle of res_valid, and the first word goes out in
  // that cycle. The lag steps down through the west pairs, then up through
  // the east pairs.
  logic       start;
  logic       busy;      // more words of this gate end follow
  logic       on_east;
  logic [4:0] lag;
  logic       final_word;

  assign start = res_valid[CENTRE];
  assign push = start || busy;
  assign final_word = on_east && lag == EAST_LAST;

  always_ff @(posedge clk) begin
    if (rst) begin
      busy <= 1'b0;
      on_east <= 1'b0;
      lag <= WEST_FIRST;
    end else if (push) begin
      busy <= !final_word;
      if (final_word) begin
        on_east <= 1'b0;
        lag <= WEST_FIRST;
      end else if (on_east) begin
        lag <= lag + 5'd2;
      end else if (lag == '0) begin
        on_east <= 1'b1;
        lag <= EAST_FIRST;
      end else begin
        lag <= lag - 5'd2;
      end
    end
  end

  // TAGS
  // The centre slice holds the address of its update only until the next
  // update arrives, so the tag follows it between gate ends and holds while
  // the words go out.
  logic [1:0] tag_channel;
  logic [5:0] tag_gate;

  always_ff @(posedge clk) begin
    if (!push || final_word) begin
      tag_channel <= res_channel;
      tag_gate <= res_gate;
    end
  end

  assign push_word = {tag_channel, tag_gate, lag, on_east ? east_word : west_word};

  // CHECKS
  always_ff @(posedge clk) begin
    if (!rst && busy) begin
      chain_free: assert (!start);
    end
  end

endmodule
