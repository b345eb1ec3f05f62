Run 17: power by stage
======================

Releases 2.0 and 2.1 were judged on the power of their final layouts only
(run 15). ``make grade-stage-power`` and ``make lp-stage-power`` (commit
a7090f8) now give the workload's power at every stage of a build. Each
stage's netlist is written from its layout and runs the bench's workload
test, so each stage gets the activity of its own nets, and the power is
read at TT with that stage's wires:

- placement: placement wires, clocks ideal at 30 ps slew, since the port
  drives every clock pin before the tree is built
- after the tree: placement wires, propagated clocks
- global route: the tree's layout routed globally as the route stage does,
  before its repair, with global-route parasitics
- final: sign-off's extraction of the final layout (run 16's TT
  parasitics, copied beside the build)

Both runs read the builds of the released layouts (final DEFs 2dd36296 and
c5ef1228), took 2 minutes each at 4 threads and changed no layout.

.. list-table:: Power in mW at TT on the workload, banks at 2.5 mW each
   :header-rows: 1

   * - stage
     - release
     - total
     - banks
     - clock
     - flops
     - other logic
     - cells
   * - placement
     - 2.0
     - 83.49
     - 37.50
     - 0.02
     - 33.14
     - 12.83
     - 74,819
   * - placement
     - 2.1
     - 64.33
     - 37.50
     - 2.03
     - 14.91
     - 9.89
     - 54,361
   * - after the tree
     - 2.0
     - 96.72
     - 37.50
     - 13.25
     - 33.09
     - 12.88
     - 75,922
   * - after the tree
     - 2.1
     - 71.41
     - 37.50
     - 9.06
     - 14.87
     - 9.98
     - 55,852
   * - global route
     - 2.0
     - 96.91
     - 37.50
     - 13.37
     - 33.10
     - 12.94
     - 75,922
   * - global route
     - 2.1
     - 71.35
     - 37.50
     - 9.04
     - 14.84
     - 9.97
     - 55,852
   * - final
     - 2.0
     - 95.87
     - 37.50
     - 12.77
     - 33.00
     - 12.60
     - 75,922
   * - final
     - 2.1
     - 70.77
     - 37.50
     - 8.70
     - 14.74
     - 9.83
     - 57,534

The cell counts leave out fill, decap and tap cells. At placement the clock
column holds only the clock gates (the banks' in both releases, and the 534
register gates in release 2.1). The flops' clock-pin power is in the flops
column at every stage.

What the stages show
--------------------

- The saving is in place at placement. The flops fall from 33.1 to 14.9 mW
  there and stay within 0.2 mW of that to the final layout, so a change to
  the gating can be judged before the tree is built.
- The tree adds 13.2 mW in release 2.0 and 7.0 mW in release 2.1, on top
  of the 2.0 mW that the register gates draw at placement.
- Global routing moves the total by 0.2 mW at most. The final layout reads
  0.6 to 1.0 mW below global route, mostly in the tree, whose wires the
  extraction gives less capacitance than the estimates.
- Sign-off's ``power_mw`` is the final row plus the banks' Liberty power
  (3.63 mW for 15 banks): 95.87 + 3.63 = 99.50 mW against sign-off's 99.57,
  and 70.77 + 3.63 = 74.40 against 74.42.

The static drop check shares the power set-up with this report. It was run
again on release 2.1's final layout after the change and gave the same
figures as run 16 (VSS 0.672%, 71.51 mW on placement wires).

Not done
--------

- The builds that decided release 2.1 (run 15) were not judged again by
  stage. The figures above are for the final configuration of each release.
- Power is not read at detailed route before the ECO. The route stage's
  layout differs from the final one only by the ECO and the fill.

Landing checks
--------------

The landing run of commit d05c003 failed ``grade_route``, ``grade_equiv``,
``lp_route`` and ``lp_equiv``. The disk of the machine was full of earlier
build folders, and the tree stage of the 1.6 GHz grade stopped when it wrote
its database:

.. code-block:: none

   [ERROR ODB-0172] cannot write the database: No space left on device (os error 28)

The later targets of both builds then failed for want of that database. The
old build folders were removed, and ``.ci/run`` on a clean clone of
d05c003 then passed. ``.ci/run`` now checks for 15 GB of free disk before
it starts, and fails by name where there is less. That guard was seen to
fail once with a ``df`` that reported 1 GB.
