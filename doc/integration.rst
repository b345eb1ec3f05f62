Adour-LCA integration notes
===========================

These notes are for the owner of the chip's top level. They list the views
that we hand over, where the ports and supplies lie, and what the block
expects of its clocks, ports, supply, scan and resets. The port contract
itself is in ``doc/interface.rst``.

The block is not signed off until the sign-off run passes on the layout that
the views were written from. The README gives the current state. Views written
before that are for floorplanning and early timing only.

Runs 07 to 11 built the same layout of release 1.0 from the frozen RTL (final
DEF md5 580c1e68), and run 09 is its release. Release 1.1 (runs 10 and 11,
final DEF md5 e8a191d5) is described at the end. Each figure below names the
run that measured it.

Views
-----

``make handoff`` writes the views into ``build/lca/handoff`` from the final
layout. It reads sign-off's extraction of that layout, from a sign-off run
that includes the parasitics check. It stops if the extraction is missing or
older than the layout, or if sign-off's report is of another layout, and it
fails if a view is missing or older than the layout.

======================  ==========================================================
file                    content
======================  ==========================================================
``lca.gds``             the layout merged with the cells' GDS, banks as abstracts
``lca.lef``             abstract with signal pins, supply pins on M9 and M1 to M8
                        closed
``lca_ss.lib``          timing model, function mode, SS (0.63 V, 100 C)
``lca_ff.lib``          timing model, function mode, FF (0.77 V, 0 C)
``lca.v``               routed netlist, without fill cells (tap cells kept)
``lca_ss.spef``         parasitics of the routed nets, for flat timing at SS
``lca_ff.spef``         the same for FF
``lca_func_ss.sdc``     function constraints for flat timing at SS
``lca_func_ff.sdc``     the same at FF
``lca_shift_ss.sdc``    scan shift constraints for flat timing at SS
``lca_shift_ff.sdc``    the same at FF
======================  ==========================================================

The parasitics are sign-off's own extraction with the kit's rules, so flat
timing at the top sees the wires that sign-off judged. The kit's rules have a
single corner, so the SS and FF files hold the same values. The router's own
extraction gave about 10% more net capacitance, and we do not use it.

The SDC files are our constraints as the timer holds them on the final
layout, written one corner a session as sign-off times them. A port budget
counts from the mean clock arrival at the block's registers, so every port
delay names the register clock pin nearest that mean as its
``-reference_pin``. That register differs between SS and FF, and each mode
therefore has a file for each corner. The files keep both clocks propagated,
the mode's case settings, the derates, the driving cells and loads, and every
exception, with each cell and pin named as in ``lca.v``. They need nothing but
the netlist, the SPEF of the same corner and the kit's Liberty of that corner,
the SRAM's typical view included. OpenSTA read them in that way on the run 07
layout and gave sign-off's worst setup and hold slack within 0.01 ps in both
modes at both corners.

``make handoff`` times each mode and corner again, in a session of its own
that reads only those files. It fails where the worst setup or hold slack
differs from sign-off's by more than 2 ps, where sign-off's report lacks the
figure, where a name in the constraints is not in the netlist, or where an
input has neither a delay nor a ``set_max_delay``. A dropped input delay moves
the worst slack only if its port held the worst path, hence the last check.

Timing models
-------------

Each timing model is written in a session with only its corner loaded, from
the hand-off function constraints of that corner without their
``set_driving_cell`` lines, so that every input sees an ideal edge.
``make handoff`` regenerates the table below in the same session. The block's
figures are its port arrivals at a 4 fF load and its slacks under those
constraints, and the model's are its tables at the same point.

.. include:: handoff_timing.rst
   :start-after: .. model figures start
   :end-before: .. model figures end

The clock-to-output arcs and the insertion delays hold nominal delays. With a
5% cell derate on the instance the arcs give the block's own figures within
2 ps. The checks at the inputs already carry the block's derates but not its
clock uncertainty, so the model reads 20 ps more setup slack and 8 ps more
hold slack than the block until the top adds its own uncertainty. The model's
minimum period of ``clk`` is the block's own.

