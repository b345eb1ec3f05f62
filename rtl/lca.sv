// Lag-domain correlation accumulator top level.
module lca #(
  parameter int LAGS = 15
) (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         in_valid,
  input  logic [1:0]   in_channel,
  input  logic         in_shot_start,
  input  logic [11:0]  in_i,
  input  logic [11:0]  in_q,
  input  logic         ph_valid,
  input  logic [1:0]   ph_channel,
  input  logic [11:0]  ph_i,
  input  logic [11:0]  ph_q,
  output logic         out_valid,
  input  logic         out_ready,
  output logic [127:0] out_data,
  output logic [1:0]   out_channel,
  output logic [5:0]   out_gate,
  output logic [4:0]   out_lag,
  input  logic         ring_clk,
  input  logic         ring_rst_n,
  input  logic         ring_in,
  input  logic         ring_en,
  input  logic         ring_upd,
  output logic         ring_out,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic         scan_en,
  /* verilator lint_on UNUSEDSIGNAL */
  input  logic         test_mode,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [15:0]  scan_in,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic [15:0]  scan_out
);

  // Scan chains are stitched in the layout, so the RTL only holds the ports.
  assign scan_out = '0;

  // CORE RESET
  // The synchronizer releases one cycle after e0. Two register stages follow it, the second
  // with one copy per slice and one for the centre, so the port registers leave reset in
  // time to take a transfer at e0 + 4.
  logic            rst_n_sync;
  logic            rst_stage;
  logic            rst_centre;
  logic [LAGS-1:0] rst_slice;

  lca_rst_sync u_rst_sync (
    .clk       (clk),
    .rst_n_in  (rst_n),
    .test_mode (test_mode),
    .rst_n_out (rst_n_sync)
  );

  always_ff @(posedge clk) begin
    rst_stage <= !rst_n_sync;
    rst_centre <= rst_stage;
    for (int k = 0; k < LAGS; k++) begin
      rst_slice[k] <= rst_stage;
    end
  end

  // INPUT AND SEQUENCER
  logic       sample_valid;
  logic [1:0] sample_channel;
  logic       sample_shot_start;
  logic [4:0] shift;
  logic       flag_adv;
  logic [1:0] flag_channel;
  logic       flag_shot_start;
  logic       flag_in_gate;
  logic       flag_gate_first;
  logic       flag_gate_last;

  logic        bc_adv;
  logic [1:0]  bc_channel;
  logic [15:0] bc_sample;
  logic        bc_shot_start;
  logic        bc_in_gate;
  logic        bc_gate_first;
  logic        bc_gate_last;

  logic       upd_valid;
  logic [1:0] upd_channel;
  logic [5:0] upd_gate;
  logic       upd_written;
  logic       upd_last;

  logic            cfg_valid;
  logic [43:0]     cfg_word;
  logic [LAGS+2:0] cfg_clear;
  logic [LAGS+2:0] core_flags;
  logic [LAGS-1:0] sat_event;
  logic            overflow;

  lca_input u_input (
    .clk               (clk),
    .rst               (rst_centre),
    .in_valid          (in_valid),
    .in_channel        (in_channel),
    .in_shot_start     (in_shot_start),
    .in_i              (in_i),
    .in_q              (in_q),
    .ph_valid          (ph_valid),
    .ph_channel        (ph_channel),
    .ph_i              (ph_i),
    .ph_q              (ph_q),
    .sample_valid      (sample_valid),
    .sample_channel    (sample_channel),
    .sample_shot_start (sample_shot_start),
    .shift             (shift),
    .flag_adv          (flag_adv),
    .flag_channel      (flag_channel),
    .flag_shot_start   (flag_shot_start),
    .flag_in_gate      (flag_in_gate),
    .flag_gate_first   (flag_gate_first),
    .flag_gate_last    (flag_gate_last),
    .bc_adv            (bc_adv),
    .bc_channel        (bc_channel),
    .bc_sample         (bc_sample),
    .bc_shot_start     (bc_shot_start),
    .bc_in_gate        (bc_in_gate),
    .bc_gate_first     (bc_gate_first),
    .bc_gate_last      (bc_gate_last)
  );

  lca_seq #(
    .LAGS (LAGS)
  ) u_seq (
    .clk               (clk),
    .rst               (rst_centre),
    .sample_valid      (sample_valid),
    .sample_channel    (sample_channel),
    .sample_shot_start (sample_shot_start),
    .shift             (shift),
    .flag_adv          (flag_adv),
    .flag_channel      (flag_channel),
    .flag_shot_start   (flag_shot_start),
    .flag_in_gate      (flag_in_gate),
    .flag_gate_first   (flag_gate_first),
    .flag_gate_last    (flag_gate_last),
    .upd_valid         (upd_valid),
    .upd_channel       (upd_channel),
    .upd_gate          (upd_gate),
    .upd_written       (upd_written),
    .upd_last          (upd_last),
    .cfg_valid         (cfg_valid),
    .cfg_word          (cfg_word),
    .cfg_clear         (cfg_clear),
    .sat_event         (sat_event),
    .overflow_event    (overflow),
    .core_flags        (core_flags)
  );

  // SLICES
  // The slice beside the centre tags the results, and the last slice drives its tap output to
  // zero. A sum register takes the one a pair farther from the centre on its side.
  localparam int PAIRS = (LAGS + 1) / 2;
  localparam int CENTRE = 2 * (PAIRS / 2);  // first slice east of the centre

  logic [63:0]        tap [LAGS];
  logic [LAGS-1:0]    res_valid;
  logic [64*LAGS-1:0] res_data;
  /* verilator lint_off UNUSEDSIGNAL */
  logic [1:0]         res_channel [LAGS];
  logic [5:0]         res_gate [LAGS];
  /* verilator lint_on UNUSEDSIGNAL */

  for (genvar k = 0; k < LAGS; k++) begin : gen_slice
    logic [63:0] tap_in;
    logic [63:0] chain_in;

    if (k == 0) begin : gen_first
      assign tap_in = '0;
    end else begin : gen_next
      assign tap_in = tap[k-1];
    end

    if (k < CENTRE && k >= 2) begin : gen_west
      assign chain_in = res_data[64*(k-2) +: 64];
    end else if (k >= CENTRE && k + 2 < LAGS) begin : gen_east
      assign chain_in = res_data[64*(k+2) +: 64];
    end else begin : gen_end
      assign chain_in = '0;
    end

    lca_slice #(
      .LAG  (k),
      .LAGS (LAGS)
    ) u_slice (
      .clk           (clk),
      .rst           (rst_slice[k]),
      .test_mode     (test_mode),
      .bc_adv        (bc_adv),
      .bc_channel    (bc_channel),
      .bc_sample     (bc_sample),
      .bc_shot_start (bc_shot_start),
      .bc_in_gate    (bc_in_gate),
      .bc_gate_first (bc_gate_first),
      .bc_gate_last  (bc_gate_last),
      .tap_in        (tap_in),
      .tap_out       (tap[k]),
      .upd_valid     (upd_valid),
      .upd_channel   (upd_channel),
      .upd_gate      (upd_gate),
      .upd_written   (upd_written),
      .upd_last      (upd_last),
      .chain_in      (chain_in),
      .res_valid     (res_valid[k]),
      .res_data      (res_data[64*k +: 64]),
      .res_channel   (res_channel[k]),
      .res_gate      (res_gate[k]),
      .sat_event     (sat_event[k])
    );
  end

  // OUTPUT
  logic         push;
  logic [140:0] push_word;

  lca_collect #(
    .LAGS (LAGS)
  ) u_collect (
    .clk         (clk),
    .rst         (rst_centre),
    .res_valid   (res_valid),
    .res_data    (res_data),
    .res_channel (res_channel[CENTRE]),
    .res_gate    (res_gate[CENTRE]),
    .push        (push),
    .push_word   (push_word)
  );

  lca_ofifo u_ofifo (
    .clk         (clk),
    .rst         (rst_centre),
    .rst_n_async (rst_n_sync),
    .push        (push),
    .push_word   (push_word),
    .overflow    (overflow),
    .out_valid   (out_valid),
    .out_ready   (out_ready),
    .out_data    (out_data),
    .out_channel (out_channel),
    .out_gate    (out_gate),
    .out_lag     (out_lag)
  );

  // RING
  lca_ring #(
    .LAGS (LAGS)
  ) u_ring (
    .clk        (clk),
    .core_rst_n (rst_n_sync),
    .ring_clk   (ring_clk),
    .ring_rst_n (ring_rst_n),
    .test_mode  (test_mode),
    .ring_in    (ring_in),
    .ring_en    (ring_en),
    .ring_upd   (ring_upd),
    .ring_out   (ring_out),
    .cfg_valid  (cfg_valid),
    .cfg_word   (cfg_word),
    .cfg_clear  (cfg_clear),
    .core_flags (core_flags)
  );

endmodule
