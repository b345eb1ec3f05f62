Run 14: where release 2.0's power goes, and the own static drop
================================================================

Release 2.0, the 1.6 GHz grade, draws 99.57 mW on the bench's workload run
at TT and 625 ps by sign-off's count. We split that figure by unit, register
group and clock tree level, measured how often each register group loads in
the workload, and traced why the own static drop read 1.10% and 1.24% where
sign-off read 0.63%. No layout was built for this record. The fix is in the
own drop check alone, and after it the check reads 0.70% and 0.71% on
release 2.0.

The layout is the one that runs 12 and 13 signed off (final DEF md5
2dd36296). The figures come from these runs:

- Sign-off's run on that layout in run 12, kept in
  ``build/signoff/lca_1600``. Its report lists the final DEF with the same
  sha256 (a56646da) as today's file. ``report.json`` gives the groups, and
  ``power/instances.tsv`` the internal, switching, leakage and total power
  of each instance with the TT libraries, the TT extraction and the
  gate-level activity of the workload run (``activity/activity.tcl``,
  16,209 ns, 25,935 cycles).
- The connectivity and clock trees of ``build/lca_1600/final.def``, read by
  ``build/power14/analysis/breakdown.py``. Its tables are in
  ``build/power14/tables``, and the analysis scripts stay outside the
  repository.
- An RTL simulation of ``+test=workload +seed=1`` at 0.625 ns in Verilator on
  the sources that ``grade/design.json`` lists, with a counter on every
  enable and a SAIF trace (``build/power14/analysis/load_rates.py``, results
  in ``build/power14/loadsim/load_rates.tsv``). It ran 25,935 core cycles and
  1,621 ring cycles and ended with ``BENCH PASS``.
- Own drop runs by hand in the place-and-route tool, with the scripts of
  commit 548c3ed (``build/power14/before``), with the fixed scripts
  (``build/power14/after``), with one input of sign-off's swapped in at a
  time (``build/power14/probe``), and on bad inputs (``build/power14/bad``).

Power by sign-off's groups
--------------------------

.. list-table::
   :header-rows: 1

   * - group (``report.json``)
     - mW
     - what it holds
   * - macro
     - 41.13
     - 15 banks at 2.5 mW (37.50) and the kit's Liberty power of the same
       banks (3.63, 0.242 mW each)
   * - sequential
     - 33.08
     - 15,776 flops and the lockup latch
   * - clock
     - 12.77
     - the 486 cells of both clock trees, the banks' clock gates included
   * - combinational
     - 12.59
     - 59,644 logic cells
   * - total
     - 99.57
     - the Liberty part (62.07) is 41.82 internal, 18.24 switching and 2.01
       leakage

Sign-off counts each bank at the set 2.5 mW plus its Liberty figure, and its
drop analysis takes 2.742 mW a bank as well (``ir/VDD.tcl``). At 2.5 mW a
bank, as the specification counts them, the block draws 95.94 mW.

Power by unit
-------------

A flop, bank or clock cell belongs to the unit its name gives. Logic cells
of the slices carry their slice's scope in their own name or in the name of
the net they drive. The other units' logic is named flat, so each such cell
goes to the unit whose registers its outputs reach. 246 cells (0.22 mW)
reach registers of several units and are counted apart. Bank power in the
table is the Liberty part only.

.. list-table::
   :header-rows: 1

   * - unit
     - cells
     - flops mW
     - logic mW
     - clock mW
     - banks (Liberty) mW
     - total mW
   * - slice 0
     - 2,124
     - 1.07
     - 0.30
     - 0.00
     - 0.24
     - 1.62
   * - slices 1 to 13, each (mean)
     - 4,176
     - 1.88
     - 0.76
     - 0.00
     - 0.24
     - 2.88
   * - slice 14
     - 3,968
     - 1.74
     - 0.72
     - 0.00
     - 0.24
     - 2.70
   * - all 15 slices
     - 60,385
     - 27.28
     - 10.90
     - 0.00
     - 3.63
     - 41.81
   * - ``u_input``
     - 3,509
     - 1.58
     - 1.35
     - 0.00
     - 0.00
     - 2.93
   * - ``u_ofifo``
     - 5,098
     - 2.64
     - 0.04
     - 0.00
     - 0.00
     - 2.69
   * - ``u_seq``
     - 2,640
     - 1.12
     - 0.04
     - 0.00
     - 0.00
     - 1.16
   * - ``u_ring``
     - 1,782
     - 0.34
     - 0.00
     - 0.00
     - 0.00
     - 0.34
   * - ``u_collect``
     - 69
     - 0.03
     - 0.00
     - 0.00
     - 0.00
     - 0.03
   * - ``u_drop_record``
     - 120
     - 0.05
     - 0.00
     - 0.00
     - 0.00
     - 0.05
   * - reset stages (top, ``u_rst_sync``)
     - 31
     - 0.04
     - 0.00
     - 0.00
     - 0.00
     - 0.04
   * - clock tree
     - 486
     - 0.00
     - 0.00
     - 12.77
     - 0.00
     - 12.77
   * - scan path buffers
     - 1,239
     - 0.00
     - 0.02
     - 0.00
     - 0.00
     - 0.02
   * - port buffers
     - 317
     - 0.00
     - 0.01
     - 0.00
     - 0.00
     - 0.01
   * - logic shared by units
     - 246
     - 0.00
     - 0.22
     - 0.00
     - 0.00
     - 0.22
   * - all cells
     - 75,922
     - 33.08
     - 12.59
     - 12.77
     - 3.63
     - 62.07

