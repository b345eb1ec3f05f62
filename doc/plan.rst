Adour-LCA plan
==============

Adour-LCA is the lag-domain correlation accumulator of a four-beam wind
lidar. It is one flat ASAP7 block, top module ``lca``, with one SRAM bank of
256 x 64 bits (``fakeram_256x64``) per lag. It takes interleaved complex
samples of four channels at up to one per cycle of the 1.5 GHz core clock
``clk``, removes the outgoing-pulse phase of each shot, and forms for every
lag ``k`` from 0 to ``LAGS - 1`` the product of each sample with the
conjugate of the sample ``k`` back in its channel. These products are summed
over range gates in registers and over shots in one bank per lag. The sums of
the last shot of an integration go to the spectral estimator. A register ring
on its own 100 MHz clock ``ring_clk`` sets the sequencer and reads the status.

``LAGS`` is 15, set from the trial synthesis of run 03 (see Sizing). The RTL
takes 8 to 18, odd included. We write ``P = ceil(LAGS / 2)`` for the number
of lag pairs, 8 at ``LAGS = 15``. What is seen at the ports and in the ring
registers, including the outcome wherever two requests meet, is specified in
``doc/interface.rst`` and is not repeated here.

Figures marked (est.) are planning estimates that no run has measured yet.
Every other figure is either derived in the text or names the record in
``runs/`` that measured it. Run 04 is the first route at ``LAGS = 15``.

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

Flops are counted from the register records of the run 04 synthesis.

================================  =====  ==============  ========================================================
unit                              count  flops (run 04)  function
================================  =====  ==============  ========================================================
``lca_input``                     1      615             port registers, pending and active phasors, Booth
                                                         conjugate multiply, shift, round, saturate, broadcast
                                                         registers
``lca_seq``                       1      572             settings, channel counters, sample flags, written bits,
                                                         gate-end queue, update issue, core sticky flags
``lca_slice``                     LAGS   12,558 in all   bundle capture, taps, complex product, 4 accumulators,
                                                         4 pending sums, bank update datapath, sum register
``lca_sram``                      LAGS   macro           ``fakeram_256x64`` behind a clock gate enabled by its
                                                         access
``lca_collect``                   1      15              tags, word count, centre mux of the result chains
``lca_ofifo``                     1      1,427           8-word buffer, two-entry output stage
``lca_ring``                      1      459             ring register, config FIFO, status handshake, crossing
                                                         hold and clear
top                               1      19              core reset synchronizer and the two reset stages
wrappers                                                 ``lca_icg``, ``lca_sync``, ``lca_rst_sync``,
                                                         ``lca_pulse_sync``, ``lca_toggle_sync``,
                                                         ``lca_gray_fifo``
================================  =====  ==============  ========================================================

The total is 15,665 flops, the same as the ``LAGS = 15`` trial of run 03.
The slices differ by position. Slice 0 builds only the I part (496 flops).
Slices 2 to 7 have a 2-bit drain counter and slices 8 to 13 a 3-bit one (866
and 867 flops). Slice 1 sits at the west end of its chain and has none (864),
and slice 14, the last, has neither a counter nor tap registers (800). The
slices came out at about 866 flops where we had estimated 730.

Synthesis keeps every register as written, and the run 04 records list all
15,665 as kept. The ``LAGS`` copies of the S0 capture registers and of the
enable have equal inputs and would otherwise be merged into one set, which
would put the long hop after S0 and give one flop the whole block as load.
The layout check at the floorplan and after placement requires each slice's
own S0 registers and at most 16,000 flops.

Sizing
------

The plan was made at ``LAGS = 16`` with a 16-word output buffer. Run 01 held
20,098 flops, because the result words were stored twice, and run 02 moved
the result chain into the slices' sum registers. The trial synthesis of run
03 then sized the block against two limits. The scan chains hold at most
16 x 1,000 = 16,000 flops, and the floorplan was planned for about 82,000
placed cells.

At ``LAGS = 16`` the block needs 16,539 flops even with the 8-word buffer,
which the plan had named as the first step above 15,600 flops. At
``LAGS = 15`` with the 8-word buffer it needs 15,665, which leaves 335 for the
chains, and its 70,673 synthesized cells were expected to grow to about 75,000
placed cells, the most that the flop budget allows. ``LAGS = 14`` would keep
the 16-word buffer at 15,916 flops but give fewer cells and less margin. We
set ``LAGS = 15`` with the 8-word buffer.

An odd ``LAGS`` leaves the last bank without a partner. At ``LAGS = 15`` there
are ``P = 8`` pairs. Pair 7 holds lag 14 alone, and the high half of its
output word is zero. The west side takes ``floor(P / 2) = 4`` pairs (lags 0
to 7), and the east side takes pairs 4 to 6 and the lone bank 14. The ring
register is ``W = 48 + LAGS = 63`` bits wide.

Sample pipeline
---------------

=====  =============  ==========================================================
stage  unit           work
=====  =============  ==========================================================
I0     ``lca_input``  capture ``in_*`` and ``ph_*``. A phasor goes to its
                      channel's pending register on the next edge.
I1     ``lca_input``  radix-4 Booth digits of the sample's I and Q, six each.
                      Select the active phasor of the sample's channel. A shot
                      start copies pending to active, and the sample already
                      uses the new phasor, the one captured with it included.
I2     ``lca_input``  per output, twelve Booth rows and a row of sign
                      corrections, reduced to four rows by three levels of
                      carry-save adders
I3     ``lca_input``  two more carry-save levels and the carry-propagate add,
                      ``y`` of 25 bits
I4     ``lca_input``  arithmetic shift by ``shift``, round half to even, clip
                      to 9 bits with the round bit held beside
I5     ``lca_input``  add the round bit and saturate to 8 bits into
                      ``bc_sample``, register ``bc_adv``, ``bc_channel`` and
                      the flags from ``lca_seq``
S0     ``lca_slice``  capture the broadcast bundle, one copy per slice, with no
                      reset and no enable
S1     ``lca_slice``  select the channel's tap as operand and shift it into the
                      tap chain. Register the sample and the operand for a
                      sample in a gate.
S2     ``lca_slice``  partial products 8 x 4. The two 8 x 8 products of each
                      part are split by the tap's nibbles into four 12-bit
                      rows.
S3     ``lca_slice``  sum the rows to the 17-bit product of each part
S4     ``lca_slice``  add the low 12 bits into ``acc[c]``, and at a gate end
                      into ``pending[c]``. Hold the carry and the top 5
                      product bits.
S5     ``lca_slice``  add the high 12 bits and the carry in the same way
=====  =============  ==========================================================

The broadcast registers are loaded 5 cycles after the port edge that takes
the sample. ``lca_seq`` takes valid, channel and shot start from I0 and has
its flags ready for I5. The ``shift`` setting is delayed three cycles so that
it meets the samples at I4 in the order the sequencer took them.
``bc_adv`` is high for a valid sample while the sequencer is enabled. The
broadcast registers sit at the centre and reach the S0 registers of every
slice in one cycle, with no timing exception. The far slices lie about 200 um
to the east and 220 um to the west of the column's middle at 219.0 um.

Each slice's copy of ``bc_adv`` moves the taps. Only samples in a gate enter
the product pipeline, since a product outside a gate is never summed, and
their valid bit travels with them from S1 to S5. The pipeline never stalls,
so all lags advance together on the same edge.

Slice ``k`` holds ``tap[c] = z_c[n-k]`` for each channel and takes slice
``k - 1``'s tap of the same channel, so only the new sample is broadcast and
taps move one slice per sample of their channel. Slice 0 multiplies the
sample by itself and uses its sample register as the tap. A shot start makes
the tap operand zero and clears the channel's taps in slices 1 and up. The
last slice builds no tap register. The hop from lag 7 to lag 8 crosses the
centre column and is the longest tap path. The taps move for every valid
sample of an enabled channel, in a gate or not, so the first samples of a
gate see correct taps. Lag 0 is the sample power, whose Q part is always
zero, so slice 0 builds the I part alone and writes Q as zero to its bank.

The 24-bit gate sums are added in two 12-bit halves on S4 and S5. A half
only ever adds to itself, so the carry out of the low half can wait a cycle.
The first sample of a gate selects no running sum, which restarts it. The
high half of a gate sum stands in ``pending[c]`` 6 cycles after its last
sample was broadcast. The only clock gate in a slice is the bank's, and its
enable is the slice's own access register.

Sequencer
---------

``lca_seq`` keeps per channel a phase (idle, offset, gate or done), a 12-bit
count of the offset samples still to come or of the gate's samples still to
follow, a 6-bit gate index and a 12-bit count of the shots left. A channel is
idle from enable or clear until its next shot start. A shot's sample ``O``
opens gate 0, and every ``L`` samples end a gate. After gate ``G - 1`` the
channel is done and in no gate until its next shot start.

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

At a gate end ``lca_seq`` forms a queue entry ``{channel, gate, written,
last}``. The written bit of ``{channel, gate}`` is read into the entry and
set in the same cycle, in sample order. A later shot start that clears the
channel's bits therefore cannot change an entry that is already queued. The
queue holds four entries in order of gate end, and each entry waits 7 cycles
from its push, so that its update leaves no earlier than 6 cycles after the
gate's last sample was broadcast. Every bank updates in lockstep from the
same command.

Rules for ``upd_valid``:

- no earlier than 6 cycles after the gate's ``bc_gate_last``, when
  ``pending[c]`` holds the whole gate sum, which the slice takes two cycles
  later;
- at least 4 cycles after the previous update, since each update makes one
  read and one write of a single-port bank;
- at least ``max(P, 4)`` cycles after the previous last-shot update, whatever
  its own kind, because every update loads the sum registers that carry the
  last-shot words to the centre for ``P`` cycles.

Four channels may end gates in consecutive cycles on a last shot. Every
time below is counted from ``e``, the edge that takes the last sample of the
first of them, with ``t`` as in the interface's Output path rules and ``d``
the fixed delay from the edge that takes a sample to its ``bc_gate_last``.
The first update can be given ``t = e + 16`` at the earliest, and the fourth
starts within ``3 * max(P, 4) + 4`` cycles of that, 4 for an update already
under way and ``max(P, 4)`` behind each of the three before it: ``t`` is at
most ``e + 44`` at ``LAGS = 15`` and ``e + 47`` at 18. An update given ``t``
takes ``pending[c]`` at ``t + d - 8``, so the fourth takes it by
``e + d + 36`` (``e + d + 39`` at 18). The next gate of any of the four
channels takes its last sample at ``e + 35`` at the earliest, 32 samples
from ``e + 4``, and its low half reaches ``pending[c]`` 5 cycles after its
``bc_gate_last``, at ``e + d + 40``. So every update takes its sum before the
channel's next one replaces it, and one ``pending[c]`` per channel is
enough. The first three updates start by ``e + d + 26``, long before any of
the four channels ends its next gate, so four queue entries are enough.

