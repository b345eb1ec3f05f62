Run 23: all five releases rebuilt and signed off from a clean checkout
======================================================================

A clean clone of commit edddf34 with an empty ``build/`` (a link to an empty
folder), ``make signoff SIGNOFF_FLAGS=--release`` at 8 threads, 145 minutes
in all::

   SIGNOFF PASS lca: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   SIGNOFF PASS lca-eco: 30 passed; not applicable: antenna, rebuilt, levels, faults
   SIGNOFF PASS lca_1600: 30 passed; not applicable: antenna, rebuilt, levels, faults
   SIGNOFF PASS lca_1600_lp: 30 passed; not applicable: antenna, rebuilt, levels, faults
   SIGNOFF PASS lca_compact: 30 passed; not applicable: antenna, rebuilt, levels, faults

Every own check of the five releases passed: the layout check, the
per-slice report, the SLVT share, the chain trace and shift, the
unknown-state run, equivalence and the static drop, and for release 2.1 the
lockstep check and the proof of its RTL against release 2.0's. For release
3.0 the layout check failed as it should on the placement without slice 14's
spare group, and the trial metal-only fix passed. The final DEFs are:

=======  ========
release  md5
=======  ========
1.0      580c1e68
1.1      e8a191d5
2.0      2dd36296
2.1      c5ef1228
3.0      47505042
=======  ========

The first four are unchanged, and release 3.0's is run 22's. The release
compared its figures with the record that run 22 wrote for ``lca_compact``,
and those of the other four with their earlier records.

``make compact-handoff RUN=23`` in the same clone wrote release 3.0's views
and timed them within 0.74 ps of sign-off in both modes at SS and FF; every
register but the 54 spare flops sees a rising clock edge in OpenSTA under
all four constraint files. ``doc/handoff_timing_compact.rst`` is the one it
wrote.

Release 2.1 against release 3.0
-------------------------------

Both columns come from this run's builds and sign-off reports (sign-off's
counts for area, utilization and cells; the per-slice rows, the SLVT share,
the own static drop and the chains from the own checks; the spare cells
from the final DEF; gcells over capacity from the route stage's congestion
report).

.. include:: 23-figures.rst

The strip gives back 5,446.9 um2 (15.4%) for 1.6 mW more, all of it in the
clock group, whose tree has 8 levels here against 6 (runs 21 and 22).
Setup at SS gained 4.6 ps on the same ``out_ready`` path. The per-slice
rows lost 4 to 66 ps in the denser columns and stay above 107 ps. Shift
setup at SS fell from +592.4 to +392.7 ps, still on a 10 ns period.
