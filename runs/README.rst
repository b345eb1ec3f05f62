Runs
====

One row a run. Slack is at SS for setup and at FF for hold unless noted, in
ps, from the flow's own timing up to run 04 and from the sign-off command
from run 05 on. Area is the standard-cell area in um2 (the 15 or 16 banks
add 702 um2 each). Runs up to 11 are timed at 667 ps, and the 1.6 GHz grade
from run 12 on at 625 ps. Each run has a record beside this table.

.. list-table::
   :header-rows: 1

   * - run
     - LAGS
     - stage reached
     - WNS
     - TNS
     - hold
     - overflow
     - DRC
     - cells
     - area
   * - 01 first placement
     - 16
     - placement
     - +10.2 (ideal clock)
     - 0
     -
     -
     -
     - 89,521
     - 14,504
   * - 02 first clock tree and route
     - 16
     - global route, stopped
     - -1.0
     - -1.0
     - +4.2
     - 21% of the die
     -
     - 90,470
     -
   * - 03 sizing
     - 13 to 16
     - synthesis
     -
     -
     -
     -
     -
     - 66,042 to 73,723
     -
   * - 04 first route at LAGS 15
     - 15
     - GDS
     - +15.5
     - 0
     - +8.6
     - 0
     - 0 (router)
     - 75,186
     - 11,904
   * - 05 first whole sign-off
     - 15
     - sign-off
     - +22.9
     - 0
     - -110.2 (shift, SS)
     - 0
     - 7 (M7.W.2)
     - 75,186
     - 11,904
   * - 06 own checks
     - 15
     - own checks
     -
     -
     -
     -
     -
     -
     -
   * - 07 sized grid, sign-off
     - 15
     - SIGNOFF PASS
     - +22.2
     - 0
     - +3.6
     - 0
     - 0
     - 75,100
     - 11,878
   * - 08 outline goal, own checks in the place-and-route tool
     - 15
     - SIGNOFF PASS
     - +22.2
     - 0
     - +3.6
     - 0
     - 0
     - 75,100
     - 11,878
   * - 09 release 1.0, clean checkout
     - 15
     - SIGNOFF PASS (release)
     - +22.2
     - 0
     - +3.6
     - 0
     - 0
     - 75,100
     - 11,878
   * - 10 release 1.1 ECO, record
     - 15
     - SIGNOFF PASS lca-eco (record)
     - +22.2
     - 0
     - +3.6
     - 0
     - 0
     - 75,495
     - 11,943
   * - 11 release 1.1, clean checkout
     - 15
     - SIGNOFF PASS lca and lca-eco (release)
     - +22.2
     - 0
     - +3.6
     - 0
     - 0
     - 75,495
     - 11,943
   * - 12 1.6 GHz grade, record
     - 15
     - SIGNOFF PASS lca_1600 (record)
     - +14.7
     - 0
     - +2.6
     - 0
     - 0
     - 75,907
     - 12,011
   * - 13 releases 1.0, 1.1 and 2.0, clean checkout (figures of 2.0)
     - 15
     - SIGNOFF PASS lca, lca-eco and lca_1600 (release)
     - +14.7
     - 0
     - +2.6
     - 0
     - 0
     - 75,907
     - 12,011
   * - 14 where release 2.0's power goes (no layout built)
     - 15
     - analysis of run 12's sign-off; own drop fixed
     - +14.7
     - 0
     - +2.6
     - 0
     - 0
     - 75,907
     - 12,011
   * - 15 release 2.1, register clock gating
     - 15
     - SIGNOFF PASS lca_1600_lp (record), 74.4 mW
     - +6.4
     - 0
     - +7.9
     - 0
     - 0
     - 57,519
     - 10,470
   * - 16 releases 1.0 to 2.1, clean checkout (figures of 2.1)
     - 15
     - SIGNOFF PASS lca, lca-eco, lca_1600 and lca_1600_lp (release)
     - +6.4
     - 0
     - +7.9
     - 0
     - 0
     - 57,519
     - 10,470
   * - 17 power by stage of releases 2.0 and 2.1 (no new layout)
     - 15
     - report on the released builds
     - +6.4
     - 0
     - +7.9
     - 0
     - 0
     - 57,519
     - 10,470
   * - 18 hand-off shift files for OpenSTA, releases 1.0 to 2.1 (no new layout)
     - 15
     - hand-off views of the released layouts
     - +6.4
     - 0
     - +7.9
     - 0
     - 0
     - 57,519
     - 10,470
   * - 19 release 2.1's RTL proved equal to release 2.0's (no new layout)
     - 15
     - proof of the RTL
     - +6.4
     - 0
     - +7.9
     - 0
     - 0
     - 57,519
     - 10,470
   * - 20 releases 1.0 to 2.1 rebuilt at e072a42, clean checkout (figures of 2.1)
     - 15
     - SIGNOFF PASS lca, lca-eco, lca_1600 and lca_1600_lp (release)
     - +6.4
     - 0
     - +7.9
     - 0
     - 0
     - 57,519
     - 10,470
   * - 21 release 3.0, strips of 4.05 to 12.15 um, channels' feet, spare groups (flow's figures)
     - 15
     - routed (builds A, E, G), global route (B, C, D, F)
     - +6.2 (G, after its ECO)
     - 0
     - +6.7 (G)
     - 0 (A, E, G); 1 to 4 gcells (B, C, D, F)
     - 0
     - 
     - 
   * - 22 release 3.0 signed off, own checks, hand-off, trial fix
     - 15
     - SIGNOFF PASS lca_compact (record), 76.0 mW
     - +11.0
     - 0
     - +7.2
     - 0
     - 0
     - 58,751
     - 10,606
   * - 23 releases 1.0 to 3.0 rebuilt at edddf34, clean checkout (figures of 3.0)
     - 15
     - SIGNOFF PASS lca, lca-eco, lca_1600, lca_1600_lp and lca_compact (release)
     - +11.0
     - 0
     - +7.2
     - 0
     - 0
     - 58,751
     - 10,606
   * - 24 release 3.1, the symmetric clamp as a metal-only ECO on release 3.0
     - 15
     - SIGNOFF PASS lca_compact-eco (record), 76.2 mW, 46 nets rerouted
     - +10.4
     - 0
     - +7.4
     - 0
     - 0
     - 58,751
     - 10,606
   * - 25 releases 1.0 to 3.1 rebuilt at c2cab91, clean checkout, stopped after four sign-offs
     - 15
     - SIGNOFF PASS lca, lca-eco, lca_1600 and lca_1600_lp (release); lca_compact and lca_compact-eco not reached
     - 
     - 
     - 
     - 
     - 
     - 
     - 
   * - 26 releases 3.0 and 3.1 signed off from a clean checkout of ecbace1
     - 15
     - SIGNOFF PASS lca_compact and lca_compact-eco (release), every own check
     - +10.4
     - 0
     - +7.4
     - 0
     - 0
     - 58,751
     - 10,606
   * - 27 release 3.2, outputs at clock edges as a metal-only ECO on release 3.1
     - 15
     - SIGNOFF PASS lca_compact-edge (record), 4 nets rerouted, every own check
     - +10.1
     - 0
     - +7.5
     - 0
     - 0
     - 58,751
     - 10,606
   * - 28 release 3.2 signed off from a clean checkout of 1c97fb3
     - 15
     - SIGNOFF PASS lca_compact-edge (release), every own check
     - +10.1
     - 0
     - +7.5
     - 0
     - 0
     - 58,751
     - 10,606
