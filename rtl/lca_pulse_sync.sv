// Handshaked pulse crossing that stays busy in the source domain until the target has taken the pulse.
module lca_pulse_sync (
  input  logic source_clk,
  input  logic source_clear,
  input  logic source_pulse,   // only while source_busy is low
  output logic source_busy,
  input  logic target_clk,
  input  logic target_clear,
  output logic target_pulse
);

  logic request;
  logic acknowledge;
  logic acknowledge_seen;

  // SOURCE DOMAIN
  always_ff @(posedge source_clk) begin
    if (source_clear) begin
      request <= 1'b0;
    end else if (source_pulse) begin
      request <= ~request;
    end
  end

  lca_sync u_acknowledge_sync (
    .clk (source_clk),
    .d   (acknowledge),
    .q   (acknowledge_seen)
  );

  assign source_busy = request ^ acknowledge_seen;

  // TARGET DOMAIN
  lca_toggle_sync u_request_sync (
    .clk         (target_clk),
    .clear       (target_clear),
    .toggle      (request),
    .pulse       (target_pulse),
    .acknowledge (acknowledge)
  );

  // CHECKS
  always_ff @(posedge source_clk) begin
    if (source_pulse) begin
      pulse_while_idle: assert (!source_busy);
    end
  end

endmodule
