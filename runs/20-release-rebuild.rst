Run 20: the four releases rebuilt at commit e072a42
===================================================

A fresh clone of commit e072a42 with an empty build folder, 8 threads, run
beside two runs of the landing checks on other clones. The commit adds the
power by stage, the shared power set-up of the static drop check with each
release's own limits file, the disk guard of the landing checks and the new
hand-off shift files. ``make signoff SIGNOFF_FLAGS=--release`` rebuilt and
signed off all four releases in 126 minutes (12:21 to 14:27).

.. code-block:: none

   SIGNOFF PASS lca: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   SIGNOFF PASS lca-eco: 30 passed; not applicable: antenna, rebuilt, levels, faults
   SIGNOFF PASS lca_1600: 30 passed; not applicable: antenna, rebuilt, levels, faults
   SIGNOFF PASS lca_1600_lp: 30 passed; not applicable: antenna, rebuilt, levels, faults

Every own check passed on all four builds, with the figures of run 16: the
SLVT shares (6.27%, 6.25%, 6.85% and 7.49%), 16 whole chains in each, each
final netlist EQUIVALENT, and the static drop (VDD and VSS: 0.80% and
0.76%, 0.80% and 0.75%, 0.70% and 0.71%, 0.57% and 0.67%). The lockstep
check passed on release 2.1. Release 2.1's sign-off gave ``power_mw`` 74.424,
setup +6.4 ps and hold +7.9 ps, and its record check passed 17 of 17.

The final DEFs are those of every run since their release: 580c1e68 (1.0),
e8a191d5 (1.1), 2dd36296 (2.0) and c5ef1228 (2.1). Release 2.1's picture
equals ``doc/layout_lp.png`` byte for byte.

``make lp-handoff RUN=20`` then wrote release 2.1's views with the shift
files of run 18. All twelve comparisons with sign-off passed, every register
clock pin saw a rising edge in OpenSTA under the four files, and both
failing cases failed as they should.

The proof of release 2.1's RTL against release 2.0's (run 19) came after
this commit. It ran in the landing checks of commit 0fb2b0b.