In each slice the update runs as follows, counted from the edge ``u`` that
loads ``upd_valid`` at the centre.

=======  ===================================================================
edge     work
=======  ===================================================================
u + 1    the slice registers the command: access, address
         ``channel * 64 + gate``, and the written and last bits
u + 2    the bank reads the entry, and the channel's ``pending[c]`` is
         registered beside it
u + 3    the read word is registered
u + 4    the sum register takes ``old + pending[c]`` with 32-bit signed
         saturation on I and Q, where ``old`` is zero for an unwritten entry.
         A clamp pulses ``sat_event``. The write command is registered.
u + 5    the bank writes the sum register, or zero on a last-shot update
=======  ===================================================================

On a last-shot update ``res_valid`` is high in the cycle after ``u + 4``, 4
cycles after ``upd_valid``, the same in every slice. The write lands three
cycles after its read, and the next update reads at ``u + 6`` at the
earliest, so no forwarding is needed. Stored words from power-up or an
earlier integration are never used, so no clearing pass runs after reset.
The simulation model of the macro is a plain RAM, because the kit's
behavioural model ORs a write into the old word.

Output
------

Each slice's sum register is both the bank's write data and its stage of the
result chain. A last-shot update writes zero to the bank through a select at
the macro's data pins, so the register keeps the sum for the chain. The chain
hops between neighbouring pairs. A slice takes the sum register at the same
place one pair farther from the centre, slice ``k`` from ``k - 2`` on the
west and from ``k + 2`` on the east, one pair width (49.2 um) per hop. Only
the two pairs beside the centre column, slices 6 and 7 and slices 8 and 9,
reach ``lca_collect``, whose centre mux takes the west or the east word.

All sum registers load on the same edge. The centre pushes one 141-bit word
per cycle (128 data bits, channel, gate and even lag) into the buffer, the
first in the cycle of ``res_valid``. The west words come first, and the west
pairs move one pair toward the centre in each of the next 3 cycles. The east
pairs then move in the same way once the west words are out. Each slice
counts its own window from the load, so no control runs along the chain. At
``LAGS = 15`` the pairs leave in the order 3, 2, 1, 0, 4, 5, 6, 7, and the
chains are empty ``P`` cycles after the load. Pair 7 holds lag 14 alone. As
its word moves in, slice 13 takes zero from beyond the east end, so the high
half of that word is zero. ``lca_collect`` keeps the channel and gate of the
centre slice's update while the words go out and counts the lag down through
the west pairs and up through the east pairs.

``lca_ofifo`` is an 8-word look-ahead first-word-fall-through buffer followed
by a two-entry output stage. A word that finds the buffer full is dropped and
pulses ``overflow``, and the bank update never waits. ``out_ready`` goes
straight to the valid and select flops of the output stage, and the buffer
pops on a registered copy, so the stage holds the one word already in flight.
``out_valid`` is the head entry's valid bit gated by ``rst_stage``, the first
register after the core reset synchronizer, so it falls at a clock edge when
the core reset asserts (release 3.2; up to release 3.1 the synchronizer's
output gated it directly, and it fell between edges).

A gate spans at least 32 samples and the block takes at most one sample per
cycle, so on average a gate end comes at most every 32 cycles and brings
``P`` words. At ``LAGS = 15`` that is a quarter of the port rate. Gate ends of
different channels can still come together, and the buffer then fills after a
few cycles of ``out_ready`` low.

Drain limit
~~~~~~~~~~~

The bank update never waits, so the estimator has to drain the output within
a bound that the specification states. We derive it here from the buffer of
8 words, the stage of 2 and the update spacing of ``lca_seq``.

The first word of a last-shot gate end enters the buffer 16 edges after the
edge that takes the gate's last sample, when no earlier update holds it back.
That is 5 cycles to the broadcast, 6 more to the update and 5 to the first
push in the cycle of ``res_valid``. The bench's path model uses this figure
and matches the block edge for edge, so it is measured as well as derived.
Updates are then spaced by at least 4 cycles, and by at least ``max(P, 4)``
= 8 after a last-shot update.

Worst pattern. Words enter back to back only while last-shot updates follow
each other exactly 8 cycles apart. Two gate ends of one channel lie at least
``L`` >= 32 cycles apart, and the 31 samples between them take cycles that no
other gate end can use. So ``n`` gate ends of the four channels span at least
``32n - 125`` cycles, 35 for five. Take a chain of ``k`` back-to-back updates
and the ``m`` updates before it that each waited for their predecessor, back
to the first one that did not wait. Every spacing in this stretch is at most
8 cycles, so its ``m + k`` gate ends lie within ``8(m + k - 1)`` cycles, which
the span allows only for ``m + k <= 4``. The worst case is therefore four
channels ending a last-shot gate in consecutive cycles, whose 32 words enter
in 32 consecutive cycles. The same count puts at least 3 cycles without a
word after such a burst.

What ``out_ready`` must give. Let ``T`` be the number of words in the buffer
and the stage. A word is dropped only when the buffer holds 8 and the stage
at least one, that is at ``T >= 9``. The stage takes a word whenever it holds
at most one and the buffer is not empty, so it empties only in a cycle that
starts with an empty buffer, and ``out_valid`` stays high while the buffer
holds a word. A run of ``out_valid`` therefore begins with ``T <= 2``, the
presented word and at most one behind it. In each cycle of the run at most
one word enters, and one leaves whenever ``out_ready`` is high, so ``T``
grows only in cycles with ``out_ready`` low and is at most ``2 + n`` after
``n`` of them. Six low cycles in a run keep ``T`` at 8 or below, for any
pattern of gate ends. Cycles with ``out_valid`` low hold no word at risk and
need nothing from ``out_ready``.

The limit is tight. In the burst a word enters in every cycle, so each low
cycle adds one word and ``T`` reaches ``2 + n`` exactly. Six low cycles at
the start of the run leave the buffer at 7 words until the words stop.

Beyond the limit. In the burst the seventh low cycle brings ``T`` to 9 with
two words in the stage. The buffer takes the next word and then holds 8, so
the word that enters two cycles after the low cycle is dropped. With seven low
cycles from the start of a burst this is the eleventh word, the third word of
the second gate end. Each further low cycle while words enter drops one more
word. A dropped word sets ``overflow`` and its entry is cleared all the same,
so that lag pair of the gate's sum is lost. The table gives the outcome of
``n`` low cycles from the start of a burst.

====  =========  ===========  =============
n     path peak  buffer peak  words dropped
====  =========  ===========  =============
5     7          6            0
6     8          7            0
7     9          8            1
8     10         8            2
====  =========  ===========  =============

The figures follow from the rules above. The bench saw the same buffer peaks
and drops, and 3 and 4 words dropped in each burst at 9 and 10 low cycles,
with its path model matching the block at every edge.

A limit per sliding window of fixed length is not enough. The path drains
only in cycles in which no word enters, so low cycles early in a burst stay
in the buffer until the words stop. With 6 low cycles allowed in any 27
cycles, seven fit into one burst. With 6 in any 35 a word is still lost
when the burst is followed by the next gate end of its first channel, 32
samples later (words in cycles 0 to 31 and 35 to 42). We found both with a
cycle model of the path rules and did not run them on the block.

Ring and crossings
------------------

The ring register (``W = 48 + LAGS`` bits, 63 at ``LAGS = 15``, map in the
specification) has its ports on the west edge. ``ring_out`` is driven from ``reg[0]``
about 420 um to the east pin, with 6 ns of the ring period, and is held low
while the ring is in reset.

==============  ============  ===================================================================
crossing        direction     structure
==============  ============  ===================================================================
config word     ring to core  Gray-pointer FIFO of 4 words. Address ``$clog2(depth)`` = 2 bits,
                              Gray pointers one bit wider (3 bits), count ``$clog2(depth + 1)``
                              = 3 bits. A word holds ``W - 1`` = 62 bits, the config field and
                              the clear mask of the core's ``LAGS + 3`` = 18 flags.
status          core to ring  toggle handshake. The core loads its flags into a hold register
                              and toggles a request. The ring loads its copy from the hold
                              register and returns the toggle it took as acknowledge, after
                              which the core takes the next snapshot.
resets          both          ``lca_rst_sync`` in each domain, copies of each reset in both
                              domains through ``lca_sync``, and the hold and clear below
==============  ============  ===================================================================

The top bit of the clear mask clears ``update_lost``, which lives in the ring
domain, so it does not cross and the FIFO carries ``W - 1`` bits. The Gray
pointers, the FIFO words, the status data and the synchronizer inputs are
bounded by ``set_max_delay -ignore_clock_latency`` of 667 ps with
``set_false_path -hold``. The bound is the shorter period, so the bits of one
value never arrive in a different order than they left.

The copy of a reset in the other domain passes through ``lca_sync`` flops
without an asynchronous clear, so both of its edges act on a clock edge of
the running domain and every bit of that domain's end changes together.
Each side then derives two flags from the resets as it sees them.

==============  ========================================  ========================================
flag            ring side                                 core side
==============  ========================================  ========================================
stopped         its own reset, or the copy of the core    its own reset, or the copy of the ring
                reset                                     reset
other stopped   the copy of the core reset, or the echo   the copy of the ring reset, or the echo
                of the ring reset from the core           of the core reset from the ring
==============  ========================================  ========================================

An echo is the copy of a reset that the other side has taken, synchronized
back, so it shows that the other side has seen the reset and stopped. Each
echo starts from a synchronizer output, which keeps every crossing signal a
single flop at its source. A side pushes, pops and handshakes only while
both its flags are low. It clears its pointers, toggles and status hold only
while both are high, that is once it has stopped and knows that the other
side has stopped too. In between it holds. On release each side runs again
once both its flags have fallen, so the side whose reset it was resumes
last, after its echo has fallen.

While the ring side does not run it rejects every update and sets
``update_lost``. That flag lives in the ring domain and only a ring reset or
its own mask bit clears it, so an update refused just after a core reset is
always reported.

Resets
------

