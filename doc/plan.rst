Adour-LCA plan
==============

Adour-LCA is the lag-domain correlation accumulator of a four-beam wind
lidar. It is one flat ASAP7 block, top module ``lca``, with 16 SRAM banks of
256 x 64 bits (``fakeram_256x64``). It takes interleaved complex samples of
four channels at up to one per cycle of the 1.5 GHz core clock ``clk``,
removes the outgoing-pulse phase of each shot, and forms for every lag ``k``
from 0 to ``LAGS - 1`` the product of each sample with the conjugate of the
sample ``k`` back in its channel. These products are summed over range gates
in registers and over shots in one bank per lag. The sums of the last shot of
an integration go to the spectral estimator. A register ring on its own
100 MHz clock ``ring_clk`` sets the sequencer and reads the status.

``LAGS`` is 16, and 8 to 18 (odd included) are accepted. We write
``P = ceil(LAGS / 2)`` for the number of lag pairs. What is seen at the ports
and in the ring registers, including the outcome wherever two requests meet,
is specified in ``doc/interface.rst`` and is not repeated here.

Figures marked (est.) come from the planning estimate. The first synthesis
replaces them, and the flow records the figures it measured in ``runs/``.

Number formats
--------------

Values are two's complement, I and Q of equal width. Every width is exact for
its worst-case operands except the bank entry, which saturates.

=========================================  ====  ==========================================
quantity                                   bits  note
=========================================  ====  ==========================================
sample and phasor                          12    at the ports
corrected sample ``y = x * conj(p)``       25    sum of two 12 x 12 products
``shift``                                  5     unsigned, 0 to 24
broadcast sample ``z``                     8     rounded half to even, then saturated
lag product ``r = z[n] * conj(z[n-k])``    17    magnitude at most 2**15
gate sum (``acc``, ``pending``)            24    at most 128 products, magnitude at most 2**22
bank entry                                 32    saturating, one 64-bit word with I low
output word                                128   two bank entries, the even lag low
=========================================  ====  ==========================================

A bank entry holds about 512 full-scale gate sums before it clamps. A clamp
sets the lag's sticky flag, and the sum stays at the limit.

Throughput
----------

The block takes one sample and performs one complex multiply-accumulate per
lag in every cycle in which ``in_valid`` is high, and it never applies back
pressure. At 93% valid on the 667 ps clock this is
0.93 / 0.667 ns = 1,394 MS/s. The requirement's 1.4 GS/s (4 x 350 MS/s) is a
rounded figure for the same rate, so the workload run is held to 1,394 MS/s.

Units
-----

================================  =====  ============  =============================================================
unit                              count  flops (est.)  function
================================  =====  ============  =============================================================
``lca_input``                     1      450           port registers, pending and active phasors, conjugate
                                                       multiply, shift, round, saturate, broadcast registers
``lca_seq``                       1      520           counters, sample flags, config decode, written bits,
                                                       gate-end queue, update start, core sticky flags
``lca_slice``                     LAGS   730 each      bundle capture, taps, complex product, 4 accumulators,
                                                       4 pending sums, bank update datapath, result register
``lca_sram``                      LAGS   macro         ``fakeram_256x64`` behind a clock gate enabled by its access
``lca_collect``, ``lca_ofifo``    1      2,600         result chains, tagging, 16-word buffer, output stage
``lca_ring``                      1      350           ring register, config FIFO, status copy, crossing control
wrappers                                               ``lca_icg``, ``lca_sync``, ``lca_rst_sync``,
                                                       ``lca_pulse_sync``, ``lca_toggle_sync``, ``lca_gray_fifo``
================================  =====  ============  =============================================================

The total is about 15,600 flops (est.). The scan chains hold at most
16 x 1,000 = 16,000. If synthesis gives more than 15,600, the output buffer
drops to 8 words (about 1,100 flops less) before ``LAGS`` goes down.

Synthesis keeps every register as written. The ``LAGS`` copies of the S0
capture registers and of the enable have equal inputs and would otherwise be
merged into one set, which would put the long hop after S0 and give one flop
the whole block as load. The flop-count check after synthesis requires
``LAGS`` copies of each.

Sample pipeline
---------------

