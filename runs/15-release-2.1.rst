Run 15: release 2.1, register clock gating at 625 ps
=====================================================

The build of release 2.1 (``doc/plan.rst``, Release 2.1: power) in
``build/lca_1600_lp`` at 8 threads: release 2.0's sources with
``lp/clock_gating.patch`` applied after them, release 2.0's rows, sites and
240 pin shapes, and the flow scripts of release 2.0 with the settings of
``flow/lp_1600.tcl``. A first pass of an early draft of the patch went
through the flow before the plan was committed, to see that gated groups
pass synthesis and the tree builder; its figures are the first rows below.
From synthesis to the final layout takes about 2.5 minutes.

Synthesis gives 51,868 cells (release 2.0: 71,633) and 18,939 um2
(20,718), with the same 15,776 registers: the feedback multiplexers of
about 13,300 flops are gone, and 534 register clock gates (``lca_icg``) sit
beside the 15 banks' gates.

Attempts
--------

Each row is a build that decided something. Slack is the flow's own at SS
for setup and FF for hold, on the stage's parasitics. Power is sign-off's
``power_mw`` on the workload at TT with the banks at 2.5 mW and their
Liberty power (release 2.0: 99.6 mW).

.. list-table::
   :header-rows: 1
   :widths: 22 40 38

   * - build
     - what was tried
     - what it showed
   * - A, early patch
     - 450 gates of up to 96 flops, ICGx1 as synthesized, the gated nets
       left to the tree builder
     - The builder leaves a net behind a gate as it stands: edges of 919 ps
       behind the gates, and a 20-level tree built to wait for them.
   * - B
     - The same, with every gated net named to the tree builder
     - 1,301 tree buffers, 452 of them BUFx16f as the roots of small gated
       nets. Dropped for power.
   * - C
     - Gates sized by their loads in the tree step (ICGx2, x4, x5), no
       buffer behind them
     - 315 tree buffers, setup +10.0 ps routed; 71.9 mW. The clock check
       failed: 4,125 clock pins over 60 ps at TT, up to 107.8 ps behind
       gates of 47 and 96 flops.
   * - D, patch as committed
     - At most 36 flops a gate (534 gates), sized ICGx4 to 12 flops, x5 to
       24, x8DC above, still in the tree step
     - Global route left one gcell edge one track over its adjusted
       capacity at the top of a bank column.
   * - E
     - Sizes set before global placement, so that the placer sees them
     - Five gcell edges one track over, at the tops of the bank columns.
       The router counted free tracks on every one of them, and more rounds
       (100 in place of 50) changed nothing.
   * - F
     - Placement density 0.64 in place of the grade's 0.70, since the
       gated netlist has a tenth less cell area
     - Routes clean, setup +13.0 ps routed, 72.6 mW. The clock check failed
       on 19 pins at 61.7 ps, all behind ICGx5 gates of 24 flops.
   * - G
     - Gated branches built first from BUFx4f and BUFx6f, then the
       register tree over them
     - 3,587 buffers behind the gates. Dropped for power.
   * - H
     - Gates of more than 16 flops take ICGx8DC
     - Clock check passed at 50.4 ps, 74.4 mW. Sign-off failed electrical:
       22 pins of the ``scan_en`` tree at up to 339 ps at SS against 320.
   * - I, the release
     - The ECO sizes up drivers of the ``scan_en`` and ``test_mode`` trees
       whose loads see more than 290 ps, with the case analysis lifted
     - Two inverters went from INVx1 to INVx2. Sign-off below.

The ``scan_en`` tree carries a constant under the case analysis of both
modes, so the flow's timing saw no edge on it at all: with the case
analysis lifted, the flow's extraction read 336.8 ps at the loads of
``rebuffer611`` where sign-off read 336.4 ps. The tree is held as placed
after placement, and later repairs had hung six more inverters on that
INVx1. Releases 1.0 to 2.0 set no aim, and the check changes nothing there.

Stages of the release
---------------------

=================================  ============  =============  ===============================
stage                              setup at SS   hold at FF     cells added
=================================  ============  =============  ===============================
placement, before repair           -10.7 ps
placement, after repair            +6.5 ps                      59% utilization
tree, after repair                 +12.9 ps      +1.7 ps        1,491 (267 tree buffers)
global route                       +3.3 ps       +1.3 ps        no repair, no overflow
routed, extracted                  +13.3 ps      -0.7 ps        0 router violations
ECO                                +5.7 ps       +8.2 ps        1,682 (hold buffers, 2 resized)
=================================  ============  =============  ===============================

The tree has six levels under the trunk and 267 buffers (144 BUFx12f, 102
BUFx6f), against release 2.0's 429 (414 BUFx12f). Of the 534 gates, 446 are
ICGx8DC and 88 ICGx5, all LVT, and the banks' 15 gates stay ICGx8DC in
RVT. The placer puts each gate beside its flops. The picture matches
release 2.0's arrangement, with the same bank row and slice columns.

Sign-off
--------

The whole run on build I (final DEF of run 15) passed:

.. code-block:: none

   PASS  electrical   13 of 13 items passed, 186 s
   PASS  slack        42 of 42 items passed, 199 s
   PASS  clocks       16 of 16 items passed, 946 s
   PASS  power        4 of 4 items passed, 1102 s
   figures: bench_msps=1488 bench_cycles=25935 synth_cells=51853 die_area_um2=35405 core_area_um2=35405 cell_area_um2=10470 wire_length_um=3.3076e+05 power_mw=74.424 period_ns=0.625 setup_slack_ns=0.006437 hold_slack_ns=0.007916 timed_endpoints=66602 exceptions=14 excepted_endpoints=1038 max_delays_ns=5.625
   SIGNOFF PASS lca_1600_lp: 29 passed; not applicable: antenna, rebuilt, levels, faults, record