Both resets assert asynchronously and are released by ``lca_rst_sync``. Other
flops use the synchronized reset as synchronous data, since the kit's scan
flops have no reset pin. The core reset reaches the units through two
register stages after the synchronizer, the second with one copy per slice
and one for the centre, so all slices leave reset on the same edge. With
``e0`` the first ``clk`` edge that samples ``rst_n`` high, the synchronizer
releases after ``e0 + 1`` and the copies after ``e0 + 3``, so the port
registers take their first transfer at ``e0 + 4``. ``out_valid`` and the
crossing logic in ``lca_ring`` take the synchronizer output directly.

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
running. The side in reset must see the other side stopped while it is still
in reset, so that the crossing is clean when it leaves. For a ring reset the
copy takes two core stages to the core, up to about 1.3 ns, and the echo two
ring stages back, up to 20 ns because the first ring edge can be 10 ns away.
A core reset takes the same two legs in the other order. That is about
21 ns, and 40 ns leave room for a synchronizer that resolves one edge late
(31 ns). Forty nanoseconds are also 60 core cycles, far more than the core's
reset stages need. The specification gives the first accepted transfer after
each reset.

Modes and scan
--------------

========  =======  ===============================  =======  =========  ==========================
mode      clk      ring_clk                         scan_en  test_mode  note
========  =======  ===============================  =======  =========  ==========================
func      667 ps   10 ns, asynchronous              0        0          crossings bounded as above
shift     10 ns    10 ns, same source, in phase     1        1          both clocks timed together
========  =======  ===============================  =======  =========  ==========================

The scan ports stand in the RTL with ``scan_out`` tied low, so that RTL,
netlist and LEF agree. The floorplan script swaps each flop for the scan flop
of its size and threshold, 15,661 in run 04. The four flops of the two reset
synchronizers have an asynchronous reset and stay as they are. The chains
are stitched by location after global placement, 16 chains of up to
``ceil(15,661 / 16)`` = 979 flops (chain 15 has 976). Each chain takes a band
of the core from south to north, runs east through the lower half of its
band and back west through the upper half, and so starts and ends by its
ports on the west edge.

Chain 0 starts with the 352 flops on ``ring_clk`` and passes to the core's
flops through a lockup latch (``DLLx1``) on ``ring_clk``, because the two
trees have very different insertion delays. It is the one place where a
chain crosses between domains. No chain ends on a synchronizer's first
stage, which would then drive a port, so the nearest flop of another kind
moves to the end of the chain. In ``test_mode`` the clock gates are open,
including those of the banks, and the reset synchronizers pass their input
straight through. ``scan_en`` is buffered by the placement repair.

Floorplan
---------

The outline is 5:1 at 62% utilization at the floorplan, taken as (standard
cells of the scan netlist + macros) / core area, with each flop counted at
the size of its scan twin. The floorplan script sizes the outline from the
netlist. The figures below are those of run 04.

=========================================  ====================================
item                                       value
=========================================  ====================================
standard cells at scan-flop size           11,418.6 um2
SRAM, 15 x 16.72 x 42 um                   10,533.6 um2
core area, 21,952.2 / 0.62                 35,407 um2
height, sqrt(35,407 / 5) = 84.15 um        312 rows of 0.27 um, 84.24 um
width, 35,407 / 84.24                      7,783 sites of 0.054 um, 420.28 um
utilization                                62.0% at the floorplan, 63.3% placed
=========================================  ====================================

The SRAM row lies along the south edge, lags 0 to 14 from west to east, so
the tap chain is a row of short hops. Pairs 0 to 3 lie west of the centre
column, and pairs 4 to 6 and bank 14 east of it. In pair ``{2j, 2j+1}`` bank
2j is mirrored with its pins east and bank 2j+1 keeps its pins west, so both
face a shared channel. Bank 14 has no partner. It stands unmirrored at the
east end with its channel on its west side, so its pins face the channel
too. The channel holds both update datapaths and the pair's sum registers.
The banks' inputs come straight from these registers and meet hold without
buffers, since the banks are clocked a little ahead (see Clock tree).

The channel width follows from the outline as
(core width - 44 um centre column - ``LAGS`` x (16.72 um bank + 1.0 um back
halo)) / ``P``, floored to the 0.054 um site. At 420.28 um this gives
(420.28 - 44 - 265.8) / 8 = 13.81 um, taken as 13.77 um. The rounding goes
to the centre column, which is 44.32 um wide. Each bank keeps a 1.0 um halo
on its pin side, so 11.77 um of the channel take cells. The floorplan script
stops below 11 um. In run 04 ``LAGS = 17`` gave 11.23 um and passed,
``LAGS = 18`` gave 10.58 um and stopped, and ``LAGS = 8`` gave 32.78 um.

The tap cell also serves as end cap, so every row segment has a tap at both
ends. Each of the 160 rows of a channel below the top halo has a tap at each
end in run 04, with 4,342 taps in all, and the short channel rows need no
taps of their own. The gaps between neighbouring pairs' back halos are
blocked up to the top halo, so that no slivers of rows are left between the
banks.

The band north of the SRAM row is 41.16 um high (84.24 um less the 42 um
bank and its 1.08 um top halo). It holds each slice's capture, taps,
multiply and accumulate logic above its own bank, and the broadcast runs
east and west through it. Placement is guided by one region per pair, made
of the column above the pair's banks, from the top halo to 12 um below the
north edge, and the channel between them. For bank 14 the channel part lies
west of it. The 12 um band along the north edge stays outside the regions for
the broadcast's buffers and the ring's logic. The regions are removed before
repair, so that the buffers it adds are not pushed out of the columns. The
script counts the banks in the netlist for ``LAGS``, places them from the
pair arithmetic and finds them by query.

The centre column holds no SRAM and runs from 196.84 to 241.16 um. Its middle
at 219.0 um lies 8.86 um east of the die's middle, half a bank with its back
halo, since the east side has one bank less. ``lca_input`` and ``lca_seq``
sit at its north end by the input pins, ``lca_ofifo`` and ``lca_collect`` at
its south end by the 143 output pins. ``lca_ring`` has its ports on the west
edge, and the placer put its registers between those pins and the sequencer,
at x 120 to 160 um (run 09).

===============  =====  ===================================================================
edge             pins   ports
===============  =====  ===================================================================
north, centre    55     ``in_*``, ``ph_*``
south, centre    143    ``out_*``, ``out_ready``
west             41     ``clk``, ``rst_n``, ``ring_clk``, ``ring_rst_n``, ``ring_in``,
                        ``ring_en``, ``ring_upd``, ``scan_en``, ``test_mode``, ``scan_*``
east             1      ``ring_out``
===============  =====  ===================================================================

The north and south pins lie within 21 um of the column's middle, from 198.0
to 240.0 um. The west and east pins lie above the SRAM row, from 44.08 to
83.24 um. The M5 supply straps reach the north and south edges, and a pin
beside a strap end breaks the spacing rules, as the first route of run 04
showed with 33 router violations. The pin placer therefore keeps 0.7 um of
every 5.4 um strap pitch free, which leaves about 36.6 um of the 42 um span,
so the 143 south pins lie about 0.26 um apart.

Clock tree
----------

``clk`` enters at the west. A trunk of BUFx12f buffers along the pin's row
carries it to a BUFx16f root in the middle of the centre column, and the
tree builder balances the registers below the root. The trunk takes one
buffer for every 56 um or less, which gave four buffers 54.7 um apart and a
root at (219.0, 42.1) um in run 04. Its nets are routed at twice the width
and spacing. The port registers at the centre then lie near the mean
arrival. The trunk's insertion delay helps the input ports and counts
against the output ports, and the port budgets are counted from the mean
arrival of the built tree.

Each bank's clock gate is taken off the clock before the tree is built,
resized from ICGx1 to ICGx8DC and placed beside its bank's clock pin, just
outside the pin halo. Once the register tree stands, each gate joins the
nearest net three levels above the leaves (level 2 of 5 in run 04) through
BUFx12f branch buffers, one for every 30 um of the way, 36 buffers for 15
gates. A bank is then clocked a little ahead of its registers. Its inputs
come straight from registers and need 50 ps of hold, which this lead gives
them without hold buffers. The branch buffers came in after the first tree
of run 04, where one buffer at the tap drove up to about 100 um of wire and
the far banks' gates saw edges of up to 79 ps at SS. ``ring_clk`` has a tree
of its own by the west edge.

In shift mode both clocks come from the tester in phase and are timed
together, so the ring tree must arrive with the core tree at the crossings.
Built alone it arrived about 200 ps early, and shift-mode hold repair put
1,543 buffers on the crossing paths. The clock-tree script now finds the
crossing registers by a timing query, measures both latencies and adds BUFx4f
stages at the ``ring_clk`` pin until less than half a stage is left (12 in
run 07). The mean arrivals at SS are then 326.4 ps for ``clk`` and 326.0 ps
for ``ring_clk``, and 592 hold buffers remain in the whole block.

=============================================  ===========================
figure (run 04, after the tree)                value
=============================================  ===========================
cells added by the tree and hold repair        1,160
``clk`` latency                                196.3 to 205.6 ps
``clk`` skew                                   9.3 ps
``ring_clk`` latency                           149.1 to 152.6 ps
worst clock-pin slew at typical                30.0 ps, limit 60 ps
setup at SS / FF, placement parasitics         +8.7 / +154.7 ps
hold at SS / FF, placement parasitics          +17.0 / +6.1 ps
=============================================  ===========================

Power grid
----------

=======  =================================================================
layer    use
=======  =================================================================
M1, M2   standard cell rails
M5       vertical straps at a 2.7 um pitch, and over each SRAM at 4.32 um
         to reach its M4 supply stripes
M6       horizontal straps at a 5.4 um pitch
M7       vertical straps, 0.544 um wide every 10.8 um, joined to M6 and M8
         only where they cross
M8, M9   mesh at a 10.8 um pitch, with the block's supply pins on M9
         (39 a net)
=======  =================================================================

The strap pitches come from our own static-drop run (``make irdrop``) at 2%
per rail with 2.5 mW per SRAM and the workload's activity. The first grid,
with M5 at 5.4 um and the M8/M9 mesh at 21.6 um fed at 20 pins a net, dropped
3.9% on VDD and 4.6% on VSS, most of it in the mesh and at the north end of
the centre column, where ``lca_input`` and ``lca_seq`` sit. The grid above
drops 0.90% and 1.00% on the final layout of run 07. The first grid also had
no M7 straps, and joining each M6 strap to the M8 strap above it left M7 bars
that broke the M7 width rule, so the M7 straps serve both ends.

The kit's SRAM Liberty charges energy on every clock edge whether the bank is
accessed or not, so an ungated bank would draw about 4.2 mW. Each bank's clock
is therefore gated in ``lca_sram`` by its registered access enable.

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
broadcast and enable   one cycle, about 220 um to the far slice, no        per-slice slack report
                       exception