Three things in the models differ from a plain register-to-port view. The
model writer drops exceptions with ``-to``, so ``rst_n`` and ``ring_rst_n``
carry ordinary setup and hold arcs against both clocks, and the bound on
their assertion is lost. Up to release 3.1, ``rst_n`` reaches ``out_valid``
and ``ring_rst_n`` reaches ``ring_out`` through the synchronizers'
asynchronous clear, which those releases' models show as combinational arcs.
Release 3.2 has neither arc. ``scan_en`` and ``test_mode`` have no arcs.
The models cover function mode only.

A top-level run with the models must add the following:

- clock uncertainty of at least 20 ps for setup and 8 ps for hold on the
  clocks that reach ``clk`` and ``ring_clk``, since the models' checks hold
  none
- a cell derate of 0.95 early and 1.05 late on the instance, for the arcs and
  the insertion delays
- ``set_case_analysis 0`` on ``scan_en`` and ``test_mode`` in function
- a ``set_false_path`` on the models' setup and hold checks at ``rst_n`` and
  ``ring_rst_n``, and a ``set_max_delay`` from each reset source to its pin
  that fits in the assertion slack of the table
- input and output delays on the top's own side of every port, within the
  budgets below

Scan shift has no model. It is timed flat, with the netlist, the SPEF and
``lca_shift_ss.sdc`` or ``lca_shift_ff.sdc``, and the same files serve flat
timing of the function ports where a margin of a few ps matters.

