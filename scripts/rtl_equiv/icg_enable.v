// Clock gate replaced by its clock enable for equivalence checking.
module lca_icg (
  input  clk,
  input  enable,
  input  test_enable,
  output gated_clk
);

  (* keep *) wire clock_enable = enable | test_enable;

  assign gated_clk = clk;

endmodule