bank read              SRAM clock-to-out 218 ps + 10% into a register      placed timing
                       (est., typical model only)
placed cells           about 82,000 planned. 75,186 in run 04 after the    own count after placement
                       ECO, of which 70,658 from synthesis, 2,980 from     and route
                       scan and placement repair, 1,160 from the tree
                       and hold repair and 388 from the ECO
flops                  at most 16,000, 15,665 in run 04                    layout check at floorplan
                                                                           and placement
SLVT                   at most 28% of cells                                own count, final netlist
IR drop                2% per rail at 2.5 mW per SRAM                      sign-off, own static drop
layers                 signals M2 to M7, supply up to M9                   sign-off, floorplan script
channel width          at least 11 um, 13.77 um in run 04                  floorplan script
=====================  ==================================================  ===========================

The inside figures are the period less the outside budget and the setup
uncertainty, before on-chip variation. ``LAGS`` was set in run 03 from the
trial synthesis plus the cells that runs 01 and 02 added after it, about
75,000 placed cells, and run 04 placed and routed 75,186. After the route
and one hold ECO, run 04 had +15.5 ps of setup slack at SS and +8.6 ps of
hold slack at FF, with no router violations. The per-slice report gives the
worst setup slack at SS on the enable and on the broadcast sample of every
slice, and each must be non-negative.

RTL freeze
----------

We froze the RTL once the whole sign-off of run 07 passed with no RTL change
called for. The RTL files are those of commit 7cdabe2, unchanged since. The
frozen outline is a die and core of 420.282 x 84.24 um (the core fills the
die), 62.0% utilization at the floorplan and ``LAGS`` = 15. The locked
limits hold that outline as a goal on the die area, 35,404 to 35,405 um2,
which sign-off checks on every run from run 08 on. A later RTL change needs a
reason from a report, a review or a failing test. The drain limit of the
output was added to the specification after the freeze without an RTL change,
since it states what the frozen block does.


Release 1.1: drop record
------------------------

Release 1.0 sets ``overflow`` when an output word is dropped, but the host
cannot tell which word it was, so the estimator cannot mark the gate that
lost a lag pair. Release 1.1 adds a drop record to the status: the tag of the
first word dropped since ``overflow`` was last cleared and a saturating count
of the words dropped since then. The specification gives the fields and their
rules (Ring register map, Drop record). The record names the first loss
exactly. The estimator knows which pairs of each gate it received, so a count
above what is missing from the first gate tells it that later gates of the
same poll lost words too, and those gates are marked as well.

The change is an ECO on the routed database of release 1.0. The RTL and the
scripts of release 1.0 stay as they are, so that make still rebuilds its
database. The RTL change and the bench's change are patches in ``eco/``,
which make applies to a copy.

==================  ====  ==================================================
field               bits  source
==================  ====  ==================================================
``drop_count``      11    counts the ``overflow`` events, saturates at 2,047
``drop_lag``        5     ``out_lag`` of the dropped word (bit 0 always 0)
``drop_gate``       6     ``out_gate`` of the dropped word
``drop_channel``    2     ``out_channel`` of the dropped word
==================  ====  ==================================================

Count width. Two updates of a host that polls as fast as the ring allows are
``W + 1`` = 88 ring periods apart. A snapshot shows the core up to 6 ring
periods before its update, and a clear reaches the core up to 4 ring periods
after its update, so the drops counted between a snapshot and the clear that
follows it span at most 88 + 6 + 4 = 98 ring periods, or 1,470 core cycles.
We bound the drops by one word a cycle, which holds for any settings, so at
most 1,470 words; 11 bits count 2,047. The gate lengths give a tighter bound
(at most ``P`` words per 32 samples, about 430 words), and 9 bits would then
do, but that bound rests on settings and on ``P``, which the host and
``LAGS`` change. A host that polls more slowly reads 2,047 as "at least
2,047".

Registers. The output buffer keeps the tag of the word pushed in each cycle,
so that the record sees the tag of a dropped word one cycle after the drop,
together with the registered ``overflow`` event that also sets the flag. A
new unit ``lca_drop_record`` holds the first tag and the count, with two
flags beside the count (empty and saturated), so that no wide compare of the
count stands in front of its own select. The first try without them missed
setup at SS by 176 ps through an 11-gate chain that tested the count for 0.
The unit takes the
same event, the same clear (``cfg_valid`` and the ``overflow`` bit of the
mask) and the same reset stage (``rst_centre``) as the core flags, so the
record and ``overflow`` change at the same edge. The record joins the core
flags as the status word, so the hold register of the status handshake grows
from 18 to 42 bits, and the ring's status copy with it. The ring register
grows by 24 bits. The config buffer is unchanged: it carries bits 61:0, since
the record has no clear-mask bit of its own. Synthesis keeps every register,
so the constant bit 0 of the lag stays as a flop in each copy.

=====================  ======  =====  ===============================================
unit                   flops   clock  placed near
=====================  ======  =====  ===============================================
pushed tag             13      clk    the tag registers of ``lca_collect``
``lca_drop_record``    26      clk    the core flags
status hold            24      clk    the present hold register
status copy            24      ring   the present copy
ring register          24      ring   the present ring register
=====================  ======  =====  ===============================================

In run 09 the ring register, the status hold and copy, the core flags and
the ``overflow`` flop stand together at x 120 to 160 um and y 72 to 84 um,
and the tag registers of ``lca_collect`` at x 215 to 240 um by the south
edge. Each new cell starts at the mean place of the cells on its nets and is
legalized into a free site nearby, with every released cell locked.

Crossing. The status word grows to 42 bits. The hold register keeps each
snapshot still from its request toggle until the acknowledge, as before, and
the same ``set_max_delay`` of 667 ps and ``set_false_path -hold`` cover the
new bits, whose names match the present patterns. The constraints are read
again once the new cells exist, since they find cells by name. A snapshot
holds the record and ``overflow`` of one core cycle. Drops between the core
cycle of the snapshot that a host reads and the moment its clear reaches the
core are cleared unseen, as for every sticky flag of release 1.0.

Scan. The 111 new flops are scan flops. The 48 on ``ring_clk`` extend the
ring part of chain 0 in front of the lockup latch, in a path from its last
ring flop, which keeps the order of chain 0 (ring flops, latch, core flops).
Chain 0 then holds 1,027 flops, so the 27 core flops of chain 0 nearest its
band's upper edge move to the nearest places with room in other chains. Each
of the 63 new core flops goes in after the nearest released core flop whose
chain has room. A flop is put in or taken out only where a scan output feeds
the next scan input directly, so no hold buffer of a chain is left behind,
and no chain end changes. 15,661 and 111 flops make 15,772, up to 986 a chain
if balanced, and every chain stays at or under 1,000.

Cells. The patch comes from the patched synthesis: 111 flops and the gates of
their input cones, and of the one released register whose cone changes.
Gates whose function and inputs the layout already has are taken from it (27
of 305), which leaves 278 gates, 123 of them inverters because the scan flop
gives only QN. A clock or scan enable net that would take more than 6 new
sinks gets a buffer of its own for them (about 8), and hold takes a few
buffers more, so the change adds about 400 cells to the 75,100 of release
1.0. The only released logic that changes is the shift
input of ring register bit 62 (``47 + LAGS``), which took ``ring_in`` and now
takes bit 63. Its old cone, two gates and two buffers, drives nothing once
the new cone is in and is removed.

ECO steps. The script reads release 1.0's final database, takes out the fill,
locks every released cell, builds the new cells and nets from the patch,
sweeps the old cone, places and legalizes the new cells, ties the new flops
into the clock tree and the scan enable, stitches the chains, reads the constraints again, and routes
the changed nets after taking off their wires. On the extracted wires, setup
repair may size new cells and add buffers, and hold is mended only at the
ends that miss, new ends to the flow's 5 ps margin, with one buffer in front
of each per pass. A new flop takes the leaf clock net and the scan enable net
of the nearest released flop of its clock, and where more than 6 new sinks
would share one net, a copy of the leaf's clock buffer on the leaf's input
net, or a new scan enable buffer, drives them instead. Fill, GDS and picture
follow as in release 1.0.

Targets of the change, set before its first sign-off run: at most 400 cells
added, no released cell moved, and only the four cells of the old cone
removed. Every limit of release 1.0 still holds.

Grade 2.0: 1.6 GHz
------------------

Release 2.0 is a faster grade of release 1.1: the same function, cycle for
cycle at every port, closed at 625 ps at SS, 0.63 V, 100 C with 5% on-chip
variation, in release 1.1's outline and with its pins in their places, so
that the chip's floorplan takes it unchanged. It is a new implementation from
synthesis on, not an ECO. The figures of release 1.1 below come from its
sign-off in run 11 and from ``doc/handoff_timing_eco.rst``. Release 1.1
reaches 644.9 ps at SS. Its worst function path runs from ``s1_tap`` to
``s2_tap_q_low`` in slice 9 (+22.2 ps at 667 ps), and SLVT cells are 6.25% of
its cells against the ceiling of 28%.

Stage budget. A register-to-register path gets 625 ps less 20 ps of setup
uncertainty, 605 ps, from which the capturing scan flop takes about 30 ps of
setup and the launching one about 45 ps from clock to output. The rest, about
530 ps, carries the logic and wires at the 1.05 late derate, and the clock
tree's unshared part at 1.05 on the launch side and 0.95 on the capture side.
Below the root the tree has about 180 ps at SS, so two registers that share
only the root lose up to 18 ps to that variation, and two in one slice,
which share the tree down to its last two or three levels, 5 to 8 ps. At 667
ps the worst path used 625 ps of the period, so each stage must lose about
42 ps, some 8% of its logic, and more where it spans the block.

=========================  =============================  ======================  ==========================================
path class                 release 1.1 at 667 ps          at 625 ps, unchanged    plan
=========================  =============================  ======================  ==========================================
S1 to S2, tap partial      +22.2 ps, the block's worst    about -20 ps            SLVT and sizing on the cone at synthesis
products                                                                          and repair; then the multiplier beside
                                                                                  its taps
S2 to S5, sums and         near the worst, since repair   negative where within   SLVT and sizing; moving the split of the
accumulators               stops at zero                  42 ps of it             sums between S3 and S4 only if a stage
                                                                                  keeps slack
broadcast and enable,      +139.0 ps worst slice          about +97 ps            per-slice report, no exception
S0 capture, about 220 um
bank read, clock to        typical view only, derated     read word into a        the bank's clock stays ahead of its
output 218 ps +10%         10%, spare time                register: about 290     registers by three levels
                                                          ps of 605