The shift files hold ``scan_en`` and ``test_mode`` at the loads of their
buffer trees (the scan flops' SE pins and the reset bypass), not at the
ports, and give both ports the shift input budget. The clock gates' test
enables stay free. OpenSTA passes no rising edge through an ICG whose SE pin
is held at 1, so with the ports held it leaves every register behind a
gate untimed in shift: the banks in every release, and 13,196 registers and
banks in release 2.1. ``make handoff`` checks in OpenSTA that every register
clock pin sees a rising edge under each of the four files, and that the
check fails on shift files that hold the ports. Files written before run 18
hold the ports.

Ports
-----

Pin positions are in um from the block's lower left corner, as placed in the
run 09 layout. The outline is 420.282 by 84.24 um.

======  =====  =====  ===================  ===============================================
edge    pins   layer  span                 ports
======  =====  =====  ===================  ===============================================
north   55     M5     x 198.3 to 204.9     ``in_*``, ``ph_*``
south   143    M5     x 205.5 to 239.8     ``out_*``, ``out_ready``
west    41     M4     y 44.2 to 83.1       ``clk``, ``rst_n``, ``ring_clk``,
                                           ``ring_rst_n``, ``ring_in``, ``ring_en``,
                                           ``ring_upd``, ``scan_en``, ``test_mode``,
                                           ``scan_in``, ``scan_out``
east    1      M4     y 71.1               ``ring_out``
======  =====  =====  ===================  ===============================================

The abstract closes M1 to M8 over the whole outline, since the block routes
signals on M2 to M7 and has its supply mesh on M8. M9 is open apart from the
supply pins. The block puts no combinational path between a data input and an
output.

Clocks
------

============  ==================  ==========================================
clock         function            scan shift
============  ==================  ==========================================
``clk``       667 ps (1.5 GHz)    10 ns, from the tester's shift clock
``ring_clk``  10 ns (100 MHz),    10 ns, from the same source as ``clk``,
              asynchronous        in phase
============  ==================  ==========================================

Both clocks carry 20 ps of setup and 8 ps of hold uncertainty in our
constraints. The crossings between the two clocks are inside the block, with
synchronizers and bounds of one core period, and need nothing from the top in
function. In shift mode the two clocks must arrive in phase at their pins.

Clock latency
-------------

The table gives the latency at the register clock pins on the final layout
with sign-off's parasitics, each pin midway between its early and late
arrival. It is counted from an ideal edge at the clock pin, as the models
count their insertion delay. Sign-off's constraints drive the pin from a
BUFx2, which puts the mean later, and its mean is in the last column. The
banks are not in these figures, since their clock gates are clocked ahead of
the registers on purpose. ``make handoff`` regenerates the table.

.. include:: handoff_timing.rst
   :start-after: .. clock latency start
   :end-before: .. clock latency end

``ring_clk`` runs through 12 delay buffers, so that both trees arrive together
for scan shift. The models give the tree's insertion at the ``clk`` and
``ring_clk`` pins as ``min_clock_tree_path`` and ``max_clock_tree_path``. The
top should clock its registers that face the block at the block's mean
arrival, since every port budget below counts from there.

Port budgets
------------

The budgets are the time that the block leaves outside it, counted from the
mean clock arrival at the block's registers. The minimum is 0 throughout, so
the top must not change an input before that arrival.

===============================================  ====  ========  =================
ports                                            dir   budget    clock
===============================================  ====  ========  =================
``in_*``, ``ph_*``                               in    300 ps    ``clk``
``out_ready``                                    in    333 ps    ``clk``
``out_valid``, ``out_data``, ``out_channel``,    out   267 ps    ``clk``
``out_gate``, ``out_lag``
``scan_in[1]`` to ``scan_in[15]``                in    300 ps    ``clk``
``scan_in[0]``                                   in    4 ns      ``ring_clk``
``scan_out``                                     out   267 ps    ``clk``
``ring_in``, ``ring_en``, ``ring_upd``           in    4 ns      ``ring_clk``
``ring_out``                                     out   4 ns      ``ring_clk``
every data and scan port, shift mode             both  4 ns      shift clock
===============================================  ====  ========  =================

The resets have no budget against either clock. Inside the block their
assertion reaches the synchronizers within 667 ps. Outputs are timed into
4 fF and inputs from a BUFx2 in our own runs.

Supply
------

``VDD`` and ``VSS`` are pins on M9 only, 39 straps each, 1.6 um wide, at a
10.8 um pitch (``VSS`` from x = 3.2 um, ``VDD`` from x = 6.0 um). They run
the full height of the block and reach 9 nm past its north and south edges.
Below them the block has its own M8 mesh at the same pitch and M5, M6 and M7
straps down to the rails. The top's M8 and M9 mesh joins the block on these
M9 straps. Over the block its M9 straps must lie on the block's own, net for
net, or stop at the edge and meet the straps' ends. The top's M8 stops at the
block's edge.

Our static drop on the run 09 layout (``scripts/ir_drop.tcl``, TT at
0.70 V, the workload's activity, 111 mW for the block, wires estimated from
the placement, fed at all M9 pins) is 6.35 mV (0.91%) on ``VDD`` and 7.32 mV
(1.05%) on ``VSS``, against a limit of 2% for the block. Sign-off's own drop
analysis on the same layout gave 0.73%. The top's own drop at the block's M9
pins adds to these figures.

Scan
----

The block has 16 chains, ``scan_in[k]`` to ``scan_out[k]``, 15,661 scan flops
in all, as the scan shift of run 09 traced them. ``scan_en`` and
``test_mode`` are held at 0 in function, and both are 1 in shift.

=======  =====  ===============================================================
chain    flops  note
=======  =====  ===============================================================
0        979    starts with the ``ring_clk`` flops, then a lockup latch on
                ``ring_clk`` hands over to the core's flops
1 to 14  979    core flops only
15       976    core flops only
=======  =====  ===============================================================

The kit's scan flop has only an inverted output, so chains 0 to 14 shift out
the complement of what went in and chain 15 the true value. The four flops of
the two reset synchronizers are in no chain.

Resets
------

``rst_n`` and ``ring_rst_n`` are active low, assert asynchronously and are
released through synchronizers inside the block. Each must be held low for at
least 4 ``ring_clk`` periods (40 ns) with both clocks running. They may be
asserted together and in any order. A host must not update the ring while it
resets the core. ``doc/interface.rst`` gives the first transfer that the block
accepts after each reset.

SRAM model
----------

The 15 banks are ``fakeram_256x64``. The kit has only a typical Liberty view
of it, which serves every corner. Our constraints derate it by 10% (0.90 early,
1.10 late), twice the derate of the cells, and the SS and FF figures through
the banks rest on that assumption. The kit has no layout of the SRAM either,
so ``lca.gds`` holds each bank as its abstract, and the top's stream and its
checks see those cells as black boxes.

Output drain
------------

The block never waits for the estimator. Each gate end of a last shot sends 8
words through an 8-word buffer and a two-word output stage, and a word that
finds the buffer full is lost. The estimator must therefore meet the drain
limit of the Adour-LCA interface (section Output word): in every unbroken run
of cycles with ``out_valid`` high, ``out_ready`` may be low in at most 6 of
them. Cycles with ``out_valid`` low do not count, and ``out_ready`` is free
in them.

The limit holds for every pattern of gate ends and every setting, so the
estimator needs to know nothing of the channels' timing. It can be built as
follows:

- a 3-bit count of the cycles that ended with ``out_valid`` high and
  ``out_ready`` low, cleared after each cycle with ``out_valid`` low;
- ``out_ready`` driven from a register, and forced high while the count
  stands at 6.

The count sees ``out_valid`` one cycle late, so it clears one cycle after a
run ends and never lets a run exceed the limit. ``out_ready`` is used in the
cycle in which it is presented, within the budget given under Port budgets.

Once the 6 low cycles of a run are spent, the estimator takes a word in every
cycle until ``out_valid`` falls. The longest stretch comes when four channels
end gates of a last shot in consecutive cycles at a gate length of 32. The 32
words of those gate ends then enter the block in 32 consecutive cycles, at
least 3 cycles without a word follow, and at most 8 of the words are still in
the block when the last one enters. An estimator that cannot
take a word in every cycle for that long needs a buffer of its own in front of
its pipeline. Over long stretches the words come at most at a quarter of the
port rate, 8 words for every 32 samples.

Beyond the limit the block goes on and words are lost. Each lost word sets
``overflow`` in the ring status, and its lag pair of that gate's sum is gone,
since the bank entry is cleared all the same. A random ``out_ready`` does not
meet the limit: at 92% high the bench lost words whenever four channels ended
gates together. The bench run test=drain drives ``out_ready`` at the limit
and then one low cycle beyond it.

Release 1.1
-----------

Release 1.1 adds the drop record to the ring status (``doc/interface.rst``,
Ring register map and Drop record) as an ECO on the layout of release 1.0.
Ports, pin shapes and order, the outline, the supply pins and every released
cell's place are those of release 1.0, so a top level floorplanned for
release 1.0 takes release 1.1 as it is. ``make eco-handoff`` writes the same
set of views for the changed layout into ``build/lca_eco/handoff`` and times
them against the change's sign-off, as ``make handoff`` does for release 1.0.

What changes for the chip:

- The ring register has 87 bits in place of 63. Host software must shift 87
  bits between updates, and a host written for release 1.0 must not update a
  block of release 1.1, since its config word would arrive moved by 24 bits.
  A host can tell the releases apart without an update by the width probe of
  the specification.
- When ``overflow`` is set, ``drop_count`` gives the number of words lost
  since the last clear and the tag fields name the first. The estimator
  marks that gate, and every later gate whose word set came in short, until
  it has accounted for ``drop_count`` words. A count of 2,047 means at least
  that many.
- The views differ from release 1.0 only where the ECO changed the netlist
  and its wires. The timing models of the changed layout follow.

.. include:: handoff_timing_eco.rst

Release 2.0
-----------

Release 2.0 is the 1.6 GHz grade of release 1.1: the same function, ports and
cycles, with the core clock at 625 ps. The layout is new from synthesis on,
but its outline, its pin section (signal and supply pins, shapes, layers and
order) and its supply grid's script are those of release 1.1, and the pin
section of its final DEF is byte for byte release 1.1's. A top level
floorplanned for release 1.1 therefore takes it as it is. ``make
grade-handoff`` writes the same set of views into ``build/lca_1600/handoff``
and times them against the grade's sign-off.

What changes for the chip:

- ``clk`` runs at 625 ps. The port budgets outside the block are those of
  release 1.1 in picoseconds (``in_*`` and ``ph_*`` 300 ps, ``out_ready``
  333 ps, outputs 267 ps, ring and scan ports 4 ns), so the top's own
  budgets stay as they are and the block's share of each port path is 42 ps
  smaller.
- The clock latencies and timing models are those of the new layout and
  follow below. A top that balanced its tree to release 1.1's latency must
  balance it again to these.
- The block draws more power, mostly from the faster clock (see the README
  for the figures of the release run). The supply pins are unchanged.
- The ring register, the drop record and the host software are those of
  release 1.1.

.. include:: handoff_timing_1600.rst

Release 2.1
-----------

Release 2.1 is release 2.0 at lower power: the same function, ports and
cycles at 625 ps, with most register groups clocked through clock gates
that open only on the cycles on which the registers load. Its outline, pin
section and supply grid are release 2.0's, and ``signoff`` holds its ports,
pins, pin order and outline against release 2.0's final DEF, so a top level
floorplanned for release 2.0 takes it as it is. ``make lp-handoff`` writes
the same set of views into ``build/lca_1600_lp/handoff`` and times them
against release 2.1's sign-off.

What changes for the chip:

- Power. The block draws 74.4 mW on the bench's workload at TT, against
  99.6 mW in release 2.0 (sign-off's figures, the banks at 2.5 mW and their
  Liberty power). Supply pins and the grid are unchanged, and the static
  drop is lower.
- Clock latencies. The tree is new: 267 buffers and 534 register gates in
  place of release 2.0's 429 buffers. The mean latency of ``clk`` at SS is
  317.5 ps as in release 2.0, but the registers spread over 26.5 ps in place
  of 11.3 ps, and ``ring_clk`` arrives 11.7 ps earlier (tables below). The
  timing models are those of the new layout, and a top that timed its port
  paths against release 2.0's models must time them again.
- Test. ``scan_en`` now also opens every register gate, so shift is
  unchanged and every chain shifts whole. In capture (``scan_en`` low,
  ``test_mode`` high) the register gates follow their enables, and only the
  banks' gates are held open by ``test_mode``. An ATPG model of the block
  must therefore take the gates as cells with an enable and a test enable,
  not as buffers.
- The ring register, the drop record and the host software are those of
  release 1.1.

.. include:: handoff_timing_lp.rst


Release 3.0
-----------

Release 3.0 is release 2.1 in a lower strip: the same function, ports and
cycles at 625 ps, built anew from synthesis from release 2.1's sources, in
release 2.1's width (420.282 um, 7,783 sites) and 264 rows (71.28 um), so
29,957.7 um2 against 35,404.6 um2. It is also the first release with spare
cells for fixes in the metal layers alone. ``signoff`` holds its ports and
their order on every edge against release 2.1's final DEF. ``make
compact-handoff`` writes the same set of views into
``build/lca_compact/handoff`` and times them against release 3.0's sign-off.

What changes for the chip:

- Outline. The die and core are 420.282 x 71.28 um, the core filling the
  die. The bank row, the channels and the centre column keep their x
  positions; only the band north of the banks is 13 um lower.
- North and south pins. The 55 north pins keep their shapes and x
  positions and move down with the north edge (y 71.196 to 71.28 um). The
  143 south pins are release 2.1's.
- West and east pins. They keep their order from south to north in the
  shorter span above the bank row, from 44.12 to 70.24 um, each on an M4
  track and at least 96 nm from its neighbour. Their centres, from
  ``build/lca_compact/outline.tcl``, which ``flow/compact_outline.tcl``
  writes from release 2.1's final layout:

  ================================  =========  ============  ============
  pins, south to north              edge       release 2.1   release 3.0
                                               y, um         y, um
  ================================  =========  ============  ============
  ``scan_in[9]`` to ``scan_in[1]``  west       44.172 to     44.124 to
                                               44.940        44.892
  ``test_mode``                     west       45.900        45.276
  ``clk``                           west       51.852        49.260
  ``scan_out[0]`` to                west       53.580 to     50.412 to
  ``scan_out[9]``, release 2.1's               56.076        52.188
  order
  ``rst_n``                         west       64.332        57.612
  ``ring_rst_n``                    west       64.620        57.804
  ``ring_clk``                      west       69.708        61.212
  ``ring_out``                      east       71.052        62.124
  ``ring_in``                       west       71.148        62.172
  ``ring_en``                       west       71.820        62.652
  ``ring_upd``                      west       71.916        62.748
  ``scan_in[15]`` to                west       81.900 to     69.372 to
  ``scan_in[0]``, release 2.1's                82.956        70.140
  order
  ``scan_en``                       west       83.052        70.236
  ================================  =========  ============  ============

- Supply. The grid keeps its layers and pitches and its 39 M9 pins a net
  north to south; the M6 and M8 straps and the M9 pins' lengths follow the
  lower die.
- Clock latencies and power. The tree is new, and the latencies and timing
  models below are those of the new layout. The block draws 76.0 mW on
  the bench's workload at TT (sign-off's figure, the banks at 2.5 mW and
  their Liberty power), against release 2.1's 74.4 mW.
