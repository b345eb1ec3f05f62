Run 21: release 3.0, the strip's regions, channels and spare groups
====================================================================

The builds of release 3.0 (plan, Release 3.0: compact strip) at 8 threads,
from release 2.1's sources, synthesis (51,868 cells, 18,939 um2, as in run
15) and release 2.1's width in 264 rows. Each build from synthesis to the
final layout takes about 2.5 minutes. Probe A ran before the plan was
written, to see that the outline and the spare groups build; the rest
decided the strip, the channels and the groups. Slack is the flow's own, at
SS for setup and FF for hold. The builds were judged on that slack, the
global route's congestion report, the channels' density and the layout
picture; the power by stage was read only on the chosen build (run 22).

.. list-table::
   :header-rows: 1
   :widths: 16 30 54

   * - build
     - what was tried
     - what it showed
   * - A, probe
     - Release 2.1's 12 um strip, 19 spare groups (one a slice and four in
       the centre column)
     - Placed +5.8 ps, global route clean, routed +7.5 ps with no router
       violations, hold +1.8 ps. The slices' regions are 85% full and the
       channels 69% at every height (release 2.1: 40% at the foot, 58% at
       the top).
   * - B
     - The plan's 4 um strip
     - Placed +14.9 ps. Global route left two gcells one track over (usage
       7 of 6), at the foot of pair 4's channel beside bank 8's pins.
   * - C, D
     - Strips of 8.1 and 12.15 um (30 and 45 rows)
     - Placed +7.9 and +15.5 ps. Again single gcells one track over at the
       foot of a channel (pairs 1 and 3) by the banks' pins, and for the
       8.1 um strip also two at the north edge west of the input pins.
   * - E
     - 4.05 um (15 rows), and the lowest 10 um of each channel held to 45%
       in global placement by a partial blockage, removed with the regions
     - Placed +14.4 ps, global route clean, routed +8.6 ps, no violations,
       hold +2.4 ps. The channels now hold 36% at the foot and 59 to 65%
       above.
   * - F
     - 8.1 um with the channels' feet held
     - The channels cleared, but the north edge by the input stage kept two
       gcells over.
   * - G, the release
     - E with a spare group in each pair's channel, 27 groups
     - ECO figures +6.2 ps setup, +6.7 ps hold, no violations; the worst
       register lies 38.8 um from a group (54.1 um in E). Sign-off below.

Every overflow of B to D lay at the foot of a channel, by the lowest pins
of the bank beside it, where the slices' logic crowded in once the band
above was short: probe A's global route was clean by a single track. The
cause is the density at the channel's foot, so the fix holds it there and
leaves the rest of the flow as it was. Of the strips, the 15-row one gave
the best placed slack and routes clean with the feet held; the 30-row one
crowded the input stage against the north edge.

The layout check of E failed ``spare_reach`` (54.1 um for the sums of
slice 11 in the channel, limit 50 um), which the review had expected
(design review, C8). The channel groups of G answer it.

Sign-off of G
-------------

The layout of G (final DEF md5 47505042) is the one that ``make
compact-final`` builds from commit d4c2615. A sign-off of build E's
layout without the channel groups gave every check but ``record`` passed,
since the record had no row for ``lca_compact`` yet (power 74.17 mW, setup
+10.5 ps, hold +5.9 ps).
Run 22 gives the sign-off of G.

Left open: the tree builder's depth varies between these builds with the
same script. E's register tree has 6 levels and 208 leaf buffers, G's 8
levels and 344 (release 2.1: 6 and 217), and the strips of 8.1 um gave 7.
Sign-off read 74.17 mW on E and 76.04 mW on G. The script does not pin the
depth, and what in the placement tips it was not traced.