``in_*``, ``ph_*``         300 ps outside; ``in_valid``   305 ps inside; about    none planned
                           +156.8 ps                      +115 ps
``out_*``                  267 ps outside; ``out_valid``  338 ps inside; about    none planned
                           255 ps after the mean arrival  +83 ps
``out_ready``              333 ps outside, +23.7 ps into  272 ps inside; about    SLVT on its five gates, no hold buffer in
                           ``u_ofifo.stage_space``        -18 ps                  its way, the capture flops' clock near the
                                                                                  mean arrival
crossings, reset           one core period; worst +194    one period of 625 ps;   none planned
assertion                  ps (crossing), +552.2 ps       about +152 / +510 ps
                           (``rst_n``)
ring and scan ports        4 ns of 10 ns                  unchanged               none planned
=========================  =============================  ======================  ==========================================

The ``out_ready`` path of release 1.1 takes 202 ps from the port to the flop's
input through five gates and a hold buffer of 25 ps, and its capture flop is
clocked 57 ps before the reference register after derating, 24 ps of it
before derating. The budget counts from the mean arrival of the built tree.

Hold. Hold is met at SS and FF in function and shift mode with 8 ps of
uncertainty. Faster cells shorten the short paths too, so hold buffers are
kept in RVT, and the flow keeps its 5 ps hold margin on estimated wires. The
banks' inputs keep their hold through the clock lead of the bank gates.

SLVT and leakage. SLVT goes where setup needs it, up to 28% of cells, counted
by the own check on the final netlist. At 6.25% SLVT release 1.1 leaked 2.0
mW at TT of 95.5 mW in all. If SLVT leaks about ten times an RVT cell, 28%
would raise leakage to about 4.5 mW, and the faster clock raises the dynamic
power by 667 / 625, so the block would draw about 105 mW. The static drop of
release 1.1, 0.72% in sign-off and 0.85% / 0.98% in the own check, would grow
to about 0.8% and 1.1%, against 2% a rail. The grid stays as it is.

What stays. The outline, 420.282 x 84.24 um (312 rows of 7,783 sites); the 240
signal pin shapes of release 1.1, copied shape by shape from its final
layout; ``LAGS`` 15 with its 15 ``fakeram_256x64`` banks; 16 scan chains of at
most 1,000 flops, chain 0 with the ring's flops, then the lockup latch, then
core flops; the power grid; the structure of the constraints, with the port
budgets outside the block unchanged in picoseconds and every crossing and
reset bound at one core period.

What may change. Synthesis settings at 625 ps (threshold mix and sizing);
placement and the slice regions; the bank row; the clock tree (trunk, skew
bound, useful skew, with its hold checked at FF); repair settings; and,
where a report shows the need, the RTL of a stage, as a patch in ``grade/``
applied after ``eco/drop_record.patch`` that keeps every port's behaviour of
release 1.1 cycle for cycle.

Levers, in order of cost: synthesis and repair at the new period with SLVT
on the critical cones; each slice's multiplier and accumulator beside its
taps and its bank; logic moved between existing stages where the next stage
has slack; useful skew. Each idea is judged at placement and at global
route, on the slow-corner paths read by class and on the layout picture.

Where it lives. ``grade/design.json`` names the patched copy in
``build/lca_1600/src``, and timing patches of the RTL go in ``grade/`` beside
it. ``constraints/grade_1600.sdc`` sets the period ahead of
``constraints/func.sdc``. ``flow/grade_1600.tcl`` holds the flow settings
that differ, read last. ``flow/released_outline.tcl`` takes release 1.1's rows,
sites and pins from its final layout. ``signoff/lca_1600.toml`` includes the
locked ``signoff/lca_1600.limits.toml`` and freezes ports, pins, pin order
and outline against release 1.1's final DEF. ``make grade-final`` builds the
layout in ``build/lca_1600``, and ``make grade-check`` runs the own checks
on it. None of this changes what the rules of releases 1.0 and 1.1 build:
their final DEFs stay at md5 580c1e68 and e8a191d5.

Targets, set before the first run: sign-off at 625 ps with every locked limit;
setup and hold met at SS and FF in both modes; the per-slice enable and
broadcast rows non-negative at 625 ps with no exception; SLVT at most 28%;
16 chains of at most 1,000 flops; the static drop under 2% a rail; and
``bench_msps`` at least 1,488, which the locked bench gave on release 1.1's
RTL at 625 ps.

Release 2.1: power
------------------

Release 2.1 is release 2.0 at lower power: the same function, cycle for cycle
at every port, at 625 ps with every limit of the grade, in release 2.0's
outline and with its pins in their places, drawing at most 80 mW on the
bench's workload at TT (the banks at 2.5 mW each). Release 2.0 draws 99.6 mW
there (sign-off, run 13). Every one of its 15,776 flops is clocked on every
cycle, since only the banks sit behind clock gates, and every register enable
is a feedback multiplexer in front of a flop. Run 14 records where the power
goes; the figures below come from it.

Power budget. The banks' 37.5 mW is the specification's and stays. The rest
is the target of this release.

=========================  ==========  ===========  ===============================================
group                      release     release 2.1  how
                           2.0, mW     planned, mW
=========================  ==========  ===========  ===============================================
banks                      41.1        41.0         unchanged; their gates move to the new tree
flops                      33.1        17           gated groups clocked only when they load
clock tree                 12.8        6            sinks fall from 15,776 flops to about 2,400
                                                    flops and 530 gates; fewer and smaller buffers
clock gates                0.3         1.5          about 530 gates clocked every cycle
logic                      12.6        10           the feedback multiplexers go; multipliers see
                                                    new operands only on valid products
total                      99.6        about 75     goal 80, so about 5 mW of margin
=========================  ==========  ===========  ===============================================

What stays. The function, cycle for cycle at every port; 625 ps with every
limit of the grade (port budgets in picoseconds, shift at 100 MHz, 2% static
drop a rail, signals up to M7, SLVT at most 28%); the outline, the pins and
their order, copied from release 2.0's final layout; ``LAGS`` 15 and the
banks; 16 scan chains of at most 1,000 flops with chain 0's domain order; and
the one-cycle advance enable, which still reaches every register it
qualifies on the next edge. The broadcast capture registers (``s0_*``) keep
no enable, since the broadcast reaches the far slice with no time to spare.

Changes, in order of saving per risk:

1. Register clock gating. Each register group is clocked through the
   project's gate wrapper (``lca_icg``) by the enable it already has, so a
   gated register loads on exactly the cycles on which it loaded in release
   2.0. The groups are the accumulators and pending sums (one gate a channel,
   half and slice), the taps (one a channel), the product stages (``s1``,
   ``s2`` per part and operand, ``s3``), the bank operand ``add``,
   ``read_word`` and ``sum_word`` (one a part), the entry registers, the
   output buffer's entries and stage words (four gates each) and
   ``u_seq.written`` (two a channel, with the reset in the enable). About
   13,300 flops sit behind some 530 gates of at most 36 flops each, so that a
   gate drives its flops with no buffer behind it. The config FIFO's storage
   runs on the 100 MHz ring clock and is left alone.
2. Clock tree for the gated sinks. The gates are sinks of the register tree,
   sized by their load before placement (ICGx4 up to 12 flops, ICGx5 up to
   24, ICGx8DC above, all LVT like the tree), and placed by the placer beside
   their flops. The tree builder balances the time behind each gate against
   the free registers. The trunk, the 30 ps skew bound, the 60 ps sink slew
   and the banks' branches stay; the banks join their level three levels
   above the leaves as before.
3. Data gating. The multipliers' operands come from the gated ``s1``
   registers, so they change only on valid products. No other data gating is
   planned.
4. Threshold mix and hold buffers, last: Vt swaps by slack and fewer hold
   buffers on scan paths, if the budget is short.

Enable timing. A gate's clock pin is reached ahead of its flops by the gate's
own delay, 30 to 45 ps at SS for these loads, and its enable must settle a
setup time before that edge. Every enable is one register or one gate of two
or three inputs from registers in the same slice (``s0_adv`` and
``s0_channel`` for the taps, ``s0_adv`` and ``s0_in_gate`` for ``s1``,
``s3_hit`` and ``s3_gate_last`` for the sums), so these paths keep over 400
ps of the 605 ps. The per-slice report adds every gate enable pin that the
advance enable or the broadcast sample reaches.

Test. Each gate takes ``scan_en`` as its test enable, so every gate is open
in shift and every chain shifts whole, and in capture the gates follow their
enables, which are then tested too. The gate's latch is transparent while
the clock is low, so ``scan_en`` reaches it within the half period before
the first shift edge. Function mode holds ``scan_en`` at 0.

Reset. No gated group but ``u_seq.written`` has a reset, and its gates open
on ``rst``. The other gated groups hold data that nothing reads before it is
loaded, as in release 2.0, so a gate that stays closed in the first cycles
after reset changes nothing at the ports.

Verification. The locked bench of release 1.1, unchanged, at 625 ps; the
mutant draw on release 2.1's RTL; the final netlist proved equal to release
2.1's RTL; release 2.1's RTL compared with release 2.0's at every port by the
equivalence tool with clock gates read as enables, or, where it cannot
decide, by what the record names in its place; the scan shift through all 16
chains and the unknown-state run on the final netlist with the gates in the
tree.

Where it lives. ``lp/clock_gating.patch`` applies after the patches of
``eco/`` and ``grade/`` to a copy in ``build/lca_1600_lp/src``, which
``lp/design.json`` names. ``flow/lp_1600.tcl`` holds the settings that
differ, read last. ``signoff/lca_1600_lp.toml`` includes the locked limits
and freezes ports, pins, pin order and outline against release 2.0's final
DEF. ``make lp-final`` builds the layout in ``build/lca_1600_lp`` and ``make
lp-check`` runs the own checks. The rules of releases 1.0, 1.1 and 2.0 keep
building their final DEFs at md5 580c1e68, e8a191d5 and 2dd36296.

Targets: ``SIGNOFF PASS lca_1600_lp`` with ``power_mw`` at most 80; setup
and hold met at SS and FF in both modes; the per-slice rows non-negative at
625 ps; SLVT at most 28%; 16 whole chains; the static drop under 2% a rail;
clock-pin slew within 60 ps; and ``bench_msps`` at least 1,488.

