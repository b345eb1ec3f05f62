# Adour-LCA

Adour-LCA is the lag-domain correlation accumulator of a four-beam coherent
wind lidar. It takes interleaved complex samples of four channels at up to one
per cycle of a 1.5 GHz clock, removes each shot's outgoing-pulse phase, forms
the product of every sample with the conjugates of the previous samples of its
channel, sums them over range gates in registers and over shots in one SRAM
bank per lag, and sends the sums of the last shot of each integration to the
spectral estimator. A register ring on its own 100 MHz clock sets the
sequencer and reads the status. It is one flat ASAP7 block in a 5:1 strip,
with `LAGS` = 15 lags and 15 `fakeram_256x64` banks.

![Final layout](doc/layout.png)

The picture is generated: `make final` draws it with `flow/picture.tcl` into
`build/lca/final.png`, and `doc/layout.png` is a copy of the one from run 07.

## State

The block is signed off. `make signoff` (run 07) gave `SIGNOFF PASS lca` on
the final layout built from commit 59085b5, and the own checks passed on that
layout: the layout check, the per-slice broadcast report, the SLVT share, the
scan shift through all 16 chains, the unknown-state run, equivalence and the
static drop. The RTL is frozen at that commit (see `doc/plan.rst`, RTL freeze).
Figures below are from run 07 unless the row says otherwise. Paths through
the SRAMs rest on the kit's typical-only SRAM view, derated by 10%, and are
estimates in that sense.

| target | specification | measured | run |
|---|---|---|---|
| core clock | 667 ps at SS, 0.63 V, 100 C, 5% OCV | setup +22.2 ps at SS, +109.0 at TT, +152.1 at FF | run 07 |
| hold | met at SS and FF | +18.0 ps at SS, +3.6 ps at FF, both modes | run 07 |
| shift mode | 100 MHz, 16 chains of at most 1,000 flops | setup +659.7 ps at SS; 16 chains of 979 (one of 976), 15,661 scan flops | run 07 |
| ring clock | 100 MHz, asynchronous | every crossing listed and bounded by one core period | run 07 |
| port budgets | inputs 300 ps, `out_ready` 333 ps, outputs 267 ps, ring 4 ns | met; port registers within 7.0 ps of the mean arrival | run 07 |
| broadcast per slice | non-negative setup slack, no exception | worst enable +203.2 ps, worst sample +148.4 ps at SS over 15 slices | run 07, `build/lca/slices.txt` |
| throughput | 1,394 MS/s (93% valid on 667 ps) | 1,394 MS/s (`FIGURE msps`) | run 07 |
| lags | 8 to 18, nearest 82,000 placed cells | 15 (16 exceeds the scan budget) | run 03 |
| placed cells | about 82,000 (estimate) | 75,100 | run 07 |
| outline | 5:1 from 62% utilization | 420.28 x 84.24 um (4.99:1), 62.0% at the floorplan, 63.7% placed | run 07 |
| layers | signals M1 to M7, supply M8 and M9 | signals M2 to M7, supply pins on M9 | run 07 |
| SLVT share | at most 28% of cells | 6.27% | run 07 |
| static IR drop | 2% a rail at 2.5 mW a bank | sign-off 0.73%; own run 0.90% VDD, 1.00% VSS | run 07 |
| clock-pin slew | 60 ps at TT | 28.2 ps | run 07 |
| DRC, LVS, routing | clean | 0 judged DRC markers, LVS clean, 0 router violations | run 07 |
| power | | 96.6 mW on the workload at TT (41.2 mW in the banks) | run 07 |

What stays open, with its reason:

- The block places 75,100 cells against the planned 82,000. The count was an
  estimate, and `LAGS` = 16 would need 16,539 flops against the 16,000 that
  16 chains of 1,000 hold (run 03).
- Three mutants of the last draw survive. Each was worked through and no
  stimulus within the specification shows it: the reset value of an active
  phasor that every shot start overwrites, one extra valid pulse in slice 2
  right after reset that no gate sum reads, and a queue wait that can only
  delay an update within the specification's bound (`runs/07-signoff.rst`).
- The SRAM has a typical timing view only and no layout in the kit, so paths
  through it are estimates (10% derate) and the GDS holds it as an abstract.
- With four channels ending last-shot gates together and the estimator ready
  in only 92% of cycles at random, the 8-word buffer can overflow. The block
  then drops words and sets `overflow`, as specified. `doc/integration.rst`
  gives the figure for the estimator.
- The DRC deck runs on a sample of the die's windows (78 of 387 a run). Runs
  with seeds 2 and 3 drew other windows and found nothing.


## Documents

| file | content |
|---|---|
| `doc/interface.rst` | ports, ring registers, resets and the outcome where requests meet |
| `doc/plan.rst` | the specification with its pipeline, floorplan, clocking and budgets |
| `doc/design_review.rst` | review findings, fixes and the test or run that covers each |
| `doc/integration.rst` | notes for the top-level owner and the hand-off views |
| `runs/` | the run table and a record of each run that decided something |
| `tools/README.rst` | which tool runs each step, with versions |

## Building

The flow needs the ASAP7 platform of OpenROAD-flow-scripts at `$FLOW_HOME`,
OpenROAD, KLayout's Python module, Verilator, and the tools that
`tools/README.rst` lists. Sign-off is the installed `signoff` command,
configured in `signoff/lca.toml` with the specification's limits in
`signoff/lca.limits.toml`.

| command | what it does |
|---|---|
| `make final` | synthesis, floorplan, grid, placement with scan, clock tree, route, ECO, final layout, GDS and picture in `build/lca` |
| `make handoff` | the hand-off views: GDS, LEF, Liberty at SS and FF, netlist, SPEF, SDC |
| `make signoff` | the sign-off command on the final layout, then the own checks (layout, per-slice broadcast slack, SLVT share, scan shift, unknown state, equivalence, static drop) |
| `make ci` | the landing checks; `.ci/run` calls it |

The test command is `bash .ci/run`. It runs the function checks of the
sign-off command (design, bench, coverage, mutants), the flow at full size
through detailed routing and the final layout, the early sign-off on the
placed layout, the layout check and its failing case, equivalence, the
unknown-state run, the SLVT share and the scan shift, and ends with a line
`N passed, M failed`.
