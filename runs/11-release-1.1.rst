Run 11: release 1.1
===================

A fresh clone of commit 800c18f with an empty build folder, 8 threads.
``make signoff SIGNOFF_FLAGS=--release`` rebuilt release 1.0 from the RTL to
GDS, signed it off with ``signoff/lca.toml`` against the release bars and ran
its own checks, then applied the patches in ``eco/``, synthesized the patched
copy, ran the ECO on release 1.0's final database, and signed the result off
with ``signoff/lca_eco.toml`` and the same own checks on its build. Nothing
is pending.

Both layouts are the ones of the earlier runs: release 1.0's final DEF has
md5 580c1e68 as in runs 07 to 09, and release 1.1's has md5 e8a191d5 as in
run 10, so the release compared its figures with the record that run 10
wrote on the same layout.

The whole run took 58 minutes (20:06 to 21:04), of which the two sign-off
runs took most. ``make handoff RUN=11`` and ``make eco-handoff RUN=11`` then
wrote and timed the views of both layouts in about 30 s each.

.. code-block:: none

   SIGNOFF PASS lca: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   PASS  frozen       6 of 6 items passed, 167 s
   PASS  mutants      2 of 2 items passed, 1580 s
           note: survivor 100 (control): .../lca_slice.sv:148: bit 0 of a constant inverted in 'if (rst) begin', in the logic of gen_slice[2].u_slice.s1_valid
   PASS  goals        6 of 6 items passed, 0 s
   PASS  record       17 of 17 items passed, 0 s
   SIGNOFF PASS lca-eco: 30 passed; not applicable: antenna, rebuilt, levels, faults

The own checks passed on both builds, with the figures of runs 09 and 10:
layout check 11 of 11, the SLVT share (6.27% and 6.25%), the scan shift of
all 16 chains and the cut chain failing, the unknown-state runs, equivalence
(EQUIVALENT, 14 s on the changed netlist), the per-slice report, and the own
static drop (0.91% and 1.05% on release 1.0, 0.85% and 0.98% on release
1.1). The hand-off timing of the views lay within 0.4 ps of sign-off's in
every mode and corner for both releases, and the comparison failed on
constraints without the ``out_ready`` input delay, as it should.

.. list-table::
   :header-rows: 1

   * - figure
     - release 1.0
     - release 1.1
   * - setup at SS, function / shift (ps)
     - +22.2 / +659.7
     - +22.2 / +646.5
   * - setup at TT / FF (ps)
     - +109.0 / +152.1
     - +108.7 / +152.2
   * - hold at FF (ps)
     - +3.6
     - +3.6
   * - placed cells, cells added / removed / moved
     - 75,100
     - 75,495, 399 / 4 / 0
   * - static drop at sign-off
     - 0.73%
     - 0.72%
   * - power on the bench's workload run at TT
     - 96.6 mW
     - 95.5 mW
   * - mutants caught, all / control
     - 29 of 30 / 18 of 20
     - 30 of 30 / 19 of 20

``.ci/run`` on a clean clone of the commit after run 10, with an empty HOME,
printed "13 passed, 0 failed" in 16 minutes while this run shared the
machine.

Not checked here: the DRC windows that the deck did not draw (78 of 387 a
run), paths through the SRAM beyond its typical view, and the drop record's
behaviour in the very cycle of a clear at the ports (``runs/10-eco.rst``).
