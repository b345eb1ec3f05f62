Run 19: release 2.1's RTL proved equal to release 2.0's
=======================================================

Run 15 left release 2.1's RTL without a proof against release 2.0's. The
equivalence tool paired no register of the arrays that the clock gating
patch splits into words and ended undecided after 2,400 s. ``make
lp-rtl-equiv`` (commit b3aa927) now proves the pair with Yosys and its ABC.

Method
------

Each release is read with ``read_slang`` and flattened, with ``scan_en``
and ``test_mode`` tied to 0. Every register behind an ``lca_icg`` becomes a
register on ``clk`` whose clock enable is the gate's ``enable |
test_enable``, the usual reading of a clock gate in equivalence checking.
The script stops if a gated clock net reaches anything but flop clock pins,
or if the flops on ``clk`` and the rewritten ones do not add up to all of
them. ``lca_sram``, ``lca_ring`` and ``lca_rst_sync`` stay black boxes
whose outputs both copies share and whose inputs are compared like ports.
The driver refuses to run unless those units, and the synchronizers under
the ring, are the same source in both releases.

The miter is written as AIGER with every flop at zero, and each ``x``
constant becomes a free input on every cycle, so a reachable ``x`` fails
it. ABC's ``dprove -r`` (a bounded check, then register correspondence by
induction) proves it, with 900 s a call. The gated units are proved at
their own ports first (``lca_ofifo``, ``lca_seq`` and each slice with its
own ``LAG``), since a fault there shows at a unit port in a few cycles and
may need hundreds to reach a port of the block.

Results
-------

.. code-block:: none

   unit lca_seq: proved (gates/rewritten/flop cells 8 8 91, lat = 1164 and = 16674, prep 2 s, proof 1 s)
   unit lca_slice_14: proved (gates/rewritten/flop cells 29 53 82, lat = 1608 and = 17806, prep 3 s, proof 1 s)
   block lca: proved (gates/rewritten/flop cells 534 874 1481, lat =30646 and = 318474, prep 98 s, proof 28 s)
   PASS rtl_equiv ... every unit and every lca output equal from the zero state
   PASS the proof fails on a copy with the slices' entry gate enable inverted

.. list-table::
   :header-rows: 1

   * - proof
     - clock gates
     - flop bits of one copy
     - proof time
   * - ``lca_ofifo``
     - 40
     - 1,442
     - 1 s
   * - ``lca_seq``
     - 8
     - 582
     - 1 s
   * - ``lca_slice``, each ``LAG`` of 0 to 14
     - 28 to 33
     - 498 to 871
     - 1 s or less
   * - ``lca``, whole block
     - 534
     - 15,323
     - 28 s

In the whole block ABC merged all 30,646 flops of the two copies. The whole
target took 3 min 51 s at two processes. The ring and the reset
synchronizer hold the other 483 flop bits of release 2.1, unchanged from
release 2.0.

The landing checks of commit 0fb2b0b, on a clean clone with an empty HOME,
ran it beside the layout tests and printed "21 passed, 0 failed" after
22 minutes, beside a release run of all four builds.

The proof fails as it should. With the enable of the slices' entry gate
inverted (one line), every slice ends in a counterexample in the first
frame, and the whole block is not run. A copy with the ``written`` gate of
``lca_seq`` tied open gave a counterexample at frame 152 at the unit's
ports.

Limits
------

- The proof starts both copies with every flop at zero. It says nothing of
  other start states, nor of scan shift or capture.
- The clock gate cell is trusted, not checked. Its timing and the gated
  clock's glitches belong to sign-off.
- It compares ports. A gate that opens while its register is not read
  changes no port, so the lockstep check (design review row L3) stays.
- A fault outside the gated units would be seen only by the whole-block
  proof, where bounded checks reached 23 to 35 cycles in 300 s. Such a
  fault would likely end undecided, which fails the target but gives no
  trace.
