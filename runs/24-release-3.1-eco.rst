Run 24: the symmetric clamp as a metal-only ECO on release 3.0
===============================================================

Release 3.0 rebuilt
-------------------

The machine was new, so ``make final``, ``make grade-final``, ``make
lp-final`` and ``make compact-final`` rebuilt releases 1.0 to 3.0 at commit
308b071 in an empty ``build/`` (about 20 minutes at 8 threads). The final
DEFs came out as before:

=======  ================================
release  final DEF md5
=======  ================================
1.0      580c1e68b8ddb48f08c90fba226ac87a
1.1      e8a191d5ae903d24e582d7c816458dcd
2.0      2dd3629684b0c44a5be265f21a543b30
2.1      c5ef1228673d215fd1fb3d98cd4dd6bd
3.0      4750504299fa7c12f1033389f1251745
=======  ================================

A timing query on release 3.0's final database, with the flow's own
extraction and the function constraints at 625 ps, gave the figures of the
plan (plan, Release 3.1): the sample's D pins at SS (bit 0 of I +100.2 ps,
of Q +125.2 ps, bit 1 +69.1 ps), the slack through each inverted output of
the value registers ``z4_i`` and ``z4_q`` (+69.1 ps through ``z4_round_i``,
+87.7 through ``a1`` of I, +93.3 through ``a0`` of Q, at least +133.7 above
bit 2), the places of the spare groups and the cone of bit 0 of each lane,
an AO332 behind an inverter. The plan was written and reviewed before the
first layout run.

ECO stage
---------

``make compact-metal`` reads release 3.0's final database, checks the form
of each lane's bit-0 logic, takes the 22 spares of the plan off their ties,
moves A3, B2 and C1 of each lane's AO332, destroys the wires of the changed
nets and routes them again. Four runs led to the stage as committed; each
took about 90 seconds at 8 threads.

=====  ==========================================  ==========  =========  ==============
run    routing of the changed nets                 nets        wire on    bit 0 of I, Q
                                                   rerouted    M6, M7     at SS, ps
=====  ==========================================  ==========  =========  ==============
A      global layers M2 to M5, detailed route      3,073 and   stopped    -
       held to M5                                  more
B      global layers M2 to M5, detailed route to   47 (1       111.7,     96.3, 76.4
       M7                                          clock net)  188.0 um
C      B, the fix's nets held to M2 to M5, first,  47 (1       21.8 um    97.6, 76.6
       without timing                              signal)     (moved
                                                               net)
D      C, with every net with wire in the fix's    46 (none)   none       95.6, 75.3
       box going first too
=====  ==========================================  ==========  =========  ==============

Run A also counted as changed the nets of pins that do not move (B3 and C2
of each AO332), which the stage no longer touches. It was stopped at once: a top routing layer below the block's sends
every net with wire above it to be routed anew (``DRT-9675 3073 nets have
wire above the top routing layer``). In run B the detailed router chose
the new nets' layers by slack and put 300 um of them on M6 and M7, two
masks more than the plan, and moved a clock net
(``clknet_leaf_313_clock_root_net``) to make way. Run C held the fix's nets
to M2 to M5 in both routers and routed them first without timing; the
router then moved ``_04763_``, a net with 21.5 um on M6, which would have
changed M6 and V5. Run D, the committed stage, also lets no net with wire
in the fix's box (254.8 to 279.9 um by 41.2 to 73.3 um, 3,121 nets) give
way. Its figures::

   Nets rerouted: 46 (46 changed by the fix, 0 others: )
   Signal wire added: 682.2 um
   Cells moved, resized or added: 0, removed: 0
   Router violations: 0, antenna violations: 0, changed nets without a route: 0
   Wiring faults by metal alone: 0 in release 3.0, 0 after

The 46 are the 24 changed nets of the plan (the 18 inverted register
outputs, ``s`` and ``t1`` of each lane, the ties of slices 8 and 9) and the
22 new ones. ``scripts/compare_routes.py`` on the two final DEFs gives their
wire by layer:

=====  ==========  =========
layer  before, um  after, um
=====  ==========  =========
M2     50.5        97.1
M3     35.1        119.4
M4     23.7        188.9
M5     2.9         388.7
=====  ==========  =========

The sources of lane I run 25.6 to 28.8 um and those of lane Q 38.3 to
42.6 um (its repeated ``a0`` and ``a1`` 26.6 and 20.8 um), against the
plan's 20 to 26 um and 37 to 43 um; ``nc`` and ``g`` run 27.2 and 25.7 um in
lane I and 38.7 and 37.2 um in lane Q. The picture of the changed region,
with the fix's wires alone, is ``runs/24-region.png``.

Timing with the flow's extraction, release 3.0 against release 3.1 (worst
of both modes' scenes):

==============================  =============  ===============  ==========
pin                             3.0 setup, ps  3.1 setup, ps    plan
==============================  =============  ===============  ==========
``bc_sample[0]/D`` (I)          +100.2         +95.6            about +100
``bc_sample[8]/D`` (Q)          +125.2         +75.3            about +125
AO332 of I, A3 and C1 (``nc``)  new            +161.6, +167.4   about +155
AO332 of I, B2 (``g``)          new            +127.4           about +135
AO332 of Q, A3, C1, B2          new            +115.1, +120.0   about +130
                                               and +75.3
``bc_sample[1]/D``, through     +69.1          +63.2            about +58
``a1`` of I
through ``a0`` of I, of Q       +97.4, +93.3   +71.9, +72.6     about +65,
                                                                +63
through ``a2`` to ``a8``        at least       at least         above +80
                                +133.7         +100.8
==============================  =============  ===============  ==========