- Spare cells, below.

Spare cells
~~~~~~~~~~~

27 groups of 15 cells lie among the registers that they serve: one for each
slice (``slice0`` to ``slice14``), one in each pair's channel below the
banks' top (``channel0`` to ``channel7``, for the bank update and the
sums), and ``input``, ``seq``, ``ofifo`` (the output buffer and the
collector) and ``ring`` in the centre column. Every register lies within
38.8 um (Manhattan) of a group's tie cell. Each group holds:

=====================  =====  ==========================================
cell (RVT)             count  instance names
=====================  =====  ==========================================
``SDFHx1``             2      ``spare_GROUP_SDFHx1_0``, ``_1``
``INVx2``              2      ``spare_GROUP_INVx2_0``, ``_1``
``BUFx2``              1      ``spare_GROUP_BUFx2_0``
``NAND2x1``            2      ``spare_GROUP_NAND2x1_0``, ``_1``
``NOR2x1``             2      ``spare_GROUP_NOR2x1_0``, ``_1``
``AND2x2``             1      ``spare_GROUP_AND2x2_0``
``OR2x2``              1      ``spare_GROUP_OR2x2_0``
``XOR2x2``             1      ``spare_GROUP_XOR2x2_0``
``AO21x1``             1      ``spare_GROUP_AO21x1_0``
``OAI22x1``            1      ``spare_GROUP_OAI22x1_0``
``TIELOx1``            1      ``spare_GROUP_tie``, driving net
                              ``spare_GROUP_lo``