=====  =============  ==========================================================
stage  unit           work
=====  =============  ==========================================================
I0     ``lca_input``  capture ``in_*`` and ``ph_*``. A phasor goes to its
                      channel's pending register.
I1     ``lca_input``  select the active phasor of the sample's channel. A shot
                      start copies pending to active, and the sample already
                      uses the new phasor, the one captured with it included.
I2-I3  ``lca_input``  four 12 x 12 products and their sums, 25 bits
I4     ``lca_input``  arithmetic shift by ``shift``, round half to even
I5     ``lca_input``  saturate to 8 bits into ``bc_sample``, register ``bc_adv``,
                      ``bc_channel`` and the flags from ``lca_seq``
S0     ``lca_slice``  capture the broadcast bundle, one copy per slice
S1     ``lca_slice``  select the channel's tap as operand, shift the tap chain
S2-S3  ``lca_slice``  exact complex product, 17 bits
S4     ``lca_slice``  accumulate into ``acc[c]``, at a gate end move the sum to
                      ``pending[c]``
=====  =============  ==========================================================

``lca_seq`` takes valid, channel and shot start from I0 and has its flags
ready for I5. ``bc_adv`` is high for a valid sample while the sequencer is
enabled. The broadcast registers sit at the centre and reach the S0 registers
of every slice in one cycle, about 210 um to the far slice, with no timing
exception. Each slice's copy of ``bc_adv`` qualifies the taps and the
accumulators and travels down S0 to S4 as a valid bit. The pipeline never
stalls, so all lags advance together on the same edge.

Slice ``k`` holds ``tap[c] = z_c[n-k]`` for each channel and takes slice
``k - 1``'s tap of the same channel, so only the new sample is broadcast and
taps move one slice per sample of their channel. A shot start makes the tap
operand zero and clears the channel's taps in slices 1 and up. The last
slice builds no tap register. The hop from lag 7 to lag 8 crosses the centre
column and is the longest tap path. Products are formed for every valid
sample of an enabled channel, in a gate or not, so the first samples of a
gate see correct taps. Clock gates in a slice take their enable only from
the slice's own registers.

Sequencer
---------

``lca_seq`` keeps per channel a started bit (a shot start has been seen since
the last enable or clear), a 14-bit sample index (up to
``O + G * L - 1 = 12,286``), a position within the gate, a gate index and a
12-bit shot index. A shot's sample ``O`` opens gate 0, and every ``L``
samples end a gate. After gate ``G - 1`` the channel is in no gate until its
next shot start.

- The first shot start after enable or clear begins shot 0. The shot start
  after shot ``S - 1`` begins shot 0 of the next integration. With
  ``S = 1`` every shot is both first and last.
- A shot start of shot 0 clears the channel's 64 written bits.
- A shot start that comes before the channel's last gate has ended cuts the
  shot short and sets ``cut_short``. The unfinished gate never sees
  ``bc_gate_last``, so its partial sum stays in ``acc`` and is replaced at the
  next ``bc_gate_first``. Gates not reached are not updated, and the shot
  still counts.
- Config words are taken from the FIFO in order and act as the
  specification's config word rules say. Settings load only while the
  sequencer is disabled, so a host that polls status, and thereby writes the
  running configuration back, cannot disturb an integration.
- Disable and clear discard partial gate sums. Gate ends already queued
  complete their updates and output.

The core's sticky flags (``sat`` per lag, ``overflow``, ``cut_short``,
``config_error``) live in ``lca_seq``. An event in the same cycle as its
clear leaves the flag set.

Bank update and written bits
----------------------------

At a gate end ``lca_seq`` forms a queue entry ``{gate, written, last}`` for
the channel. The written bit of ``{channel, gate}`` is read into the entry and
set in the same cycle, in sample order. A later shot start that clears the
channel's bits therefore cannot change an entry that is already queued. There
is one entry per channel, and a list of channel numbers keeps the entries in
order of gate end. Every bank updates in lockstep from the same command.

Rules for ``upd_valid``:

- no earlier than 6 cycles after the gate's ``bc_gate_last``, so that
  ``pending[c]`` holds the gate sum;
- at least 4 cycles after the previous update, since each update makes one
  read and one write of a single-port bank;
- at least ``max(P, 4)`` cycles after the previous last-shot update, so that
  both result chains are empty before they are loaded again.

