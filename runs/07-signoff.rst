Run 07: sized grid, balanced ring tree, sign-off
================================================

``make final`` from synthesis with 8 threads on the flow of commit fa5bfe7
(4 min 42 s alone), then ``make signoff SIGNOFF_FLAGS=--record`` with the
configuration of commit 59085b5. The run changed three things against run 05.

- Grid. The own drop run (run 06) put the run 04 grid at 3.9% on VDD and
  4.6% on VSS. M5 straps went to 2.7 um, M8 and M9 to 10.8 um with 39 feed
  pins a net, and M7 straps came in to join M6 and M8 where they cross.
  The grid of run 04 had joined each M6 strap to the M8 strap above it with
  vias along the whole 420 um overlap, which left a 0.272 um M7 bar under
  every M8 strap. Those bars were the seven M7.W.2 markers of run 05, and
  they are gone.
- Ring clock tree. In shift mode both clocks come from the tester, and the
  ring tree arrived about 150 ps before the core tree at the 92 core flops
  that take ring-domain data. The clock-tree script now measures both and
  puts 12 BUFx4f stages at the ``ring_clk`` pin. Hold buffers fell from
  1,864 to 592.
- Names. The scan lockup latch and its net shared a name, which stopped the
  sign-off command's netlist reader, as the clock-tree names had in run 05.

.. code-block:: none

   PASS  structure    7 of 7 items passed
   PASS  crossings    10 of 10 items passed
           note: listed with a reason, and not verified: other/rst_n, other/ring_rst_n
   PASS  equiv        6 of 6 items passed
   PASS  rtl          6 of 6 items passed
   PASS  slack        42 of 42 items passed
   PASS  power        4 of 4 items passed
   PASS  gatesim      22 of 22 items passed
   PASS  ir           2 of 2 items passed
   PASS  drc          3 of 3 items passed
           note: the deck ran on 78 of the die's 387 windows; --seed draws others
   PASS  mutants      2 of 2 items passed
   SIGNOFF PASS lca: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

.. list-table::
   :header-rows: 1

   * - figure
     - run 05
     - run 07
   * - setup at SS, function (ps)
     - +22.9
     - +22.2
   * - hold, worst of both modes (ps)
     - -110.2 (shift, SS)
     - +3.6 (FF)
   * - DRC markers judged
     - 7
     - 0
   * - static drop (sign-off)
     - not run
     - 0.73%
   * - static drop (own run, VDD / VSS)
     - 3.87% / 4.47% (placed)
     - 0.90% / 1.00%
   * - placed cells
     - 75,186
     - 75,100
   * - clock skew / port skew (ps)
     - not recorded
     - 28.5 / 7.0
   * - power on the workload at TT
     - not run
     - 96.6 mW

The own checks of ``make signoff`` passed but for the layout check, which
stopped on the routed DEF: its layer count asked the database for wire
shapes in a way that the routed design does not allow. It now reads the
route layers from the DEF's NETS section, passes 11 of 11 on the final
layout, and fails on a copy with one route moved to M8. The per-slice
report's worst rows were +203.2 ps for the enable (slice 12) and +148.4 ps
for the sample (slice 1), and the SLVT share was 6.27%.

Mutant survivors. Three of the last draw survive, and the bench was extended
for each (commits 2e16855, 76094be), which caught a fourth (12). For the
three, no stimulus within the specification shows a difference:

- 30 inverts a bit of the reset value of channel 0's active phasor. The
  register is read only by samples of a running channel, and a channel
  starts running only on a shot start, which writes the register on that
  same edge. Earlier samples are in no gate, and the shot start clears the
  taps they leave.
- 100 resets slice 2's ``s1_valid`` to 1, which gives one extra valid pulse
  after reset. It reaches only the running sum of channel 0 with no gate
  end, and the first in-gate sample after any reset restarts that sum.
- 103 makes one queue entry's wait reload, so its update can start up to
  7 cycles later, never earlier. The pending sum it reads is overwritten no
  sooner than 38 cycles after the gate end, and the worst start measured was
  32. The order and spacing of updates are unchanged, and the output timing
  that changes is free in the specification.

Not checked here: the DRC windows that the deck did not draw (two more
draws, seeds 2 and 3, on the same layout found nothing), and paths through
the SRAM beyond its typical view.