The 15 slices take 41.8 mW of the 62.1 mW that Liberty accounts for, and
27.3 mW of that is in their flops. Slice 0 builds only the I part, and
slice 14 has no taps.

Register groups
---------------

A group is a register of the RTL, named by its flops' instance names with
slice, part, channel and bit indices taken off. Small registers of one kind
are joined (the S0 capture registers, the stage control of the slices, the
sequencer's settings). For each group we summed the internal, switching and
leakage power of its flops from ``power/instances.tsv``. Logic in front of a
group was attributed in two ways:

- The feedback multiplexer of a flop is the cell that drives its D pin when
  the flop's own output, directly or through one inverter or buffer, is an
  input of that cell. 13,622 cells are such multiplexers.
- Other logic in front of a group is every further cell whose outputs reach
  the D pins of that group and of no other group. Logic that reaches several
  groups (for example ``sum_low``, which feeds both ``acc_low`` and
  ``pending_low``) is left out. That is 4.54 mW of the 12.59.

The load rate is the share of core clock cycles in the workload run on which
the group's enable is true, averaged over a group's flops (a channel's taps
load only on that channel's samples, so they load in a quarter of the
samples' cycles). Enables that are a register's output were also read from
the SAIF trace as T1 over the duration, and the two agreed to 0.00001 in
every slice.

.. list-table::
   :header-rows: 1

   * - unit
     - register group
     - flops
     - flops mW
     - feedback mux mW
     - other logic in front mW
     - enable
     - load rate
   * - slices
     - ``s2_tap_*``
     - 1,392
     - 3.94
     - 0.312
     - 3.607
     - ``s1_valid`` (register)
     - 62.19%
   * - slices
     - ``acc_low``
     - 1,392
     - 2.77
     - 0.082
     - 0.171
     - ``s3_hit[c]`` (register)
     - 15.55%
   * - slices
     - ``acc_high``
     - 1,392
     - 2.56
     - 0.026
     - 0.394
     - ``s4_hit[c]`` (register)
     - 15.55%
   * - slices
     - ``pending_high``
     - 1,392
     - 2.47
     - 0.002
     - 0.013
     - ``s4_hit[c] && s4_gate_last`` (logic)
     - 0.32%
   * - slices
     - ``pending_low``
     - 1,392
     - 2.47
     - 0.002
     - 0.011
     - ``s3_hit[c] && s3_gate_last`` (logic)
     - 0.32%
   * - ``u_ofifo``
     - ``storage``
     - 1,128
     - 2.06
     - 0.002
     - 0.017
     - ``accept`` and write index (logic)
     - 0.37%
   * - slices
     - ``taps``
     - 896
     - 1.78
     - 0.062
     - 0.178
     - ``s0_adv && s0_channel == c`` (logic)
     - 16.19%
   * - slices
     - ``read_word``
     - 928
     - 1.75
     - 0.004
     - 0.014
     - ``read_stage[0]`` (register)
     - 1.30%
   * - slices
     - ``sum_word``
     - 928
     - 1.68
     - 0.009
     - 0.080
     - ``read_held || chain_move`` (logic)
     - 2.18%
   * - slices
     - stage control
     - 495
     - 1.49
     - 0.000
     - 0.101
     - none
     - every cycle
   * - slices
     - ``s3_product``
     - 493
     - 1.39
     - 0.098
     - 1.166
     - ``s2_valid`` (register)
     - 62.19%
   * - slices
     - ``add``
     - 696
     - 1.27
     - 0.003
     - 0.046
     - ``mem_access && !mem_write`` (logic)
     - 1.30%
   * - slices
     - ``s1_sample``
     - 240
     - 0.95
     - 0.063
     - 0.032
     - ``s0_adv && s0_in_gate`` (logic)
     - 62.19%
   * - slices
     - ``s1_tap``
     - 224
     - 0.94
     - 0.060
     - 0.016
     - ``s0_adv && s0_in_gate`` (logic)
     - 62.19%
   * - slices
     - ``s0_*``
     - 344
     - 0.92
     - 0.000
     - 0.207
     - none
     - every cycle
   * - ``u_input``
     - ``partial_i``, ``partial_q``
     - 200
     - 0.57
     - 0.000
     - 0.771
     - none
     - every cycle
   * - ``u_ofifo``
     - ``stage_word``
     - 282
     - 0.52
     - 0.002
     - 0.019
     - ``fill[k]`` (logic)
     - 1.48%
   * - slices
     - ``s4_carry``, ``s4_product``
     - 174
     - 0.51
     - 0.000
     - 0.013
     - none
     - every cycle
   * - ``u_seq``
     - ``written``
     - 256
     - 0.49
     - 0.000
     - 0.001
     - gate end or new integration (logic)
     - 0.44%
   * - slices
     - ``mem_address``, ``entry_*``
     - 150
     - 0.31
     - 0.000
     - 0.003
     - ``upd_valid`` (register)
     - 1.30%
   * - ``u_input``
     - ``y3_*``, ``shift_*``, ``z4_*``
     - 85
     - 0.26
     - 0.000
     - 0.306
     - none
     - every cycle
   * - ``u_seq``
     - count, gate, ``shots_left``
     - 120
     - 0.24
     - 0.002
     - 0.018
     - ``advance``, channel c (logic)
     - 16.19%
   * - ``u_input``
     - ``digit_*``, ``p1_*``
     - 60
     - 0.20
     - 0.000
     - 0.051
     - none
     - every cycle
   * - ``u_input``
     - ``active_i``, ``active_q``
     - 96
     - 0.17
     - 0.000
     - 0.000
     - shot start, channel c (logic)
     - 0.45%
   * - ``u_input``
     - ``pending_i``, ``pending_q``
     - 96
     - 0.17
     - 0.000
     - 0.001
     - ``p0_valid``, channel c (logic)
     - 0.78%
   * - ``u_input``
     - port registers ``s0_*``, ``p0_*``
     - 55
     - 0.15
     - 0.000
     - 0.057
     - none
     - every cycle
   * - ``u_ring``
     - ``status_hold``
     - 42
     - 0.12
     - 0.000
     - 0.001
     - ``status_send`` (logic)
     - 2.60%
   * - ``u_input``
     - ``bc_*`` broadcast registers
     - 23
     - 0.07
     - 0.000
     - 0.017
     - none
     - every cycle
   * - slices
     - ``drain_count``
     - 30
     - 0.06
     - 0.000
     - 0.000
     - load or count down (logic)
     - 2.64%
   * - ``u_ring``
     - ``ring_register``
     - 87
     - 0.01
     - 0.000
     - 0.000
     - ``ring_en || ring_upd``, ring clock (logic)
     - 28.50%
   * - ``u_seq``
     - other registers
     - 196
     - 0.39
     - 0.000
     - 0.010
     - several (logic and register)
     - 0.32% to every cycle
   * - ``u_ring``
     - other registers
     - 402
     - 0.21
     - 0.000
     - 0.002
     - several, both clocks
     - 0.01% to every cycle
   * - ``u_ofifo``
     - other registers
     - 30
     - 0.06
     - 0.000
     - 0.001
     - none
     - every cycle
   * - ``u_drop_record``
     - other registers
     - 26
     - 0.05
     - 0.000
     - 0.000
     - drop or clear (logic)
     - 0.42%
   * - top
     - other registers
     - 20
     - 0.04
     - 0.000
     - 0.000
     - none
     - every cycle
   * - ``u_collect``
     - other registers
     - 15
     - 0.03
     - 0.000
     - 0.000
     - ``push``, or ``!push || final_word`` (logic)
     - 3.38% and 97.41%
   * - all
     - 
     - 15,777
     - 33.08
     - 0.729
     - 7.323
     - 
     -

The other registers are these. In ``u_seq`` the settings load in 0.43% of
cycles, the gate-end queue in 0.32%, its wait counters in 3.0%, the pointers
and update registers in 1.72%, the gap counters in 5.6% and 3.4%, and the
flag pipeline, fill count and core flags in every cycle. In ``u_ring`` the
config word loads in 0.008% of core cycles, the FIFO's read side in 0.54%,
and on the ring clock the FIFO storage in 0.03%, ``status_copy`` in 33.7% and
``update_lost`` in 0.56% of ring cycles. The synchronizers, ``cfg_valid``,
the output buffer's pointers and stage control, and the reset stages load
in every cycle.

Flops take 33.08 mW, of which 31.21 mW is internal power. A flop that hardly
ever loads still draws about 1.8 uW at 1.6 GHz: the 2,784 flops of
``pending_low`` and ``pending_high`` load in 0.32% of cycles and draw
4.94 mW. By that measure about 28 mW of the flops' power is paid by the
clock edge alone, and the leaf buffers add 0.69 uW a flop. The 7,416 flops
of the groups that load in fewer than 5% of cycles draw 13.54 mW, and the
3,800 flops that load in 15% to 16% (taps, ``acc_*``, the sequencer's
counters) draw 7.35 mW. The feedback multiplexers cost 0.73 mW in all,
since their outputs move only on a load. Most of the logic power in front of
registers is the datapath of the busy groups: 3.61 mW of partial products in
front of ``s2_tap_*``, 1.17 mW of product sums in front of ``s3_product``,
0.77 mW of Booth rows and compressors in front of ``u_input``'s
``partial_i`` and ``partial_q``, and 0.31 mW in front of its ``y3_*``,
``shift_*`` and ``z4_*``.

Clock tree
----------

The trees were traced from the ports ``clk`` and ``ring_clk`` through
buffers and clock gates to the register and bank clock pins, and each cell's
power is its row in ``power/instances.tsv``.

.. list-table::
   :header-rows: 1

   * - part
     - depth from the port
     - cells
     - mW
     - of which switching mW
     - drives
   * - trunk
     - 0-1-2-3
     - 4
     - 0.067
     - 0.030
     - 
   * - root
     - 4
     - 1
     - 0.015
     - 0.003
     - 
   * - tree level 5
     - 5
     - 1
     - 0.029
     - 0.017
     - 
   * - tree level 6
     - 6
     - 3
     - 0.050
     - 0.025
     - 
   * - tree level 7
     - 7
     - 4
     - 0.107
     - 0.073
     - 
   * - tree level 8
     - 8
     - 9
     - 0.203
     - 0.127
     - 
   * - tree level 9
     - 9
     - 34
     - 1.213
     - 0.896
     - 
   * - leaf buffers
     - 10
     - 352
     - 10.624
     - 7.296
     - 15,374 flops
   * - bank clock branch buffers
     - 8-9-10
     - 27
     - 0.404
     - 0.155
     - 
   * - bank clock gates
     - 9-10-11
     - 15
     - 0.024
     - 0.008
     - 15 banks
   * - ring clock delay chain
     - 0-1-2-3-4-5-6-7-8-9
     - 10
     - 0.003
     - 0.001
     - 
   * - ring clock tree
     - 10-11-12-13
     - 8
     - 0.010
     - 0.005
     - 
   * - ring clock leaf buffers
     - 14
     - 18
     - 0.022
     - 0.012
     - 403 flops
   * - all
     - 
     - 486
     - 12.77
     - 8.65
     -

The 352 leaf buffers of the core clock take 10.62 mW, 83% of the tree, and
most of it is the switching of their nets into the flops' clock pins. 331 of
them drive 40 to 48 flops (median 45), and one drives a single flop. The
placement mixes register groups under a leaf: the median leaf drives flops
of four groups, and only 14 of the 352 drive one group (nine of them the
output buffer's storage and three the sequencer's written bits). A gate per
register group would therefore sit above leaves that it shares with other
groups, unless placement or the tree builder keeps the groups apart. The
ring clock's 18 leaves drive 403 flops at 100 MHz for 0.035 mW.

The own static drop against sign-off's
--------------------------------------

Both analyses feed each supply net at its 39 M9 straps and charge the same
resistances, the kit's RC figures for M1 to M7 and the vias (17.2 to 6.3 ohm
a via). On M8 and M9 sign-off's ``ir/VDD.tcl`` sets 0.401 ohm a square and
the own script 0.400. Sign-off keeps the lower layers' pin shapes as wires
where the own script drops them, which changed no figure. The two differ in
the power that they put on the grid:

- The own activity came from an RTL simulation that traced only the
  register outputs and the ports, so the timer estimated the activity of the
  59,644 logic cells from those, taking the inputs of each gate as
  independent. That gave 30.24 mW of logic where sign-off's gate-level
  simulation gives 12.59 mW, 2.3 times as much in the slices and 3.2 times in
  ``u_input``. The register outputs themselves agreed: all 15,776 toggle in
  both traces at rates within 0.01 a cycle of each other.
- The own run kept ideal clocks of 30 ps slew on the final layout, where the
  tree is built, so the tree drew 10.84 mW against 12.77 mW.
- Sign-off charges 2.742 mW a bank and the own run 2.5 mW.

``u_input`` sits at the north end of the centre column, and its Booth
multiplier was charged 3.2 times its logic power, which put the own worst
drop there:

.. code-block:: none

   PASS VDD: worst drop 7.70 mV, 1.100% of 0.70 V (limit 2%), u_input.partial_q\[0\]\[7\]$_DFF_P_ at (154.1, 83.4); fed at 39 M9 pins
   PASS VSS: worst drop 8.67 mV, 1.239% of 0.70 V (limit 2%), rebuffer5842 at (157.9, 79.9); fed at 39 M9 pins
   Power 113.34 mW: SRAM 37.50 (15 x 2.50, Liberty would give 4.24), clock 10.84, logic 64.99 (sequential 34.75, combinational 30.24)

We swapped sign-off's inputs into the own analysis one at a time, each in a
fresh session with the own feed and resistances unless noted:

.. list-table::
   :header-rows: 1

   * - power put on the grid
     - mW
     - VDD
     - VSS
   * - own run as found: RTL trace of the registers, placement estimate,
       ideal clocks, banks at 2.5 mW
     - 113.3
     - 1.10%
     - 1.24%
   * - as found, with sign-off's TT extraction and propagated clocks
     - 115.0
     - 1.08%
     - 1.21%
   * - sign-off's gate-level activity on every pin, placement estimate,
       ideal clocks
     - 94.4
     - 0.61%
     - 0.64%
   * - sign-off's gate-level activity, TT extraction, propagated clocks
     - 95.9
     - 0.68%
     - 0.70%
   * - sign-off's per-instance power of ``ir/VDD.tcl`` (banks at 2.742 mW)
     - 99.6
     - 0.69%
     - 0.72%
   * - the same, with sign-off's feed and resistances
     - 99.6
     - 0.69%
     - 0.72%
   * - sign-off's own analysis (openroad, run 12)
     - 99.6
     - 0.59%
     - 0.63%

The activity accounts for 0.42 and 0.54 points of the 0.51 and 0.61 points
between the two figures (VDD and VSS). Wires, clocks and bank power move the
drop by a few hundredths, and feed and resistances by nothing. The last 0.1
point lies between the two solvers. With the same power, straps and
resistances the place-and-route tool finds 4.81 mV at sign-off's worst cell
(``clkbuf_leaf_60``, at 117.8, 24.0) where openroad finds 4.13 mV, and the
two maps have the same shape.
A copy of sign-off's own script run in openroad gives its 0.59% again. The
tools notes (Tools, Open tools in place of these) record a smaller gap of
the same kind on the run 07 layout.

Fix
---

Most of the error was in ``scripts/workload_activity.py``, and the rest in
``scripts/ir_drop.tcl``, which took the ideal clocks meant for a placed
layout whenever no extraction was given, and ``make irdrop`` gives none.
The activity script now runs the bench's workload test on the final netlist
in the simulator (``tools/workload_sim.sh``, about 40 s a layout) and gives
the activity of each of the 79,670 nets of that run to every pin on the net,
so the timer guesses none. The drop script now propagates the clocks when
the clock port drives only the tree's first buffer, and keeps ideal clocks
for a layout without a tree. It reads an extraction where ``SPEF`` names one
and estimates the wires from the placement otherwise. The Makefile passes
the final netlist in place of the register record of synthesis, and
``tools/tools.mk`` names the simulation script. The check still measures the
final layout on its own, with its own simulation and no file of sign-off's.

.. list-table::
   :header-rows: 1

   * - figure
     - 2.0 before
     - 2.0 after
     - 2.0 sign-off
     - 1.1 before
     - 1.1 after
     - 1.1 sign-off
   * - drop VDD
     - 1.100%
     - 0.697%
     - 0.590%
     - 0.847%
     - 0.796%
     - 0.722%
   * - drop VSS
     - 1.239%
     - 0.714%
     - 0.634%
     - 0.976%
     - 0.754%
     - 0.682%
   * - worst VDD cell
     - ``u_input.partial_q[0][7]``
     - ``clkbuf_leaf_60``
     - ``clkbuf_leaf_60``
     - ``_15694_`` (``u_input``)
     - ``clkbuf_5_20__f``
     - ``clkbuf_5_20__f``
   * - power on the grid, mW
     - 113.34
     - 96.72
     - 99.57 (95.94)
     - 108.13
     - 92.69
     - 95.51 (91.95)
   * - clock tree, mW
     - 10.84
     - 13.25
     - 12.77
     - 10.03
     - 12.34
     - 11.87
   * - flops, mW
     - 34.75
     - 33.09
     - 33.08
     - 32.68
     - 31.10
     - 31.08
   * - logic, mW
     - 30.24
     - 12.88
     - 12.59
     - 27.92
     - 11.75
     - 11.50
   * - banks, mW
     - 37.50
     - 37.50
     - 41.13
     - 37.50
     - 37.50
     - 41.05

Sign-off's totals in brackets count the banks at 2.5 mW. Release 1.1's
sign-off figures are from run 10's sign-off in ``build/signoff/lca-eco``,
whose inputs list today's ``build/lca_eco/final.def`` (sha256 da2e2f05).
With sign-off's TT extraction named in ``SPEF``, the fixed check gives
0.681% and 0.700% at 95.87 mW on release 2.0, and 0.790% and 0.738% at
91.90 mW on release 1.1, where its clock, flop and logic figures equal
sign-off's to 0.1 mW. The placement estimate charges the clock tree about
0.5 mW more. The fixed check now finds its worst VDD cell where sign-off
does on both layouts, and VDD above VSS on release 1.1 as sign-off does.
On release 1.0's layout it gives 0.800% and 0.755% (run 13: 0.91% and
1.05%), against sign-off's 0.726% and 0.685%.

