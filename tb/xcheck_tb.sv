`timescale 1ns / 1ps

module xcheck_tb;

  // PORTS
  logic clk = 0;
  logic rst_n;
  logic in_valid = 0;
  logic [1:0] in_channel = 0;
  logic in_shot_start = 0;
  logic [11:0] in_i = 0;
  logic [11:0] in_q = 0;
  logic ph_valid = 0;
  logic [1:0] ph_channel = 0;
  logic [11:0] ph_i = 0;
  logic [11:0] ph_q = 0;
  logic out_valid;
  logic out_ready = 0;
  logic [127:0] out_data;
  logic [1:0] out_channel;
  logic [5:0] out_gate;
  logic [4:0] out_lag;
  logic ring_clk = 0;
  logic ring_rst_n;
  logic ring_in = 0;
  logic ring_en = 0;
  logic ring_upd = 0;
  logic ring_out;
  logic [15:0] scan_out;

  lca dut (
    .clk(clk),
    .rst_n(rst_n),
    .in_valid(in_valid),
    .in_channel(in_channel),
    .in_shot_start(in_shot_start),
    .in_i(in_i),
    .in_q(in_q),
    .ph_valid(ph_valid),
    .ph_channel(ph_channel),
    .ph_i(ph_i),
    .ph_q(ph_q),
    .out_valid(out_valid),
    .out_ready(out_ready),
    .out_data(out_data),
    .out_channel(out_channel),
    .out_gate(out_gate),
    .out_lag(out_lag),
    .ring_clk(ring_clk),
    .ring_rst_n(ring_rst_n),
    .ring_in(ring_in),
    .ring_en(ring_en),
    .ring_upd(ring_upd),
    .ring_out(ring_out),
    .scan_en(1'b0),
    .test_mode(1'b0),
    .scan_in(16'h0000),
    .scan_out(scan_out)
  );

  // SETTINGS
  real reset_ns = 40.0;
  real run_us = 5.0;
  int errors = 0;
  longint checks = 0;
  longint valid_cycles = 0;
  longint ring_ones = 0;
  bit in_reset = 1;

  initial begin
    void'($value$plusargs("reset_ns=%f", reset_ns));
    void'($value$plusargs("run_us=%f", run_us));
  end

  // CLOCKS
  always #0.3335 clk = ~clk;

  // The ring clock is offset from the core clock, as the two are asynchronous.
  initial begin
    #3.1;
    forever #5.0 ring_clk = ~ring_clk;
  end

  // RESET
  // Both resets fall from unknown just after the start, so that their synchronizers see an edge.
  initial begin
    #0.1;
    rst_n = 0;
    ring_rst_n = 0;
    #(reset_ns);
    rst_n = 1;
    ring_rst_n = 1;
    in_reset = 0;
  end

  // CORE STIMULUS
  // Shot starts are rare enough that most shots reach their gate ends and send words.
  always @(negedge clk) begin
    in_valid <= $urandom_range(0, 1);
    in_channel <= $urandom_range(0, 3);
    in_shot_start <= $urandom_range(0, 255) == 0;
    in_i <= $urandom;
    in_q <= $urandom;
    ph_valid <= $urandom_range(0, 7) == 0;
    ph_channel <= $urandom_range(0, 3);
    ph_i <= $urandom;
    ph_q <= $urandom;
    out_ready <= $urandom_range(0, 3) != 0;
  end

  // RING STIMULUS
  // The host writes one configuration again and again, each time after a random pause, so
  // that every update also loads the status field that the next shift reads out. Settings
  // are two gates of 32 samples in one shot, enabled, with no offset and no shift.
  localparam int LAGS = 15;
  localparam int WIDTH = 48 + LAGS;
  localparam logic [WIDTH-1:0] CONFIG = WIDTH'({5'd0, 12'd0, 6'd1, 7'd31, 12'd0, 1'b0, 1'b1});

  initial begin
    @(posedge ring_rst_n);
    repeat (8)
      @(negedge ring_clk);
    forever begin
      repeat ($urandom_range(0, 40))
        @(negedge ring_clk);
      for (int k = 0; k < WIDTH; k++) begin
        ring_in <= CONFIG[k];
        ring_en <= 1;
        @(negedge ring_clk);
      end
      ring_en <= $urandom_range(0, 1);
      ring_in <= $urandom_range(0, 1);
      ring_upd <= 1;
      @(negedge ring_clk);
      ring_upd <= 0;
      ring_en <= 0;
    end
  end

  // CHECKS
  function automatic void fail(string reason);
    errors++;
    if (errors <= 20)
      $display("ERROR %0.3f ns: %s", $realtime, reason);
  endfunction

  always @(negedge clk) begin
    checks++;
    valid_cycles += out_valid === 1'b1;
    ring_ones += ring_out === 1'b1;
    if (in_reset && out_valid !== 1'b0)
      fail($sformatf("out_valid is %b during reset", out_valid));
    else if ($isunknown(out_valid))
      fail("out_valid is unknown");
    if (in_reset && ring_out !== 1'b0)
      fail($sformatf("ring_out is %b during reset", ring_out));
    else if ($isunknown(ring_out))
      fail("ring_out is unknown");
    if ($isunknown(scan_out))
      fail($sformatf("scan_out is %b", scan_out));
  end

  // END
  initial begin
    #(0.1 + reset_ns + run_us * 1000.0);
    $display("%0d cycles checked with a reset of %0.1f ns, out_valid high in %0d, ring_out high in %0d",
             checks, reset_ns, valid_cycles, ring_ones);
    if (errors == 0) begin
      $display("XCHECK PASS");
    end else begin
      $error("XCHECK FAIL: %0d errors", errors);
    end
    $finish;
  end

endmodule
