Run 08: the outline goal and the own checks in the place-and-route tool
=======================================================================

``make signoff SIGNOFF_FLAGS=--record`` in a fresh clone of commit 6b8b8ec,
with an empty build folder and 8 threads. The flow from synthesis to GDS and
the whole sign-off took 26.5 minutes together. Three things had changed since
run 07, none of them in the RTL, the constraints or the layout scripts.

- The locked limits now hold the frozen outline as a goal, a die area of
  35,404 to 35,405 um2.
- The layout check, the per-slice report, the SLVT share and the static drop
  run in the place-and-route tool instead of openroad.
- The layout picture is drawn again from the final DEF, with the supply and
  the signal wires left out.

The flow repeated run 07 exactly. The final DEF has the same md5 (580c1e68),
and so does the synthesized netlist, although synthesis ran again because its
tools include changed.

.. code-block:: none

   PASS  goals        3 of 3 items passed, 0 s
   N/A   record       15 figures were written to runs/signoff.csv, not compared
   figures: bench_msps=1394 bench_cycles=23642 synth_cells=70658 die_area_um2=35405 ...
   SIGNOFF PASS lca: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

   die_area_um2/min  35405 (at least 35404)
   die_area_um2/max  35405 (at most 35405)

The die measures 420.282 by 84.24 um, 35,404.56 um2. The recorded figures
equal run 07's, so ``runs/signoff.csv`` did not change.

.. list-table::
   :header-rows: 1

   * - figure (sign-off)
     - function
     - shift
   * - setup at SS (ps)
     - +22.2
     - +659.7
   * - setup at FF (ps)
     - +152.1
     - +808.2
   * - hold at SS (ps)
     - +18.0
     - +18.0
   * - hold at FF (ps)
     - +3.6
     - +3.6

The own checks passed: the layout check (11 of 11), the per-slice broadcast
report (worst +203.3 ps on the enable in slice 12 and +148.5 ps on the sample
in slice 1), the SLVT share (6.27%), the scan shift through all 16 chains
with its cut-chain case failing as it should, the unknown-state runs on the
RTL and the netlist, equivalence of the routed netlist, and the static drop.
In the place-and-route tool the drop reads 0.907% on VDD and 1.045% on VSS,
against 0.902% and 0.997% in openroad on the same layout (run 07). The
per-slice figures moved by at most 0.2 ps.

``make handoff RUN=08`` then wrote every view in 42 s and timed each mode
and corner from the views alone.

.. code-block:: none

   PASS func SS setup 22.08 ps, sign-off 22.20 ps, off by -0.12 ps
   PASS func FF hold 3.57 ps, sign-off 3.58 ps, off by -0.00 ps
   PASS shift SS setup 660.07 ps, sign-off 659.68 ps, off by +0.39 ps
   FAIL func FF input out_ready has no delay and no set_max_delay
   FAIL func FF setup 228.49 ps, sign-off 152.10 ps, off by +76.39 ps (more than 2.0 ps)
   PASS the comparison fails on constraints without the out_ready input delay

The two FAIL lines come from the bad copy of the constraints that the rule
times on purpose. The first sessions of this comparison read function setup at
SS 6.5 ps below sign-off's, because the tool timed the two inputs of an AO32x1
on one net as switching together. The hand-off sessions now turn that off
(``tools/README.rst``).

Not covered by this run: the bench run of the drain limit (test=drain)
landed after commit 6b8b8ec and is first signed off in the release run.
