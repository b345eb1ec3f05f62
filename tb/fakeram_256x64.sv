module fakeram_256x64 (
  output logic [63:0] rd_out,
  input  logic [7:0]  addr_in,
  input  logic        we_in,
  input  logic [63:0] wd_in,
  input  logic        clk,
  input  logic        ce_in
);

  logic [63:0] mem [0:255];

  // RANDOM START STATE
  // Each bank draws its own content from +seed and its instance path, so a run never finds zeros.
  initial begin : fill
    longint unsigned seed;
    bit [63:0] state;
    string path;

    seed = 1;
    void'($value$plusargs("seed=%d", seed));
    path = $sformatf("%m");
    state = seed * 64'h9E3779B97F4A7C15 + 64'h632BE59BD9B4E019;
    for (int c = 0; c < path.len(); c++)
      state = (state ^ 64'(path[c])) * 64'h100000001B3;
    for (int a = 0; a < 256; a++) begin
      state ^= state << 13;
      state ^= state >> 7;
      state ^= state << 17;
      mem[a] = state;
    end
    rd_out = state;
  end

  always @(posedge clk) begin
    if (ce_in) begin
      if (we_in)
        mem[addr_in] <= wd_in;
      rd_out <= mem[addr_in];
    end
  end

endmodule
