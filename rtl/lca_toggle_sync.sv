// Toggle synchronizer that turns each change of a remote toggle into one local pulse.
module lca_toggle_sync (
  input  logic clk,
  input  logic clear,
  input  logic toggle,       // from the other clock domain
  output logic pulse,
  output logic acknowledge   // the last toggle value taken, a flop for the way back
);

  logic toggle_seen;
  logic toggle_taken;

  lca_sync u_sync (
    .clk (clk),
    .d   (toggle),
    .q   (toggle_seen)
  );

  always_ff @(posedge clk) begin
    if (clear) begin
      toggle_taken <= 1'b0;
    end else begin
      toggle_taken <= toggle_seen;
    end
  end

  assign pulse = (toggle_seen ^ toggle_taken) & ~clear;
  assign acknowledge = toggle_taken;

endmodule
