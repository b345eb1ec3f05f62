Run 01: first synthesis and placement at LAGS = 16
==================================================

RTL of commit c9ae8f0, flow of commit b6be470, ``make place`` with 8 threads.
Synthesis and placement at SS with ideal clocks and placement wire estimates.

.. list-table::
   :header-rows: 1

   * - stage
     - cells
     - flops
     - area (um2)
     - utilization
     - WNS / TNS (ps)
   * - synthesis
     - 85,648
     - 20,098
     - 12,567 cells + 11,236 SRAM
     -
     - -43 (synthesis estimate)
   * - floorplan
     -
     - 20,094 scan
     - 14,032 cells at scan-flop size
     - 62.0%
     -
   * - placement
     - 89,521 + 4,628 taps
     - 20,094 + 4 synchronizer + 1 lockup
     - 25,740
     - 63%
     - +10.2 / 0

The outline came out at 451.9 x 90.2 um (5.01:1), with SRAM channels of
15.4 um and a centre column of 44.3 um. The worst placed paths were inside
the slices (tap to partial product, partial-product sum), with 10 to 14 ps of
slack, limited by logic depth. The broadcast into the far slices kept at least
100 ps and the SRAM read path about 320 ps.

The run decided two things. The design held 20,098 flops against the 16,000
that 16 chains of 1,000 allow, and about 94,000 placed cells before the clock
tree against the planned 82,000. Both point at LAGS and at the flops that the
slices hold. The slices had about 930 flops each where the plan estimated
730, and the result words were held twice, once in each slice and once in the
collector's pair registers.
