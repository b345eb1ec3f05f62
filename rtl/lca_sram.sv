// Accumulator bank of one lag, clocked only when it is accessed.
module lca_sram (
  input  logic        clk,
  input  logic        test_mode,
  input  logic        access,
  input  logic        write,
  input  logic [7:0]  address,
  input  logic [63:0] write_data,
  output logic [63:0] read_data
);

  // CLOCK GATE
  logic ram_clk;

  lca_icg u_icg (
    .clk         (clk),
    .enable      (access),
    .test_enable (test_mode),
    .gated_clk   (ram_clk)
  );

  // MACRO
  fakeram_256x64 u_ram (
    .clk     (ram_clk),
    .ce_in   (access),
    .we_in   (write),
    .addr_in (address),
    .wd_in   (write_data),
    .rd_out  (read_data)
  );

endmodule
