Run 06: the own checks on the run 04 layout
===========================================

Each check below covers a target that the sign-off command does not
measure. Each was run on the run 04 layout (or its placed database), and
each was also run once on a bad input to see it fail.

.. list-table::
   :header-rows: 1

   * - check
     - result on the layout
     - bad input and outcome
   * - layout (``scripts/check_layout.tcl``)
     - 11 of 11 at floorplan and placement
     - one bank's orientation flipped in a copy of the placed DEF:
       ``FAIL macro_orientation`` (CI repeats this on every landing)
   * - per-slice broadcast slack (``scripts/slice_slack.tcl``)
     - 15 slices, worst enable +186.9 ps (slice 13), worst sample
       +146.9 ps (slice 13), with run 05's SS extraction
     - the same layout against a 300 ps clock: all 15 slices negative,
       exit 1
   * - SLVT share (``scripts/slvt_share.tcl``)
     - 5.53% (4,159 of 75,186 cells; LVT 18.6%, RVT 75.9%)
     - limit set to 1% and 3%: ``FAIL slvt_share``, exit 1
   * - scan shift (``tools/scan_sim.sh``)
     - 16 chains whole, 15 of 979 flops and one of 976, 15,661 scan
       flops, every chain shifts an alternating pattern and a walking one
     - one scan input cut in chain 5: the trace and the simulation fail
       (494 wrong bits); a chain one flop short fails too
   * - unknown state (``tools/xcheck.sh``)
     - RTL with three seeds and the synthesized netlist: ``out_valid``,
       ``ring_out`` and ``scan_out`` known in every cycle for 5 us after
       both resets, and 0 during them
     - an RTL copy whose ring register keeps its value through the ring
       reset: ``ring_out is unknown`` at 58 ns
   * - equivalence (``tools/equiv.sh``)
     - routed netlist equal to the RTL, scan held off, 22 s
     - one AND2 changed to OR2 in a copy of the netlist: not equivalent,
       exit 1
   * - static drop (``scripts/ir_drop.tcl``)
     - placed layout with the workload's activity and 2.5 mW a bank: VDD
       3.87%, VSS 4.47%, over the 2% limit (run 07 resizes the grid)
     - the grid of run 04 itself fails; a grid without M5 straps stops
       the analysis and fails

The drop run put 101.2 mW on the grid at TT and 667 ps: 37.5 mW in the 15
banks at 2.5 mW each, 33.2 mW sequential and 30.6 mW combinational, before
the clock tree was built. The kit's Liberty gives only 4.3 mW for all 15
gated banks under this workload, so the 2.5 mW a bank of the specification
is the binding figure. Most of the die sat at 10 to 13 mV, set by the sparse
M8 and M9 mesh fed at 20 pins a net, and the north end of the centre column
(``lca_input``, ``lca_seq``) reached 27 to 31 mV.

The per-slice report reads sign-off's extraction. The kit's own extraction
rules, read in the same script, gave about 130 ps more slack on the same
paths, so they are not used for this report.
