# Adour-LCA

Adour-LCA is the lag-domain correlation accumulator of a four-beam coherent
wind lidar. It takes interleaved complex samples of four channels at up to one
per cycle of its core clock, removes each shot's outgoing-pulse phase, forms
the product of every sample with the conjugates of the previous samples of its
channel, sums them over range gates in registers and over shots in one SRAM
bank per lag, and sends the sums of the last shot of each integration to the
spectral estimator. A register ring on its own 100 MHz clock sets the
sequencer and reads the status. It is one flat ASAP7 block in a strip, with
`LAGS` = 15 lags and 15 `fakeram_256x64` banks. Releases 1.0 and 1.1 run at
1.5 GHz in a 5:1 strip, release 2.0 is the same block at 1.6 GHz, release 2.1
is release 2.0 with its register groups clocked through gates, at three
quarters of its power, release 3.0 is release 2.1 in a strip 15% lower,
with spare cells for metal-only fixes, release 3.1 is release 3.0 with
a symmetric clamp of the corrected sample, made in the metal layers alone,
and release 3.2 is release 3.1 with `out_valid` and `ring_out` changing only
at clock edges, also made in the metal layers alone.

![Final layout of release 3.0: banks along the south edge, the centre column between banks 7 and 8, the clock trunk from the west edge](doc/layout_compact.png)

The picture is generated. `make compact-final` draws it with
`flow/picture.tcl` into `build/lca_compact/final.png`, and
`doc/layout_compact.png` is the one of release 3.0 from run 22
(`doc/layout_lp.png` is release 2.1's, from run 15, `doc/layout_1600.png`
release 2.0's, from run 13, and `doc/layout.png` release 1.1's, from run
11). It shows the cells without fill, the banks, the signal pins (front end
north, output south, clocks, ring and scan west) and only the clock trunk
and the first branches of each clock tree.

## Release 3.2

Release 3.2 is commit 1c97fb3, release 3.1 with `out_valid` and `ring_out` changing only at
clock edges, also when a reset asserts (`doc/interface.rst`, Resets). Up to
release 3.1 each was forced low by a reset synchronizer's output, which its
reset port clears asynchronously, so `out_valid` fell as soon as `rst_n`
fell and `ring_out` as soon as `ring_rst_n` fell, between edges and inside
the setup window of a receiver that keeps running. Releases 1.0, 1.1, 2.0,
2.1, 3.0 and 3.1 keep that flaw. In release 3.2 `out_valid` is gated by
`rst_stage`, the first register on `clk` after the core reset synchronizer,
and `ring_out` is bit 0 of the ring register, which the ring reset clears at
a `ring_clk` edge. The change is a metal-only ECO on release 3.1's routed
database without spare cells: `make compact-edge` reads release 3.1's final
layout, finds both output gates by query and checks their form, moves the
input of the inverter ahead of the `out_valid` gate onto `rst_stage`'s
output and the reset input of the `ring_out` gate onto bit 0's net, and
routes the four changed nets again on M2 to M5, with every cell in its
place. Release 3.1's RTL and scripts stay unchanged, and make still rebuilds
its database (final DEF md5 f345c38a). The RTL and bench changes are
`eco/edge_outputs.patch` and `eco/edge_outputs_bench.patch`, applied to a
copy of release 3.1's sources. The plan is `doc/plan.rst`, Release 3.2, and
what changes for the chip is in `doc/integration.rst`, Release 3.2.
Run 27 records the ECO stage, its sign-off (`signoff run
signoff/lca_compact_edge.toml -j 8 --record`: `SIGNOFF PASS
lca_compact-edge`, 29 passed), the own checks, the hand-off views and the
table of release 3.1 against release 3.2. Run 28, `make signoff
RELEASES=3.2 SIGNOFF_FLAGS=--release` from a clean checkout of commit
1c97fb3, rebuilt all seven releases with the same final DEFs (release 3.2's
at md5 68d6088b) and gave `SIGNOFF PASS lca_compact-edge` (30 passed) with
the record matched and every own check passing.

| target | specification | measured in run 27 |
|---|---|---|
| function | `out_valid` and `ring_out` change only at a rising edge of their clock, also when a reset asserts; nothing else changed | the bench with the second patch passes all 12 runs; its four reset runs fail on release 3.1's RTL; the final netlist is equal to the patched RTL (sign-off's `equiv` and `rtl`, and the own run) |
| metal only | release 3.1's base layers; cells added, removed, moved, resized 0 | 0, 0, 0, 0 by sign-off's frozen check, base layers and clock tree unchanged; layers changed M1 to M6 and V1 to V5, V6 and up unchanged |
| nets | the 4 nets of the two moved pins | 4 rerouted by sign-off's count, none other; 8.6 um of wire less |
| core clock | 625 ps at SS, every limit of release 3.0 | setup +10.1 ps at SS (release 3.1 +10.4), on the same `out_ready` path; `clk` to `out_valid` at SS 646.1 ps, 30.8 ps more, within its budget |
| hold | met at SS and FF, both modes | +25.3 ps at SS, +7.5 ps at FF |
| power | at most 80 mW on the bench's workload at TT | 76.2 mW by sign-off |
| routing | clean | 0 router, 0 antenna and 0 wiring faults; sign-off's DRC 0 judged markers, LVS passed |
| broadcast per slice | non-negative setup slack at SS | worst enable +134.0 ps, sample +105.7 ps, slice gate enable +138.6 ps, outside the slices +128.7 ps |
| SLVT share | at most 28% | 8.08% |
| scan | 16 chains at release 3.1's lengths | 15 of 986 and one of 982, all 16 shift whole |
| static IR drop | 2% a rail | sign-off 0.51%; own run 0.57% VDD, 0.58% VSS |
| clock-pin slew | 60 ps at TT | 49.3 ps |
| mutants | 85% of 30, 70% of 20 in control | 29 of 30, 19 of 20; mutant 19 dies in the new gates case |

