// Dual-clock FIFO with Gray-coded pointers and synchronously cleared ends.
module lca_gray_fifo #(
  parameter int WIDTH = 8,
  parameter int DEPTH = 4      // a power of two
) (
  input  logic             write_clk,
  input  logic             write_clear,
  input  logic             write_enable,   // only while write_full is low
  input  logic [WIDTH-1:0] write_data,
  output logic             write_full,
  input  logic             read_clk,
  input  logic             read_clear,
  input  logic             read_enable,    // only while read_empty is low
  output logic             read_empty,
  output logic [WIDTH-1:0] read_data       // head word, valid while read_empty is low
);

  // The pointers carry one bit more than the address, so that a full FIFO
  // differs from an empty one, and the fill count needs $clog2(DEPTH+1) bits.
  localparam int ADDRESS_WIDTH = $clog2(DEPTH);
  localparam int POINTER_WIDTH = ADDRESS_WIDTH + 1;
  localparam int COUNT_WIDTH = $clog2(DEPTH + 1);

  function automatic logic [POINTER_WIDTH-1:0] to_gray(input logic [POINTER_WIDTH-1:0] binary);
    return binary ^ (binary >> 1);
  endfunction

  function automatic logic [POINTER_WIDTH-1:0] to_binary(input logic [POINTER_WIDTH-1:0] gray);
    logic [POINTER_WIDTH-1:0] binary;
    binary[POINTER_WIDTH-1] = gray[POINTER_WIDTH-1];
    for (int i = POINTER_WIDTH - 2; i >= 0; i--) begin
      binary[i] = binary[i+1] ^ gray[i];
    end
    return binary;
  endfunction

  logic [WIDTH-1:0]         storage [DEPTH];
  logic [POINTER_WIDTH-1:0] write_binary;
  logic [POINTER_WIDTH-1:0] write_gray;
  logic [POINTER_WIDTH-1:0] write_next;
  logic [POINTER_WIDTH-1:0] read_gray_seen;
  logic [POINTER_WIDTH-1:0] read_binary_seen;
  logic [COUNT_WIDTH-1:0]   write_count;
  logic [POINTER_WIDTH-1:0] read_binary;
  logic [POINTER_WIDTH-1:0] read_gray;
  logic [POINTER_WIDTH-1:0] read_next;
  logic [POINTER_WIDTH-1:0] write_gray_seen;
  logic [POINTER_WIDTH-1:0] write_binary_seen;
  logic [COUNT_WIDTH-1:0]   read_count;

  // WRITE DOMAIN
  assign write_next = write_binary + POINTER_WIDTH'(1);

  always_ff @(posedge write_clk) begin
    if (write_clear) begin
      write_binary <= '0;
      write_gray <= '0;
    end else if (write_enable) begin
      write_binary <= write_next;
      write_gray <= to_gray(write_next);
    end
  end

  always_ff @(posedge write_clk) begin
    if (write_enable) begin
      storage[write_binary[ADDRESS_WIDTH-1:0]] <= write_data;
    end
  end

  lca_sync #(
    .WIDTH (POINTER_WIDTH)
  ) u_read_gray_sync (
    .clk (write_clk),
    .d   (read_gray),
    .q   (read_gray_seen)
  );

  always_ff @(posedge write_clk) begin
    if (write_clear) begin
      read_binary_seen <= '0;
    end else begin
      read_binary_seen <= to_binary(read_gray_seen);
    end
  end

  // A stale read pointer just after a clear can give counts above DEPTH,
  // which count as full so that no unread word is ever overwritten.
  assign write_count = COUNT_WIDTH'(write_binary - read_binary_seen);
  assign write_full = write_count >= COUNT_WIDTH'(DEPTH);

  // READ DOMAIN
  assign read_next = read_binary + POINTER_WIDTH'(1);

  always_ff @(posedge read_clk) begin
    if (read_clear) begin
      read_binary <= '0;
      read_gray <= '0;
    end else if (read_enable) begin
      read_binary <= read_next;
      read_gray <= to_gray(read_next);
    end
  end

  lca_sync #(
    .WIDTH (POINTER_WIDTH)
  ) u_write_gray_sync (
    .clk (read_clk),
    .d   (write_gray),
    .q   (write_gray_seen)
  );

  always_ff @(posedge read_clk) begin
    if (read_clear) begin
      write_binary_seen <= '0;
    end else begin
      write_binary_seen <= to_binary(write_gray_seen);
    end
  end

  assign read_count = COUNT_WIDTH'(write_binary_seen - read_binary);
  assign read_empty = read_count == '0;
  assign read_data = storage[read_binary[ADDRESS_WIDTH-1:0]];

  // CHECKS
  always_ff @(posedge write_clk) begin
    if (write_enable) begin
      no_push_when_full: assert (!write_full);
    end
  end

  always_ff @(posedge read_clk) begin
    if (read_enable) begin
      no_pop_when_empty: assert (!read_empty);
    end
  end

endmodule
