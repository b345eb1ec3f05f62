Run 27: release 3.2, outputs at clock edges, as a metal-only ECO on release 3.1
===============================================================================

Cause. Up to release 3.1, ``out_valid`` was ``head_valid & rst_n_sync`` and
``ring_out`` was ``ring_register[0] & ring_reset_n``. Both forcing terms are
outputs of reset synchronizers whose flops the reset ports clear
asynchronously, so each output fell as soon as its reset fell, between clock
edges. With ``rst_n`` falling 10 ps before a rising ``clk`` edge, ``out_valid``
changed inside the setup window of every estimator flop that takes it at that
edge. Static timing did not see it, since ``rst_n`` has no input delay, and
the hand-off models showed it as a combinational arc.

Fix. ``out_valid = head_valid & ~rst_stage``, where ``rst_stage`` is the
first register on ``clk`` after the synchronizer, and ``ring_out =
ring_register[0]``, which the ring reset clears at a ``ring_clk`` edge
(``eco/edge_outputs.patch``). In release 3.1's layout this is two pin moves,
made by ``make compact-edge`` on release 3.1's final database:

::

   Moved rebuffer3666/A: net1375 -> _02916_
   Moved _16783_/B: net4022 -> _06174_

``rebuffer3666`` is the inverter ahead of the NOR2 that drives ``out_valid``
through the output buffer. Its input leaves the core reset's repeated copy
(``net1375``) for ``rst_stage``'s QN (``_02916_``). ``_16783_`` is the AND2
ahead of ``ring_out``, whose reset input now takes bit 0's net (``_06174_``),
the net of its other input. No spare cell is used. The picture shows the four
changed nets alone, with the cells around them: the new branch of
``rst_stage``'s output along the north row to the inverter, and the ring gate's
nets by the centre column.

.. image:: 27-region.png

ECO stage (flow's extraction)::

   Timing before: setup_slow 6.21 hold_slow 26.24 setup_fast 134.30 hold_fast 8.00 setup_shift_slow 381.74 ...
   Timing after:  setup_slow 6.21 hold_slow 26.24 setup_fast 134.31 hold_fast 7.99 setup_shift_slow 4160.62 ...
     before out_valid setup 50.8 hold 52.2
     after  out_valid setup 17.2 hold 52.2
     before ring_out setup 381.7 hold 118.7
     after  ring_out setup 5684.1 hold 112.9
   Nets rerouted: 4 (4 changed by the fix, 0 others: )
   Signal wire added: -8.6 um
   Cells moved, resized or added: 0, removed: 0
   Router violations: 0, antenna violations: 0, changed nets without a route: 0
   Wiring faults by metal alone: 0 in release 3.1, 0 after

The stage routed the four nets first and without timing on M2 to M5, with
2,310 other nets near their cells ahead of the rest. The old route of
``net1375`` to the inverter ran 45 um east with a 12.7 um hop on M6 and two
V5 vias, which the new route of ``net1375`` no longer needs, so the GDS
comparison finds M1 to M6 and V1 to V5 changed
(``PASS gds_layers: only layers of M1,V1,M2,V2,M3,V3,M4,V4,M5,V5,M6
differ``). The sign-off configuration was set up at first with V5 and M6
frozen, as release 3.1's, and changed to freeze V6 and up before the first
whole sign-off. The shift mode's worst setup path at SS had been
``ring_rst_n`` to ``ring_out`` through the asynchronous clear; without it,
shift setup reads +4,160.6 ps.

Sign-off. ``signoff run signoff/lca_compact_edge.toml -j 8 --record`` on
the development build::

   SIGNOFF PASS lca_compact-edge: 29 passed; not applicable: antenna, rebuilt, levels, faults, record

Before a whole run, ``--only slack,electrical`` on the first layout passed
with the same slack, and two ``--only`` runs of the function checks gave 28
and then, with the bench's new gates case, 29 of 30 mutants caught.

Release 3.1 (run 26, release sign-off) against release 3.2 (this run):

==========================  ===========  ===========
figure                      release 3.1  release 3.2
==========================  ===========  ===========
setup, func SS              +10.4 ps     +10.1 ps
hold, func SS               +25.3 ps     +25.3 ps
hold, func FF               +7.4 ps      +7.5 ps
setup, shift SS             +392.6 ps    +4,170.1 ps
``clk`` to ``out_valid``,   615.3 ps     646.1 ps
SS late (hand-off table)
``ring_clk`` to             1,044.6 ps   647.8 ps
``ring_out``, SS late
power, workload at TT       76.2 mW      76.2 mW
wire                        343,242 um   343,233 um
wire on M6                  59,245.1 um  59,232.4 um
vias                        562,071      562,094
cells added, removed        0, 0         0, 0
cells moved, resized        0, 0         0, 0
nets rerouted               46           4
router violations, DRC      0, 0         0, 0
static drop (sign-off)      0.51%        0.51%
clock-pin slew at TT        49.3 ps      49.3 ps
mutants, all and control    28/30 19/20  29/30 19/20
==========================  ===========  ===========

The worst setup path is release 3.1's ``out_ready`` path; ``out_valid``'s
new start at ``rst_stage`` costs 30.8 ps of its clock-to-output at SS and
stays inside its budget.

Own checks on the final layout (``make edge-check``), all passed:

- layout check, 19 checks, with release 3.1's spares of the clamp still as
  that fix wires them;
- per-slice broadcast slack at SS with sign-off's extraction: enable
  +134.0 ps, sample +105.7 ps, slice gates +138.6 ps, outside the slices
  +128.7 ps, as in release 3.1;
- SLVT 8.08%; the 16 chains traced whole and shifted (15 of 986, one of 982),
  with the cut chain failing as it should;
- the unknown-state run on RTL with three random starts and on the final
  netlist, with the copy whose ring register is not reset failing as it
  should;
- equivalence of the final netlist to the patched RTL (``EQUIVALENT``);
- static drop 0.572% VDD, 0.581% VSS;
- the GDS layer comparison, and its failure on release 2.1's GDS against
  release 3.0's.

``make edge-handoff RUN=27`` wrote the views and timed them within 0.44 ps
of sign-off in every mode and corner (``doc/handoff_timing_edge.rst``).

Bench. ``eco/edge_outputs_bench.patch`` fails on release 3.1's RTL in its
four reset runs and passes all twelve on release 3.2's (the simulator and
Verilator). The unknown-state run first failed on release 3.2 with
``ring_out is x during reset`` from 0.67 ns to 8.0 ns: the ring register is
unknown until the first ``ring_clk`` edge of the power-up reset at 8.1 ns.
That run now judges ``ring_out`` from the second ``ring_clk`` edge of the
reset, as the interface gives.

Not checked, or weaker than it looks:

- The zero-delay simulations always register a reset at the first edge, so
  the case where it is taken one edge late is allowed by the checks but never
  simulated.
- Sign-off's DRC read 69 of the die's 344 windows. Windows 18, 19, 26 and 41
  lie over the ring gate's nets. Whether one covers the new wire along the
  north row (x 134 to 188 um, y 67 to 68 um) could not be told from the
  window files, whose shapes are not clipped to the window. The router's own
  count on the whole block is 0.
- Crosstalk was not analysed.
