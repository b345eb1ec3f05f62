Run 12: the 1.6 GHz grade
=========================

The first build of the grade at 625 ps (``doc/plan.rst``, Grade 2.0), in
``build/lca_1600`` at 8 threads: release 1.1's sources (``rtl/`` with
``eco/drop_record.patch``, no patch of the grade's own), synthesis with
``constraints/grade_1600.sdc`` ahead of ``constraints/func.sdc``, then the
released flow scripts with release 1.1's rows, sites and 240 pin shapes.
``flow/grade_1600.tcl`` changes no setting. From synthesis to the final
layout took about 3 minutes.

Synthesis at 625 ps gave 71,633 cells (release 1.1's patched copy: 70,464)
and 20,718 um2 (20,606), with 12.5% SLVT among the synthesized cells
(10.7%). The floorplan came out at 62.4% with the released outline.

Path classes by stage
---------------------

=================================  ============  ==================================================
stage (flow's own timing, SS)      worst setup   worst paths
=================================  ============  ==================================================
placement, before repair           -105.0 ps     S2 to S3 product sums, S1 to S2 partial products
placement, after repair            +7.0 ps       S2 to S3 product sums in slices 1, 5, 10 and 13
tree, before repair                -22.5 ps
tree, after repair                 +10.0 ps      (hold at FF +5.2 ps, 598 hold buffers)
global route                       +13.5 ps      no repair needed, no overflow
routed, extracted                  +13.4 ps      hold at FF +2.7 ps, 0 router violations
=================================  ============  ==================================================

Placement repair did most of the work: it resized 25,874 cells, 21,729 of
them by a threshold swap in either direction, and added 664 buffers. SLVT
went where the slack was short and left where it was not, so the placed
layout has fewer SLVT cells (5,154) than synthesis gave. No lever of the
plan beyond synthesis and repair at the new period was needed: no region or
bank row change, no stage move (``grade/`` holds no RTL patch) and no useful
skew. The layout picture matches release 1.1's arrangement.

Sign-off
--------

The first layout's timing, from ``signoff run --only`` on timing, frozen
and parasitics, passed at +18.8 ps setup at SS and +4.3 ps hold at FF. Its
whole sign-off failed one check:

.. code-block:: none

   FAIL  crossings    9 of 10 items passed, 417 s
           fail reset/u_ring.u_core_reset_to_ring.second_stage: u_rst_sync.second_stage to u_ring.u_core_reset_to_ring.first_stage: stage 1 of 2 (u_ring.u_core_reset_to_ring.first_stage) must feed one flip-flop of its own clock and nothing else, and feeds scan_lockup_0, u_ring.u_core_reset_to_ring.second_stage

The ring's part of chain 0 ended on that synchronizer's first stage, whose
output then reached the lockup latch's data input. The scan script now keeps
a first stage from ending the ring's part, as it already did for a chain's
end. The released layouts did not change (final DEFs 580c1e68 and
e8a191d5), since their ring parts end on other flops. The second layout
(final DEF md5 2dd36296) gave:

.. code-block:: none

   PASS  frozen       4 of 4 items passed, 160 s
   PASS  crossings    10 of 10 items passed, 262 s
   PASS  slack        42 of 42 items passed, 559 s
   PASS  bench        16 of 16 items passed, 1022 s
   PASS  mutants      2 of 2 items passed, 1628 s
           note: survivor 100 (control): .../lca_slice.sv:148: bit 0 of a constant inverted in 'if (rst) begin', in the logic of gen_slice[2].u_slice.s1_valid
   figures: bench_msps=1488 ... power_mw=99.57 period_ns=0.625 setup_slack_ns=0.014714 hold_slack_ns=0.00263
   SIGNOFF PASS lca_1600: 29 passed; not applicable: antenna, rebuilt, levels, faults, record

That run had ``--record`` and wrote the grade's figures to
``runs/signoff.csv``. The worst setup path at SS is ``out_ready`` into the
output stage (+14.7 ps), as the plan foresaw, followed by the S1 to S2
partial products (+21.2 ps). The worst hold at FF is the scan input of chain
15 (+2.6 ps), then scan hops between neighbouring flops. The own checks
passed: layout check, per-slice report, SLVT share, scan shift of all 16
chains with the cut chain failing, the unknown-state runs, equivalence of
the final netlist (EQUIVALENT) and the static drop. ``make grade-handoff
RUN=12`` timed the views within 0.2 ps of sign-off in every mode and corner.

Against release 1.1
-------------------

.. list-table::
   :header-rows: 1

   * - figure
     - release 1.1 (run 11)
     - grade (run 12)
   * - clock period
     - 667 ps
     - 625 ps
   * - minimum period at SS (hand-off model)
     - 644.9 ps
     - 603.8 ps
   * - setup at SS, function / shift
     - +22.2 / +646.5 ps
     - +14.7 / +610.0 ps
   * - setup at TT / FF
     - +108.7 / +152.2 ps
     - +96.2 / +136.2 ps
   * - hold at SS / FF
     - +18.0 / +3.6 ps
     - +18.7 / +2.6 ps
   * - placed cells
     - 75,495
     - 75,907
   * - cell area, utilization
     - 11,943 um2, 63.8%
     - 12,011 um2, 64.0%
   * - SLVT share (own count)
     - 6.25%
     - 6.85%
   * - power at TT on the workload run
     - 95.5 mW (leakage 2.0)
     - 99.6 mW (leakage 2.0)
   * - static drop, sign-off / own VDD, VSS
     - 0.72% / 0.85%, 0.98%
     - 0.63% / 1.10%, 1.24%
   * - per-slice worst, enable / sample
     - +203.3 / +139.0 ps
     - +155.3 / +111.6 ps
   * - scan chains
     - 979 to 1,000 flops
     - 15 of 986 and one of 982
   * - clock-pin slew at TT, port skew
     - 30.4 ps, 16.0 ps
     - 27.4 ps, 6.3 ps
   * - ``clk`` mean arrival at SS (sign-off)
     - 326.7 ps
     - 331.0 ps

The power comes from the same bench workload at each release's own period,
so the grade's figure holds the faster clock. Its leakage stayed at 2.0 mW,
since the SLVT share hardly moved, and the sign-off drop fell while the own
run's rose. We have not traced the difference between the two drop figures.
