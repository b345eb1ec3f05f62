Run 25: release 3.1 from a clean checkout, stopped after four of six sign-offs
==============================================================================

A clean clone of commit c2cab91 with an empty ``build/`` (a link to an
empty folder) ran ``make signoff SIGNOFF_FLAGS=--release`` at 8 threads.
The builds of all six releases took 24 minutes and gave the final DEFs of
run 24:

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

Each sign-off then took 35 to 45 minutes with its own checks, against about
24 in run 23. Four had finished when the session's time ran out and the
run was stopped, during release 3.0's sign-off::

   SIGNOFF PASS lca: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   SIGNOFF PASS lca-eco: 30 passed; not applicable: antenna, rebuilt, levels, faults
   SIGNOFF PASS lca_1600: 30 passed; not applicable: antenna, rebuilt, levels, faults
   SIGNOFF PASS lca_1600_lp: 30 passed; not applicable: antenna, rebuilt, levels, faults

Every own check of those four releases passed, release 2.1's lockstep check
and the proof of its RTL against release 2.0's among them. Release 3.0's
sign-off had passed every check it had reached (up to ``sdc``, 1,291 s),
and release 3.1's sign-off with ``--release``, its own checks and its
hand-off views from this checkout were not run. Release 3.1's figures are
therefore those of run 24, on the same final DEF (f345c38a), with
``--record`` rather than ``--release``.