With four channels ending gates in consecutive cycles, the fourth update
starts within ``3 * max(LAGS/2, 4) + 4`` cycles, 28 at ``LAGS = 16`` and 31
at 18. A channel needs at least 32 cycles to end its next gate, so one queue
entry and one ``pending[c]`` per channel are enough.

In each slice the update runs through four steps: read, register, add and
saturate, write.

================  ==========================================================
step              work
================  ==========================================================
read              the slice registers the command from the centre and reads
                  entry ``channel * 64 + gate``
register          the read data is registered, and masked to zero when
                  ``written`` is 0
add and saturate  ``old + pending[c]`` with 32-bit signed saturation on I and
                  Q, and a ``sat_event`` pulse on a clamp
write             the sum is written back, or zero on a last-shot update,
                  which also sends the sum to the collector with ``res_valid``
================  ==========================================================

The latency from command to ``res_valid`` is a fixed constant, the same in
every slice. The write must land within 4 cycles of its read so that the next
update's read sees it, and no forwarding is then needed. Stored words from
power-up or an earlier integration are never used, so no clearing pass runs
after reset. The simulation model of the macro is a plain RAM, because the
kit's behavioural model ORs a write into the old word.

Output
------

The result registers of the lag pairs form a shift chain toward the centre on
each side. The centre pushes one 141-bit word per cycle (128 data bits,
channel, gate and even lag) into the buffer, west chain first and then east,
nearest the centre first in each. At ``LAGS = 16`` the pairs leave in the
order 3, 2, 1, 0, 4, 5, 6, 7. At odd ``LAGS`` the last bank has no partner
and its word carries zero in the high half. The chains are empty again
``max(P, 4)`` cycles after a load.

``lca_ofifo`` is a 16-word look-ahead first-word-fall-through buffer followed
by a two-entry output stage. A word that finds the buffer full is dropped and
pulses ``overflow``, and the bank update never waits. ``out_ready`` goes
straight to the valid and select flops of the output stage, and the buffer
pops on a registered copy, so the stage holds the one word already in flight.
``out_valid`` is forced low directly by the core reset synchronizer.

A gate spans at least 32 samples and the block takes at most one sample per
cycle, so on average a gate end comes at most every 32 cycles and brings
``P`` words. At ``LAGS = 16`` that is a quarter of the port rate, and the
buffer fills only when ``out_ready`` stays low for long.

Ring and crossings
------------------

The ring register (``W = 48 + LAGS`` bits, map in the specification) sits by
the west edge. ``ring_out`` is driven from ``reg[0]`` about 420 um to the east
pin, with 6 ns of the ring period, and is held low while the ring is in reset.

==============  ============  ===================================================================
crossing        direction     structure
==============  ============  ===================================================================
config word     ring to core  Gray-pointer FIFO of 4 words. Address ``$clog2(depth)`` = 2 bits,
                              Gray pointers one bit wider (3 bits), count ``$clog2(depth + 1)``
                              = 3 bits. A word holds the config field and the clear mask of
                              the core's ``LAGS + 3`` flags.
status          core to ring  toggle handshake. The core snapshots its flags and toggles a
                              request. The ring loads its copy and toggles an acknowledge,
                              after which the core takes the next snapshot.
resets          both          ``lca_rst_sync`` in each domain, a copy of each reset in the
                              other through ``lca_sync``, and the hold/clear handshake below
==============  ============  ===================================================================

The Gray pointers, the status data and the handshake levels are bounded by
``set_max_delay -ignore_clock_latency`` of 667 ps with ``set_false_path
-hold``. The bound is the shorter period, so the bits of one value never
arrive in a different order than they left.

The copy of a reset in the other domain passes through ``lca_sync`` flops
without an asynchronous clear, so both of its edges act on a clock edge of
the running domain and every bit of that domain's end changes together. The
crossing is then stopped and cleared by a hold/clear handshake.

- A domain in reset stops using the crossing and raises its request. Its
  pointers and toggles keep their values for now.
- The other domain sees the request, stops pushing, popping and
  handshaking, clears its own pointers and toggles, and raises its
  acknowledge.
- On the acknowledge, the domain in reset clears its own pointers and
  toggles. Both ends now stand at empty.
- The request falls once its domain is out of reset and has cleared its end,
  at least one edge after the clear. The acknowledge then falls, and each
  side resumes when it sees the other's level low.

