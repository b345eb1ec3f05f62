// Host ring register with the config FIFO toward the core and the status copy back from it.
module lca_ring #(
  parameter int LAGS = 16
) (
  input  logic            clk,
  input  logic            core_rst_n,
  input  logic            ring_clk,
  input  logic            ring_rst_n,
  input  logic            test_mode,
  input  logic            ring_in,
  input  logic            ring_en,
  input  logic            ring_upd,
  output logic            ring_out,
  output logic            cfg_valid,
  output logic [43:0]     cfg_word,
  output logic [LAGS+2:0] cfg_clear,
  input  logic [LAGS+2:0] core_flags
);

  localparam int WIDTH = 48 + LAGS;
  localparam int STATUS_WIDTH = LAGS + 3;
  localparam int CONFIG_WIDTH = 44;
  localparam int FIFO_DEPTH = 4;

  // The top mask bit clears update_lost here, so the core gets the rest
  localparam int WORD_WIDTH = WIDTH - 1;

  // RING DOMAIN SIGNALS
  logic                    ring_reset_n;
  logic                    ring_reset;
  logic                    core_reset_ring_n;
  logic                    core_reset_ring;
  logic                    ring_reset_echo_n;
  logic                    ring_reset_echo;
  logic                    ring_stop;
  logic                    core_stop_seen;
  logic                    ring_clear;
  logic                    ring_run;
  logic [WIDTH-1:0]        ring_register;
  logic                    update_lost;
  logic [STATUS_WIDTH-1:0] status_copy;
  logic                    status_arrived;
  logic                    config_full;
  logic                    config_push;
  logic                    update_rejected;

  // CORE DOMAIN SIGNALS
  logic                    core_reset_local_n;
  logic                    core_reset;
  logic                    ring_reset_core_n;
  logic                    ring_reset_core;
  logic                    core_reset_echo_n;
  logic                    core_reset_echo;
  logic                    core_stop;
  logic                    ring_stop_seen;
  logic                    core_clear;
  logic                    core_run;
  logic [STATUS_WIDTH-1:0] status_hold;
  logic                    status_busy;
  logic                    status_send;
  logic                    config_empty;
  logic                    config_pop;
  logic [WORD_WIDTH-1:0]   config_head;

  // RESETS AND CROSSING HOLD
  // A reset of either side stops both ends of every crossing. Each side clears
  // its own pointers and handshake synchronously, and only while it sees both
  // sides stopped, so that no flop of a running domain changes under a reset
  // of the other one. Every echo is a synchronized copy of a synchronizer
  // output, which keeps each crossing a single flop at its source.
  lca_rst_sync u_ring_reset (
    .clk       (ring_clk),
    .rst_n_in  (ring_rst_n),
    .test_mode (test_mode),
    .rst_n_out (ring_reset_n)
  );

  lca_sync u_core_reset_to_ring (
    .clk (ring_clk),
    .d   (core_rst_n),
    .q   (core_reset_ring_n)
  );

  lca_sync u_ring_reset_echo (
    .clk (ring_clk),
    .d   (ring_reset_core_n),
    .q   (ring_reset_echo_n)
  );

  lca_sync u_core_reset_local (
    .clk (clk),
    .d   (core_rst_n),
    .q   (core_reset_local_n)
  );

  lca_sync u_ring_reset_to_core (
    .clk (clk),
    .d   (ring_reset_n),
    .q   (ring_reset_core_n)
  );

  lca_sync u_core_reset_echo (
    .clk (clk),
    .d   (core_reset_ring_n),
    .q   (core_reset_echo_n)
  );

  assign ring_reset = ~ring_reset_n;
  assign core_reset_ring = ~core_reset_ring_n;
  assign ring_reset_echo = ~ring_reset_echo_n;
  assign ring_stop = ring_reset | core_reset_ring;
  assign core_stop_seen = core_reset_ring | ring_reset_echo;
  assign ring_clear = ring_stop & core_stop_seen;
  assign ring_run = ~ring_stop & ~core_stop_seen;

  assign core_reset = ~core_reset_local_n;
  assign ring_reset_core = ~ring_reset_core_n;
  assign core_reset_echo = ~core_reset_echo_n;
  assign core_stop = core_reset | ring_reset_core;
  assign ring_stop_seen = ring_reset_core | core_reset_echo;
  assign core_clear = core_stop & ring_stop_seen;
  assign core_run = ~core_stop & ~ring_stop_seen;

  // RING REGISTER
  always_ff @(posedge ring_clk) begin
    if (ring_reset) begin
      ring_register <= '0;
    end else if (ring_upd) begin
      ring_register[WIDTH-1:CONFIG_WIDTH] <= {update_lost, status_copy};
    end else if (ring_en) begin
      ring_register <= {ring_in, ring_register[WIDTH-1:1]};
    end
  end

  assign ring_out = ring_register[0] & ring_reset_n;

  // UPDATE
  assign config_push = ring_upd & ring_run & ~config_full;
  assign update_rejected = ring_upd & ~ring_reset & ~config_push;

  always_ff @(posedge ring_clk) begin
    if (ring_reset) begin
      update_lost <= 1'b0;
    end else if (update_rejected) begin
      update_lost <= 1'b1;
    end else if (ring_upd & ring_register[WIDTH-1]) begin
      update_lost <= 1'b0;
    end
  end

  // CONFIG FIFO
  lca_gray_fifo #(
    .WIDTH (WORD_WIDTH),
    .DEPTH (FIFO_DEPTH)
  ) u_config_fifo (
    .write_clk    (ring_clk),
    .write_clear  (ring_clear),
    .write_enable (config_push),
    .write_data   (ring_register[WORD_WIDTH-1:0]),
    .write_full   (config_full),
    .read_clk     (clk),
    .read_clear   (core_clear),
    .read_enable  (config_pop),
    .read_empty   (config_empty),
    .read_data    (config_head)
  );

  assign config_pop = core_run & ~config_empty;

  always_ff @(posedge clk) begin
    cfg_valid <= config_pop;
  end

  always_ff @(posedge clk) begin
    if (config_pop) begin
      cfg_word <= config_head[CONFIG_WIDTH-1:0];
      cfg_clear <= config_head[WORD_WIDTH-1:CONFIG_WIDTH];
    end
  end

  // STATUS HANDSHAKE
  // The hold register clears with the crossing, while the core's flags are
  // also zero in a core reset, so a late request never meets a changing hold.
  assign status_send = core_run & ~status_busy;

  always_ff @(posedge clk) begin
    if (core_clear) begin
      status_hold <= '0;
    end else if (status_send) begin
      status_hold <= core_flags;
    end
  end

  lca_pulse_sync u_status_sync (
    .source_clk   (clk),
    .source_clear (core_clear),
    .source_pulse (status_send),
    .source_busy  (status_busy),
    .target_clk   (ring_clk),
    .target_clear (ring_clear),
    .target_pulse (status_arrived)
  );

  always_ff @(posedge ring_clk) begin
    if (ring_reset) begin
      status_copy <= '0;
    end else if (status_arrived) begin
      status_copy <= status_hold;
    end
  end

endmodule
