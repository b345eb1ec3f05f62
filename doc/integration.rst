Adour-LCA integration notes
===========================

These notes are for the owner of the chip's top level. They list the views
that we hand over, where the ports and supplies lie, and what the block
expects of its clocks, ports, supply, scan and resets. The port contract
itself is in ``doc/interface.rst``.

The block is not signed off until the sign-off run passes on the layout that
the views were written from. The README gives the current state. Views written
before that are for floorplanning and early timing only.

Views
-----

``make handoff`` writes the views into ``build/lca/handoff`` from the final
layout. It reads sign-off's extraction of that layout, from a sign-off run
that includes the parasitics check, and stops if the extraction is missing or
older than the layout.

=====================  ===========================================================
file                   content
=====================  ===========================================================
``lca.lef``            abstract with signal pins, supply pins on M9 and M1 to M8 closed
``lca_ss.lib``         timing model, function mode, SS (0.63 V, 100 C)
``lca_ff.lib``         timing model, function mode, FF (0.77 V, 0 C)
``lca.v``              routed netlist, without fill cells (tap cells kept)
``lca_ss.spef``        parasitics of the routed nets, for flat timing at SS
``lca_ff.spef``        the same for FF
``lca_func.sdc``       the block's function constraints, unchanged
``lca_shift.sdc``      the block's scan shift constraints, unchanged
=====================  ===========================================================

The layout itself is ``build/lca/final.gds`` (and ``final.def``). The
parasitics are sign-off's own extraction with the kit's rules, so flat timing
at the top sees the wires that sign-off judged. The kit's rules have a single
corner, so the SS and FF files hold the same values. The router's own
extraction gave about 10% more net capacitance, and we do not use it.

Each timing model is written in a session with only its corner loaded, from
the function constraints without their ``set_driving_cell`` lines. The models
hold nominal delays. The block's 5% on-chip derate is left out of them, and
its clock uncertainty (20 ps setup, 8 ps hold) is in the setup and hold
figures. With the top's own 5% cell derate on the instance, the
clock-to-output arcs give the block's own figures within 3 ps. The input
checks come out looser than the block's own timing by 5% of the path inside
the block, about 20 ps at SS for the front end, so we keep that margin at the
top or judge those ports in flat timing.

======================================  ========  ========  ==============
figure (final layout, sign-off wires)   block     model     model derated
======================================  ========  ========  ==============
SS, ``clk`` to ``out_valid``, late      582.3 ps  553.1 ps  580.8 ps
SS, ``clk`` to ``out_data[0]``, late    530.2 ps  505.2 ps  530.5 ps
SS, ``ring_clk`` to ``ring_out``, late  757.9 ps  722.4 ps  758.5 ps
SS, ``clk`` to ``out_valid``, early     435.0 ps  455.4 ps  432.6 ps
FF, ``clk`` to ``out_valid``, late      337.6 ps  322.5 ps  338.6 ps
FF, ``clk`` to ``out_valid``, early     246.8 ps  258.5 ps  245.6 ps
SS, ``in_valid`` setup slack            158.2 ps  178.4 ps
======================================  ========  ========  ==============

The block's figures are port arrivals at a 4 fF load with an ideal clock edge
at the port, and the model's are its tables at the same point. The SS model
gives a minimum period of 645.3 ps, which is the block's setup slack of
+21.7 ps at 667 ps.

Three things in the models differ from a plain register-to-port view. The
model writer drops exceptions with ``-to``, so ``rst_n`` and ``ring_rst_n``
carry ordinary setup and hold arcs against both clocks. The block treats them
as asynchronous, with assertion bounded to 667 ps and no hold check, and the
top should constrain them the same way. ``rst_n`` reaches ``out_valid`` and
``ring_rst_n`` reaches ``ring_out`` through the synchronizers' asynchronous
clear, which the models show as combinational arcs. ``scan_en`` and
``test_mode`` are held at 0 and have no arcs.

The two SDC files are the block's own. They name the block's registers and
take the port budgets from the mean clock arrival of the built tree, so they
serve flat timing of the block and not the top's constraints.

Ports
-----

Pin positions are in um from the block's lower left corner. The outline is
420.282 by 84.24 um.

======  =====  =====  ===================  ===============================================
edge    pins   layer  span                 ports
======  =====  =====  ===================  ===============================================
north   55     M5     x 198.3 to 204.9     ``in_*``, ``ph_*``
south   143    M5     x 205.5 to 239.8     ``out_*``, ``out_ready``
west    41     M4     y 44.2 to 83.1       ``clk``, ``rst_n``, ``ring_clk``,
                                           ``ring_rst_n``, ``ring_in``, ``ring_en``,
                                           ``ring_upd``, ``scan_en``, ``test_mode``,
                                           ``scan_in``, ``scan_out``
east    1      M4     y 71.1               ``ring_out``
======  =====  =====  ===================  ===============================================

The abstract closes M1 to M8 over the whole outline, since the block routes
signals on M2 to M7 and has its supply mesh on M8. M9 is open apart from the
supply pins. The block puts no combinational path between a data input and an
output.

Clocks
------

============  ==================  ==========================================
clock         function            scan shift
============  ==================  ==========================================
``clk``       667 ps (1.5 GHz)    10 ns, from the tester's shift clock
``ring_clk``  10 ns (100 MHz),    10 ns, from the same source as ``clk``,
              asynchronous        in phase
============  ==================  ==========================================

Both clocks carry 20 ps of setup and 8 ps of hold uncertainty in our
constraints. The crossings between the two clocks are inside the block, with
synchronizers and bounds of one core period, and need nothing from the top in
function. In shift mode the two clocks must arrive in phase at their pins.

