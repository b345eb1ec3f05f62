Run 16: release 2.1
===================

A fresh clone of commit e758391 with an empty build folder, 8 threads, run
beside two runs of the landing checks on other clones. ``make signoff
SIGNOFF_FLAGS=--release`` rebuilt release 1.0 from the RTL to GDS, release
1.1 by its ECO on that layout, release 2.0 from synthesis at 625 ps in
release 1.1's outline and pins, and release 2.1 from its gated RTL in
release 2.0's outline and pins. It signed off each with its own
configuration against the release bars and ran the own checks on each
build, with the lockstep check for release 2.1. Nothing is pending in
``signoff/pending``; ``tb/pending`` lists the surviving mutants with their
arguments.

All four layouts are those of the earlier runs: the final DEFs have md5
580c1e68 (1.0), e8a191d5 (1.1), 2dd36296 (2.0) and c5ef1228 (2.1, as in run
15), so each release compared its figures with the record written on the
same layout. Release 2.1's picture equals ``doc/layout_lp.png`` byte for
byte. The commits after e758391 change the landing checks, the ECO stage's
figures file and documents; the four DEFs rebuild unchanged with them.

The whole run took 127 minutes (08:48 to 10:56). ``make lp-handoff RUN=16``
then wrote and timed release 2.1's views in half a minute, and its tables
equal those of run 15.

.. code-block:: none

   SIGNOFF PASS lca: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   SIGNOFF PASS lca-eco: 30 passed; not applicable: antenna, rebuilt, levels, faults
   SIGNOFF PASS lca_1600: 30 passed; not applicable: antenna, rebuilt, levels, faults
   PASS  record       17 of 17 items passed, 0 s
   figures: bench_msps=1488 bench_cycles=25935 synth_cells=51853 die_area_um2=35405 core_area_um2=35405 cell_area_um2=10470 wire_length_um=3.3076e+05 power_mw=74.424 period_ns=0.625 setup_slack_ns=0.006437 hold_slack_ns=0.007916 timed_endpoints=66602 exceptions=14 excepted_endpoints=1038 max_delays_ns=5.625
   SIGNOFF PASS lca_1600_lp: 30 passed; not applicable: antenna, rebuilt, levels, faults

The own checks passed on all four builds: the layout check, the per-slice
report, the SLVT share (6.27%, 6.25%, 6.85% and 7.49%), the scan shift of
all 16 chains with the cut chain failing, the unknown-state runs,
equivalence of each final netlist (EQUIVALENT), and the own static drop,
now with the activity of every net (VDD and VSS: 0.80% and 0.76%, 0.80% and
0.75%, 0.70% and 0.71%, 0.57% and 0.67%). The lockstep check compared all
15,776 register bits of release 2.1 with release 2.0's in the workload,
gates, reset and drain tests and found no difference. Release 2.1's
hand-off timing lay within 1.0 ps of sign-off's in every mode and corner,
and the comparison failed on constraints without the ``out_ready`` input
delay, as it should.

.. code-block:: none

   PASS func SS setup 6.07 ps, sign-off 6.44 ps, off by -0.37 ps
   PASS func FF hold 7.90 ps, sign-off 7.92 ps, off by -0.02 ps
   PASS shift SS setup 593.35 ps, sign-off 592.38 ps, off by +0.97 ps
   PASS reset_seed9: compared: 1463 registers as 1528 pairs, 15776 bits, 112932 cycles of clk, 0 bits never known in release 2.0, 15 s

The before-and-after table of release 2.1 against release 2.0 is in run 15,
and this run reproduced every figure of it.
