Run 13: release 2.0
===================

A fresh clone of commit 5ef581d with an empty build folder, 8 threads.
``make signoff SIGNOFF_FLAGS=--release`` rebuilt release 1.0 from the RTL to
GDS, release 1.1 by its ECO on that layout, and the 1.6 GHz grade from
synthesis at 625 ps in release 1.1's outline and with its pins. It signed
off each with its own configuration against the release bars and ran the
own checks on each build. Nothing is pending in ``signoff/pending``, and
``tb/pending`` lists only mutant 100 with its argument.

All three layouts are the ones of the earlier runs: release 1.0's final DEF
has md5 580c1e68 as in runs 07 to 11, release 1.1's e8a191d5 as in runs 10
and 11, and the grade's 2dd36296 as in the second layout of run 12, so each
release compared its figures with the record written on the same layout.
The grade's picture equals ``doc/layout_1600.png`` byte for byte.

The whole run took 99 minutes (01:30 to 03:10), of which the three sign-off
runs took most. ``make handoff``, ``make eco-handoff`` and ``make
grade-handoff``, each with ``RUN=13``, then wrote and timed the views of the
three layouts in about a minute each.

.. code-block:: none

   SIGNOFF PASS lca: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   PASS  frozen       6 of 6 items passed, 207 s
   PASS  record       17 of 17 items passed, 0 s
   SIGNOFF PASS lca-eco: 30 passed; not applicable: antenna, rebuilt, levels, faults
   PASS  frozen       4 of 4 items passed, 177 s
   PASS  bench        16 of 16 items passed, 1302 s
   PASS  mutants      2 of 2 items passed, 1689 s
           note: survivor 100 (control): .../lca_1600/src/rtl/lca_slice.sv:148: bit 0 of a constant inverted in 'if (rst) begin', in the logic of gen_slice[2].u_slice.s1_valid
   PASS  record       17 of 17 items passed, 0 s
   figures: bench_msps=1488 bench_cycles=25935 synth_cells=71618 ... power_mw=99.57 period_ns=0.625 setup_slack_ns=0.014714 hold_slack_ns=0.00263
   SIGNOFF PASS lca_1600: 30 passed; not applicable: antenna, rebuilt, levels, faults

The own checks passed on all three builds with the figures of runs 11 and
12: the layout check, the per-slice report, the SLVT share (6.27%, 6.25% and
6.85%), the scan shift of all 16 chains with the cut chain failing, the
unknown-state runs, equivalence of each final netlist (EQUIVALENT), and the
own static drop (VDD and VSS: 0.91% and 1.05%, 0.85% and 0.98%, 1.10% and
1.24%). The hand-off timing of the views lay within 0.4 ps of sign-off's in
every mode and corner for every release, and the comparison failed on
constraints without the ``out_ready`` input delay each time, as it should.

.. list-table::
   :header-rows: 1

   * - figure
     - release 1.0
     - release 1.1
     - release 2.0
   * - clock period
     - 667 ps
     - 667 ps
     - 625 ps
   * - minimum period at SS (hand-off model)
     - 644.9 ps
     - 644.9 ps
     - 603.8 ps
   * - setup at SS, function / shift (ps)
     - +22.2 / +659.7
     - +22.2 / +646.5
     - +14.7 / +610.0
   * - hold at SS / FF (ps)
     - +18.0 / +3.6
     - +18.0 / +3.6
     - +18.7 / +2.6
   * - per-slice worst, enable / sample (ps)
     - +203.3 / +148.5
     - +203.3 / +139.0
     - +155.3 / +111.6
   * - SLVT share
     - 6.27%
     - 6.25%
     - 6.85%
   * - power at TT on the workload run
     - 96.6 mW
     - 95.5 mW
     - 99.6 mW
   * - final DEF md5
     - 580c1e68
     - e8a191d5
     - 2dd36296
