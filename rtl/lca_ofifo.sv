// Output buffer of result words with a two-entry stage that answers out_ready in the same cycle.
module lca_ofifo (
  input  logic         clk,
  input  logic         rst,
  input  logic         rst_n_async,
  input  logic         push,
  input  logic [140:0] push_word,    // {channel, gate, lag, data}
  output logic         overflow,
  output logic         out_valid,
  input  logic         out_ready,
  output logic [127:0] out_data,
  output logic [1:0]   out_channel,
  output logic [5:0]   out_gate,
  output logic [4:0]   out_lag
);

  localparam int WORD_WIDTH = 141;
  localparam int DEPTH = 8;
  localparam int ADDRESS_WIDTH = $clog2(DEPTH);
  localparam int COUNT_WIDTH = $clog2(DEPTH + 1);

  // BUFFER SIGNALS
  logic [WORD_WIDTH-1:0]    storage [DEPTH];
  logic [ADDRESS_WIDTH-1:0] write_index;
  logic [ADDRESS_WIDTH-1:0] read_index;
  logic [COUNT_WIDTH-1:0]   count;
  logic [COUNT_WIDTH-1:0]   count_next;
  logic                     buffer_valid;   // count_next != 0, one cycle ahead
  logic                     buffer_full;    // count_next == DEPTH, one cycle ahead
  logic                     accept;
  logic                     pop;

  // STAGE SIGNALS
  logic [WORD_WIDTH-1:0]    stage_word [2];
  logic [1:0]               stage_valid;
  logic                     stage_select;   // entry presented at the ports
  logic                     stage_space;    // registered copy of "at most one entry held"
  logic                     head_valid;
  logic                     fill_entry;
  logic [1:0]               fill;
  logic [1:0]               valid_if_ready;
  logic [1:0]               valid_if_held;
  logic                     select_if_ready;
  logic                     select_if_held;
  logic                     space_if_ready;
  logic                     space_if_held;
  logic [WORD_WIDTH-1:0]    head_word;

  // BUFFER
  assign accept = push & ~buffer_full;
  assign pop = buffer_valid & stage_space;
  assign count_next = count + COUNT_WIDTH'(accept) - COUNT_WIDTH'(pop);

  always_ff @(posedge clk) begin
    if (accept) begin
      storage[write_index] <= push_word;
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      write_index <= '0;
      read_index <= '0;
      count <= '0;
      buffer_valid <= 1'b0;
      buffer_full <= 1'b0;
      overflow <= 1'b0;
    end else begin
      write_index <= write_index + ADDRESS_WIDTH'(accept);
      read_index <= read_index + ADDRESS_WIDTH'(pop);
      count <= count_next;
      buffer_valid <= count_next != '0;
      buffer_full <= count_next == COUNT_WIDTH'(DEPTH);
      overflow <= push & buffer_full;
    end
  end

  // OUTPUT STAGE
  // The stage takes a word only when it holds at most one, so the buffer pops
  // without looking at out_ready. Each control flop below is one multiplexer
  // controlled by out_ready, with both data inputs made from registers.
  assign head_valid = stage_valid[stage_select];
  assign fill_entry = stage_select ^ head_valid;
  assign fill[0] = pop & ~fill_entry;
  assign fill[1] = pop & fill_entry;

  always_comb begin
    for (int k = 0; k < 2; k++) begin
      valid_if_held[k] = ~rst & (stage_valid[k] | fill[k]);
      valid_if_ready[k] = ~rst & ((stage_valid[k] & ~(head_valid & (stage_select == 1'(k)))) | fill[k]);
    end
  end

  assign select_if_held = ~rst & stage_select;
  assign select_if_ready = ~rst & (stage_select ^ head_valid);
  assign space_if_held = rst | ~(valid_if_held[0] & valid_if_held[1]);
  assign space_if_ready = rst | ~(valid_if_ready[0] & valid_if_ready[1]);

  always_ff @(posedge clk) begin
    stage_valid <= out_ready ? valid_if_ready : valid_if_held;
    stage_select <= out_ready ? select_if_ready : select_if_held;
    stage_space <= out_ready ? space_if_ready : space_if_held;
  end

  assign head_word = storage[read_index];

  always_ff @(posedge clk) begin
    for (int k = 0; k < 2; k++) begin
      if (fill[k]) begin
        stage_word[k] <= head_word;
      end
    end
  end

  // PORTS
  assign out_valid = head_valid & rst_n_async;
  assign {out_channel, out_gate, out_lag, out_data} = stage_word[stage_select];

  // CHECKS
  always_ff @(posedge clk) begin
    if (pop) begin
      no_fill_when_stage_full: assert (!(stage_valid[0] && stage_valid[1]));
      no_pop_when_empty: assert (count != '0);
    end
  end

endmodule