What stays open in release 3.2, with its reason:

- The old route of the core reset to the `out_valid` gate had a hop on M6,
  which goes with the change, so the chip remakes M6 and V5 as well as M1 to
  M5 and V1 to V4. Keeping M6 would need the new net to reuse that wire,
  which the ECO stage does not do.
- From power-up, `out_valid` is unknown until the first `clk` edge with
  `rst_n` low, and a word presented at that edge must not be taken; `ring_out`
  is unknown until the first `ring_clk` edge with `ring_rst_n` low. Up to
  release 3.1 both are low from power-up while their resets are low. The
  reset rule already asks for both clocks to run.
- Sign-off's DRC reads 69 of 344 windows; four lie over the ring gate's
  nets, and whether one covers the new wire along the north row could not be
  told (`runs/27-release-3.2-eco.rst`).
- The zero-delay simulations never take a reset one edge late, a case the
  interface allows and the checks accept.
- The production test patterns are the chip's, and must be re-simulated on
  release 3.2's netlist. Crosstalk was not timed.
- The open items of releases 3.1 and 3.0 below stand.

## Release 3.1

Release 3.1 is commit c2cab91, release 3.0 with one change of function: after
rounding, each of I and Q of the corrected sample is clamped to -127..127,
so the code -128 never leaves the input stage (`doc/interface.rst`, Sample
path) and a strong echo that clips on both sides leaves no mean offset in
the lag sums. The change is a metal-only ECO on release 3.0's routed
database with 22 of its spare cells: `make compact-metal` reads release
3.0's final layout, checks by query the form of bit 0's logic of each lane,
takes slice 8's and slice 9's spares off their ties, moves three pins of
each lane's AO332 onto the new nets, and routes the 24 changed and 22 new
nets again on M2 to M5, with every cell in its place. Release 3.0's RTL
and scripts stay unchanged, and make still rebuilds its database (final
DEF md5 47505042). The RTL and bench changes are `eco/symmetric_clamp.patch`
and `eco/symmetric_clamp_bench.patch`, applied to a copy of release 3.0's
sources. The plan is `doc/plan.rst`, Release 3.1, with its review in
`doc/design_review.rst`. Run 24 records the ECO stage's runs, its sign-off
(`signoff run signoff/lca_compact_eco.toml -j 8 --record`: `SIGNOFF PASS
lca_compact-eco`, 29 passed) and the own checks, and the layer-by-layer
comparison of the two GDS files. Run 25, `make signoff SIGNOFF_FLAGS=--release`
from a clean checkout of commit c2cab91, rebuilt all six releases with the
same final DEFs (release 3.1's at md5 f345c38a) and gave `SIGNOFF PASS` for
`lca`, `lca-eco`, `lca_1600` and `lca_1600_lp` with every own check
passing, and was stopped before releases 3.0 and 3.1. Run 26, `make signoff
RELEASES="3.0 3.1" SIGNOFF_FLAGS=--release` from a clean checkout of commit
ecbace1 (release 3.1 with one sign-off target a release), rebuilt the same
six DEFs and gave `SIGNOFF PASS lca_compact` and `SIGNOFF PASS
lca_compact-eco` with the record matched and every own check passing
(`runs/26-release-3.1.rst`, with the table of release 3.0 against release
3.1).

| target | specification | measured in run 24 |
|---|---|---|
| function | symmetric clamp after rounding, nothing else changed | the bench with the second patch passes all 12 runs, 56 new cases in the saturate run; it fails on release 3.0's RTL; release 3.1's input stage proved equal to release 3.0's at every register and output with each lane's -128 read as -127 |
| metal only | release 3.0's base layers; cells added, removed, moved, resized 0 | 0, 0, 0, 0 by sign-off's frozen check, base layers and clock tree unchanged; layers changed M1 to M5 and V1 to V4, every other GDS layer unchanged |
| nets | the 24 changed and 22 new nets of the plan | 46 rerouted by sign-off's count, none other; 682 um of wire added |
| core clock | 625 ps at SS, every limit of release 3.0 | setup +10.4 ps at SS (release 3.0 +11.0), on the same `out_ready` path |
| hold | met at SS and FF, both modes | +25.3 ps at SS, +7.4 ps at FF |
| changed paths | non-negative at SS | bit 0 of I +95.6 ps, of Q +75.3 ps, the stage's worst +63.2 ps (flow's extraction); with sign-off's extraction in run 26, bit 0 of I +107.8 ps and of Q +86.3 ps, every sample +80.2 ps |
| power | at most 80 mW on the bench's workload at TT | 76.2 mW by sign-off (release 3.0 76.0) |
| routing | clean | 0 router, 0 antenna and 0 wiring faults; sign-off's DRC 0 judged markers, LVS 0 of 62,742 nets open |
| broadcast per slice | non-negative setup slack at SS | worst enable +134.0 ps, sample +105.7 ps, slice gate enable +138.6 ps, outside the slices +128.7 ps |
| SLVT share | at most 28% | 8.08% |
| scan | 16 chains at release 3.0's lengths | 15 of 986 and one of 982, all 16 shift whole |
| static IR drop | 2% a rail | sign-off 0.46% VDD, 0.51% VSS; own run 0.57% VDD, 0.58% VSS |
| clock-pin slew | 60 ps at TT | 49.3 ps |
| equivalence | final netlist equal to the patched RTL | equal (sign-off's `equiv` and `rtl`, and the own run) |
| mutants | 85% of 30, 70% of 20 in control | 28 of 30, 19 of 20, release 3.0's survivors |
| spare cells | the fix's spares off their ties and wired, the rest tied | by the layout check, which fails on a pin left on its tie and on a tied pin cut off; 383 of 405 left |

What changes for the chip (function, masks, spare cells left, timing
models and test) is in `doc/integration.rst`, Release 3.1.

What stays open in release 3.1, with its reason:

- Sign-off's DRC reads 69 of the die's 344 windows. Four of them overlap
  the fix's box (slice 9's group, the value registers and AO332s, parts of
  lane Q's runs), and none holds slice 8's group. The router's own count
  on the whole block is 0.
- The production test patterns are the chip's. The capture of
  `bc_sample[0]` and `[8]` changes, and the AO332's third product of each
  lane can no longer be tested (`doc/integration.rst`).
- Crosstalk was not timed: no limit asks for it, and we ran no analysis of
  it. The fix's wires lie beside untouched nets in the centre column.
- The plan's estimate for lane Q's `g` was +130 ps, and it came out at
  +75.3 ps, the worst new path; it is behind a repeater and 37 um of wire.
- The open items of release 3.0 below stand.

## Release 3.0

Release 3.0 is commit edddf34, release 2.1 in the chip's lower strip: the same function,
cycle for cycle at every port, from the same RTL (release 2.1's sources),
built anew from synthesis at 625 ps with every limit of the grade, in
release 2.1's width of 7,783 sites (420.282 um) and 264 rows (71.28 um), so
29,957.7 um2 against release 2.1's 35,404.6. The north and south pins keep
release 2.1's x positions and the west and east pins their order. 27 groups
of 15 spare cells (405 cells, 54 flops) sit among the registers they serve,
each on its own tie-low net, in no chain and on no clock, ready for a fix in
the metal layers alone. The plan is `doc/plan.rst`, Release 3.0, with its
review in `doc/design_review.rst`; run 21 records how the strip's regions,
the channels' feet and the spare groups were decided, and run 22 its
sign-off, own checks, hand-off views and a trial metal-only fix. Run 23
built all five releases from a clean checkout of commit edddf34 with an
empty build folder, and `make signoff SIGNOFF_FLAGS=--release` gave
`SIGNOFF PASS` for `lca`, `lca-eco`, `lca_1600`, `lca_1600_lp` and
`lca_compact` with nothing pending and every own check passing, in 145
minutes. The final DEFs of releases 1.0, 1.1, 2.0 and 2.1 stayed at md5
580c1e68, e8a191d5, 2dd36296 and c5ef1228, and release 3.0's is 47505042
(`runs/23-release-3.0.rst`, with the table of release 2.1 against release
3.0).

| target | specification | measured in runs 22 and 23 |
|---|---|---|
| outline | release 2.1's width, at most 264 rows, at most 30,000 um2 | 420.282 x 71.28 um, 29,957.7 um2 (sign-off's `die_area_um2`) |
| pins | release 2.1's ports, edges and order; north and south at release 2.1's x | held by sign-off's frozen check against release 2.1's final DEF, and every pin shape by the layout check |
| power | at most 80 mW on the bench's workload at TT, banks at 2.5 mW | 76.0 mW by sign-off, which adds the banks' Liberty power (3.6 mW); release 2.1: 74.4 mW |
| core clock | 625 ps at SS, 0.63 V, 100 C, 5% OCV | setup +11.0 ps at SS, +94.6 at TT, +135.4 at FF |
| hold | met at SS and FF, both modes | +25.2 ps at SS, +7.2 ps at FF |
| shift mode | 100 MHz, 16 chains of at most 1,000 flops, chain 0's domain order | setup +392.7 ps at SS; 15 chains of 986 and one of 982, all 16 shift whole, no spare flop in a chain |
| port budgets | inputs 300 ps, `out_ready` 333 ps, outputs 267 ps, ring 4 ns | met; port registers within 5.5 ps of the mean arrival |
| broadcast per slice | non-negative setup slack at SS, no exception, gate enables included | worst enable +134.0 ps, sample +107.3 ps, slice gate enable +138.6 ps, gates outside the slices +128.9 ps |
| throughput | 1,488 MS/s | 1,488 MS/s |
| SLVT share | at most 28% of cells | 8.08% |
| static IR drop | 2% a rail at 2.5 mW a bank | sign-off 0.46% VDD, 0.51% VSS; own run 0.57% VDD, 0.58% VSS |
| clock-pin slew | 60 ps at TT | 49.3 ps |
| DRC, LVS, routing | clean | 0 judged DRC markers, LVS clean, 0 router violations |
| mutants | 85% of 30, 70% of 20 in control | 28 of 30, 19 of 20, the survivors of release 2.1 |
| equivalence | final netlist equal to the RTL | equal (sign-off and the own run) |
| spare cells | groups in every slice's column, by the input stage, sequencer, output buffer and ring; tied inputs; none in a chain | 27 groups, every register within 38.8 um of one; a trial fix with a flop and two gates in slice 14 moved no cell and routed clean |
| hand-off views | usable outside the repository | the set of release 2.1, timed within 0.74 ps of sign-off in runs 22 and 23; every register but the spare flops clocked in OpenSTA |
| LAGS and banks | 15, in the south row | 15, mirrored in pairs along the south edge |

What changes for the chip (outline, the side pins' new places, clock
latencies, power and the spare cells with how a fix may use them) is in
`doc/integration.rst`, Release 3.0.

What stays open in release 3.0, with its reason:

- The clock tree has 450 buffers in 8 levels, against release 2.1's 243 in
  6. Sign-off's clock group draws 10.35 mW against 8.70 mW, and the whole
  block 76.0 mW against 74.4 mW. It is not the strip: build E of run 21,
  the same flow without the channels' spare groups, got a tree of 6 levels
  with 208 leaf buffers and signed off at 74.2 mW. The tree builder's depth
  thus turns on small changes of the placement, and the tree script does
  not pin it. The power target holds with 4 mW to spare.
- Setup at SS has 11.0 ps of margin, on the `out_ready` port path as in
  release 2.1. The per-slice rows are lower than release 2.1's (the worst
  sample +107.3 ps against +158.3 ps), in the west slices.
