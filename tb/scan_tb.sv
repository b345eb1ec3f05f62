`timescale 1ns / 1ps

module scan_tb;

  localparam int CHAINS = 16;
  localparam int MAX_LENGTH = 1000;

  // PORTS
  logic clk = 0;
  logic ring_clk = 0;
  logic [CHAINS-1:0] scan_in = '0;
  logic [CHAINS-1:0] scan_out;
  logic out_valid;
  logic [127:0] out_data;
  logic [1:0] out_channel;
  logic [5:0] out_gate;
  logic [4:0] out_lag;
  logic ring_out;

  lca dut (
    .clk(clk),
    .rst_n(1'b1),
    .in_valid(1'b0),
    .in_channel(2'd0),
    .in_shot_start(1'b0),
    .in_i(12'd0),
    .in_q(12'd0),
    .ph_valid(1'b0),
    .ph_channel(2'd0),
    .ph_i(12'd0),
    .ph_q(12'd0),
    .out_valid(out_valid),
    .out_ready(1'b0),
    .out_data(out_data),
    .out_channel(out_channel),
    .out_gate(out_gate),
    .out_lag(out_lag),
    .ring_clk(ring_clk),
    .ring_rst_n(1'b1),
    .ring_in(1'b0),
    .ring_en(1'b0),
    .ring_upd(1'b0),
    .ring_out(ring_out),
    .scan_en(1'b1),
    .test_mode(1'b1),
    .scan_in(scan_in),
    .scan_out(scan_out)
  );

  // CLOCKS
  // One process drives both clocks, so that they are exactly in phase.
  always #5.0 begin
    clk = ~clk;
    ring_clk = clk;
  end

  // CHAINS
  int length [CHAINS];
  bit invert [CHAINS];
  int longest = 0;
  int errors = 0;

  initial begin
    for (int k = 0; k < CHAINS; k++) begin
      int value;
      if (!$value$plusargs($sformatf("chain_length_%0d=%%d", k), length[k])) begin
        $display("ERROR chain %0d has no length", k);
        errors++;
        length[k] = 0;
      end else if (length[k] < 1 || length[k] > MAX_LENGTH) begin
        $display("ERROR chain %0d has %0d flops", k, length[k]);
        errors++;
      end
      value = 0;
      void'($value$plusargs($sformatf("chain_invert_%0d=%%d", k), value));
      invert[k] = value != 0;
      if (length[k] > longest)
        longest = length[k];
    end
  end

  // PATTERN
  // Alternating bits fill every chain first, then a single one walks through each chain on
  // its own cycle, so that a chain of the wrong length misplaces it.
  int fill_cycles;
  int one_cycle [CHAINS];
  int total_cycles;

  function automatic bit pattern(int chain, int cycle);
    if (cycle < fill_cycles)
      return cycle % 2;
    return cycle == one_cycle[chain];
  endfunction

  // SHIFT AND COMPARE
  // Inputs change and outputs are sampled on the falling edge, half a period from the shift.
  int mismatches [CHAINS];
  int first_bad [CHAINS];
  int ones_seen [CHAINS];

  initial begin
    #1;
    fill_cycles = longest + 8;
    for (int k = 0; k < CHAINS; k++) begin
      one_cycle[k] = fill_cycles + 4 + 3 * k;
      mismatches[k] = 0;
      first_bad[k] = -1;
      ones_seen[k] = 0;
    end
    total_cycles = one_cycle[CHAINS-1] + longest + 8;

    for (int cycle = 0; cycle < total_cycles; cycle++) begin
      @(negedge clk);
      for (int k = 0; k < CHAINS; k++) begin
        if (length[k] > 0 && cycle >= length[k]) begin
          logic expected;
          expected = pattern(k, cycle - length[k]) ^ invert[k];
          if (scan_out[k] !== expected) begin
            mismatches[k]++;
            if (first_bad[k] < 0)
              first_bad[k] = cycle;
          end
          if (cycle - length[k] >= fill_cycles && scan_out[k] === !invert[k])
            ones_seen[k]++;
        end
        scan_in[k] = pattern(k, cycle);
      end
    end

    // REPORT
    for (int k = 0; k < CHAINS; k++) begin
      if (length[k] == 0)
        continue;
      if (mismatches[k] != 0 || ones_seen[k] != 1) begin
        errors++;
        $display("ERROR chain %0d of %0d flops: %0d wrong bits from cycle %0d, the walking one seen %0d times",
                 k, length[k], mismatches[k], first_bad[k], ones_seen[k]);
      end else begin
        $display("chain %0d: %0d flops, %0d cycles compared", k, length[k], total_cycles - length[k]);
      end
    end
    if (errors == 0) begin
      $display("SCAN PASS");
    end else begin
      $error("SCAN FAIL: %0d chains wrong", errors);
    end
    $finish;
  end

endmodule