=====================  =====  ==========================================

Every input of a group, the flops' clock, scan enable and scan input
included, is on the group's tie net, and every output is open. The spare
flops are in no chain and on no clock net, so the chains keep their
lengths. In the netlist the cells are ordinary instances that drive
nothing; an equivalence run must leave them unmatched, as sign-off's and
ours do. Their place is in the final DEF (``build/lca_compact/final.def``
and the hand-off GDS), and the layout database marks them don't-touch.
Their leakage is 53 nW in all.

A metal-only fix may use any spare cell of any group and the existing
cells' pins. It clears the don't-touch mark of the cells and nets it
changes (a mark of the layout database only), cuts the cells' inputs from
the tie net, connects them to its nets, destroys the wires of the changed
nets and routes only those again, with every cell in its place, then
streams a new GDS. A flop's clock comes from the leaf net of the nearest
ungated register; the slices' ``s0_*`` capture registers are never gated.
A used spare flop is a non-scan flop: its SE and SI stay on the tie, so it
loads D in shift too. A constant 1 takes a spare inverter off the tie. A
change of threshold, size or cell kind is not metal-only. ``make
compact-spare-trial`` makes such a fix on a copy of the routed database
(one flop and two gates of ``slice14`` on three capture registers and
their clock): no cell moves, the route is clean, timing holds, and the
new flop's clock pin sees 26.9 ps at TT against the limit of 60 ps (run
22).