- The three mutant survivors of release 2.1 survive here too (`tb/pending`).
- One trial fix was made, in slice 14's group; the other groups were not
  tried. A used spare flop is a non-scan flop, and the spares are RVT only.
- The plan's probe placement (run 21, probe A) ran before the plan was
  written and reviewed; nothing was decided on it.
- Still open from earlier releases: the SRAM has a typical view only, DRC
  runs on sampled windows (69 of 344 here), and `LAGS` is 15 because of the
  scan budget.

## Release 2.1

Release 2.1 is commit e758391, release 2.0 at lower power: the same function, cycle for
cycle at every port, at 625 ps with every limit of the grade, in release
2.0's outline and with its pins in their places. Its RTL is release 2.0's
with `lp/clock_gating.patch`, which clocks each register group through the
project's clock gate by the enable it already had: 534 gates of at most 36
flops hold 13,181 of the 15,776 flops, and each gate drives its flops with
no buffer behind it. `scan_en` opens every gate in shift. The locked bench
of release 1.1 passes unchanged, a lockstep run of four bench tests finds
every register of release 2.1 equal to release 2.0's at every clock edge,
release 2.1's RTL is proved equal to release 2.0's at every port (run 19),
and the final netlist is proved equal to release 2.1's RTL. Run 14 records
where release 2.0's power went, and run 15 the build of release 2.1. Run
16 built all four releases from a clean checkout of commit e758391 with an
empty build folder, and `make signoff SIGNOFF_FLAGS=--release` gave
`SIGNOFF PASS` for `lca`, `lca-eco`, `lca_1600` and `lca_1600_lp` with
nothing pending, every own check passing, and the final DEFs of releases
1.0, 1.1 and 2.0 at md5 580c1e68, e8a191d5 and 2dd36296
(`runs/16-release-2.1.rst`). Runs 20 and 23 did the same from clean
checkouts of commits e072a42 and edddf34, with the same DEFs and figures.

