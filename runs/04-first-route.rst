Run 04: LAGS = 15 from synthesis to GDS
=======================================

RTL of commit 7cdabe2 (LAGS = 15, 8-word buffer, result chain in the
slices), ``make final`` with 8 threads, about two minutes from placement to
the picture. Slack is from the flow's own timing after each stage, with
extracted parasitics from the route on.

.. list-table::
   :header-rows: 1

   * - stage
     - cells
     - SS setup / hold (ps)
     - FF setup / hold (ps)
     - other
   * - synthesis
     - 70,658 (15,665 flops)
     -
     -
     - 20,596 um2 with SRAM
   * - floorplan
     -
     -
     -
     - core 420.28 x 84.24 um, 62.0%, channel 13.77 um
   * - placement
     - +2,980
     - +7.9 / (ideal clock)
     -
     - 63.3% utilization
   * - clock tree
     - +1,160
     - +8.7 / +17.0
     - +154.7 / +6.1
     - latency 196.3 to 205.6 ps, skew 9.3 ps
   * - route
     -
     - +16.1 / +15.6
     - +158.4 / +4.0
     - no overflow (tightest gcell 91%), 0 router violations, 0 antenna
   * - ECO
     - +388
     - +15.5 / +24.8
     - +158.2 / +8.6
     - 0 router violations
   * - final
     - 75,186 placed
     - typical +110.6 / +14.5
     -
     - worst clock-pin slew 28.3 ps at typical

First route. Global route had no overflow and 530,000 um of wire, against
1,346,000 um and 178% at the column's south end in run 02. The result chain
through the slices removed that congestion. The first detailed route left 33
short, spacing and end-of-line markers on M5 at both long edges, at the x of
the M5 strap pairs, because the pin placer put M5 pins on the tracks next to
the strap ends. Each strap pair is now closed to pins on those edges, and the
next route had no marker.

Bank clock gates. After the first tree the gates of banks 14, 0, 1 and 13
saw 74.8, 58.3, 52.7 and 50.8 ps edges at typical (79 ps at SS), since one
BUFx12f at the tree tap drove up to 100 um of wire. The branch now has a
buffer every 30 um (36 buffers for 15 gates), and the worst clock pin is
28.3 ps at typical.

Hold at FF ended 1.0 ps short of the flow's 5 ps margin after the route, so
the ECO stage ran one round (388 cells). The GDS holds the SRAM as an
abstract, since the kit ships no layout of it.

The placed count, 75,186 cells, is 8% under the planned 82,000. LAGS 16
would exceed the scan budget (run 03), so LAGS stays at 15.

Floorplans of other sizes were placed from copies of the RTL to test the
scripts: LAGS 8 (channel 32.78 um) and 17 (11.23 um) place and pass the
layout check but for the flop count at 17, and LAGS 18 stops at the channel
rule with 10.58 um.
