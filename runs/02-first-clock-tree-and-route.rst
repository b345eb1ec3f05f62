Run 02: clock tree and global route at LAGS = 16
================================================

The placed database of run 01 through ``flow/cts.tcl`` and
``flow/route.tcl``.

Clock tree. A trunk of five BUFx12f buffers about 45 um apart carries ``clk``
from the west pin to a BUFx16f root at the block centre, and the tree builder
balances the registers below it. Each bank's clock gate is taken off the clock
before the tree is built, resized to ICGx8DC, placed by its bank's clock pin
and hung three levels above the leaves. With the stock ICGx1 the bank pins saw
a 166 ps edge and a bank latency of 575 ps, and hold repair took 9,732
buffers. With the gates moved it took 480.

.. list-table::
   :header-rows: 1

   * - figure
     - value
   * - cells added by the tree and hold repair
     - 949 (480 hold buffers)
   * - register latency
     - 206.9 to 219.6 ps, skew 12.7 ps (63 ps with derates)
   * - setup at SS / FF (ps)
     - -1.0 / +102.4
   * - hold at SS / FF (ps)
     - +19.6 / +4.2
   * - bank clock-gate CLK slew at SS
     - up to 95 ps

Global route overflowed, and the route script stopped before detailed
routing, as it must. 21% of the die was over capacity, worst at the south of
the centre column (178% at 196, 2 um). The router counted 5,533 nets that
crossed between banks 7 and 8 against 3,953 tracks. A trial without layer
adjustments overflowed too (22%).

Diagnosis. Every slice sent its 64-bit result to the collector at the centre,
so 1,024 result bits converged on the centre column, where the SRAM row
leaves only M5 to M7 and horizontal tracks only on M6. The fix was in the
RTL: the slices' sum registers now form the result chain with short hops
between neighbouring pairs, and only the two pairs next to the centre feed the
output buffer (commit 7cdabe2). The bank clock-gate slew is left for the next
tree build.