After review and run 15. The review's rows L1 to L9 in the design review
changed the plan in four places. Data gating (item 3) was dropped, since the
``s1`` registers already held their operands in release 2.0. A lockstep
check of every register against release 2.0's joined the checks. The
specification now names ``scan_en`` as the register gates' test enable.
Gates of more than 16 flops take ICGx8DC, after ICGx5 gates of 24 flops
missed the clock-pin slew, and the placement density of release 2.1 is
0.64, since the gated netlist is a tenth smaller. Run 15 gives the figures
that replaced the estimates of the table above.

Release 3.0: compact strip
--------------------------

Release 3.0 is release 2.1 in a lower strip: the same function, cycle for
cycle at every port, at 625 ps with every limit of the grade and at most
80 mW on the bench's workload at TT, in release 2.1's width and at most 264
rows, so that the chip takes back 15% of the block's area for the blocks
beside it. It is a new implementation from synthesis on, from release 2.1's
sources, and the first release with spare cells for fixes in the metal layers
alone. Its limits are ``signoff/lca_compact.limits.toml``: those of release
2.1 with a die of at most 30,000 um2 in place of the fixed outline. The
figures of release 2.1 below are those of run 15 and its sign-off in run 16.
The section was written after one probe of the floorplan and placement
(run 21, probe A), which showed that the outline builds and the spare groups
place; its figures are marked as such. The section as it stands includes the changes
that the review (design review, Release 3.0) and run 21 called for; the
last paragraph lists them.

Outline. Release 2.1's 7,783 sites of 0.054 um (420.282 um) and 264 rows of
0.27 um (71.28 um); the core fills the die, 29,957.7 um2 against 35,404.6
um2 (-15.4%) and the limit of 30,000.

==========================================  ============  ============
figure                                      release 2.1   release 3.0
==========================================  ============  ============
rows x sites                                312 x 7,783   264 x 7,783
die = core, um                              420.28 x      420.28 x
                                            84.24         71.28
die area, um2                               35,404.6      29,957.7
aspect                                      4.99:1        5.90:1
cells at scan-flop size + banks, um2        9,769.4 +     the same
                                            10,533.6
utilization at the floorplan                57.3%         67.8%
routed cell area with banks, um2            20,845        about 20,900
                                                          with spares
utilization routed                          58.9%         about 70%
band north of the banks                     41.16 um      28.20 um
==========================================  ============  ============

The bank row, its pairs, the 13.77 um channels, the keep-outs between pairs
and the 44.32 um centre column from 196.84 to 241.16 um keep their places,
since they follow from the width alone. Only the band north of the banks
shrinks: 71.28 less the 42 um bank and its 1.08 um top halo leaves 28.20 um,
104 rows.

What the band must hold. Each slice's capture, taps, multiply and accumulate
logic sits above its bank and in its pair's channel. Release 2.1's slices
take 553 to 562 um2 each at placement (slice 0, which builds only I, 290;
slice 14, 527), so a pair takes about 1,110 um2. A pair's region is the
column above its banks (49.21 um: two banks, two back halos and the channel)
from the top halo to ``region_top_band`` below the north edge, and the
channel's 11.77 x 43.08 um = 507 um2 below it:

==================  ============================  ===========  ==========
band kept free      region of a pair, um2         slices'      north strip
at the north edge                                 density      um2
==================  ============================  ===========  ==========
release 2.1, 12 um  49.21 x 29.16 + 507 = 1,942   57%          5,043
12 um               49.21 x 16.20 + 507 = 1,304   85%          5,043
6 um                49.21 x 22.20 + 507 = 1,599   69%          2,522
4 um                49.21 x 24.20 + 507 = 1,698   65%          1,681
==================  ============================  ===========  ==========

The placer treats a region as a fence, and the placement density is 0.64,
so a region above 64% cannot spread to the target. Everything outside the
slices goes to the centre column (44.32 x 71.28 = 3,159 um2) and the north
strip: ``lca_input`` 227, ``lca_seq`` 214, ``lca_ofifo`` 553, ``lca_ring``
199, the port and repair buffers 940 um2, in all about 2,140 um2 at
placement. A 4 um strip adds 376 x 4 = 1,504 um2 outside the column, so
those cells fill 46% of 4,663 um2, and the slices 65%. The cells of the
centre units need the column itself, where they would fill 68% alone
(release 2.1: 57% of 3,733 um2). The plan takes 4.05 um, 15 whole rows: the
slices 8 points above release 2.1's 57%, the strip 15 rows high over the
full length, which is enough for the broadcast's buffers, one about every
50 um and bit. Probe A placed with the 12 um strip and reached an overflow
of 0.098 with the slices at 85%. Run 21 compares the strips at global
route.

The broadcast. It leaves ``lca_input`` at the north end of the centre column
as 23 bits (``bc_adv``, ``bc_channel``, 16 bits of ``bc_sample``,
``bc_shot_start``, ``bc_in_gate``, ``bc_gate_first``, ``bc_gate_last``),
east and west. At the edge between two pairs the band also carries the 64
tap bits from slice 2j+1 to 2j+2, the 64 bits of the result chain, the 11
bits of the update bus, and the scan, reset and mode nets, about 175 nets.
The narrowest point is the 2 um keep-out between two pairs' back halos,
where the banks block M1 to M4 up to 42 um and the band is 28.2 um high:

=====  =================  ============  ===============  ================
layer  pitch, um          tracks in     less supply and  left
                          28.2 um       25% adjustment
=====  =================  ============  ===============  ================
M2     0.27 / 7 a row     731           rails, pin       none counted for
                                        access           long wires
M4     0.048              587           no straps        440
M6     0.064              440           0.288 um pairs   280
                                        every 5.4 um
=====  =================  ============  ===============  ================

720 tracks against about 175 nets, 24%, before M6 over the banks, where the
banks block nothing above M4. Release 2.1's band had 1.46 times the tracks
for the same nets. On M4 the via stacks from the rails to the M5 straps take
about one track in five more, and M6 over the banks adds about 1.5 times the
band's M6 tracks, so the broadcast is not limited by tracks but by the
density of the cells beside it.

Pins. The same ports on the same edges in the same order. The 55 north pins
keep their shapes and x positions and move down with the north edge, and the
143 south pins keep theirs. The 41 west pins and ``ring_out`` on the east
keep their order from south to north. Release 2.1 spreads them from 44.17 to
83.05 um; release 3.0 maps each height linearly from 44.08 to 83.24 um
into 44.08 to 70.28 um (a factor 0.669), on the nearest M4 track and at least two tracks (96 nm) above
the pin below it, then caps them from the top down at the span's end. The
closest pins stand 96 nm apart, centre to centre, as the nine ``scan_in``
pins at the south end already did in release 2.1. The straps that end on
the side edges are on M6, and the rails on M1 and M2, none on the pins'
M4, so the side pins need no strap keep-outs; they keep 1 um clear of the
banks' top halo and of the north edge, as before. The north and south pins
keep release 2.1's places, which keep clear of each M5 strap pair's end.
``flow/compact_outline.tcl`` writes the pins from release 2.1's final
layout.

Supply grid. The grid keeps its layers and pitches (M5 pairs at 2.7 um, M6
at 5.4, M7 at 10.8, the M8/M9 mesh at 10.8 um, the banks' M5 straps at 4.32
um) and pdngen fills the lower core with them, with the M6 and M8 offsets
counted from the south edge as before; the M9 straps and their 39 pins a net
run north and south and keep their count. Release 2.1 dropped 0.57% (VDD)
and 0.67% (VSS) in the own static drop run and 0.49% in sign-off (run 16).
The vertical straps (M5, M7, M9) keep their count and pitch and each carries
the current of the same width of die over a shorter length, so the drop
should stay at release 2.1's figure or fall a little, well under 2%. The
banks' feeds are their M4 stripes, picked up by the M5 straps over each bank
and M6 above, unchanged, at 2.5 mW a bank.

Clock tree. The tree script is release 2.1's: the trunk from the ``clk`` pin,
now at 49.26 um, to the root in the middle of the centre column, the 534
register gates as sinks sized by their loads, the banks' gates taken off and
hung three levels above the leaves by their branches, and the ring tree
balanced against the core tree at the crossings. The column and the bank
row are where they were, so the banks' branches keep their lengths, and the
slices' sinks lie within 28 um of the bank tops in place of 41 um, so the
tree's spread in latency should shrink a little.

``out_ready``. Release 2.1's worst setup path at SS (+6.4 ps) runs from the
``out_ready`` pin into ``u_ofifo.stage_space``. Its input delay counts from
the port's reference register, whose clock arrives at 360 ps, while
``stage_space`` is clocked at 297 ps, and a hold buffer of 30 ps sits on the
path, put there for the minimum input delay of 0 counted from the same
reference. The pin and the output buffer keep their places at the south end
of the centre column, but the column is denser (see above), so neither the
wire nor the tree's spread can be taken as before. If it misses, the fixes
go into the build's settings, not an ECO: the hold buffer goes only where
hold keeps its margin without it at SS and at FF in both modes, and the
register's leaf gets a later clock where its own output paths keep the time.

Far slices. The broadcast runs about 180 um east to slice 14 and about
200 um west to slice 0, unchanged, and the drop from the north strip to the
deepest gate enable in a channel gets 13 um shorter. Against that, the
repeaters must fit the 15-row strip and the slices are denser. Release
2.1's worst per-slice rows at SS were +199.6 ps on the enable, +158.3 ps on
the broadcast sample and +161.2 ps on a slice's gate enable (run 16), so
about 150 ps can be lost before the report goes negative. The report runs
on every build's sign-off extraction.