| target | specification | measured in runs 15 and 16 |
|---|---|---|
| power | at most 80 mW on the bench's workload at TT, banks at 2.5 mW | 74.4 mW by sign-off, which adds the banks' Liberty power (3.6 mW); release 2.0: 99.6 mW |
| core clock | 625 ps at SS, 0.63 V, 100 C, 5% OCV | setup +6.4 ps at SS, +92.4 at TT, +135.4 at FF; minimum period 607.7 ps at SS |
| hold | met at SS and FF, both modes | +23.9 ps at SS, +7.9 ps at FF |
| shift mode | 100 MHz, 16 chains of at most 1,000 flops, chain 0 ring flops, lockup latch, core flops | setup +592.4 ps at SS; 15 chains of 986 and one of 982, all 16 shift whole |
| port budgets | inputs 300 ps, `out_ready` 333 ps, outputs 267 ps, ring 4 ns | met; port registers within 10.6 ps of the mean arrival |
| outline and pins | release 2.0's die, pins and pin order | unchanged, held by sign-off's frozen check against release 2.0's final DEF |
| broadcast per slice | non-negative setup slack, no exception, gate enables included | worst enable +199.6 ps, worst sample +158.3 ps, worst gate enable +161.2 ps at SS |
| throughput | 1,488 MS/s | 1,488 MS/s |
| SLVT share | at most 28% of cells | 7.49% |
| static IR drop | 2% a rail at 2.5 mW a bank | sign-off 0.49%; own run 0.57% VDD, 0.67% VSS |
| clock-pin slew | 60 ps at TT | 50.4 ps |
| DRC, LVS, routing | clean | 0 judged DRC markers, LVS clean, 0 router violations |
| mutants | 85% of 30, 70% of 20 in control | 28 of 30, 19 of 20 |
| placed cells, utilization | | 57,519 cells; 59.7% by sign-off's count, 59.3% by the own layout check, which leaves the tap cells out |
| hand-off views | usable outside the repository | the set of release 2.0, timed within 1.0 ps of sign-off; every register clocked in OpenSTA under all four constraint files (run 18) |