So each side clears its pointers only after the other has stopped using the
crossing. While the crossing is held the ring rejects every update and sets
``update_lost``. That flag lives in the ring domain and only a ring reset or
its own mask bit clears it, so an update refused just after a core reset is
always reported.

Resets
------

Both resets assert asynchronously and are released by ``lca_rst_sync``. Other
flops use the synchronized reset as synchronous data, since the kit's scan
flops have no reset pin. The core reset reaches the units through a register
pipeline of equal depth for every slice, so all slices leave reset together.

========  ===========================================  ===========================================
item      core reset alone                             ring reset alone
========  ===========================================  ===========================================
ports     ``out_valid`` low, samples, phasors and      ``ring_out`` low, ring ports ignored
          ``out_ready`` ignored
state     sequencer disabled with settings zero,       ring register and ``update_lost`` cleared
          phasors (2047, 0), flags, buffer and update
          state cleared, every entry unwritten
running   ring keeps shifting, updates rejected with   core keeps its settings, flags and
side      ``update_lost``                              integrations
crossing  held, then cleared at both ends              held, then cleared at both ends. A word in
                                                       the FIFO reaches the core whole or not at all.
========  ===========================================  ===========================================

Each reset is held low for at least 4 ring periods (40 ns) with both clocks
running. The domain in reset must see the acknowledge while it is still in
reset, so that the crossing is clean when it leaves. The round trip is two
ring-clock synchronizer stages, which take up to 20 ns because the first
ring edge can be 10 ns away, one ring edge for the acknowledge register, and
two core stages (1.3 ns). That is about 31 ns, and 40 ns leaves a period's
margin for a synchronizer that resolves one edge late. Forty nanoseconds are
also 60 core cycles, far more than the core's reset pipeline needs. The
specification gives the first accepted transfer after each reset.

Modes and scan
--------------

========  =======  ===============================  =======  =========  ==========================
mode      clk      ring_clk                         scan_en  test_mode  note
========  =======  ===============================  =======  =========  ==========================
func      667 ps   10 ns, asynchronous              0        0          crossings bounded as above
shift     10 ns    10 ns, same source, in phase     1        1          both clocks timed together
========  =======  ===============================  =======  =========  ==========================

The scan ports stand in the RTL with ``scan_out`` tied low, so that RTL,
netlist and LEF agree. The flops become scan flops after the floorplan, and
the chains are stitched by location after the first global placement, 16
chains of at most 1,000 flops each. Where a chain passes from one clock
domain to the other it does so through a lockup latch (``DLLx1``), because
the two trees have very different insertion delays. In ``test_mode`` the
clock gates are open, including those of the banks, and the reset
synchronizers pass their input straight through. ``scan_en`` gets its own
buffer tree.

Floorplan
---------

The outline is 5:1 at 62% starting utilization, taken as (standard cells of
the scan netlist + macros) / core area. It is fixed at RTL freeze.

======================================  =============================
item                                    value
======================================  =============================
standard cells (est.)                   about 11,000 um2
SRAM, 16 x 16.72 x 42 um                11,236 um2
core area (est.), 22,236 / 0.62         about 35,860 um2
height (est.), sqrt(35,860 / 5)         84.7 um, taken as 315 rows of
                                        0.27 um (85.05 um)
width (est.), 35,860 / 85.05            about 422 um
======================================  =============================

The SRAM row lies along the south edge, lags 0 to ``LAGS - 1`` from west to
east, so the tap chain is a row of short hops. Pairs 0 to 3 lie west of the
centre and 4 to 7 east. In pair ``{2j, 2j+1}`` bank 2j is mirrored with its
pins east and bank 2j+1 keeps its pins west, so both face a shared channel.
The channel holds both update datapaths, the pair's result registers and
about five hold buffers for each of the 74 inputs of each bank.

The channel width follows from the outline:
(core width - 44 um centre column - 16 x 16.72 um - halos) / 8. At 422 um
this leaves 110.5 um, 13.8 um per channel before halos and about 13 um after
(est.). The floorplan script computes it from the placed outline and fails
below 11 um. At ``LAGS = 18`` the outline grows to about 447 um and the
channel to about 11.3 um before halos, so ``LAGS`` goes above 16 only if the
check passes. Rows shorter than 14 um beside a macro were seen to get no
well taps from the stock tap insertion. The channel rows are about 13 um
long, so the floorplan script places and checks the taps in each channel
itself.

