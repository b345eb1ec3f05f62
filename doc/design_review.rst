Design review
=============

The plan was reviewed by working concrete cases through it step by step:
area and pin counts against the floorplan, timing budgets across boundaries
and corners, the clock and power plans, and the design's own hazards. Each
fault was reported with the case that shows it, and the plan or the
specification was then fixed without easing any requirement. This table keeps
the result. Cases S1 to S5 were found later on the fixed plan. The last
column names the bench run or flow step that covers each case.

.. list-table::
   :header-rows: 1
   :widths: 5 35 8 34 18

   * - id
     - failing case
     - severity
     - fix, or reason for none
     - covered by
   * - R1
     - The output stage advanced on a registered copy of ``out_ready``. With
       ready 1, 1, 0, 1, 1 each single-cycle stall lost one word and sent
       another twice, and no flag was set.
     - serious
     - A two-entry output stage whose valid and select flops use
       ``out_ready`` directly. The buffer pops on the registered copy.
     - bench run test=ready
   * - R2
     - Four channels end gates in consecutive cycles on a last shot. Updates
       started two cycles apart reloaded the result chains while six of the
       previous gate's eight words were still in them. Words were overwritten
       under wrong tags and ``overflow`` stayed clear.
     - serious
     - An update starts only when both chains are empty, at least
       ``max(P, 4)`` cycles after the previous last-shot update. The
       specification bounds the start of the fourth update below the time
       any channel needs to end another gate.
     - bench run test=gates
   * - R3
     - The sample enable also froze the bank datapath and the result chains.
       At 93% valid about one update in eight wrote a stale sum, chain shifts
       were skipped or repeated, and with ``in_valid`` low after a shot the
       last gate never came out.
     - serious
     - The enable qualifies only S0 to S4 and the taps. The bank datapath and
       the chains follow the sequencer's commands with valid bits of their
       own.
     - bench runs test=gaps (seeds 6 and 7), bench run test=workload
   * - R4
     - A status clear raced the snapshot. A saturation 5 ns before
       ``ring_upd`` missed the loaded status and was erased by the clear in
       the same update, so the host never saw it.
     - serious
     - Flags clear by mask, one bit per flag, so the host clears only what it
       has read. An event in the same cycle as its clear wins.
     - bench run test=saturate
   * - R5
     - A shot cut short after gate 61 of 64 left gates 62 and 63 unwritten.
       The next shot added whatever the bank held, stale or unknown, and no
       flag was set.
     - serious
     - A written bit per ``{channel, gate}``, cleared at the first shot of an
       integration. An unwritten entry reads as zero, and a shot cut short
       sets ``cut_short``.
     - bench run test=burst (short first shot), bench runs test=reset (core reset mid-integration)
   * - R6
     - With Gray pointers of ``$clog2(depth)`` bits, four pushes without a
       pop made the write pointer equal the read pointer. The FIFO looked
       empty and a fifth push overwrote slot 0.
     - serious
     - Address of ``$clog2(depth)`` bits, Gray pointers one bit wider, count
       of ``$clog2(depth+1)`` bits. An update into a full FIFO is dropped and
       sets ``update_lost``.
     - bench run test=ring
   * - R7
     - The SRAM Liberty charges energy on every clock edge whether the bank
       is accessed or not. An ungated bank drew about 4.2 mW, and 16 banks
       about 67 mW, against a grid sized for 2.5 mW each.
     - serious
     - Each bank's clock is gated by its registered access enable. The straps
       are sized by our own static-drop run at 2.5 mW per macro.
     - own static-drop run and sign-off power and ir
   * - R8
     - Flat synthesis merged the ``LAGS`` copies of the S0 registers, which
       have equal inputs and clock. The long hop moved past S0, each sample
       bit drove 256 loads, and one enable flop drove 6,144 enables along the
       whole block.
     - serious
     - Synthesis keeps every register as written. The flop-count check
       requires ``LAGS`` copies of each S0 register and of the enable.
     - synthesis flop-count check
   * - R9
     - At ``LAGS = 16`` the SRAM row needed 16 x 16.72 + 8 x 14 + 44 =
       423.5 um in a 422 um core, and 471 um against about 447 um at
       ``LAGS = 18``. Odd ``LAGS`` left a bank without a partner and its
       word undefined.
     - serious
     - The channel width is derived from the outline and must be at least
       11 um. ``LAGS`` goes up only if that check passes. At odd
       ``LAGS`` the last bank is unpaired and the high half of its word is
       zero.
     - floorplan check in the flow
   * - R10
     - ``LAGS`` chosen on the synthesized cell count lands near 92,000 placed
       cells once about 5,900 SRAM hold buffers, 4,000 scan hold buffers and
       800 tree cells are added.
     - minor
     - ``LAGS`` is set from the synthesized count plus these additions and
       checked again after the first placement and route.
     - sizing record in runs/
   * - R11
     - 93% valid on the 667 ps clock gives 1,394 MS/s, 0.4% under
       4 x 350 MS/s, so a bar of 1,400 MS/s fails by construction.
     - minor
     - The bar is 0.93 / 0.667 ns = 1,394 MS/s, which is the requirement's
       1.4 GS/s at 93% valid.
     - workload FIGURE msps
   * - S1
     - Channel 3 ends gate 63 of a last shot behind three other last-shot
       updates. Its next shot start, four cycles later, opens a new
       integration and clears its written bits before the update runs. The
       update then takes the stored word as zero and sends the last shot
       alone, with no flag.
     - serious
     - The written bit is read and set in sample order when the gate end is
       queued, and the queue entry carries the value read. The update uses
       that value, not the live bit.
     - bench run test=gates
   * - S2
     - ``ring_rst_n`` falls alone just before a ``clk`` edge. Its copy in the
       core clears only some bits of the FIFO's read pointer on that edge
       (Gray 111 becomes 110), the FIFO looks non-empty, and the running
       sequencer can load an old word. Timing analysis and zero-delay
       simulation both miss it.
     - serious
     - Each reset reaches the other domain through synchronizer flops
       without an asynchronous clear, so it acts on that domain's clock edge.
       A hold/clear handshake stops the crossing, and each side clears its
       pointers and toggles only after the other has stopped using it.
     - bench runs test=reset and test=reset_sweep, the crossing check of the sign-off command,
       and the structure of ``lca_ring`` (reset copies in synchronizers
       without asynchronous clear)
   * - S3
     - Every status read pushes a config word, but no rule said when a new
       setting takes effect. A shot count cut from 4,096 to 100 at shot 500
       ends the integration at neither count, and a word landing between two
       channels' shot starts gives them different gates.
     - serious
     - Settings change only while the sequencer is disabled. While it is
       enabled, other settings are rejected with ``config_error``, the same
       settings have no effect, and the same settings with ``clear`` restart
       every integration.
     - bench run test=ring
   * - S4
     - After a core reset alone the FIFO's write end stays held about two
       ring periods longer than the core. An update on the first ring edge
       after ``rst_n`` rises is taken by the ring port and then discarded,
       with no flag, and the core stays unconfigured.
     - serious
     - An update that arrives while the crossing is held is rejected and
       sets ``update_lost``, which lives in the ring domain and is not
       cleared by the crossing reset.
     - bench runs test=reset
   * - S5
     - Four channels end gates of a last shot in consecutive cycles at gate
       length 32, and 32 words enter back to back toward the 8-word buffer
       and the two-word stage. The specification said only that the bank
       update never waits, and the integration notes asked the estimator to
       hold ``out_ready`` high while gate ends cluster, which no estimator
       can build to. The bench lost words with ``out_ready`` high in 92% of
       cycles at random.
     - serious for integration
     - The specification states the estimator's obligation, at most 6
       cycles with ``out_ready`` low in every unbroken run of ``out_valid``,
       with the outcome beyond it, and gives the output timing from which a
       bench predicts each dropped word. The plan derives the limit. The RTL
       is unchanged. The clearing of a dropped word's bank entry is not
       visible at the ports, since a new integration never reads an old
       entry, so the bench checks only that the next integration's sums are
       fresh.
     - bench run test=drain, at the limit and one low cycle beyond

Two points that the plan had left open are now settled in the
specification. A phasor written in the same cycle as its channel's shot start
applies to that shot. Each reset lasts at least 4 ring periods, so that both
ends of every crossing are reset, and bench runs test=reset cover it at that
length, alone and together.