Lane Q's ``g`` was the plan's worst miss: its AND2 sits in slice 9's group,
37 um from the AO332, behind the repeated ``a0``. Hold at the sample's pins
stayed between +40.7 and +77.9 ps in the flow's figures, and the block's
worst figures did not move: setup +6.2 ps and hold +26.2 ps at SS, hold
+8.0 ps at FF, shift setup +381.7 ps.

GDS layers
----------

``scripts/gds_layers.py`` compares the top cells' shapes and instances and
every cell's contents of release 3.0's and release 3.1's GDS::

   M1 drawing   19/0   146
   M2 drawing   20/0   773
   V1 drawing   21/0   146
   V2 drawing   25/0   289
   M3 drawing   30/0   711
   V3 drawing   35/0   151
   M4 drawing   40/0   425
   V4 drawing   45/0   116
   M5 drawing   50/0   174
   instances differing in the top cell: 702
   layers changed: M1 drawing, M2 drawing, V1 drawing, V2 drawing, M3 drawing, V3 drawing, M4 drawing, V4 drawing, M5 drawing

Every other layer of the file, from the wells, fins, gate, active, select,
LIG, LISD and V0 to V5 to M9, the pin and label layers and the threshold
layers, holds the same shapes. The same script on release 2.1's GDS against
release 3.0's fails, as it must.

Sign-off
--------

``signoff run signoff/lca_compact_eco.toml -j 8 --record`` on the layout of
commit c8086da wrote the record's 15 figures for ``lca_compact-eco``::

   PASS  frozen       15 of 15 items passed, 404 s
   PASS  lvs          7 of 7 items passed, 588 s
   PASS  equiv        6 of 6 items passed, 1520 s
   PASS  rtl          6 of 6 items passed, 1854 s
   PASS  bench        16 of 16 items passed, 2276 s
   PASS  drc          3 of 3 items passed, 2761 s
   PASS  mutants      2 of 2 items passed, 2936 s
   PASS  goals        7 of 7 items passed, 0 s
   SIGNOFF PASS lca_compact-eco: 29 passed; not applicable: antenna, rebuilt, levels, faults, record

The frozen check found no change of the ports, pins, pin order, outline,
base layers or clock tree, nor on V5 to V9 and M6 to M9, and counted
``cells_added``, ``cells_removed``, ``cells_moved`` and ``cells_resized`` 0
and ``nets_rerouted`` 46. The first run, with the changed layers listed
under ``layers``, failed all nine of them: the key names the layers that
stay. The worst setup path at SS is ``out_ready`` into
``u_ofifo.stage_space`` at +10.4 ps (release 3.0: +11.0 ps on the same
path, far from the fix); hold is +25.3 ps at SS and +7.4 ps at FF, power
76.2 mW (76.0), the static drop 0.46% and 0.51%, the clock-pin slew
49.3 ps. LVS found 0 of 62,742 nets open and 0 shorts. The mutant draw on
the patched RTL left release 3.0's survivors (19 and 28 of all, 96 of
control), none in the input stage's clamp; they are listed in
``tb/pending``.

DRC ran on 69 of the die's 344 windows, with 0 judged markers. Four of the
windows overlap the fix's box: window 43 holds slice 9's group, window 53
the value registers and both AO332s, and windows 22 and 38 parts of lane
Q's runs. Slice 8's group lies in none of them; there the router's own
count (0 on the whole block) stands alone.

Own checks
----------

Run on the final layout of the ECO stage (``make metal-check`` and its
steps):

- layout check: 19 checks passed, ``spare_use`` 22 of 22 spares as the fix
  wires them, ``spare_ties`` 0 pins of the unused spares off their tie; it
  failed on ``spare_slice8_NAND2x1_0/A`` put back on the tie and on
  ``spare_slice8_OAI22x1_0/A2`` cut off it (``FAIL spare_use: ... 1 pins not
  as the fix wires them``);
- per-slice report at 625 ps: worst enable +134.0 ps, sample +105.7 ps,
  slice gate enable +138.6 ps, gates outside the slices +128.7 ps (release
  3.0: +134.0, +107.3, +138.6, +128.9);
- SLVT share 8.08%;
- chain trace and shift: 16 of 16 chains whole at release 3.0's lengths;
- unknown-state run on the final netlist, through the new gates, with the
  chain outputs left unchecked (``+scan_stitched``): pass, and the RTL runs
  of three seeds and the failing case as before;
- equivalence of the final netlist to the patched RTL's synthesis:
  ``EQUIVALENT`` in 23 s;
- static drop: 0.572% VDD, 0.581% VSS;
- ``make metal-rtl-equiv``: proved by one-step induction from the zero
  state, all 46 register signals of each side compared and the
  sample lanes mapped; the copy that clamps below -128 only gives a
  counterexample in six cycles.

Bench
-----

The bench with ``eco/symmetric_clamp_bench.patch`` passed all 12 runs on
release 3.1's RTL, in the simulator and in Verilator (25.3 s for the 12
Verilator runs; the saturate run went from 115,192 to 140,776 cycles). On
release 3.0's RTL its saturate run fails::

   ERROR 56501 ns: channel 0 gate 0 lag 6: got 00025d21000076c90000613fffff39b6, expected 00025aef00007442000061a9ffff3729
   BENCH FAIL: 714 errors, first: channel 0 gate 0 lag 6: ...

The first failing gate end is row 0 of release 3.0's table, whose random
fill samples clamp at -128; a diagnostic copy of the bench, kept outside
the repository, found every one of the ten -128 rows of that table and the
46 changed rows of the new one failing in lag 0. Hand-made mutants of the
clamp were caught (the threshold back at -128, the clamp returning
``8'h80``, Q keeping the old clamp, the clamp before the rounding, the low
clamp returning +127), except ``<`` made ``<=``, which gives the same
function.