The power splits as follows (sign-off's per-instance power, run 13 and run
15, in mW; the banks' 37.5 mW of the specification come on top):

| group | release 2.0 | release 2.1 |
|---|---|---|
| flops | 33.08 | 14.77 |
| clock tree buffers | 12.75 (471 cells) | 6.39 (305 cells) |
| register clock gates | | 2.28 (534 gates) |
| logic | 12.59 | 9.83 |
| banks' gates and the banks' Liberty power | 3.65 | 3.65 |
| total with the banks | 99.57 | 74.42 |

What changes for the chip, its timing models and clock latencies, and the
gates' behaviour in test, is in `doc/integration.rst`, Release 2.1.

Run 17 reads the same power at each stage of both builds. The flops' saving
is in place at placement (33.1 to 14.9 mW), the tree adds 13.2 mW in
release 2.0 and 7.0 mW in release 2.1, and global routing moves the total by
0.2 mW at most.

Run 18 rewrote the shift constraints of the hand-off views of every
release. Held at the ports, `scan_en` and `test_mode` left 13,196 registers
and banks of release 2.1 without a clock edge in OpenSTA, which passes no
rising edge through a clock gate whose test enable is held at 1. The files
now hold the loads of the two ports instead, and `make handoff` checks in
OpenSTA that every register is clocked.

What stays open in release 2.1, with its reason:

- Three mutants of sign-off's draw survive, listed in `tb/pending`. Two
  cannot be seen at any port (an extra product after reset, as in release
  2.0, and the reset value of an active phasor that every shot start
  overwrites). The third, the written bit of channel 0 gate 48 stuck at 0,
  shows only with more than 48 gates and two shots on channel 0, which the
  locked bench never sets up.
- Release 2.1's RTL is proved equal to release 2.0's at every port only in
  function mode, from the all-zero state, and with each clock gate read as
  its clock enable (`make lp-rtl-equiv`, run 19). The equivalence tool
  ended undecided on the pair (run 15), so Yosys and its ABC make the proof.
  The lockstep comparison of all registers in four bench tests covers what
  ports do not show.
- Setup at SS has 6.4 ps of margin, against 14.7 ps in release 2.0; the
  worst path is again the `out_ready` port path.

## Release 2.0

Release 2.0 is commit 5ef581d, the 1.6 GHz grade of release 1.1: the same
function, cycle for cycle at every port, closed at 625 ps at SS in release
1.1's outline and with its pins in their places, so that the chip's floorplan
takes it without change. It is a new implementation from synthesis on, built
from release 1.1's sources (`rtl/` with `eco/drop_record.patch`) by the
released flow scripts at the new period, and judged by release 1.1's locked
bench unchanged. Synthesis and repair at 625 ps closed it in the first run,
with no RTL change (`runs/12-grade-1600.rst`). Run 13 built all three
releases from a clean checkout with an empty build folder, and
`make signoff SIGNOFF_FLAGS=--release` gave `SIGNOFF PASS` for `lca`,
`lca-eco` and `lca_1600` with nothing pending, and the own checks of each
passed (`runs/13-release-2.0.rst`).

| target | specification | measured in run 13 |
|---|---|---|
| core clock | 625 ps at SS, 0.63 V, 100 C, 5% OCV | setup +14.7 ps at SS, +96.2 at TT, +136.2 at FF; minimum period 603.8 ps at SS |
| hold | met at SS and FF, both modes | +18.7 ps at SS, +2.6 ps at FF |
| shift mode | 100 MHz, 16 chains of at most 1,000 flops, chain 0 ring flops, lockup latch, core flops | setup +610.0 ps at SS; 15 chains of 986 and one of 982, 15,772 scan flops |
| port budgets | inputs 300 ps, `out_ready` 333 ps, outputs 267 ps, ring 4 ns, as in release 1.1 | met; `out_ready` is the worst setup path (+14.7 ps); port registers within 6.3 ps of the mean arrival |
| outline and pins | release 1.1's die, pins and pin order | unchanged; the final DEF's pin section equals release 1.1's byte for byte |
| broadcast per slice | non-negative setup slack, no exception | worst enable +155.3 ps, worst sample +111.6 ps at SS |
| throughput | 1,488 MS/s (93% valid on 625 ps) | 1,488 MS/s |
| SLVT share | at most 28% of cells | 6.85% |
| static IR drop | 2% a rail at 2.5 mW a bank | sign-off 0.63%; own run 1.10% VDD, 1.24% VSS (0.70% and 0.71% with the check fixed in run 14) |
| clock-pin slew | 60 ps at TT | 27.4 ps |
| DRC, LVS, routing | clean | 0 judged DRC markers, LVS clean, 0 router violations |
| mutants | 85% of 30, 70% of 20 in control | 30 of 30, 19 of 20 |
| placed cells, utilization | | 75,907 cells; 64.0% by sign-off's count, 63.7% by the own layout check, which leaves the tap cells out |
| hand-off views | usable outside the repository | the set of release 1.1, timed within 0.2 ps of sign-off |
| power | | 99.6 mW on the bench's workload run at TT (95.5 in release 1.1) |

Release 2.0 keeps release 1.1's ring register, drop record and host
software. What changes for the chip, its timing models and clock latencies,
is in `doc/integration.rst`, Release 2.0.

What stays open in release 2.0, with its reason:

- Mutant 100 survives, as in releases 1.0 and 1.1. It is listed in
  `tb/pending` with the argument that no bench can catch it: the extra
  product it lets in after reset lands in a running sum that every gate
  restarts.
- Hold at FF has 2.6 ps of margin, at the input of scan chain 15 and the
  scan hops beside it, against 3.6 ps in release 1.1.
- The own static drop rose to 1.24% while sign-off's fell to 0.63%. Run 14
  traced it to the own check, which guessed the logic's activity and kept
  ideal clocks. Fixed, it reads 0.70% and 0.71% on release 2.0.

## Release 1.1

Release 1.1 is commit 800c18f. It adds a drop record to the ring status:
the channel, gate and lag of the first output word dropped since `overflow`
was last cleared, and a count of dropped words that saturates at 2,047
(`doc/interface.rst`, Drop record). The ring register grows from 63 to 87
bits, and every bit of release 1.0 keeps its place. The change is an ECO on
release 1.0's routed database: the RTL and the bench change only through the
patches in `eco/`, and `flow/eco_drop_record.tcl` adds 399 cells to the
release 1.0 layout, removes the 4 of the one input cone that changed, and
moves none. Run 11 built both releases from a clean checkout with an empty
build folder, and `make signoff SIGNOFF_FLAGS=--release` gave `SIGNOFF PASS
lca` and `SIGNOFF PASS lca-eco` with nothing pending, and the own checks of
both passed (`runs/11-release-1.1.rst`). Host software must shift 87 bits; a
host written for release 1.0 reads its fields in place but must not update a
release 1.1 block (`doc/integration.rst`).

| target | specification or change's goal | measured in run 11 |
|---|---|---|
| core clock | 667 ps at SS, 0.63 V, 100 C, 5% OCV | setup +22.2 ps at SS, +108.7 at TT, +152.2 at FF |
| hold | met at SS and FF | +18.0 ps at SS, +3.6 ps at FF, both modes |
| shift mode | 16 chains of at most 1,000 flops | setup +646.5 ps at SS; chains of 979 to 1,000, 15,772 scan flops |
| ECO | at most 400 cells added, none moved, only the old cone removed | 399 added, 0 moved, 4 removed, 0 resized, 620 nets rerouted |
| frozen | ports, pins, pin order, outline and placement of release 1.0 | unchanged |
| drop record | first tag and saturating count, cleared with `overflow` | bench checks every status read, saturation past 2,047 and a clear swept across a burst |
| broadcast per slice | non-negative setup slack | worst enable +203.3 ps, worst sample +139.0 ps at SS |
| static IR drop | 2% a rail at 2.5 mW a bank | sign-off 0.72%; own run 0.85% VDD, 0.98% VSS |
| SLVT share | at most 28% of cells | 6.25% |
| clock-pin slew | 60 ps at TT | 30.4 ps; port registers within 16.0 ps of the mean arrival |
| DRC, LVS, routing | clean | 0 judged DRC markers, LVS clean, 0 router violations |
| mutants | 85% of 30, 70% of 20 in control | 30 of 30, 19 of 20 |
| hand-off views | usable outside the repository | the same set as release 1.0, flat timing within 0.4 ps of sign-off |
| power | | 95.5 mW on the bench's workload run at TT |

Every other row of release 1.0's table holds unchanged for release 1.1
(outline, layers, port budgets, throughput, output drain).

Weaknesses of release 1.1 found on the way and left standing:

- A drop in the very cycle of a clear stays in the record as the first, as
  specified, but the ports cannot show it: the host knows the clear's edge
  only within 4 ring periods. Equivalence to the RTL covers it, the bench
  does not.
- A host of release 1.0 that updates a release 1.1 block pushes a config
  word moved by 24 bits. Rejecting such updates in the block would change the
  input cones of the released config buffer's 248 flops, so the
  specification forbids the update instead (`doc/design_review.rst`, E1).
- Drops between the snapshot a host reads and the arrival of its clear are
  cleared unseen, as for every sticky flag of release 1.0.
- Release 1.0's bench matches a dropped word by channel and gate, which
  gives the drop to the wrong gate end when that gate comes round again
  while earlier words still wait. Its runs pass, and release 1.0 keeps that
  bench; the bench of release 1.1 matches each drop to its own gate end.
- The bench of release 1.1 takes about 3.5 minutes to build, against 80 s
  before, since the ring tasks are inlined at about 230 call sites.

## Release 1.0

Release 1.0 is commit 496abb2. Run 09 built it from a clean checkout
with an empty build folder: `make signoff SIGNOFF_FLAGS=--release` gave
`SIGNOFF PASS lca` with nothing pending and its figures within 2% of the
record that run 08 wrote, the own checks passed, and
`make handoff RUN=09` wrote every hand-off view and timed it within 2 ps of
sign-off (`runs/09-release.rst`). The RTL is frozen at 7cdabe2. Paths through
the SRAMs rest on the kit's typical-only SRAM view, derated by 10%, and are
estimates in that sense.

| target | specification | measured in run 09 |
|---|---|---|
| core clock | 667 ps at SS, 0.63 V, 100 C, 5% OCV | setup +22.2 ps at SS, +109.0 at TT, +152.1 at FF |
| hold | met at SS and FF | +18.0 ps at SS, +3.6 ps at FF, both modes |
| shift mode | 100 MHz, 16 chains of at most 1,000 flops | setup +659.7 ps at SS; 16 chains of 979 (one of 976), 15,661 scan flops |
| ring clock | 100 MHz, asynchronous | every crossing listed and bounded by one core period |
| port budgets | inputs 300 ps, `out_ready` 333 ps, outputs 267 ps, ring 4 ns | met; port registers within 7.0 ps of the mean arrival |
| broadcast per slice | non-negative setup slack, no exception | worst enable +203.3 ps, worst sample +148.5 ps at SS over 15 slices |
| throughput | 1,394 MS/s (93% valid on 667 ps) | 1,394 MS/s (`FIGURE msps`) |
| lags | 8 to 18, nearest 82,000 placed cells | 15 (16 exceeds the scan budget, run 03) |
| placed cells | about 82,000 (estimate) | 75,100 |
| outline | 5:1 from 62% utilization, die 35,404 to 35,405 um2 | 420.282 x 84.24 um (4.99:1), 35,404.6 um2, 62.0% at the floorplan, 63.7% placed |
| layers | signals M1 to M7, supply M8 and M9 | signals M2 to M7, supply pins on M9 |
| SLVT share | at most 28% of cells | 6.27% |
| static IR drop | 2% a rail at 2.5 mW a bank | sign-off 0.73%; own run 0.91% VDD, 1.05% VSS |
| clock-pin slew | 60 ps at TT | 28.2 ps |
| DRC, LVS, routing | clean | 0 judged DRC markers, LVS clean, 0 router violations |
| output drain | stated for the estimator | at most 6 low `out_ready` cycles in a run of `out_valid`; bench run test=drain passes at the limit and one low cycle beyond it |
| hand-off views | usable outside the repository | GDS, LEF, Liberty and SPEF at SS and FF, netlist, SDC of both modes at both corners; flat timing of the views within 0.4 ps of sign-off |
| power | | 96.6 mW on the workload at TT (41.2 mW in the banks) |

What stays open in every release, with its reason:

- `LAGS` is 15, not the planned 16, and the block places 75,100 cells
  against the planned 82,000. The count was an estimate, and `LAGS` = 16
  would need 16,539 flops against the 16,000 that 16 chains of 1,000 hold
  (run 03).
- Mutant 100 of sign-off's draw survives in both releases: one extra valid
  pulse in slice 2 right after reset that no gate sum reads
  (`runs/07-signoff.rst`). Release 1.0's bench also let mutant 30 (the reset
  value of an active phasor that every shot start overwrites) and mutant 103
  (a late update) survive. The bench of release 1.1 compares the output with
  its path model at every edge and catches mutant 103 (`runs/10-eco.rst`).
