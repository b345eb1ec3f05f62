Design review
=============

The plan was reviewed by working concrete cases through it step by step:
area and pin counts against the floorplan, timing budgets across boundaries
and corners, the clock and power plans, and the design's own hazards. Each
fault was reported with the case that shows it, and the plan or the
specification was then fixed without easing any requirement. This table keeps
the result. Cases S1 to S5 were found later on the fixed plan. The last
column names the bench run or flow step that covers each case.

.. list-table::
   :header-rows: 1
   :widths: 5 35 8 34 18

   * - id
     - failing case
     - severity
     - fix, or reason for none
     - covered by
   * - R1
     - The output stage advanced on a registered copy of ``out_ready``. With
       ready 1, 1, 0, 1, 1 each single-cycle stall lost one word and sent
       another twice, and no flag was set.
     - serious
     - A two-entry output stage whose valid and select flops use
       ``out_ready`` directly. The buffer pops on the registered copy.
     - bench run test=ready
   * - R2
     - Four channels end gates in consecutive cycles on a last shot. Updates
       started two cycles apart reloaded the result chains while six of the
       previous gate's eight words were still in them. Words were overwritten
       under wrong tags and ``overflow`` stayed clear.
     - serious
     - An update starts only when both chains are empty, at least
       ``max(P, 4)`` cycles after the previous last-shot update. The
       specification bounds the start of the fourth update below the time
       any channel needs to end another gate.
     - bench run test=gates
   * - R3
     - The sample enable also froze the bank datapath and the result chains.
       At 93% valid about one update in eight wrote a stale sum, chain shifts
       were skipped or repeated, and with ``in_valid`` low after a shot the
       last gate never came out.
     - serious
     - The enable qualifies only S0 to S4 and the taps. The bank datapath and
       the chains follow the sequencer's commands with valid bits of their
       own.
     - bench runs test=gaps (seeds 6 and 7), bench run test=workload
   * - R4
     - A status clear raced the snapshot. A saturation 5 ns before
       ``ring_upd`` missed the loaded status and was erased by the clear in
       the same update, so the host never saw it.
     - serious
     - Flags clear by mask, one bit per flag, so the host clears only what it
       has read. An event in the same cycle as its clear wins.
     - bench run test=saturate
   * - R5
     - A shot cut short after gate 61 of 64 left gates 62 and 63 unwritten.
       The next shot added whatever the bank held, stale or unknown, and no
       flag was set.
     - serious
     - A written bit per ``{channel, gate}``, cleared at the first shot of an
       integration. An unwritten entry reads as zero, and a shot cut short
       sets ``cut_short``.
     - bench run test=burst (short first shot), bench runs test=reset (core reset mid-integration)
   * - R6
     - With Gray pointers of ``$clog2(depth)`` bits, four pushes without a
       pop made the write pointer equal the read pointer. The FIFO looked
       empty and a fifth push overwrote slot 0.
     - serious
     - Address of ``$clog2(depth)`` bits, Gray pointers one bit wider, count
       of ``$clog2(depth+1)`` bits. An update into a full FIFO is dropped and
       sets ``update_lost``.
     - bench run test=ring
   * - R7
     - The SRAM Liberty charges energy on every clock edge whether the bank
       is accessed or not. An ungated bank drew about 4.2 mW, and 16 banks
       about 67 mW, against a grid sized for 2.5 mW each.
     - serious
     - Each bank's clock is gated by its registered access enable. The straps
       are sized by our own static-drop run at 2.5 mW per macro.
     - own static-drop run and sign-off power and ir
   * - R8
     - Flat synthesis merged the ``LAGS`` copies of the S0 registers, which
       have equal inputs and clock. The long hop moved past S0, each sample
       bit drove 256 loads, and one enable flop drove 6,144 enables along the
       whole block.
     - serious
     - Synthesis keeps every register as written. The flop-count check
       requires ``LAGS`` copies of each S0 register and of the enable.
     - synthesis flop-count check
   * - R9
     - At ``LAGS = 16`` the SRAM row needed 16 x 16.72 + 8 x 14 + 44 =
       423.5 um in a 422 um core, and 471 um against about 447 um at
       ``LAGS = 18``. Odd ``LAGS`` left a bank without a partner and its
       word undefined.
     - serious
     - The channel width is derived from the outline and must be at least
       11 um. ``LAGS`` goes up only if that check passes. At odd
       ``LAGS`` the last bank is unpaired and the high half of its word is
       zero.
     - floorplan check in the flow
   * - R10
     - ``LAGS`` chosen on the synthesized cell count lands near 92,000 placed
       cells once about 5,900 SRAM hold buffers, 4,000 scan hold buffers and
       800 tree cells are added.
     - minor
     - ``LAGS`` is set from the synthesized count plus these additions and
       checked again after the first placement and route.
     - sizing record in runs/
   * - R11
     - 93% valid on the 667 ps clock gives 1,394 MS/s, 0.4% under
       4 x 350 MS/s, so a bar of 1,400 MS/s fails by construction.
     - minor
     - The bar is 0.93 / 0.667 ns = 1,394 MS/s, which is the requirement's
       1.4 GS/s at 93% valid.
     - workload FIGURE msps
   * - S1
     - Channel 3 ends gate 63 of a last shot behind three other last-shot
       updates. Its next shot start, four cycles later, opens a new
       integration and clears its written bits before the update runs. The
       update then takes the stored word as zero and sends the last shot
       alone, with no flag.
     - serious
     - The written bit is read and set in sample order when the gate end is
       queued, and the queue entry carries the value read. The update uses
       that value, not the live bit.
     - bench run test=gates
   * - S2
     - ``ring_rst_n`` falls alone just before a ``clk`` edge. Its copy in the
       core clears only some bits of the FIFO's read pointer on that edge
       (Gray 111 becomes 110), the FIFO looks non-empty, and the running
       sequencer can load an old word. Timing analysis and zero-delay
       simulation both miss it.
     - serious
     - Each reset reaches the other domain through synchronizer flops
       without an asynchronous clear, so it acts on that domain's clock edge.
       A hold/clear handshake stops the crossing, and each side clears its
       pointers and toggles only after the other has stopped using it.
     - bench runs test=reset and test=reset_sweep, the crossing check of the sign-off command,
       and the structure of ``lca_ring`` (reset copies in synchronizers
       without asynchronous clear)
   * - S3
     - Every status read pushes a config word, but no rule said when a new
       setting takes effect. A shot count cut from 4,096 to 100 at shot 500
       ends the integration at neither count, and a word landing between two
       channels' shot starts gives them different gates.
     - serious
     - Settings change only while the sequencer is disabled. While it is
       enabled, other settings are rejected with ``config_error``, the same
       settings have no effect, and the same settings with ``clear`` restart
       every integration.
     - bench run test=ring
   * - S4
     - After a core reset alone the FIFO's write end stays held about two
       ring periods longer than the core. An update on the first ring edge
       after ``rst_n`` rises is taken by the ring port and then discarded,
       with no flag, and the core stays unconfigured.
     - serious
     - An update that arrives while the crossing is held is rejected and
       sets ``update_lost``, which lives in the ring domain and is not
       cleared by the crossing reset.
     - bench runs test=reset
   * - S5
     - Four channels end gates of a last shot in consecutive cycles at gate
       length 32, and 32 words enter back to back toward the 8-word buffer
       and the two-word stage. The specification said only that the bank
       update never waits, and the integration notes asked the estimator to
       hold ``out_ready`` high while gate ends cluster, which no estimator
       can build to. The bench lost words with ``out_ready`` high in 92% of
       cycles at random.
     - serious for integration
     - The specification states the estimator's obligation, at most 6
       cycles with ``out_ready`` low in every unbroken run of ``out_valid``,
       with the outcome beyond it, and gives the output timing from which a
       bench predicts each dropped word. The plan derives the limit. The RTL
       is unchanged. The clearing of a dropped word's bank entry is not
       visible at the ports, since a new integration never reads an old
       entry, so the bench checks only that the next integration's sums are
       fresh.
     - bench run test=drain, at the limit and one low cycle beyond