It ran with ``--record`` and wrote the 15 figures that later runs compare
with. ``make lp-check`` then passed every own check on the layout, and
``make lp-handoff RUN=15`` timed the views within 1.0 ps of sign-off.

Before and after
----------------

Release 2.0's figures are those of run 13, release 2.1's those of this run.
Power is sign-off's, split by ``scripts/register_power.py`` and by cell kind
from the two runs' ``power/instances.tsv``.

===========================================  ======================  ======================
figure                                       release 2.0             release 2.1
===========================================  ======================  ======================
``power_mw`` (banks at 2.5 mW + Liberty)     99.57                   74.42
sign-off's groups: sequential                33.08 mW                14.77 mW
clock                                        12.77 mW                8.70 mW
combinational                                12.59 mW                9.83 mW
macro (banks)                                41.13 mW                41.13 mW
internal / switching / leakage               41.82 / 18.24 / 2.01    22.03 / 12.88 / 2.01
by cell kind: flops                          33.08 mW                14.77 mW
clock tree buffers                           12.75 mW, 471 cells     6.39 mW, 305 cells
register clock gates                         none                    2.28 mW, 534 gates
logic                                        12.59 mW                9.83 mW
banks' gates and Liberty power               3.65 mW                 3.65 mW
leakage (in the figures above)               2.01 mW                 2.01 mW
setup at SS / TT / FF                        +14.7 / +96.2 / +136.2  +6.4 / +92.4 / +135.4
hold at SS / FF                              +18.7 / +2.6 ps         +23.9 / +7.9 ps
minimum period at SS                         603.8 ps                607.7 ps
placed cells                                 75,907                  57,519
cell area                                    12,011 um2              10,470 um2
utilization (sign-off / own check)           64.0% / 63.7%           59.7% / 59.3%
SLVT share                                   6.85%                   7.49%
static drop, sign-off                        0.63%                   0.49%
static drop, own (VDD / VSS)                 0.70% / 0.71%           0.57% / 0.67%
worst clock-pin slew at TT                   27.4 ps                 50.4 ps
per-slice worst enable / sample              +155.3 / +111.6 ps      +199.6 / +158.3 ps
per-slice worst gate enable                  none                    +161.2 ps
chains                                       15 x 986, 1 x 982       15 x 986, 1 x 982
===========================================  ======================  ======================

Release 2.0's own drop is that of the fixed check (run 14). The flops' power
fell by 18.3 mW, the tree's by 6.4 mW and the logic's by 2.8 mW, and the
gates cost 2.3 mW. By register group:

======================================  ======  ========  ======  ========
register group                           flops    2.0 mW   flops    2.1 mW
======================================  ======  ========  ======  ========
``slice.acc_low``                         1392      2.77    1392      0.97
``slice.acc_high``                        1392      2.56    1392      0.79
``slice.pending_high``                    1392      2.47    1392      0.38
``slice.pending_low``                     1392      2.47    1392      0.40
slice.stage control and s0 capture         839      2.41     839      2.43
``u_ofifo.storage``                       1128      2.06    1128      0.03
``slice.gen_taps.taps``                    896      1.78     896      0.65
``slice.read_word``                        928      1.75     928      0.04
``slice.sum_word``                         928      1.68     928      0.07
u_input other                              615      1.58     615      1.61
``slice.s3_product``                       493      1.39     493      1.10
``slice.add``                              696      1.27     696      0.04
``slice.s2_tap_q_high``                    348      1.00     348      0.74
``slice.s2_tap_q_low``                     348      0.99     348      0.74
``slice.s2_tap_i_low``                     348      0.98     348      0.76
``slice.s2_tap_i_high``                    348      0.97     348      0.73
``slice.s1_sample``                        240      0.95     240      0.84
``slice.s1_tap``                           224      0.94     224      0.73
u_seq other                                316      0.63     316      0.62
``u_ofifo.stage_word``                     282      0.52     282      0.02
``u_seq.written``                          256      0.49     256      0.00
``slice.s4_product``                       145      0.42     145      0.41
u_ring other                               531      0.34     531      0.34
``slice.mem_address``                      120      0.23     120      0.00
======================================  ======  ========  ======  ========

A group that loads rarely keeps almost nothing (``u_ofifo.storage``,
``read_word``, ``add``: 2 to 5% of their power), and the accumulators and
taps, which load for one channel in four, keep 30 to 37%. The product stages
load on 62% of cycles and keep about three quarters. The stage control, the
``s0`` capture registers and ``u_input`` have no enable and did not change.

Not done or not decided
-----------------------

- The power figure was judged on the final layouts only, by sign-off's power
  check on builds C, F, H and I. At placement and global route we read the
  paths, the congestion report, the tree's cell counts and the picture, and
  no power figure.
- Release 2.1's RTL is not proved equal to release 2.0's. The equivalence
  tool ran with release 2.0's RTL as the reference and release 2.1's
  synthesized netlist, clock gates read as enables, both resets named for 4
  cycles and unset registers chosen after reset. It paired no register of
  the renamed arrays (7,080 without a partner) and ended undecided after
  2,400 s. The lockstep check (``make lp-lockstep``) compares every register
  of the two RTL copies at every edge of the workload, gates, reset and drain
  tests, and passes. The final netlist is proved equal to release 2.1's RTL.
- Three mutants survive (``tb/pending``).
- The DRC deck ran on 78 of the die's 387 windows, as in every run.