- The SRAM has a typical timing view only and no layout in the kit, so paths
  through it are estimates (10% derate) and the GDS holds it as an abstract.
- The DRC deck runs on a sample of the die's windows (78 of 387 a run). Runs
  with seeds 2 and 3 drew other windows and found nothing (run 07).
- The drain limit binds the estimator. Beyond 6 low cycles in a run of
  `out_valid` the block drops words and sets `overflow`, as specified. That a
  dropped word's bank entry is still cleared cannot be seen at the ports,
  since a new integration never reads an old entry, so the bench checks only
  that the next integration's sums are fresh.

## Documents

| file | content |
|---|---|
| `doc/interface.rst` | ports, ring registers, resets and the outcome where requests meet |
| `doc/plan.rst` | the specification with its pipeline, floorplan, clocking and budgets |
| `doc/design_review.rst` | review findings, fixes and the test or run that covers each |
| `doc/integration.rst` | notes for the top-level owner and the hand-off views |
| `doc/handoff_timing.rst` | model and clock-latency tables of release 1.0, generated by `make handoff` |
| `doc/handoff_timing_eco.rst` | the same for release 1.1, generated by `make eco-handoff` |
| `doc/handoff_timing_1600.rst` | the same for release 2.0, generated by `make grade-handoff` |
| `doc/handoff_timing_lp.rst` | the same for release 2.1, generated by `make lp-handoff` |
| `doc/handoff_timing_compact.rst` | the same for release 3.0, generated by `make compact-handoff` |
| `doc/handoff_timing_metal.rst` | the same for release 3.1, generated by `make metal-handoff` |
| `doc/handoff_timing_edge.rst` | the same for release 3.2, generated by `make edge-handoff` |
| `eco/` | the RTL and bench patches of releases 1.1, 3.1 and 3.2, and their design descriptions |
| `grade/` | the design description of release 2.0; its RTL timing patches would go here (none so far) |
| `lp/` | the clock gating patch of release 2.1 and its design description, which release 3.0 shares |
| `runs/` | the run table and a record of each run that decided something |
| `tools/README.rst` | which tool runs each step, with versions |