.. include:: handoff_timing_compact.rst

Release 3.1
-----------

Release 3.1 is release 3.0 with the symmetric clamp of the corrected
sample, made in the metal and via layers alone: the chip keeps release
3.0's base layers and remakes the masks of M1 to M5 and V1 to V4 only.
``make compact-metal`` writes it into ``build/lca_compact_eco`` from release
3.0's final database, and ``make metal-handoff`` writes the same set of
views as release 3.0's into ``build/lca_compact_eco/handoff`` and times
them against release 3.1's sign-off.

What changes for the chip:

- Function. After rounding, each of I and Q of the corrected sample is
  clamped to -127..127 (``doc/interface.rst``, Sample path). A rounded
  value below -127, -128 from a tie to even included, gives -127. A host
  sees it only through the lag sums: each part clamped at the negative end
  adds 127 squared in place of 128 squared to its sample's lag-0 power, and
  each lag product with it changes by the other sample's part, so a strong
  echo that clips on both sides no longer leaves a mean offset in the sums. Ports, cycles, settings, status and the drop record are
  release 3.0's. An estimator that modelled the old clamp must use the new
  one to predict the sums bit for bit.
- Layers and masks. Changed: M1, V1, M2, V2, M3, V3, M4, V4 and M5 (run 24
  compares the two GDS files layer by layer). Unchanged: every base layer
  (wells, fins, gate, active, selects, threshold layers, LIG, LISD, V0),
  V5 to V9, M6 to M9, and every pin and label layer. No cell is added,
  removed, moved or resized, fill included, and the pins, outline and
  supply grid are release 3.0's.