Spare cells. Each group holds the kinds that the design uses most and a
fix needs: 2 scan flops (SDFHx1, the design's flop), 2 INVx2, 1 BUFx2, 2
NAND2x1, 2 NOR2x1, 1 AND2x2, 1 OR2x2, 1 XOR2x2, 1 AO21x1, 1 OAI22x1, all
RVT, and one TIELOx1: 15 cells, 1.9 um2. A fix that needs a constant 1 takes
a spare inverter off the tie.

=====================  ======  ==================================================
groups                 count   place
=====================  ======  ==================================================
``slice0`` to          15      each slice's column, at the centre of its
``slice14``                    registers
``channel0`` to        8       each pair's channel, at the centre of its slices'
``channel7``                   registers below the banks' top: the bank update
                               and the sums
``input``              1       centre column, by the input stage
``seq``                1       centre column, by the sequencer
``ofifo``              1       south end of the centre column, by the output
                               buffer and the collector
``ring``               1       by the ring's registers
=====================  ======  ==================================================

27 groups, 405 cells: 0.7% of about 57,900 cells (the limits file's cell
figure is a ceiling of 164,000, twice the 82,000 once planned), 51 um2
(0.5% of the standard cell area, 0.17% of the die), and 54 flops, which with
release 2.1's 15,772 scan flops, 4 reset flops and the lockup latch stay
below the 16,000 of the layout check. Their leakage is read from sign-off's
power report. The layout check holds every register within 50 um
(Manhattan) of a group's tie cell. Probe A, with slice groups only, had the
worst register at 42.1 um; with the 15-row strip the sums in the channels
lay 54 um from their slice's group, which is why each channel has a group
of its own.

How they are held. ``flow/spares.tcl`` runs in the placement script after
global placement, after the chains are stitched and after the regions are
removed, so no spare flop joins a chain, no clock net reaches one, and no
fence pushes a group out of its column. It finds each group's registers by
their instance names (and, for the channels, by their height), puts the
group's cells at their centre, and lets legalization put them in the free
sites nearest it. The tie cell drives every input of its group (clock, data,
scan enable and scan input of the flops too) on a net ``spare_GROUP_lo`` of
its own, and every output stays open. The cells, the tie cell and the net
are marked don't-touch, so repair neither removes, resizes nor buffers them.
Their names, ``spare_GROUP_KIND_N`` and ``spare_GROUP_tie``, are how the
layout check, the integration notes and a later fix find them.

A metal-only fix takes a group's cells by name. On the routed database it
clears the don't-touch mark of the cells it uses (a mark of the layout
database only), cuts their inputs from the tie net, connects them to the
fix's nets, destroys the wires of the nets it changed, and routes those
again incrementally, with every cell left in its place; then the GDS is
streamed again. A fix that needs a flop and two gates in the far slice
takes slice 14's group (or ``channel7`` for the bank update): one SDFHx1,
whose clock comes from the leaf net of the nearest free register of the
slice (the ``s0_*`` capture registers are never gated), and two of its
gates. The flop's SE and SI stay on the tie, so it is a non-scan flop that
loads D in shift too. The new clock load and the new paths are then judged
by the usual checks: the clock-pin slew, setup and hold at SS and FF in both
modes, and equivalence against the changed RTL.

Verification. The locked bench of release 1.1 at 625 ps; the final netlist
proved equal to release 2.1's RTL (the same RTL, so the function checks of
release 2.1 stand, and the spare cells, whose outputs drive nothing, match
no RTL register); the chain trace, which gives each chain's length (at most
1,000) and fails where a spare flop is in a chain, and the scan shift through
all 16 chains; the unknown-state run; the layout check with the outline, the
pin places against release 2.1's, the pin order, the slice columns and the
spare cells, seen to fail on a copy without one group; sign-off's timing of
both modes at SS and FF and its power on the bench's workload at TT; the
per-slice report at SS over the enable, the sample and every gate enable pin
they reach; the SLVT share; the own static drop; the clock-pin slew.

Where it lives. ``flow/compact.tcl`` holds the settings that differ from
release 2.1's and the spare groups; ``flow/compact_outline.tcl`` derives the
outline and pins from release 2.1's final layout; ``make compact-final``
builds the layout in ``build/lca_compact`` from release 2.1's sources in
``build/lca_1600_lp/src``, and ``make compact-check`` runs the own checks.
``signoff/lca_compact.toml`` includes the locked limits and freezes the
ports and the pin order against release 2.1's final DEF.

Targets: ``SIGNOFF PASS lca_compact``, with ``die_area_um2`` at most 30,000
and ``power_mw`` at most 80; setup and hold met at SS and FF in both modes;
the per-slice rows non-negative at 625 ps; SLVT at most 28%; 16 whole chains
of at most 1,000 flops; the static drop under 2% a rail; clock-pin slew
within 60 ps; ``bench_msps`` at least 1,488; ``LAGS`` 15 with its banks in
the south row.

After review and run 21. The review's rows C1 to C11 in the design review
and the builds of run 21 changed the plan in these places: the strip is
4.05 um (15 whole rows) in place of 4 um; the lowest 10 um of each channel
is held to 45% in global placement, after single gcells at the banks'
lowest pins ran one track over on every strip tried; each pair's channel
has a spare group of its own, after the sums in the channels lay 54 um from
their slice's group; the metal-only fix is written out, and ``make
compact-spare-trial`` makes one on a copy of the routed database; the
verification list names each target; and the region, pin, grid and track
arithmetic was corrected where the review found it wrong.

Release 3.1: symmetric clamp
----------------------------

Release 3.1 is release 3.0 with one functional change, made in the metal
and via layers alone with release 3.0's spare cells, after the chip has
taken release 3.0's base layers. After rounding, each of I and Q is
saturated to -127..127 in place of -128..127, so the code -128 never leaves
the input stage. A strong echo that clips on both sides then has no mean
offset, and the lag sums no longer integrate one into a line at zero
Doppler. Every other sample is corrected as before, and no other rule
changes.

The frozen RTL and scripts of release 3.0 stay as they are, and make still
rebuilds its database (final DEF md5 47505042). The RTL change is
``eco/symmetric_clamp.patch`` and the model and bench change
``eco/symmetric_clamp_bench.patch``, both applied by ``make metal-src`` to a
copy of release 3.0's sources. The change itself is a scripted stage on
release 3.0's routed database, ``make compact-metal``, with the settings in
``flow/symmetric_clamp.tcl``. Its limits are release 3.0's,
``signoff/lca_compact.limits.toml``.

The figures of release 3.0 below come from a timing query with the flow's
own extraction on release 3.0's final database as rebuilt in run 24, at
625 ps; sign-off's extraction decides.

Logic. Let ``z`` be the 9-bit value register of the stage before the
broadcast sample (``u_input.z4_i`` and ``z4_q``), which holds the shifted
value clipped to -256..255, ``r`` the rounding bit and ``a0`` to ``a8`` the
registers' inverted outputs (the scan flop has only QN). The broadcast
sample is ``sat(z + r)``, and release 3.1 differs from
release 3.0 only where release 3.0 gives ``0x80``, that is for
``z + r <= -128``, where bit 0 must be 1. Bit 0 may be forced to 1 wherever
it is 1 already, which holds for ``z = -128`` with ``r = 1`` (the sample is
``-127``). So the condition needs neither ``r`` nor the adder:

.. code-block:: none

   clamp = (z <= -128) = ~a8 & (a7 | a0 & a1 & a2 & a3 & a4 & a5 & a6)
   nc    = ~clamp = a8 | ~(a7 | a0 & ... & a6)
   g     = a0 & nc

It is formed in parallel with the adder, from the registers of the stage
before, so the new gates stay off the adder's path. Leaving out ``r`` also
keeps the most critical register of the stage (``z4_round_i``, +69.1 ps
through bit 1) free of new load.

The straightforward form, an OR at bit 0's D pin, leaves too little to rely
on an estimate. The nearest spare group lies 26 um from ``bc_sample[0]``. A
detour of about 60 um through an OR2 would cost the inverter that drives D
about 35 ps and the OR2 about 60 ps, against 100.2 ps of slack. The fix therefore enters
the gate ahead of that inverter. In release 3.0's netlist bit 0 of each
lane is ``~X``, with ``X`` an AO332 (``_13164_`` for I, ``_13182_`` for Q):

.. code-block:: none

   X = s & t1 & t1  |  s & a0 & ar  |  s & u       (pins A1 A2 A3, B1 B2 B3, C1 C2)
   t1 = z0 & r,  s = ~(positive saturation),  u = z8 & ~z7 & (r, z0 to z6) (negative saturation)

Three pins move: A3 from ``t1`` to ``nc``, B2 from ``a0`` to ``g`` and C1
from ``s`` to ``nc``. Then

.. code-block:: none

   X' = s & t1 & nc  |  s & g & ar  |  nc & u  =  nc & X      (u implies clamp, so nc & u = 0)

and bit 0 becomes ``~X | clamp``, which is release 3.1's bit 0. Only
``u``'s factor ``z8 & ~z7`` matters here, since it alone makes ``u`` imply the
clamp. The critical input ``s`` (A1, B1 at +100.2 ps) keeps its pins and
loses one load, as ``t1`` does. The ECO script checks this form by query
before it changes anything: the D pin's driver is an inverter, its input
comes from an AO332 whose A1, B1 and C1 share a net, whose A2 and A3 share
a net, whose B2 is ``a0`` and B3 the rounding register's output, and whose
C2 comes from an AND with ``a7`` and an inverter on ``a8``.

Spare cells. Lane I takes slice 8's group, 20 to 26 um from the lane's
registers and its AO332. Lane Q takes slice 9's group, 37 to 43 um away,
with slice 8's buffer and XOR2 (its B input on the tie) as repeaters for
``a0`` and ``a1``, its two most critical sources. A pin marked ``low``
stays on its group's tie-low net.

==========================  ==============================  ==========
spare cell                  pins                            lane
==========================  ==============================  ==========
``spare_slice8_NAND2x1_0``  A=a0 B=a1 Y=n1                  I
``spare_slice8_NAND2x1_1``  A=a2 B=a3 Y=n2                  I
``spare_slice8_OAI22x1_0``  A1=a4 A2=low B1=a5 B2=low Y=n3  I
``spare_slice8_INVx2_0``    A=a6 Y=z6                       I
``spare_slice8_NOR2x1_0``   A=n1 B=n2 Y=y1                  I
``spare_slice8_NOR2x1_1``   A=n3 B=z6 Y=y2                  I
``spare_slice8_AO21x1_0``   A1=y1 A2=y2 B=a7 Y=w            I
``spare_slice8_INVx2_1``    A=w Y=nw                        I
``spare_slice8_OR2x2_0``    A=a8 B=nw Y=nc                  I
``spare_slice8_AND2x2_0``   A=a0 B=nc Y=g                   I
``spare_slice8_BUFx2_0``    A=a0 Y=r0                       Q
``spare_slice8_XOR2x2_0``   A=a1 B=low Y=r1                 Q
``spare_slice9_NAND2x1_0``  A=r0 B=r1 Y=n1                  Q
``spare_slice9_NAND2x1_1``  A=a2 B=a3 Y=n2                  Q
``spare_slice9_OAI22x1_0``  A1=a4 A2=low B1=a5 B2=low Y=n3  Q
``spare_slice9_INVx2_0``    A=a6 Y=z6                       Q
``spare_slice9_NOR2x1_0``   A=n1 B=n2 Y=y1                  Q
``spare_slice9_NOR2x1_1``   A=n3 B=z6 Y=y2                  Q
``spare_slice9_AO21x1_0``   A1=y1 A2=y2 B=a7 Y=w            Q
``spare_slice9_INVx2_1``    A=w Y=nw                        Q
``spare_slice9_OR2x2_0``    A=a8 B=nw Y=nc                  Q
``spare_slice9_AND2x2_0``   A=r0 B=nc Y=g                   Q
==========================  ==============================  ==========