## Building

The flow needs the ASAP7 platform of OpenROAD-flow-scripts at `$FLOW_HOME`,
OpenROAD, KLayout's Python module, Verilator, and the tools that
`tools/README.rst` lists. Sign-off is the installed `signoff` command,
configured in `signoff/lca.toml`, `signoff/lca_eco.toml`,
`signoff/lca_1600.toml`, `signoff/lca_1600_lp.toml`,
`signoff/lca_compact.toml` and `signoff/lca_compact_eco.toml`, each with the
specification's limits of its release (`signoff/lca.limits.toml`,
`signoff/lca_1600.limits.toml` for release 2.0,
`signoff/lca_1600_lp.limits.toml` for release 2.1, or
`signoff/lca_compact.limits.toml` for releases 3.0 and 3.1) and the entries
they share in `signoff/lca_common.toml`.

| command | what it does |
|---|---|
| `make final` | synthesis, floorplan, grid, placement with scan, clock tree, route, ECO, final layout, GDS and picture in `build/lca` |
| `make handoff` | the hand-off views from the signed-off layout (GDS, LEF, Liberty and SPEF at SS and FF, netlist, SDC of each mode and corner), the generated tables of `doc/handoff_timing.rst`, and flat timing of the views against sign-off's figures; `RUN=NN` names the run in the tables |
| `make eco-final` | release 1.1: the patched copy of RTL and bench in `build/lca_eco/src`, its synthesis, the ECO on release 1.0's final database, final layout, GDS and picture in `build/lca_eco` |
| `make eco-handoff` | the hand-off views of release 1.1 in `build/lca_eco/handoff`, timed against its sign-off |
| `make grade-final` | release 2.0: the patched copy of RTL and bench in `build/lca_1600/src`, release 1.1's outline and pins, synthesis at 625 ps and the whole flow to the final layout, GDS and picture in `build/lca_1600` |
| `make grade-handoff` | the hand-off views of release 2.0 in `build/lca_1600/handoff`, timed against its sign-off |
| `make lp-final` | release 2.1: the copy of release 2.0's sources with `lp/clock_gating.patch` in `build/lca_1600_lp/src`, release 2.0's outline and pins, synthesis and the whole flow to the final layout, GDS and picture in `build/lca_1600_lp` |
| `make lp-lockstep` | every register of release 2.1 against release 2.0's at every clock edge, in the bench tests workload, gates, reset and drain |
| `make lp-stage-power`, `make grade-stage-power` | the workload's power at TT after placement, after the tree, at global route and on the final layout of release 2.1 or 2.0, each stage with its own netlist's activity (`runs/17-power-by-stage.rst`); it reads sign-off's extraction for the final row |
| `make lp-rtl-equiv` | release 2.1's RTL proved equal to release 2.0's at every port in function mode, unit by unit and whole, by Yosys and its ABC; the proof must fail on a copy with one gate enable inverted |
| `make lp-handoff` | the hand-off views of release 2.1 in `build/lca_1600_lp/handoff`, timed against its sign-off |
| `make compact-final` | release 3.0: release 2.1's sources, the outline and pins derived from release 2.1's final layout (`flow/compact_outline.tcl`), synthesis and the whole flow with the spare cells to the final layout, GDS and picture in `build/lca_compact` |
| `make compact-check` | release 3.0's own checks, the layout check's failing case without one spare group, and the trial metal-only fix (`make compact-spare-trial`) |
| `make compact-handoff` | the hand-off views of release 3.0 in `build/lca_compact/handoff`, timed against its sign-off |
| `make compact-stage-power` | the workload's power by stage of release 3.0, as for releases 2.0 and 2.1 |
| `make compact-metal` | release 3.1: the ECO stage on release 3.0's final database (`flow/compact_metal.tcl` with `flow/symmetric_clamp.tcl`), writing the final layout and netlist in `build/lca_compact_eco` |
| `make metal-final` | release 3.1: the patched copy of release 3.0's sources in `build/lca_compact_eco/src`, its synthesis (the reference for equivalence), the ECO stage, GDS, picture and the picture of the changed region |
| `make metal-check` | release 3.1's own checks, the layout check's two failing cases (`make metal-bad-spares`), the proof of its input stage against release 3.0's (`make metal-rtl-equiv`) and the GDS layer comparison (`make metal-gds-layers`); `make metal-own CHECK=NAME` runs one |
| `make metal-handoff` | the hand-off views of release 3.1 in `build/lca_compact_eco/handoff`, timed against its sign-off |
| `make compact-edge` | release 3.2: the ECO stage on release 3.1's final database (`flow/compact_edge.tcl`), writing the final layout and netlist in `build/lca_compact_edge` |
| `make edge-final` | release 3.2: the patched copy of release 3.1's sources in `build/lca_compact_edge/src`, its synthesis (the reference for equivalence), the ECO stage, GDS, picture and the picture of the changed nets |
| `make edge-check` | release 3.2's own checks and the GDS layer comparison (`make edge-gds-layers`); `make edge-own CHECK=NAME` runs one |
| `make edge-handoff` | the hand-off views of release 3.2 in `build/lca_compact_edge/handoff`, timed against its sign-off |
| `make signoff` | the sign-off command and the own checks of every release in order, each through `make signoff-VERSION`; `make signoff RELEASES="3.0 3.1"` judges only the releases named. Release 1.0: `signoff/lca.toml` and its own checks (layout, per-slice broadcast slack, SLVT share, scan shift, unknown state, equivalence, static drop); then the same for release 1.1 (`signoff/lca_eco.toml`, `make eco-check`), release 2.0 (`signoff/lca_1600.toml`, `make grade-check`), release 2.1 (`signoff/lca_1600_lp.toml`, `make lp-check`, which adds `make lp-lockstep` and `make lp-rtl-equiv`), release 3.0 (`signoff/lca_compact.toml`, `make compact-check`), release 3.1 (`signoff/lca_compact_eco.toml`, `make metal-check`) and release 3.2 (`signoff/lca_compact_edge.toml`, `make edge-check`) |
| `make ci` | the landing checks; `.ci/run` calls it |