Two points that the plan had left open are now settled in the
specification. A phasor written in the same cycle as its channel's shot start
applies to that shot. Each reset lasts at least 4 ring periods, so that both
ends of every crossing are reset, and bench runs test=reset cover it at that
length, alone and together.

Release 1.1
-----------

The drop record of release 1.1 was reviewed the same way, by two reviewers
who had only the specification and the plan. They worked a drop in the cycle
of a clear, drops at and past the count's saturation, a core reset and a ring
reset alone during a burst of drops, a host reading with the old width, a
snapshot in the cycle of a record update, the new flops' hold at FF, the
count width and the scan budget. The rows below keep the faults they showed;
both found the same first two.

.. list-table::
   :header-rows: 1
   :widths: 5 35 8 34 18

   * - id
     - failing case
     - severity
     - fix, or reason for none
     - covered by
   * - E1
     - A host of release 1.0 shifts 63 bits and updates. The word it pushes
       is moved up by 24 bits, with the old record in bits 23:0. With the
       sequencer running at ``L = 32``, ``G = 64``, ``S = 1,024`` it
       disables the sequencer, loads ``L = 33``, ``G = 9`` and clears flags
       that the host never read. A polling host cannot avoid updating.
     - serious
     - No fix in the block. Rejecting an update after the wrong number of
       shifts would change the write enable of the released config buffer
       and the input cones of its 248 flops. The specification states that a
       release 1.0 host must not update a release 1.1 block, that the old
       fields still read first and in place, and how a host measures ``W``
       without an update.
     - bench run test=ring: old-width read and the width probe
   * - E2
     - The new flops join released leaf clock nets and the new gates load
       released nets (collect's tag registers, the hold and copy enables,
       the ring register's selects). Release 1.0 had +15.5 ps of setup at
       SS and +8.6 ps of hold at FF in run 04, and the plan mended hold only
       on new paths.
     - moderate
     - The ECO times the whole block after routing and mends hold at every
       end that misses, released ends included, with new buffers only. The
       change's sign-off times every path in both modes at SS and FF.
     - sign-off of ``lca-eco`` (slack, clocks)
   * - E3
     - The plan let chains spill past 1,000 into the next chain, which does
       not exist after chain 15, and could put a new core flop in the ring
       part of chain 0, ahead of the lockup latch.
     - moderate
     - New ring flops go only in front of the latch; new core flops go after
       the nearest released core flop of a chain with room; chain 0's excess
       core flops move to places with room in other chains. No chain end
       moves.
     - scan shift simulation of every chain, layout check
   * - E4
     - If the flag and the record took the drop or the reset at different
       edges, a snapshot could show ``overflow`` set with a count of 0, or
       a clear could leave a count with the flag clear.
     - minor
     - The plan states that both take the registered ``overflow`` event,
       the same clear and the same reset stage.
     - bench: every snapshot checks that the count is 0 exactly when
       ``overflow`` is clear
   * - E5
     - The count width rested on a window of 92 ring periods. With the
       snapshot's lag the window is 98 ring periods (1,470 cycles), and
       gate lengths bound the words far lower (about 430).
     - minor
     - The derivation is corrected. The count keeps 11 bits, since the
       bound of one word a cycle holds for any settings and ``LAGS``.
     - bench: the count driven past 2,047
   * - E6
     - The specification did not say which records a host may see through
       the crossing. In a burst that drops a word in every cycle, about 60
       different first tags are legal after a clear.
     - minor
     - The specification gives the windows of the clear (4 ring periods)
       and of the snapshot (6 ring periods).
     - bench: snapshots are matched within those windows
   * - E7
     - The record names only the first word dropped. Eight low cycles at
       the start of a four-channel burst drop two words of the second gate
       end, and the record names one.
     - moderate
     - No change: the record is the first tag and a count by design. The
       plan states how the estimator uses it with the pairs it did receive.
     - reasoning in the plan
   * - E8
     - The specification said an update pushes bits ``W-1:0``, and the plan
       put the ring by the west edge. Neither holds.
     - minor
     - The update pushes bits ``46 + LAGS:0``, and the plan gives the ring's
       place from run 09.
     - text

Release 2.0
-----------

The plan of the 1.6 GHz grade was reviewed the same way by one reviewer who
had only the specification, the grade's locked limits and the plan. The
cases were the stage budget at 625 ps, each port path at its unchanged
budget counted from the tree's mean arrival, the broadcast, the bank read
and the bank inputs under the clock lead, hold at FF and SS in both modes
with more SLVT and with useful skew, the SLVT share and its leakage against
the static drop, the outline and pins, the crossing and reset bounds,
cycle-for-cycle behaviour under stage moves, throughput and the scan budget.
The plan's figures for each path class, the leakage estimate, the outline
and the throughput were confirmed. The rows below keep the faults. Figures
of run 12 come from its sign-off and, where marked, from our own timing of
its layout with sign-off's SS extraction.

.. list-table::
   :header-rows: 1
   :widths: 5 35 8 34 18

   * - id
     - failing case
     - severity
     - fix, or reason for none
     - covered by
   * - G1
     - The plan's remedies for ``out_ready`` (no hold buffer, a later
       capture clock, SLVT on its gates) all take hold margin from the same
       port at FF, where the minimum input delay is 0 and release 1.1
       already needed a hold buffer there.
     - serious
     - Setup is taken from the gates alone: synthesis and repair at 625 ps
       size the cone, and neither the hold buffer nor the clock is touched.
       ``out_ready`` is never registered. In run 12 the path is the worst at
       SS and meets setup by +14.7 ps, and hold at FF by sign-off.
     - sign-off of ``lca_1600`` (slack); bench run test=ready
   * - G2
     - The plan asked every stage to lose 42 ps, but a path with slack ``s``
       at 667 ps must lose only ``42 - s``, 19.8 ps for the worst one. The
       larger target would buy SLVT, hold buffers and leakage for nothing.
     - moderate
     - The target is the locked period, not a fixed cut. Synthesis and
       repair work to it, and run 12 ends with 6.85% SLVT cells.
     - run 12; own SLVT count
   * - G3
     - Port paths carry the derate on the whole clock insertion, about 34
       ps at capture, and the plan set no bound on the insertion. Every 100
       ps more costs about 5 ps on each port path.
     - moderate
     - The trunk, root and tree settings of release 1.1 are kept, so the
       insertion stays where it was. The mean arrival of each build is
       reported in the hand-off notes beside sign-off's.
     - sign-off (clocks); hand-off latency table
   * - G4
     - If the constraints derived the port budgets from the period, 625 ps
       would give 281, 312.5 and 250 ps, looser than the locked 300, 333
       and 267 ps.
     - moderate
     - No change needed: the function constraints write the port budgets
       in picoseconds and take only the clock and the one-period bounds of
       the crossings, the reset assertion and the lockup latch from
       ``core_period_ps``. Sign-off compares them with the locked limits.
     - sign-off (sdc)
   * - G5
     - The bank inputs (address, write data, write enable) were not
       budgeted under the three-level clock lead, and the macro's checks
       come from a typical view.
     - moderate
     - The bank input pins keep +138.2 ps of setup and +64.5 ps of hold at
       SS, and the read into the read-word registers +309.4 ps (own timing
       of run 12). The 10% cell derate covers the macro's delays. Its check
       times are not derated, and they are smaller than these margins.
     - sign-off (slack); own timing of run 12
   * - G6
     - Nothing in the plan proved that moving logic between stages keeps
       every port cycle for cycle. Equivalence fails once registers move,
       and ``bench_msps`` reads the same for any block that takes a sample
       each cycle.
     - moderate
     - No stage moved: ``grade/`` holds no RTL patch, so the grade's RTL is
       release 1.1's. The locked bench passes on it at 625 ps, and the
       final netlist is proved equal to its synthesis.
     - sign-off (bench, equiv, rtl); own equivalence
   * - G7
     - Useful skew was to be checked for hold at FF only, while scan hops,
       the shortest paths, see any skew between chain neighbours in shift
       mode.
     - minor
     - No useful skew was used. Hold is met in shift mode at SS and FF.
     - sign-off (slack, shift mode); scan shift simulation
   * - G8
     - The plan gave no utilization, cell or flop figures for the fixed
       outline, so neither the regions' density nor the scan budget could be
       checked.
     - minor
     - Run 12: 64% utilization at placement, 15,777 flops in 16 chains of at
       most 1,000, checked at the floorplan and on the final layout.
     - layout check; scan shift simulation
   * - G9
     - The specification still gave the core clock as 1.5 GHz and the
       throughput as 1,394 MS/s.
     - minor
     - The specification gives the grade's clock (625 ps) and throughput
       (1,488 MS/s) beside release 1.1's.
     - sign-off (bench, goals)

