Run 18: shift constraints that OpenSTA can time
===============================================

The hand-off views of every release were timed against sign-off in the
router's timer, where every register clock pin sees a clock in both modes.
Read in OpenSTA, the shift files of release 2.1 left 13,196 of its 15,791
register clock pins without a rising edge: every register behind one of the
534 register gates and the 15 banks. The files hold ``scan_en`` and
``test_mode`` at 1 on the ports, and OpenSTA passes no rising edge through
an ICG whose SE pin is held at 1. The arrival at a gated flop's clock pin
shows it:

.. code-block:: none

   (clk v) r ---:--- f 5319.95:5377.45

Sign-off times those registers and passed, so the layouts are not in doubt.
A top timed flat in OpenSTA with these files would have left the shift
paths of those registers unchecked, and in releases 1.0 to 2.0 the banks'
clock pins. The router's timer reads every pin as clocked, which is why the
hand-off comparison did not see it.

Fix
---

``flow/handoff_sdc.tcl`` now writes the shift files with the two ports'
case analysis moved to the loads of their buffer trees, the value inverted
through each inverter, and the clock gates' test enables left free. In
release 2.1 those are the 15,772 scan flops' SE pins on ``scan_en`` and
the reset bypass pins on ``test_mode``. ``test_mode`` takes the same shift
input budget as ``scan_en`` (4 ns against the shift clock), which the bank
gates' SE pins now check. The function files are unchanged.

``make handoff`` (and the releases' hand-off targets) then reads each of
the four files in OpenSTA and fails if any register clock pin lacks a
rising edge. The check fails on shift files that hold the ports again.

Results
-------

``make handoff``, ``make eco-handoff``, ``make grade-handoff`` and
``make lp-handoff`` with ``RUN=18``, on the released layouts and the
extractions of run 16. Every comparison with sign-off stayed within 2 ps,
and every figure of the generated timing tables is unchanged.

.. code-block:: none

   PASS shift SS setup 593.35 ps, sign-off 592.38 ps, off by +0.97 ps
   PASS shift FF hold 7.90 ps, sign-off 7.92 ps, off by -0.02 ps
   PASS shift FF clocks: all 15791 register clock pins see a rising edge in OpenSTA
   FAIL shift FF clocks: 13196 register clock pins without a rising edge, 2595 with one, ...
   PASS the clock check fails on shift constraints that hold scan_en and test_mode at the ports

.. list-table:: Register clock pins without a rising edge in OpenSTA, shift files
   :header-rows: 1

   * - release
     - ports held (earlier files)
     - loads held (run 18)
   * - 1.0
     - 15 (banks)
     - 0 of 15,680
   * - 1.1
     - 15 (banks)
     - 0 of 15,791
   * - 2.0
     - 15 (banks)
     - 0 of 15,791
   * - 2.1
     - 13,196
     - 0 of 15,791

Not done
--------

- The views of earlier runs that were handed over hold the ports. The
  files of this run replace them.
- The flow's own shift-mode repairs run in the router's timer, which
  clocks every register, so they were not affected.