The test command is `bash .ci/run`. It runs the function checks of the
sign-off command (design, bench, coverage, mutants), the flow at full size
through detailed routing and the final layout, the early sign-off on the
placed layout, the layout check and its failing case, equivalence, the
unknown-state run, the SLVT share and the scan shift, then release 1.1's
function checks, its ECO through routing and the equivalence of its final
netlist, then release 2.0's, release 2.1's and release 3.0's flows through
detailed routing and the equivalence of their final netlists, and release
3.0's layout check at the floorplan and after placement, its failing case
without one spare group and the trial metal-only fix, then release 3.1's
ECO stage with its router figures, its layout check and the two failing
cases, the GDS layer comparison and the equivalence of its final netlist,
then release 3.2's ECO stage with its router figures, its layout check, the
GDS layer comparison, the equivalence of its final netlist and the
unknown-state run. Release 3.0's function checks are release 2.1's, on the same RTL. The
function checks of the four earlier releases and of releases 3.1 and 3.2, release
2.1's lockstep check, the proof of its RTL against release 2.0's and the
proof of release 3.1's input stage against release 3.0's run beside the
layout tests, two cores each, and report at the end. On a clean clone of
commit 1c97fb3 it printed "39 passed, 0 failed" in 24 minutes, beside
release 3.2's release run (a rebuild of all seven releases and a whole
sign-off) on the same machine. `.ci/run` first fails by name where the disk has less
than 15 GB free. The run ends with a line `N passed, M failed`.

Release 1.0 is rebuilt by `make final` on any later commit, since what its
RTL and scripts build stays unchanged, or from its own commit 496abb2.
Release 1.1 is rebuilt by `make eco-final` on top of it, release 2.0 by
`make grade-final`, which takes release 1.1's outline and pins from its final
layout, release 2.1 by `make lp-final`, which takes release 2.0's, and
release 3.0 by `make compact-final`, which derives its outline and pins from
release 2.1's, release 3.1 by `make metal-final`, the ECO on release
3.0's final database, and release 3.2 by `make edge-final`, the ECO on
release 3.1's. Their final DEFs stay at md5 580c1e68 (1.0), e8a191d5
(1.1), 2dd36296 (2.0), c5ef1228 (2.1), 47505042 (3.0) and f345c38a (3.1)
after every change of the shared scripts; release 3.2's is 68d6088b.

A release is built from a clean checkout with an empty `build/`:
`make signoff SIGNOFF_FLAGS=--release`, then `make handoff RUN=NN`,
`make eco-handoff RUN=NN`, `make grade-handoff RUN=NN`,
`make lp-handoff RUN=NN`, `make compact-handoff RUN=NN`,
`make metal-handoff RUN=NN` and `make edge-handoff RUN=NN`. The first
rebuilds everything from the RTL and signs it off against the release bars,
and the others need sign-off's extraction of each layout. The sign-off
command refuses `--record` together with `--release`, so a run with
`--record` on the same layout writes `runs/signoff.csv` first, and the
release compares its figures with it.