Clock latency
-------------

The tree builder put ``clk`` at 197.7 to 207.2 ps with 9.5 ps of skew in
``build/lca/cts.log``. On the final layout after run 05 (``final.odb`` with
md5 f241cc61), with sign-off's parasitics, the register clock pins see the
latencies below, each midway between the early and late arrival.

============  ======  ========  ========  ========
clock         corner  mean      earliest  latest
============  ======  ========  ========  ========
``clk``       SS      313.0 ps  268.8 ps  336.1 ps
``clk``       TT      236.9 ps  202.2 ps  253.4 ps
``clk``       FF      194.6 ps  165.0 ps  207.0 ps
``ring_clk``  SS      317.4 ps  314.9 ps  318.9 ps
``ring_clk``  TT      235.5 ps  233.1 ps  236.8 ps
``ring_clk``  FF      188.0 ps  185.9 ps  189.3 ps
============  ======  ========  ========  ========

``ring_clk`` runs through 12 delay buffers, so that both trees arrive together
for scan shift. The banks' clock gates are clocked ahead of the registers on
purpose and are not in these figures. The models give the tree's insertion
at the ``clk`` pin as ``min_clock_tree_path`` and ``max_clock_tree_path``.
The top should clock its registers that face the block at the block's mean
arrival, since every port budget below counts from there.

Port budgets
------------

The budgets are the time that the block leaves outside it, counted from the
mean clock arrival at the block's registers. The minimum is 0 throughout, so
the top must not change an input before that arrival.

===============================================  ====  ========  =================
ports                                            dir   budget    clock
===============================================  ====  ========  =================
``in_*``, ``ph_*``                               in    300 ps    ``clk``
``out_ready``                                    in    333 ps    ``clk``
``out_valid``, ``out_data``, ``out_channel``,    out   267 ps    ``clk``
``out_gate``, ``out_lag``
``scan_in[1]`` to ``scan_in[15]``                in    300 ps    ``clk``
``scan_in[0]``                                   in    4 ns      ``ring_clk``
``scan_out``                                     out   267 ps    ``clk``
``ring_in``, ``ring_en``, ``ring_upd``           in    4 ns      ``ring_clk``
``ring_out``                                     out   4 ns      ``ring_clk``
every data and scan port, shift mode             both  4 ns      shift clock
===============================================  ====  ========  =================

The resets have no budget against either clock. Inside the block their
assertion reaches the synchronizers within 667 ps. Outputs are timed into
4 fF and inputs from a BUFx2 in our own runs.

Supply
------

``VDD`` and ``VSS`` are pins on M9 only, 39 straps each, 1.6 um wide, at a
10.8 um pitch (``VSS`` from x = 3.2 um, ``VDD`` from x = 6.0 um). They run
the full height of the block and reach 9 nm past its north and south edges.
Below them the block has its own M8 mesh at the same pitch and M5, M6 and M7
straps down to the rails. The top's M8 and M9 mesh joins the block on these
M9 straps. Over the block its M9 straps must lie on the block's own, net for
net, or stop at the edge and meet the straps' ends. The top's M8 stops at the
block's edge.

Our static drop on the final layout (``scripts/ir_drop.tcl``, TT at 0.70 V,
the workload's activity, 111 mW for the block, wires estimated from the
placement, fed at all M9 pins) is 6.3 mV
(0.90%) on ``VDD`` and 7.0 mV (1.00%) on ``VSS``, against a limit of 2%
for the block. The top's own drop at the block's M9 pins adds to these
figures.

Scan
----

The block has 16 chains, ``scan_in[k]`` to ``scan_out[k]``, 15,661 scan flops
in all. ``scan_en`` and ``test_mode`` are held at 0 in function, and both are
1 in shift.

=======  =====  ===============================================================
chain    flops  note
=======  =====  ===============================================================
0        979    starts with the ``ring_clk`` flops, then a lockup latch on
                ``ring_clk`` hands over to the core's flops
1 to 14  979    core flops only
15       976    core flops only
=======  =====  ===============================================================

The kit's scan flop has only an inverted output, so chains 0 to 14 shift out
the complement of what went in and chain 15 the true value. The four flops of
the two reset synchronizers are in no chain.

Resets
------

``rst_n`` and ``ring_rst_n`` are active low, assert asynchronously and are
released through synchronizers inside the block. Each must be held low for at
least 4 ``ring_clk`` periods (40 ns) with both clocks running. They may be
asserted together and in any order. A host must not update the ring while it
resets the core. ``doc/interface.rst`` gives the first transfer that the block
accepts after each reset.

SRAM model
----------

The 15 banks are ``fakeram_256x64``. The kit has only a typical Liberty view
of it, which serves every corner. Our constraints derate it by 10% (0.90 early,
1.10 late), twice the derate of the cells, and the SS and FF figures through
the banks rest on that assumption. The kit has no layout of the SRAM either,
so ``final.gds`` holds each bank as its abstract, and the top's stream and its
checks see those cells as black boxes.

Output drain
------------

The block never waits for the estimator. A last shot sends 8 words for each
gate end into an 8-word buffer and a two-word output stage, and a word that
finds the buffer full is dropped and sets ``overflow``. With all four
channels ending gates together at a gate length of 32, the bench saw drops
with ``out_ready`` high in 92% of cycles at random, and none at 85% with two
channels or with the 1, 1, 0, 1, 1 pattern. The estimator should hold
``out_ready`` high while the block's gate ends cluster, or space the
channels' shot starts.