Release 2.1
-----------

The power plan of release 2.1 was reviewed by one reviewer who had only the
specification and the plan's section. The cases were the first cycle after
each reset with every gate closed, a gate end on the last sample of a shot
and of an integration, shift entry and exit with gates in any state, the
enable path to the farthest gate at SS, hold at FF on gated flops, the power
budget's arithmetic against the load rates, the gate sizes and the banks'
branches, and whether the checks would catch a gate wrong by one cycle, left
open or left closed. The reset cases, the gate ends, shift entry and exit,
the slices' enable paths and the flop and tree figures were confirmed. The
rows below keep the faults, with the figures of run 15.

.. list-table::
   :header-rows: 1
   :widths: 5 35 8 34 18

   * - id
     - failing case
     - severity
     - fix, or reason for none
     - covered by
   * - L1
     - The plan gave release 2.0's clock gates 0.3 mW, which puts 20 uW on
       each of the banks' 15 gates; at that rate 530 more gates would draw
       10.6 mW and take the total over 80 mW.
     - moderate
     - The 0.3 mW was an estimate. Run 14 gives the banks' gates 0.024 mW,
       and run 15 measures the register gates of release 2.1 directly from
       sign-off's per-instance power.
     - runs 14 and 15; sign-off (power, goals)
   * - L2
     - Data gating of the multipliers saves nothing: in release 2.0 the
       ``s1`` registers already load only on valid products, so their
       operands already hold between products.
     - moderate
     - Agreed. Item 3 of the plan brings no saving and no change; the
       ``s1`` gate keeps release 2.0's enable exactly.
     - lockstep check
   * - L3
     - A gate left open, or opening a cycle early while its register is not
       read (an ``s2`` gate, a stage word while ``out_valid`` is low),
       changes no port value, so the bench, the mutant draw and a port
       comparison all pass it.
     - moderate
     - A lockstep check runs four bench tests on release 2.0's and release
       2.1's RTL and compares all 15,776 register bits at every edge. It
       fails a copy with the ``s3`` product gate held open (reset test,
       cycle 19,498) while the bench passes that copy. The proof of
       release 2.1's RTL against release 2.0's (run 19) compares ports
       only, so it does not replace this check.
     - ``make lp-lockstep``
   * - L4
     - The specification said that ``test_mode`` opens the clock gates; in
       capture with ``scan_en`` at 0 the register gates follow their
       enables.
     - moderate
     - The specification now says that ``test_mode`` opens the banks' gates
       and ``scan_en`` every register gate, and capture tests the enables.
     - text
   * - L5
     - The shift constraints hold ``scan_en`` at 1, so its path into the
       gates' test enable is not timed, and a late rise could drop one shift
       edge for a gate's flops.
     - minor
     - Kept as in releases 1.0 to 2.0, where every scan flop's select is
       untimed the same way. The tester changes ``scan_en`` only between
       shift and capture, with a whole 10 ns shift period to spare, and the
       gate's latch passes no pulse while the clock is low.
     - scan shift simulation (whole chains)
   * - L6
     - The plan's table summed to 99.9 mW and 75.5 mW, not 99.6 and 75, and
       2,476 flops stay free, not about 2,400.
     - minor
     - Run 15 gives the measured split of release 2.1 beside release 2.0's.
     - run 15
   * - L7
     - The budget gave the nets behind the gates no line and took a low rate
       for ``read_word`` and ``sum_word``.
     - minor
     - Sign-off counts the gated nets in its clock group. Run 14 measured
       the loads: ``read_word`` 1.30% and ``sum_word`` 2.18% of cycles.
     - runs 14 and 15
   * - L8
     - Gates sized by a rule before placement, with ICGx5 driving 60% more
       load a unit of drive than ICGx4, would miss the 60 ps sink slew
       first; and a shallower tree moves the banks' branches.
     - minor
     - Seen in run 15: ICGx5 gates of 24 flops gave 61.7 ps at TT. Gates of
       more than 16 flops now take ICGx8DC, and the worst clock-pin slew is
       50.4 ps. The banks join the six-level tree three levels up, and
       sign-off's slack covers their paths.
     - sign-off (clocks, slack)
   * - L9
     - The enables of the pending sums have four inputs, and the enables of
       the output buffer, the bank update and ``written`` come from central
       counters, which the per-slice report does not reach.
     - minor
     - The per-slice report now gives the worst path into every gate enable
       pin of each slice, and a last row for the gates outside the slices.
     - per-slice report

