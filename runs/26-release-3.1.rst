Run 26: releases 3.0 and 3.1 signed off from a clean checkout
==============================================================

A clean clone of commit ecbace1 with an empty ``build/`` (a link to an
empty folder) ran ``make signoff RELEASES="3.0 3.1" SIGNOFF_FLAGS=--release``
at 8 threads. Commit ecbace1 is release 3.1 (c2cab91) with the sign-off
target split into one target a release, so that a run can judge a subset;
no RTL, constraint or layout script differs. ``make signoff-3.0`` and
``make signoff-3.1`` first built all six releases, since each starts from the
one before, and the final DEFs were those of runs 24 and 25:

=======  ========
release  md5
=======  ========
1.0      580c1e68
1.1      e8a191d5
2.0      2dd36296
2.1      c5ef1228
3.0      47505042
3.1      f345c38a
=======  ========

The whole run took 70 minutes, the builds included, beside other jobs of
the same session (partial sign-offs and the ECO runs of release 3.2). Both sign-offs passed with the release
bars, and their figures matched the record (17 of 17 items each)::

   SIGNOFF PASS lca_compact: 30 passed; not applicable: antenna, rebuilt, levels, faults
   SIGNOFF PASS lca_compact-eco: 30 passed; not applicable: antenna, rebuilt, levels, faults

Every own check of both releases passed: the layout check (18 checks on
release 3.0, 19 on release 3.1, with the spares of the fix), the per-slice
report, the SLVT share (8.08%), the chain trace and shift of all 16 chains,
the unknown-state run on RTL and netlist, equivalence, the static drop
(0.572% VDD and 0.581% VSS on both), release 3.0's spare-group failure case
and trial fix, and release 3.1's failure cases of the layout check, the
proof of its input stage against release 3.0's and the GDS layer comparison
(M1 to M5 and V1 to V4 only). The target printed no ``FAIL release`` line
and exited 0.

In the same clone, ``make metal-handoff RUN=26`` wrote release 3.1's views
and timed them against this sign-off, within 0.36 ps in every mode and
corner. It regenerated ``doc/handoff_timing_metal.rst``, which differs from
run 24's only in the run number. ``make metal-paths`` then timed the changed
pins of each lane in both releases with each release's sign-off extraction:

=====================  ===========  ===========
path, func mode        release 3.0  release 3.1
=====================  ===========  ===========
SS setup, bit 0 of I   +112.8 ps    +107.8 ps
SS setup, bit 0 of Q   +136.6 ps    +86.3 ps
SS setup, I sources    +103.3 ps    +80.2 ps
SS setup, Q sources    +107.7 ps    +86.3 ps
SS setup, all samples  +83.8 ps     +80.2 ps
FF hold, bit 0 of I    +48.3 ps     +48.3 ps
FF hold, bit 0 of Q    +40.7 ps     +40.6 ps
FF hold, I sources     +16.0 ps     +28.2 ps
FF hold, Q sources     +22.0 ps     +36.1 ps
FF hold, all samples   +31.8 ps     +40.6 ps
=====================  ===========  ===========

Release 3.0 against release 3.1, from this run's sign-off reports:

==========================  ===========  ===========
figure                      release 3.0  release 3.1
==========================  ===========  ===========
setup, func SS              +11.0 ps     +10.4 ps
hold, func SS               +25.2 ps     +25.3 ps
hold, func FF               +7.2 ps      +7.4 ps
setup, shift SS             +392.7 ps    +392.6 ps
power, workload at TT       76.0 mW      76.2 mW
wire                        342,560 um   343,242 um
vias                        561,719      562,071
cells added, removed        (layout)     0, 0
cells moved, resized        (layout)     0, 0
nets rerouted               (layout)     46
router violations           0            0
DRC, judged markers         0            0
static drop (sign-off)      0.51%        0.51%
clock-pin slew at TT        49.3 ps      49.3 ps
mutants, all and control    28/30 19/20  28/30 19/20
==========================  ===========  ===========

The 682 um of wire that the ECO stage added in run 24 is the difference of
the two wire totals.