The band north of the SRAM row is about 40 um high (85 um less the 42 um
bank and its halo). It holds each slice's capture, taps, multiply and
accumulate logic above its own bank, and the broadcast runs east and west
through it. Placement is guided by one region per pair column. The SRAMs are
placed by the script from the pair arithmetic and found by query.

A centre column about 44 um wide holds no SRAM. ``lca_input`` and ``lca_seq``
sit at its north end by the input pins, ``lca_ofifo`` and the centre of
``lca_collect`` at its south end by the 143 output pins, which lie about
0.3 um apart. ``lca_ring`` sits by the west edge.

===============  =====  ===================================================================
edge             pins   ports
===============  =====  ===================================================================
north, centre    55     ``in_*``, ``ph_*``
south, centre    143    ``out_*``, ``out_ready``
west             41     ``clk``, ``rst_n``, ``ring_clk``, ``ring_rst_n``, ``ring_in``,
                        ``ring_en``, ``ring_upd``, ``scan_en``, ``test_mode``, ``scan_*``
east             1      ``ring_out``
===============  =====  ===================================================================

Clock tree
----------

``clk`` enters at the west. A buffered trunk of about 210 um carries it to a
root buffer at the centre of the block, below which the tree builder balances
both halves. The port registers at the centre then lie near the mean arrival.
The trunk's insertion delay helps the input ports and counts against the
output ports, and both are checked in placed timing. The bank clock pins,
behind their ``lca_icg`` gates, join the register tree after it is built.
``ring_clk`` has a small tree by the west edge.

Power grid
----------

=======  =================================================================
layer    use
=======  =================================================================
M1, M2   standard cell rails
M5       vertical straps, also over each SRAM to reach its M4 supply stripes
M6       horizontal straps
M7       power vias only, so the layer stays free for signals
M8, M9   mesh, with the block's supply pins on M9
=======  =================================================================

The strap pitches come from our own static-drop run at 2% per rail with
2.5 mW per SRAM. The kit's SRAM Liberty charges energy on every clock edge
whether the bank is accessed or not, so an ungated bank would draw about
4.2 mW. Each bank's clock is therefore gated in ``lca_sram`` by its
registered access enable.

Budgets
-------

=====================  ==================================================  ===========================
budget                 figure                                              checked by
=====================  ==================================================  ===========================
``clk``                667 ps at SS, 0.63 V, 100 C                         sign-off timing
``ring_clk``           10 ns, asynchronous                                 sign-off timing
uncertainty            setup 20 ps, hold 8 ps                              sign-off timing
on-chip variation      5%, hold met at SS and FF                           sign-off timing
``in_*``, ``ph_*``     300 ps outside, 347 ps inside                       sign-off port budget
``out_*``              267 ps outside, 380 ps inside with clock insertion  sign-off port budget
``out_ready``          333 ps outside, 314 ps inside, port to flop         sign-off port budget
ring and scan ports    4 ns of 10 ns                                       sign-off port budget
broadcast and enable   one cycle, about 210 um to the far slice, no        per-slice slack report
                       exception
bank read              SRAM clock-to-out 218 ps + 10% into a register      placed timing
                       (est., typical model only)
placed cells           about 82,000 (est.), about 10,700 of them added     own count after placement
                       after synthesis (5,900 SRAM hold buffers, 4,000
                       scan hold buffers, 800 tree cells)
flops                  at most 16,000, about 15,600 (est.)                 synthesis flop-count check
SLVT                   at most 28% of cells                                own count, final netlist
IR drop                2% per rail at 2.5 mW per SRAM                      sign-off, own static drop
layers                 signals M1 to M7, supply up to M9                   sign-off, floorplan script
channel width          at least 11 um                                      floorplan script
=====================  ==================================================  ===========================

The inside figures are the period less the outside budget and the setup
uncertainty, before on-chip variation. ``LAGS`` is set from the first
synthesis plus the cells added after it, and checked again after the first
placement and route. The per-slice report gives the worst setup slack at SS
on the enable and on the broadcast sample of every slice, and each must be
non-negative.
