Run 10: release 1.1, the drop record as an ECO
==============================================

Release 1.1 adds the drop record (``doc/interface.rst``, Drop record) to the
routed database of release 1.0 by a script, with the RTL and the bench
changed only through the patches in ``eco/``. The run started from the
release 1.0 layout of run 09 (final DEF md5 580c1e68) in ``build/lca``, 8
threads. Each ECO try took under a minute from the database to the routed
layout, so every fix below was judged on a routed and extracted result.

ECO tries
---------

The first try read the constraints before the new cells existed. Their
crossing exceptions find cells by name (``u_ring.status_hold*``), so the new
status bits were timed as ordinary paths between the clocks: setup read
-296.6 ps at SS, and hold repair put in 390 buffers. The script now reads the
constraints again once the new cells are in.

The second try met timing but added 789 cells. With the flow's hold margin
the repair padded every end that met hold by less than 5 ps, and put 426
buffers on released paths, the same effect that release 1.0's own ECO stage
notes. Only three ends missed, all new: ``ring_register[86]`` from
``ring_in`` at -46.8 ps, ``[84]`` at -28.3 ps and ``[78]`` at -0.1 ps. The
script now puts one buffer in front of each end that misses per pass, new
ends to the 5 ps margin and released ends to zero, and added 17.

The first sign-off try of the layout failed two limits that the flow's own
reports did not show:

.. code-block:: none

   fail slew/func/TT: 105.79 ps (at most 60), u_ring.ring_register[79]$_DFFE_PP_/CLK; 48 of 15775 pins over
   fail slew/func/SS: 68 pins over; worst u_ring.ring_register[66]$_DFFE_PP_/SE 0.3568 ns (at most 0.32)

All 48 new ring flops had joined the leaf clock net and the scan enable net
of the same released flop. A net that would take more than 6 new sinks now
drives them through a copy of its leaf clock buffer on the leaf's input net,
or through a new scan enable buffer (4 of each). The same try showed the
record's count missing setup by 176 ps before repair, through an 11-gate test
of the count for zero in front of its select; repair sized 33 new cells to
reach +0.9 ps. The patch now keeps empty and saturated flags beside the
count, and the routed patch needs no setup repair.

Sign-off of the change
----------------------

With the bench of ``eco/bench.patch``, ``signoff run signoff/lca_eco.toml
--record`` gave SIGNOFF PASS in 27 minutes and wrote the change's figures to
``runs/signoff.csv``. The frozen check compared the final DEF with release
1.0's final DEF:

.. code-block:: none

   PASS  frozen       6 of 6 items passed, 162 s
           note: placement: frozen.except allows 4 changes
   PASS  bench        16 of 16 items passed, 629 s
   PASS  gatesim      24 of 24 items passed, 1376 s
   PASS  mutants      2 of 2 items passed, 1596 s
           note: survivor 100 (control): .../lca_slice.sv:148: bit 0 of a constant inverted in 'if (rst) begin', in the logic of gen_slice[2].u_slice.s1_valid
   PASS  goals        6 of 6 items passed, 0 s
   SIGNOFF PASS lca-eco: 29 passed; not applicable: antenna, rebuilt, levels, faults, record

``make eco-check`` then ran the own checks on the changed layout, and all
passed: the layout check, the per-slice report on the change's SS
extraction, the SLVT share, the scan shift of all 16 chains at their new
lengths (with the cut chain failing as it should), the unknown-state runs
with the bench's host at 87 bits, equivalence of the final netlist to the
patched RTL (15 s), and the static drop. ``make eco-handoff`` wrote the views
of the changed layout, and their flat timing matched sign-off's within 0.4 ps
in both modes at SS and FF.

Mutants. Sign-off's draw on the patched RTL caught 30 of 30 and 19 of 20 in
control logic. Mutant 103 is the same change as release 1.0's survivor 103
(an update-queue entry's wait reloads, so an update starts up to 7 cycles
late), and the bench now catches it in run test=burst, since it compares the
output with its path model at every edge of every run. The hand-made copy of
the mutant failed 4 to 10 runs, depending on the entry mutated. Mutant 100
survives as in release 1.0 (``runs/07-signoff.rst``). Release 1.0's mutant 30
is not in this draw.

The bench's new checks were each seen to fail once on a deliberately wrong
model in a scratch copy, which was then discarded: a count that does not
saturate, the tag of the last drop, a core reset that keeps the record, a
ring reset that clears it, a clear that is ignored, a clear taken at its
update with no window, a snapshot without its lag, record fields one bit
low, a ring width of 63, a 63-bit read that ignores the leftover bits, and a
width probe that leaves out the shift of the 1.

Not checked: that a drop in the very cycle of a clear stays as the first with
a count of 1. At the ports it looks the same as a clear that lands one edge
later, and the host knows the clear's edge only within 4 ring periods. The
bench also does not check the scrambled config word that a release 1.0
host's update would push; the specification forbids that update. In run
test=drain, 5 of the 20 clears swept across a burst land among its drops at
seed 12, and the run fails if none does.

Release 1.0 against release 1.1
-------------------------------

.. list-table::
   :header-rows: 1

   * - figure
     - release 1.0, run 09
     - release 1.1, run 10
   * - setup at SS, function / shift (ps)
     - +22.2 / +659.7
     - +22.2 / +646.5
   * - hold at FF, both modes (ps)
     - +3.6
     - +3.6
   * - placed cells
     - 75,100
     - 75,495
   * - cells added / removed / moved / resized
     -
     - 399 / 4 / 0 / 0 (goals: at most 400, 4 and 0)
   * - nets rerouted
     -
     - 620
   * - scan chains (flops)
     - 15 of 979, one of 976
     - 1,000, 1,000, 998, ten of 979, 984, 1,000, 1,000
   * - static drop, sign-off / own VDD / own VSS
     - 0.73% / 0.91% / 1.05%
     - 0.72% / 0.85% / 0.98%
   * - power on the bench's workload run at TT
     - 96.6 mW
     - 95.5 mW
   * - per-slice worst enable / sample (ps)
     - +203.3 / +148.5
     - +203.3 / +139.0
   * - SLVT share
     - 6.27%
     - 6.25%
   * - clock-pin slew at TT, port-register skew
     - 28.2 ps, 7.0 ps
     - 30.4 ps, 16.0 ps
   * - mutants caught, all / control
     - 29 of 30 / 18 of 20
     - 30 of 30 / 19 of 20

The power and drop figures of the two releases come from different
workloads: the bench's workload run of release 1.1 is its own, with the
host's longer status reads (25,441 cycles against 23,642), so they are not a
measure of the change alone. The lower sample slack of slices 0 to 2 comes
from the new loads on the broadcast's neighbourhood and leaves 139 ps.