Release 3.0
-----------

The plan of release 3.0 (plan, Release 3.0: compact strip) was reviewed by
one reviewer who had only the specification, the locked limits and the
plan's section. The cases were the broadcast's track count at the band's
narrowest point, the west pins' pitch in the shorter span, the density of
the slice regions against release 2.1's, the far slice's enable and sample
paths at SS, the static drop at the banks' feeds, and a metal-only fix that
needs a flop and two gates in the far slice. The outline and die area, the
utilization, the region arithmetic, the track counts, the pin counts, the
spare cells' count and area, the flop total and the chains' length were
confirmed. The rows below keep the faults, with the runs that answer them.

.. list-table::
   :header-rows: 1
   :widths: 5 35 8 34 18

   * - id
     - failing case
     - severity
     - fix, or reason for none
     - covered by
   * - C1
     - A metal-only fix with a flop and two gates in slice 14: the plan
       named no clock source for the flop, did not say how the don't-touch
       marks are released, how much is routed again, or what a used spare
       flop is in shift. The groups have no tie-high cell.
     - major
     - The plan now gives the procedure: the clock from the leaf net of the
       nearest ungated register (``s0_*``), the marks cleared for the cells
       used, only the changed nets' wires destroyed and routed again with
       every cell in place, and the slew, timing and equivalence checks
       after it. A used spare flop is a non-scan flop that loads D in shift
       too, and a constant 1 takes a spare inverter. No spare clock gate was
       added, since a fix taps a leaf net either way. A trial fix with one
       flop and two gates of slice 14's group moved no cell, routed clean,
       kept timing and gave the new clock pin 26.9 ps at TT (run 22).
     - ``make compact-spare-trial`` (run 22)
   * - C2
     - The verification list missed chain lengths and spare flops in chains,
       the pins' x positions, power on the workload, hold in shift, the
       corner of the per-slice report, and how equivalence treats spare
       flops.
     - moderate
     - The list now names each. The chain trace fails on a spare flop in a
       chain, and the layout check compares every pin shape with the outline
       derived from release 2.1's layout. Equivalence of run 21's layout
       passed with the spare flops in it.
     - layout check; scan trace; sign-off; equivalence
   * - C3
     - The region arithmetic counted the strip over the centre column twice
       (46%, not 44%), called a 4 um strip three rows (it is 15), put region
       edges off the rows, and did not give the centre column's own density
       (68% of 3,159 um2 against release 2.1's 57%).
     - moderate
     - Corrected in the plan; the strip is 4.05 um, 15 whole rows. Run 21
       compared strips of 4.05, 8.1, 12 and 12.15 um at global route and
       read the channels' density.
     - run 21
   * - C4
     - With regions as fences, a spare group placed at the centre of its
       slice would be pushed out, and so would repair and tree buffers.
     - moderate
     - No change needed: the placement script removes the regions after
       global placement and before the spare cells, repair and the tree, as
       the plan now says. Every spare group of run 21 lies inside the box of
       the registers it serves.
     - layout check (``spare_places``)
   * - C5
     - The far slices' enable and sample paths were not analysed, and
       release 2.1's per-slice figures were not quoted.
     - moderate
     - The plan now quotes release 2.1's worst rows (+199.6, +158.3 and
       +161.2 ps at SS) and what the lower strip changes for them. No change
       to the broadcast's layers or registers was made ahead of a figure.
     - per-slice report
   * - C6
     - The ``out_ready`` remedies were written as ECOs on a new build, the
       hold buffer's removal was judged at FF only, and the column's higher
       density was ignored.
     - moderate
     - The remedies are now build settings, and the buffer goes only where
       hold keeps its margin at SS and FF in both modes. None was needed in
       run 21.
     - sign-off timing
   * - C7
     - The static drop reasoning had the current a strap carries rising by
       15%. The vertical straps keep their count and pitch and get shorter,
       so the drop should not rise.
     - minor
     - Reasoning corrected in the plan. The conclusion, well under 2%, stood.
     - sign-off; own static drop
   * - C8
     - The 42.1 um reach came from probe A's 12 um strip and was measured to
       the tie cell; taller regions would leave little margin to 50 um.
     - minor
     - With the 15-row strip the sums in the channels lay 54.1 um from
       their slice's group and the check failed. Each pair's channel now
       has a group of its own, and the worst register is 38.8 um away.
     - layout check (``spare_reach``), run 21
   * - C9
     - The cell count used for the spares' share was not the limits file's
       figure, the leakage was estimated rather than read, and RVT spares
       may be slow for a fix on a critical path.
     - minor
     - The share is given against the placed cells and the limits file's
       ceiling is named. Leakage is read from sign-off's power report. The
       spares stay RVT for leakage. A threshold swap changes base layers,
       so it is no metal-only fix, and the integration notes say so.
     - sign-off power
   * - C10
     - The west pins' scale factor was given as 0.671; the script maps 44.08
       to 83.24 um onto 44.08 to 70.28 um, a factor 0.669.
     - minor
     - Corrected. The layout check compares every pin shape and the order
       on each side with the derived outline.
     - layout check (``pin_places``, ``pin_order``)
   * - C11
     - The track count left out the via stacks on M4 and the extra M6
       tracks over the banks.
     - minor
     - Added to the plan. Tracks are not the limit; run 21's global routes
       overflowed only at the banks' lowest pins in the channels.
     - run 21

