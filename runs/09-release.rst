Run 09: release 1.0
===================

A fresh clone of commit 496abb2 with an empty build folder, 8 threads.
``make signoff SIGNOFF_FLAGS=--release`` rebuilt the block from the RTL to GDS
and signed it off against the release bars in 28 minutes (15:22 to 15:50),
and ``make handoff RUN=09`` then wrote and timed the hand-off views in 32 s.
Nothing is pending.

The first attempt asked for ``--release --record`` together and stopped at
once:

.. code-block:: none

   SIGNOFF ERROR: CI and releases compare figures with the record; write it in a run of your own

So the record is the one that run 08 wrote with ``--record`` on the same
layout, and this run compared its figures with it. The same attempt showed
that the own checks run on regardless, and that the per-slice report fails
when sign-off's extraction is missing, as it should.

The flow built the layout of runs 07 and 08 again (final DEF md5 580c1e68,
picture md5 79a9d1f8). Against run 08 the bench changed: the drain limit's
run test=drain joined it, so gate-level simulation had 24 items instead of 22.

.. code-block:: none

   PASS  bench        16 of 16 items passed, 168 s
   PASS  slack        42 of 42 items passed, 357 s
   PASS  gatesim      24 of 24 items passed, 1130 s
   PASS  drc          3 of 3 items passed, 1208 s
           note: the deck ran on 78 of the die's 387 windows; --seed draws others
   PASS  mutants      2 of 2 items passed, 1349 s
   PASS  goals        3 of 3 items passed, 0 s
   PASS  record       17 of 17 items passed, 0 s
   SIGNOFF PASS lca: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

.. list-table::
   :header-rows: 1

   * - figure
     - run 08
     - run 09
   * - setup at SS, function / shift (ps)
     - +22.2 / +659.7
     - +22.2 / +659.7
   * - hold at FF, both modes (ps)
     - +3.6
     - +3.6
   * - die area (um2), goal 35,404 to 35,405
     - 35,404.6
     - 35,404.6
   * - static drop, sign-off / own VDD / own VSS
     - 0.73% / 0.91% / 1.05%
     - 0.73% / 0.91% / 1.05%
   * - per-slice worst enable / sample (ps)
     - +203.3 / +148.5
     - +203.3 / +148.5
   * - SLVT share
     - 6.27%
     - 6.27%
   * - power on the workload at TT
     - 96.6 mW
     - 96.6 mW
   * - bench runs
     - 11
     - 12

The own checks passed: layout check 11 of 11, per-slice report with no
negative slack, SLVT share, scan shift through all 16 chains (and the cut
chain failing), the unknown-state runs, equivalence of the routed netlist
(``EQUIVALENT``, exit 0) and the static drop.

The hand-off views came out complete and no older than the layout, and their
timing in fresh sessions matched sign-off's figures.

.. code-block:: none

   PASS func SS setup 22.08 ps, sign-off 22.20 ps, off by -0.12 ps
   PASS func SS hold 17.99 ps, sign-off 18.00 ps, off by -0.02 ps
   PASS func FF setup 152.10 ps, sign-off 152.10 ps, off by -0.00 ps
   PASS func FF hold 3.57 ps, sign-off 3.58 ps, off by -0.00 ps
   PASS shift SS setup 660.07 ps, sign-off 659.68 ps, off by +0.39 ps
   PASS shift SS hold 17.99 ps, sign-off 18.00 ps, off by -0.02 ps
   PASS shift FF setup 808.37 ps, sign-off 808.21 ps, off by +0.17 ps
   PASS shift FF hold 3.57 ps, sign-off 3.58 ps, off by -0.00 ps
   PASS the comparison fails on constraints without the out_ready input delay

``doc/handoff_timing.rst`` and ``doc/layout.png`` are this run's.

Unchanged and still open: the same three mutant survivors as run 07 (30, 100
and 103), DRC on 78 sampled windows, and the SRAM paths resting on the kit's
typical-only view.