- Spare cells. The fix uses 22 of the 405: slice 8's group but its two
  flops and its tie, and ten cells of slice 9's group, as listed in the
  plan (Release 3.1). Left for later fixes: slice 8 keeps two SDFHx1;
  slice 9 keeps two SDFHx1, a BUFx2 and an XOR2x2; the other 25 groups are
  whole. 383 cells stay, 27 ties among them. Two of the fix's pins stay on
  their group's tie by design (A2 and B2 of each OAI22, B of slice 8's
  XOR2).
- Timing models. The views of release 3.1 replace release 3.0's; the clock
  tree is the same, and the timing of the ports is within the tables
  below. Sign-off gives setup +10.4 ps at SS on the same ``out_ready``
  path as release 3.0 (+11.0 ps) and hold +7.4 ps at FF (+7.2 ps).
- Power. 76.2 mW on the bench's workload at TT (sign-off), against release
  3.0's 76.0 mW.
- Test. The capture of ``bc_sample[0]`` and ``bc_sample[8]`` changes for a
  value register loaded at -128 or below, so release 3.0's patterns can
  expect the old bit there, and the 22 gates are not in their fault list.
  The AO332's third product of each lane (``nc & u``) is now always 0, so
  its faults can no longer be tested. The chip must regenerate or
  re-simulate its patterns on release 3.1's netlist. The chains, their
  lengths (15 of 986 flops and one of 982) and their order are release
  3.0's.

.. include:: handoff_timing_metal.rst

Release 3.2
-----------

Release 3.2 is release 3.1 with ``out_valid`` and ``ring_out`` changing only
at clock edges, also when a reset asserts, made in the metal and via layers
alone. ``make compact-edge`` writes it into ``build/lca_compact_edge`` from
release 3.1's final database, and ``make edge-handoff`` writes the same set
of views into ``build/lca_compact_edge/handoff`` and times them against
release 3.2's sign-off. Releases 1.0 to 3.1 keep the old behaviour.

What changes for the chip:

- Function. ``out_valid`` falls at the first ``clk`` edge after ``rst_n``
  falls, or at the second when the fall comes too late for the first, and
  the word presented moves at that edge if ``out_ready`` is high. An
  estimator that keeps its flops running through a core reset therefore
  sees a whole transfer or none at every edge, and its count of stalled
  cycles stays consistent with its accepts. ``ring_out`` falls at a
  ``ring_clk`` edge in the same way (``doc/interface.rst``, Resets). From
  power-up, ``out_valid`` is unknown until the first ``clk`` edge with
  ``rst_n`` low, and a word presented at that edge must not be taken; in
  the same way ``ring_out`` is unknown until the first ``ring_clk`` edge
  with ``ring_rst_n`` low. Both clocks must therefore run during the
  power-up reset, as the reset rule already asks. Ports, cycles, settings,
  status and the drop record are release 3.1's, except that up to release
  3.1 ``out_valid`` and ``ring_out`` are low from power-up while their
  resets are low.
- Timing models. The arcs from ``rst_n`` to ``out_valid`` and from
  ``ring_rst_n`` to ``ring_out`` are gone. ``out_valid`` now also starts at
  ``rst_stage``, a register on ``clk``, and keeps its budget.
- Layers and masks. Changed: M1 to M6 and V1 to V5. The core reset's old
  route to the ``out_valid`` gate had a hop on M6, so M6 and V5 lose that
  wire and its two vias. Unchanged: every base layer, V6 to V9 and M7 to
  M9, and every pin and label layer. No cell is added, removed, moved or
  resized, and no spare cell is used, so the spare inventory is release
  3.1's.
- Test. The chains, their lengths and their order are release 3.1's. The
  two moved pins change the faults on two gates (the inverter ahead of the
  ``out_valid`` gate and the ``ring_out`` AND2, whose inputs are now one
  net), so the chip must regenerate or re-simulate its patterns on release
  3.2's netlist.

.. include:: handoff_timing_edge.rst