Release 3.1
-----------

The plan of release 3.1 (plan, Release 3.1: symmetric clamp) was reviewed by
one reviewer who had only the specification, the plan's section and release
3.0's case table. The reviewer worked through a value that rounds to -128
by a tie to even, -128 before rounding at shift 0, values far below -128,
+127 and +128, -127 and -126.5, on I and Q, and modelled the section's gates
over every 9-bit ``z`` with ``r`` 0 and 1: bit 0 and the sample came out as
release 3.1 needs in every case, ``u`` implies the clamp, and lane Q's
repeated sources give the same ``nc`` and ``g``. The inventory and net counts
were confirmed. The rows keep the faults, with the runs that answer them.

.. list-table::
   :header-rows: 1
   :widths: 5 35 8 34 18

   * - id
     - failing case
     - severity
     - fix, or reason for none
     - covered by
   * - D1
     - A pin of the fix left on its tie, or a pin meant to stay tied (the
       OAI22s' A2 and B2, the XOR2's B, every pin of the unused spares)
       cut off it: the plan's layout check only looked one way, and
       simulation can't see either fault.
     - major
     - The layout check holds every pin of a used spare to the settings
       (off the tie on a net with one driver and a load, or on the tie),
       and every unused spare on its tie. It must fail on a copy with a
       pin of the fix left on the tie and on a copy with a tied pin cut
       off. The ECO stage destroys the whole wire of each tie net it
       changes, so no stub of an old strap is left, and the wiring check
       by metal alone finds no open, dead end or ring.
     - layout check (``spare_use``, ``spare_ties``), ``make
       metal-bad-spares``, ECO stage (wiring faults), run 24
   * - D2
     - No full DRC, LVS or antenna check was named, and router violations
       were counted only on the changed nets.
     - major
     - The ECO stage counts the router's violations and the antenna
       violations on the whole block and the wiring faults by metal
       alone, and its landing check fails on any. Sign-off's ``lvs``
       extracts the GDS and finds every pin on the net that the database
       gives it; its ``drc`` runs on sampled windows, and the run record
       says whether they hold the changed nets.
     - ECO stage figures, sign-off ``drc``, ``lvs`` and ``frozen``, run 24
   * - D3
     - Production test: capture of ``bc_sample[0]`` and ``[8]`` changes for
       ``z <= -128``, release 3.0's patterns expect the old bit, the new
       gates are not in the fault list, and the AO332's C product
       (``nc & u``) is now always 0, so its faults can't be tested.
     - major
     - The project writes no test patterns. The integration notes tell the
       chip to regenerate or re-simulate its patterns on release 3.1's
       netlist and list the faults that became untestable.
     - integration notes, Release 3.1
   * - D4
     - Hold: the shortest new paths pass one spare gate (``a8`` through
       the OR2 to A3 and C1, ``a0`` through the AND2 to B2), not five; and
       ``t1`` loses a load as ``s`` does.
     - minor
     - The plan says so. Each new path is an existing start with at least
       one gate and 25 um of wire more; the ECO stage and sign-off give
       hold at FF.
     - ECO stage, sign-off timing
   * - D5
     - ``g`` arrives one AND2 after ``nc`` yet was shown with more slack;
       "bit 8" is lane Q's bit 0; lane Q's ``nc`` and ``g`` (about +130)
       could become that bit's worst path.
     - minor
     - Corrected in the table. The ECO stage reads lane Q's bit 0 at
       +75 ps: its worst path is now ``nc`` of lane Q, as the review
       expected.
     - ECO stage, run 24
   * - D6
     - The stage's worst path moves to ``a1`` of lane I (about +58), and
       the OR2 at D (about 5 ps left) is too thin for an estimate rather
       than not fitting; wire resistance on 40 um runs was left out.
     - minor
     - Worded so; sign-off's extraction decides.
     - sign-off timing
   * - D7
     - In shift the sample flops take SI, so the new D logic is not
       captured there; what shift does see is the rerouted ``a`` nets,
       some of which also feed a chain's SI.
     - minor
     - The plan says so. The chain trace and the shift of all 16 chains
       run on the final netlist, and shift-mode hold is timed at SS and FF.
     - scan-sim, sign-off timing
   * - D8
     - A detour inside the planned nets could eat the margins and still
       pass; coupling to untouched nets is not covered.
     - minor
     - The run record gives the routed wire of the fix by layer and the
       slack of each changed path. No limit asks for crosstalk, and we
       did not time it; the README lists it.
     - run 24
   * - D9
     - The route mode was not stated: a branch added to old wires would not
       remove ``a7``'s M5 wire, and M1 was in the layer list.
     - minor
     - The stage destroys and reroutes the whole of each changed net, so
       the old wires, M5 on ``a7`` of lane I among them, go; M1 carries the
       router's pin access. The GDS comparison lists every layer,
       LISD, LIG and V0 included.
     - GDS layer comparison
   * - D10
     - The logic holds only because values below -256 arrive clipped into
       -256..-129 and because ``u`` is ``z8 & ~z7 & (...)``; neither was
       written down.
     - minor
     - The plan states the 9-bit clip of the stage before and ``u``'s
       form, and the ECO script checks by query that C2's gate is an AND of
       ``z8`` and ``a7``.
     - ECO stage's form check, equivalence
   * - D11
     - The RTL proof's statement did not say what the changed lanes become.
     - minor
     - Stated per lane: ``lane' = (lane == -128) ? -127 : lane``, every
       other register equal. The failing copy clamps below -128 only, so
       it misses both ``z = -128, r = 0`` and ``z = -129, r = 1``.
     - ``make metal-rtl-equiv``
   * - D12
     - The new case table's contents and the handling of release 3.0's
       ten -128 rows were not given.
     - minor
     - The bench reads release 3.0's table with an expected -128 standing
       for -127 and checks the model against it; the new table has 56
       rows on both lanes and all four channels.
     - bench run ``saturate``
   * - D13
     - The specification still gave one ``sat`` for the sample and the
       bank entries, and no clock line for releases 3.0 and 3.1.
     - minor
     - ``doc/interface.rst`` states the sample's clamp once, marked as
       present from release 3.1, keeps ``sat(v, 32)`` for the entries,
       and names the clock of releases 3.0 and 3.1.
     - specification
   * - D14
     - "Nothing else changes at any port or register" is wrong: the sums
       and ``out_data`` follow the samples.
     - minor
     - Reworded: no other rule changes.
     - plan
   * - D15
     - ``files.synth`` is a new synthesis while the layout carries the ECO
       netlist; the DEF digest is given by its first 8 digits.
     - minor
     - Sign-off's ``equiv`` and the own equivalence compare the ECO's final
       netlist with that synthesis and sign-off's ``rtl`` with the patched
       RTL. The run record gives the full digests.
     - sign-off ``equiv``, ``rtl``, run 24
   * - D16
     - The form check did not verify that B3 is ``~r`` or what C2 is.
     - minor
     - The script checks that B3 is the rounding register's output and
       that C2 comes from an AND with ``a7`` and an inverter on ``a8``.
     - ECO stage's form check
