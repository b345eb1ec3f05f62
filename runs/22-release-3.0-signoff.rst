Run 22: release 3.0 signed off, own checks, hand-off views and a trial fix
=========================================================================

Build G of run 21, rebuilt by ``make compact-final`` at commit d4c2615 in
``build/lca_compact`` (final DEF md5 47505042; a clean clone of the same
commit built the same DEF, and releases 1.0 to 2.1 at 580c1e68, e8a191d5,
2dd36296 and c5ef1228).

Sign-off
--------

``signoff run signoff/lca_compact.toml -j 8 --record`` took 24 minutes and
wrote the record's 15 figures for ``lca_compact`` (commit b1637ed)::

   PASS  frozen       2 of 2 items passed, 176 s
   PASS  slack        42 of 42 items passed
   PASS  clocks       16 of 16 items passed
   PASS  ir           2 of 2 items passed
   PASS  drc          3 of 3 items passed
   PASS  mutants      2 of 2 items passed, 1409 s
   PASS  goals        3 of 3 items passed, 0 s
   SIGNOFF PASS lca_compact: 29 passed; not applicable: antenna, rebuilt, levels, faults, record

The worst setup path at SS is again ``out_ready`` into
``u_ofifo.stage_space`` (+11.0 ps); the worst hold at FF is +7.2 ps. The
mutant draw left the survivors of release 2.1 (19 and 28 of all, 96 of
control), listed in ``tb/pending``.

Own checks
----------

``make compact-check`` passed every step: the layout check (18 checks, with
the outline, every pin shape and the side order against the derived
outline, the slice columns, 27 spare groups, their ties and a reach of
38.8 um), the per-slice report, the SLVT share, the chain trace (54 spare
flops, none in a chain) and the shift of all 16 chains, the unknown-state
run, equivalence of the final netlist (the spare cells unmatched, as they
drive nothing), the static drop, the failing case of the layout check on a
placement without slice 14's group (``FAIL spare_groups: 26 of 27 groups``),
and the trial fix.

Trial metal-only fix
--------------------

``make compact-spare-trial`` takes slice 14's ``SDFHx1_0``, ``NAND2x1_0``
and ``NOR2x1_0`` off their tie net, feeds the NAND from two capture
registers of slice 14 and the NOR from the NAND and a third, clocks the flop
from the leaf net of the nearest capture register
(``clknet_leaf_329_clock_root_net``), and routes the five changed nets
again::

   PASS spare_trial_places: 0 cells moved or resized, 0 cells added
   PASS spare_trial_route: 0 router violations
   PASS spare_trial_timing: setup 6.2 ps (before 6.2) at SS, hold 8.0 ps (before 8.0) at FF
   PASS spare_trial_clock_pins: slowest clock-pin edge 50.1 ps at u_ofifo.gen_entry[7].gen_gate[1].bits[20]$_DFF_P_/CLK, the trial flop's 26.9 ps (limit 60 ps at TT)

The slack figures are the flow's own on its extraction. A copy of the
script that moves the NAND by 0.54 um before routing failed as it should
(``FAIL spare_trial_places: 1 cells moved or resized``, and 8 router
violations). The first version of the script stopped, since the tie net is
don't-touch and the database refuses to disconnect its pins; the script now
clears the mark for the nets it changes and sets it again.

Hand-off views
--------------

``make compact-handoff RUN=22`` wrote the views and timed them within
0.74 ps of sign-off in both modes at SS and FF. Its first run failed the
OpenSTA clock check on the 54 spare flops, whose clock is on their tie;
the check now counts them apart (commit 864664d) and still fails on any
other register without an edge, and on the old shift constraints.

Figures
-------

.. include:: 22-figures.rst

Power by stage
--------------

``make compact-stage-power`` on the same build, at TT on the workload, banks
at 2.5 mW each (the final row leaves out the banks' Liberty power, which
sign-off adds)::

   stage               mW    banks    clock    flops    logic   cells
   place            64.09    37.50     2.02    14.50    10.07   54790
   cts              72.95    37.50    10.71    14.75    10.00   56640
   global_route     72.96    37.50    10.70    14.74    10.03   56640
   final            72.38    37.50    10.35    14.65     9.89   58766

The tree adds 8.7 mW here against 7.0 mW in release 2.1 (run 17): it has
450 buffers in 8 levels, against 243 in 6, from the same script, while build
E of run 21 had 6 levels (see there). The flops' and the logic's power are
release 2.1's within 0.2 mW.
