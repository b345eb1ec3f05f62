Run 05: first whole sign-off
============================

``signoff run signoff/lca.toml -D layout=build/snap1 -j 8`` on a copy of the
run 04 layout (RTL of commit 7cdabe2), both modes, every corner. 17 checks
passed and the verdict was SIGNOFF FAIL. Report lines:

.. code-block:: none

   ERROR rtl        yosys exited with 1: final.v:118958: ERROR: Cannot add cell
                    `\bank_clock_0' because a signal with the same name was already created
   FAIL  parasitics 42 of 78920 loaded nets have no or partial parasitics: bank_clock_0, ...
   FAIL  electrical fail port_buffers: 147 ports meet logic with no buffer or pad between
   FAIL  slack      fail hold/shift/SS: -0.11015 ns, u_ring.u_config_fifo.write_gray[1]
                    to u_ring.u_config_fifo.u_write_gray_sync.first_stage[1];
                    67 of 32386 endpoints miss
   FAIL  drc        fail rule/M7.W.2: 7 of 'Max. horizontal width of M7 : 640nm'
                    at (210.14, 44.20) in lca, (210.14, 46.90) ... stock blocks have none
   PASS  mutants    survivors 12, 30, 100, 103
   PASS  lvs, placement, grid, routing, macros, clocks, sdc, constrained, exceptions,
         coverage, bench, design, size, goals

Causes and fixes:

- The clock-tree script named each trunk and bank-clock net after the buffer
  that drives it. The netlist reader of the sign-off command refuses a net and
  a cell of one name, so every check that reads the final netlist (rtl,
  equiv, structure, crossings, gatesim, power, ir) stopped, and the same nets
  lost their parasitics. The nets now carry a ``_net`` suffix.
- Ports met logic directly. Placement now buffers every port.
- In shift mode both clocks come from the tester and are timed together, but
  the flow repaired function mode only. The ring clock tree arrived about
  190 ps before the core's at the first crossing flop, so the ring-to-core
  crossings missed hold by up to 110 ps. The flow now repairs shift as a
  second mode.
- The M7 width markers stand in a vertical line at x = 210.14 um in the
  centre column, under the clock root. Their cause was open at the end of
  this run.

Setup slack was +22.9 ps over both modes and all corners. The electrical,
slack and parasitics failures were gone on the next layout
(``--only slack,clocks,electrical,routing``: setup +16.5 ps at SS, hold
+7.1 ps at FF, clock slew 26.8 ps at typical).