The check fails as it should on a copy of the final DEF without its M9 pin
shapes, and with the banks at 25 mW (``SRAM_MW=25``):

.. code-block:: none

   FAIL VDD: no analysis (no M9 pins)
   FAIL VSS: no analysis (no M9 pins)
   FAIL VDD: worst drop 19.80 mV, 2.828% of 0.70 V (limit 2%), gen_slice\[0\].u_slice.u_sram.u_ram at (9.4, 21.2); fed at 39 M9 pins
   FAIL VSS: worst drop 28.00 mV, 4.001% of 0.70 V (limit 2%), gen_slice\[14\].u_slice.u_sram.u_ram at (410.9, 20.8); fed at 39 M9 pins

Both runs exit 1. The strap pitches of the grid were set against the old
own figures (Adour-LCA plan, Power grid), so the grid has more margin than
those figures showed.

What sign-off does that we did not expect
-----------------------------------------

- The macro group and the drop analysis count each bank at 2.5 mW plus its
  Liberty figure, 2.742 mW in all, so sign-off's totals carry 3.63 mW
  (release 2.0) and 3.56 mW (release 1.1) that the specification does not
  count.
- The SS, TT and FF extractions in ``parasitics/`` are one file three times
  (the same md5, 58.72 pF of wire each), extracted once with the kit's one
  rules file (``parasitics/SS.tcl``).

We changed nothing in sign-off.

Not measured
------------

- Glitches. Both sign-off's simulation and the own one are without delays,
  so neither counts the power of pulses in the logic.
- Any workload but ``+test=workload +seed=1``, and the banks' own power,
  which stays the specification's 2.5 mW.
- 4.54 mW of logic that reaches more than one register group, which is not
  given to any group.
- The place-and-route tool cannot read sign-off's database (schema 0.129
  against 0.139), so the solver comparison reads the final DEF there and
  sign-off's database in openroad. Our probe script run in openroad on the
  final DEF, with sign-off's per-instance power, gave 2.32% and 2.46%, which
  we have not explained.
- The own check reads ``signoff/lca.limits.toml`` for the limit and the bank
  power on every release. The grade's own file has the same values today.
- The simulator's trace leaves slice datapath nets unknown for about 3.2 us
  before the first data, which counts as neither low nor high. The flops'
  power came out within 0.1 mW of sign-off's all the same.
