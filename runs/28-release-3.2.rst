Run 28: release 3.2 signed off from a clean checkout
====================================================

A clean clone of commit 1c97fb3 with an empty ``build/`` (a link to an
empty folder) ran ``make signoff RELEASES=3.2 SIGNOFF_FLAGS=--release`` at
8 threads. ``make signoff-3.2`` built the seven releases it rests on and its
own, with the final DEFs of runs 26 and 27:

=======  ========
release  md5
=======  ========
1.0      580c1e68
1.1      e8a191d5
2.0      2dd36296
2.1      c5ef1228
3.0      47505042
3.1      f345c38a
3.2      68d6088b
=======  ========

The run took 43 minutes, the builds included, with ``.ci/run`` on another
clean clone beside it. The sign-off passed with the release bars and matched
run 27's record (17 of 17 items)::

   SIGNOFF PASS lca_compact-edge: 30 passed; not applicable: antenna, rebuilt, levels, faults

Its figures are run 27's: setup +10.1 ps at SS, hold +7.5 ps at FF, 76.2 mW,
29,958 um2, 343,230 um of wire. Every own check passed, as in run 27: the
layout check (19 checks), the per-slice report (outside the slices +128.7
ps), SLVT 8.08%, the trace and shift of all 16 chains, the unknown-state run
on RTL and netlist with its failing case, equivalence, the static drop
(0.572% VDD, 0.581% VSS) and the GDS layer comparison (M1 to M6 and V1 to V5
only) with its failing case. The target printed no ``FAIL release`` line and
exited 0.

``make edge-handoff RUN=28`` in the same clone timed the views within 0.44
ps of this sign-off and regenerated ``doc/handoff_timing_edge.rst``, which
differs from run 27's only in the run number.

The CI run beside it, ``.ci/run`` on a clean clone of the same commit with
an empty ``HOME``, printed ``39 passed, 0 failed`` in 24 minutes.