22 cells in two groups. No spare flop is used, so no clock net changes.
Nets changed: the 18 inverted outputs of the two value registers, ``s`` and
``t1`` of each lane, and the tie nets of slices 8 and 9 (24 in all), and 22
new nets. Every other net must keep its wires.

Timing. Estimates at SS with the spares' Liberty delays (RVT) and
0.18 fF/um of wire, the figure of release 3.0's routed nets there:

============================  ===========  ============  ==============================
path                          release 3.0  planned 3.1   why
============================  ===========  ============  ==============================
bit 0, I (``s`` to D)         +100.2 ps    about +100    unchanged; ``s`` loses a load
bit 0 of Q (``s`` to D)       +125.2 ps    about +125    unchanged, but ``nc`` of Q binds
``nc`` to A3 and C1, I        new          about +155    6 gates, 26 um back
``g`` to B2, I                new          about +135    ``nc`` and an AND2
``nc``, ``g``, Q              new          about +130    40 um runs and a repeater
through ``a1`` of I           +87.7 ps     about +58     20 um branch, 5 fF on an SDFHx1
through ``a0`` of I           +97.4 ps     about +65     two loads on one branch
through ``a0``, ``a1`` of Q   +93.3 ps     about +63     repeated at 20 um
through ``a2`` to ``a8``      +133.7 ps    above +80     branches of 20 to 43 um
bit 1 (``z4_round_i``)        +69.1 ps     +69.1         no new load
============================  ===========  ============  ==============================

The stage's worst path moves from bit 1 (+69.1 ps) to those through ``a1``
of lane I, about +58 ps; the estimates leave out the resistance of the
40 um runs, and sign-off's extraction decides. The block's worst setup path
(``out_ready``, +6.2 ps here, +11.0 ps at sign-off) is not touched. In shift
the sample flops take SI, so the new D logic is not captured there; what
shift does see is the rerouted ``a`` nets, some of which also carry a chain
to an SI pin. Hold at FF: the shortest new paths pass one spare gate
(``a8`` through the OR2 to A3 and C1, ``a0`` through the AND2 to B2), each an
existing start with at least 25 um of wire and a gate more, against release
3.0's +35.8 to +60.9 ps at the sample's D pins, so they cannot bind; ``s`` and
``t1`` with one load fewer gain well under 1 ps, and the loaded sources only
get slower.

Layers. The stage destroys the whole wire of each changed net and routes it
again, so no stub of an old wire stays. The removed wires use M1 (the
router's pin access) to M4, and M5 on one of them (``a7`` of I). Those
layers change in any case, so the new wires may use M2 to M5 and the vias
V1 to V4, with pin access on M1, and nothing above M5. M6 to M9, V5 to V9 and every base layer (wells,
implants, active, gate, V0) keep release 3.0's masks.

Spare inventory after the fix: slice 8 keeps its two SDFHx1 and its tie;
slice 9 keeps two SDFHx1, a BUFx2, an XOR2x2 and its tie; the other 25
groups are untouched. 383 of the 405 spare cells stay, 27 ties among them.

Sign-off configuration. ``signoff/lca_compact_eco.toml``, named
``lca_compact-eco``, includes ``signoff/lca_compact.limits.toml`` and
``signoff/lca_common.toml``, reads the patched copy through
``eco/compact_design.json`` and the patched RTL's synthesis as
``files.synth``, and freezes the layout against release 3.0's:

==========  ============================================================
key         value
==========  ============================================================
start       ``build/lca_compact/final.def``
keep        ports, pins, pin_order, outline, base_layers, clock_tree
layers      M1, V1, M2, V2, M3, V3, M4, V4, M5
goals       cells_added, cells_removed, cells_moved, cells_resized: 0
==========  ============================================================

Verification. The bench with the second patch, whose saturate run reads
``tests/cases/symmetric_clamp.txt`` too and must fail on release 3.0's RTL;
the mutant draw on the patched RTL; a proof that release 3.1's input stage
equals release 3.0's at every register and output, with each sample lane
``(lane == -128) ? -127 : lane`` (``make metal-rtl-equiv``, seen to fail on
a copy that clamps below -128 only, which misses both ``z = -128, r = 0``
and ``z = -129, r = 1``); the final netlist proved equal to the patched
RTL; the ECO stage's own figures (router and antenna violations on the
whole block, wiring faults by metal alone, slack at SS and hold at FF in
both modes, the nets rerouted against the 24 planned, cells moved); a layer-by-layer comparison of the two GDS files;
and on the final layout the layout check with the spares of the fix named
(seen to fail where a pin of the fix stays on its tie and where a pin meant
to stay tied is cut off), the per-slice
report, the SLVT share, the chain trace and the shift of all 16 chains at
release 3.0's lengths, the unknown-state run on the final netlist, the
static drop and the clock-pin slew.

Targets: ``SIGNOFF PASS lca_compact-eco`` with the goals above and every
limit of release 3.0; setup and hold met at SS and FF in both modes; 0
router violations; no net rerouted beyond the 24 planned and the 22 new.

After review. The review's rows D1 to D16 in the design review changed the
plan in these places: the layout check holds the fix's spares both ways;
the ECO stage counts router, antenna and wiring faults on the whole block;
the integration notes tell the chip to regenerate its test patterns; the
hold, shift and slack reasoning and the ``g`` row were corrected; the clip
of ``z`` and the form of ``u`` are written out and checked by query; the
route mode is stated; and the proof's statement names the new lanes. The
first ECO runs then showed that the router promotes the new nets to M6 and
M7 by slack and may move an untouched net to make way; the stage now holds
the fix's nets to M2 to M5, routes them first without timing, and lets no
net with wire in the fix's box give way (run 24).

Release 3.2: outputs at clock edges
-----------------------------------

Release 3.2 is release 3.1 with ``out_valid`` and ``ring_out`` changing only
at clock edges, also when a reset asserts. Up to release 3.1 each was forced
low by a reset synchronizer's output, which the reset port clears
asynchronously, so ``out_valid`` fell as soon as ``rst_n`` fell and
``ring_out`` as soon as ``ring_rst_n`` fell, between edges. An estimator
that takes ``out_valid`` into two flops (its accept and its count of stalled
cycles) could then see a fall inside their setup window and resolve them
differently, and the ring host could sample half a bit. Nothing else
changes.

The change is again made in the metal and via layers alone, on release
3.1's routed database, with no spare cell. Release 3.1's RTL and scripts
stay as they are, and make still rebuilds its database (final DEF md5
f345c38a). ``eco/edge_outputs.patch`` and ``eco/edge_outputs_bench.patch``
apply to a copy of release 3.1's sources (``make edge-src``), and the stage
is ``make compact-edge`` (``flow/compact_edge.tcl``). Its limits are release
3.0's.

Logic:

- ``out_valid = head_valid & ~rst_stage``. ``rst_stage`` registers the
  synchronizer's output at every ``clk`` edge, so ``out_valid`` falls at the
  first edge after ``rst_n`` falls, or at the second when the fall comes too
  late for ``rst_stage`` to take it. The output stage's own valid bits clear
  two edges later, through ``rst_centre``, and ``out_valid`` stays low until
  then. At the release ``rst_stage`` falls one edge before ``rst_centre``,
  while the stage is still empty, so the first word after a reset is
  unchanged. The price is power-up: before the first ``clk`` edge neither
  term has met a reset, so ``out_valid`` is unknown there, and any term
  taken straight from ``rst_n`` would bring back the fall between edges
  (``doc/interface.rst``, Resets, states the limit).
- ``ring_out = ring_register[0]``. The ring reset clears the ring register at
  the first ``ring_clk`` edge after it asserts, so the register itself is
  the forcing term. After the release the register stays clear until the
  host shifts, as before, so no separate term is needed.

Netlist. In release 3.1 ``out_valid`` comes from a NOR2 (``_17181_``) through
the output buffer. Its A input is the core reset, taken through two inverters
(``rebuffer1375``, ``rebuffer3666``) from the net that ``rst_stage``
samples, its B input ``~head_valid``. The inverter nearest the gate moves its
input onto ``rst_stage``'s QN, so the gate sees ``rst_stage``. ``ring_out``
comes from an AND2 (``_16783_``) of ``ring_register[0]`` and the ring reset,
through three repeaters. Its reset input moves onto the net of its data
input. The stage finds both cells by query from the ports and checks this
form before it changes anything. The moved inverter's output must reach the
gate alone. The new source is chosen by the parity of the inverters behind
it, and the ring gate must be a two-input AND, OR, NAND or NOR with bit 0 on
exactly one input. Both old source nets keep other loads, so no cell is left
without a load.

Routing. The four changed nets (the two old sources, ``rst_stage``'s QN and
bit 0's net) lose their wires and are routed again first, without timing,
on M2 to M5, and every net with wire near their cells goes first too. The
old route of the core reset to ``rebuffer3666`` ran 45 um east and had a hop
on M6 with two V5 vias, which goes with it, so M1 to M6 and V1 to V5 change
and every layer from V6 up stays. Reusing that wire for the new net would
keep M6, but it needs the router to join a kept wire to a new one, which the
stage does not do.

Timing. The new path runs from ``rst_stage`` (x 140 um) through 48 um of new
wire to the moved inverter and on along the old route to the NOR2 by the
south pins. With the flow's extraction ``out_valid`` reads +17.2 ps at SS
(+50.8 ps in release 3.1, through ``head_valid``), and the block's worst
path is unchanged. ``ring_out`` loses its path from the ring reset. Hold
does not change at a port that gains a register start, and ``rst_stage``'s
other loads only get slower.

Sign-off configuration. ``signoff/lca_compact_edge.toml``, named
``lca_compact-edge``, reads the patched copy through ``eco/edge_design.json``
and freezes the layout against release 3.1's:

==========  ============================================================
key         value
==========  ============================================================
start       ``build/lca_compact_eco/final.def``
keep        ports, pins, pin_order, outline, base_layers, clock_tree
layers      V6, M7, V7, M8, V8, M9, V9
goals       cells_added, cells_removed, cells_moved, cells_resized: 0
==========  ============================================================

Verification. The bench with the second patch fails on release 3.1's RTL in
its four reset runs and passes all twelve on release 3.2's. The final netlist
is proved equal to the patched RTL. The ECO stage reports its own figures, a
layer-by-layer comparison of the two GDS files is made, and the own checks of
release 3.1 are run on the final layout.
