Adour-LCA interface
===================

Adour-LCA takes interleaved complex samples of four lidar channels, removes
the outgoing-pulse phase of each shot, forms the products of each sample with
the conjugates of the previous ``LAGS - 1`` samples of its channel, sums them
over range gates and shots in one SRAM bank per lag, and sends the sums of the
last shot of an integration to the spectral estimator. This note gives what is
seen at the ports and in the ring registers, fully enough to verify the block
from. ``LAGS`` is 15, chosen from the first synthesis (see ``runs/``), and
``P = ceil(LAGS / 2)`` is the number of lag pairs.

All numbers are two's complement. ``round`` is rounding to nearest with ties
to even, and ``sat(v, n)`` clamps ``v`` to the signed ``n``-bit range.
``clamp(v)`` clamps ``v`` to -127..127.

Ports
-----

.. list-table::
   :header-rows: 1
   :widths: 18 6 6 10 60

   * - port
     - dir
     - bits
     - clock
     - meaning
   * - ``clk``
     - in
     - 1
     -
     - core clock, 1.5 GHz (667 ps); from release 2.0 up to 1.6 GHz (625 ps)
   * - ``rst_n``
     - in
     - 1
     - async
     - core reset, active low
   * - ``in_valid``
     - in
     - 1
     - ``clk``
     - a sample is presented
   * - ``in_channel``
     - in
     - 2
     - ``clk``
     - channel of the sample
   * - ``in_shot_start``
     - in
     - 1
     - ``clk``
     - the sample is the first of a shot of its channel
   * - ``in_i``, ``in_q``
     - in
     - 12 each
     - ``clk``
     - sample, signed
   * - ``ph_valid``
     - in
     - 1
     - ``clk``
     - an outgoing-pulse phasor is presented
   * - ``ph_channel``
     - in
     - 2
     - ``clk``
     - channel of the phasor
   * - ``ph_i``, ``ph_q``
     - in
     - 12 each
     - ``clk``
     - phasor, signed
   * - ``out_valid``
     - out
     - 1
     - ``clk``
     - an output word is presented
   * - ``out_ready``
     - in
     - 1
     - ``clk``
     - the estimator takes the word
   * - ``out_data``
     - out
     - 128
     - ``clk``
     - two lag sums, see Output word
   * - ``out_channel``
     - out
     - 2
     - ``clk``
     - channel of the sums
   * - ``out_gate``
     - out
     - 6
     - ``clk``
     - gate of the sums
   * - ``out_lag``
     - out
     - 5
     - ``clk``
     - lag of the low half, always even
   * - ``ring_clk``
     - in
     - 1
     -
     - ring clock, 100 MHz, asynchronous to ``clk``
   * - ``ring_rst_n``
     - in
     - 1
     - async
     - ring reset, active low
   * - ``ring_in``
     - in
     - 1
     - ``ring_clk``
     - serial data into the ring register
   * - ``ring_en``
     - in
     - 1
     - ``ring_clk``
     - shift the ring register one place
   * - ``ring_upd``
     - in
     - 1
     - ``ring_clk``
     - update: push the config field, load the status field
   * - ``ring_out``
     - out
     - 1
     - ``ring_clk``
     - serial data out of the ring register
   * - ``scan_en``
     - in
     - 1
     -
     - scan shift enable, 0 in function; from release 2.1 it also opens every register clock gate
   * - ``test_mode``
     - in
     - 1
     -
     - opens the banks' clock gates and bypasses reset synchronizers, 0 in function
   * - ``scan_in``
     - in
     - 16
     - ``clk``
     - scan chain inputs
   * - ``scan_out``
     - out
     - 16
     - ``clk``
     - scan chain outputs, tied low in the RTL

Every port is sampled or driven on the rising edge of its clock, and an
output changes only at a rising edge of its clock, also when a reset asserts
(from release 3.2; see Resets). The block puts no combinational path between
an input and an output.

Sample path
-----------

A sample is taken on every rising ``clk`` edge with ``in_valid`` high. There
is no back pressure: the block takes one sample in every cycle, indefinitely.

Phasor correction. Each channel ``c`` holds a pending phasor and an active
phasor. A cycle with ``ph_valid`` high writes the pending phasor of
``ph_channel``. A sample with ``in_shot_start`` high copies the pending phasor
of its channel to the active one, and the sample itself already uses the new
active phasor. A phasor written in the same cycle as a shot start of its
channel is the one that the shot uses. A reset sets every pending and active
phasor to ``(2047, 0)``.

With the sample ``x`` and the active phasor ``p`` of its channel:

.. code-block:: none

   yi = xi * pi + xq * pq                        (25 bits, exact)
   yq = xq * pi - xi * pq
   zi = clamp(round(yi / 2**shift))              from release 3.1
   zq = clamp(round(yq / 2**shift))

``shift`` is the ring setting (0 to 24). Rounding applies when ``shift`` is at
least 1, with ties to even on the integer result. From release 3.1 the clamp
is symmetric, so the code -128 never reaches the lag products: a rounded
value below -127 gives -127, a rounded -128 from a tie to even included. Up
to release 3.0 it was ``sat(round(yi / 2**shift), 8)``, which gives -128 for
every rounded value below -127.

Lag products. For each channel, samples are numbered from the channel's last
shot start (index 0). Lag ``k`` of sample ``n`` is

.. code-block:: none

   ri = zi[n] * zi[n-k] + zq[n] * zq[n-k]        (17 bits, exact)
   rq = zq[n] * zi[n-k] - zi[n] * zq[n-k]

where ``z[n-k]`` is taken as 0 when ``n - k`` is negative, that is, before the
shot start. Lag 0 is the sample power, with ``rq = 0``. Products of every
valid sample of an enabled channel are formed, whether or not the sample lies
in a gate, so the first samples of a gate use taps from before the gate.

Gates and shots
---------------

The sequencer settings (see Ring register map) are the gate offset ``O``, the
gate length ``L`` (32 to 128), the gate count ``G`` (1 to 64), the shot count
``S`` (1 to 4,096) and ``shift``.

- A sample of index ``n`` lies in gate ``g = (n - O) / L`` when
  ``O <= n < O + G * L``. Other samples of the shot are in no gate.
- A gate ends with its last sample, index ``O + (g + 1) * L - 1``. Its sum is
  the sum over the gate's samples of the lag products, exact in 24 bits for
  each of I and Q.
- Shots are counted per channel. After the sequencer is enabled, the first
  shot start of a channel begins shot 0 of an integration. Each later shot
  start begins the next shot. The shot start after shot ``S - 1`` begins shot
  0 of a new integration.
- Samples of a channel that has had no shot start since it was enabled or
  cleared are in no gate.

Bank update. At each gate end, bank ``k`` updates its entry
``{channel, gate}`` (address ``channel * 64 + gate``) with the gate sum of lag
``k``:

.. code-block:: none

   entry.i = sat(old.i + sum.i, 32)              old = 0 if the entry is unwritten
   entry.q = sat(old.q + sum.q, 32)

An entry is unwritten when no gate end of its channel and gate has occurred
since the channel's integration began. Stored values from an earlier
integration, or from power-up, are never used. A clamp on I or Q sets the
saturation flag of lag ``k``.

In shot ``S - 1`` (the last shot), each gate end sends the updated entries of
all lags to the output, and the entry is left at zero. With ``S = 1``, every
shot is both the first and the last.

Shot cut short. A shot start of a channel that arrives before the channel's
last gate has ended (``n < O + G * L - 1`` for the last sample taken) cuts the
running shot short. The partial sum of an unfinished gate is discarded, gates
that were not reached are not updated, and the cut-short flag is set. The
shot still counts. If it was the last shot, only the gates that ended send
output.

Output word
-----------

Each gate end of a last shot sends ``ceil(LAGS / 2)`` words, one for each lag
pair ``{2j, 2j + 1}``:

.. list-table::
   :header-rows: 1

   * - field
     - bits
     - content
   * - ``out_data[31:0]``
     - 32
     - entry I of lag ``2j``
   * - ``out_data[63:32]``
     - 32
     - entry Q of lag ``2j``
   * - ``out_data[95:64]``
     - 32
     - entry I of lag ``2j + 1``, 0 if ``2j + 1 >= LAGS``
   * - ``out_data[127:96]``
     - 32
     - entry Q of lag ``2j + 1``, 0 if ``2j + 1 >= LAGS``
   * - ``out_channel``
     - 2
     - channel
   * - ``out_gate``
     - 6
     - gate
   * - ``out_lag``
     - 5
     - ``2j``

A word moves when ``out_valid`` and ``out_ready`` are both high at a rising
edge. ``out_valid`` never falls and the word never changes while ``out_valid``
is high and ``out_ready`` is low. ``out_ready`` may change in any cycle and is
used in the cycle that it is presented.

Words of one gate end leave before any word of a later gate end, and gate ends
leave in the order in which they occurred. The words of one gate end come in a
fixed order, pairs nearest the centre first, west half then east half, so 3,
2, 1, 0, 4, 5, 6, 7 at ``LAGS = 15``, where pair 7 holds lag 14 alone.

Output path. The bank update never waits for the output. Every gate end, of a
last shot or not, makes one update, and the updates run in order of gate end.
Gate end ``i`` is given the ``clk`` edge ``t[i]``, the latest of

.. code-block:: none

   e[i] + 16                     e[i] is the edge that takes the gate's last sample
   t[i-1] + 4                    the previous gate end
   t[j] + max(P, 4)              the previous gate end of a last shot, j < i

A gate end of a last shot moves its ``P`` words into the output buffer, one at
each edge from ``t[i]`` to ``t[i] + P - 1``. Other gate ends move no words.

The buffer holds 8 words and is followed by a stage of 2. At each rising edge,
with the counts as they stood before the edge:

- the stage presents its older word whenever it holds one, with ``out_valid``
  high, and that word leaves at an edge with ``out_ready`` high;
- the buffer's oldest word moves to the stage if the buffer holds a word and
  the stage holds at most one;
- a word that enters while the buffer holds 8 words is dropped and sets
  ``overflow``, even at an edge that moves a word to the stage. Its bank entry
  is cleared all the same.

Drain limit. The estimator must keep ``out_ready`` high in every cycle of an
unbroken run of cycles with ``out_valid`` high, except at most 6 of them.
Cycles with ``out_valid`` low do not count, and ``out_ready`` is free in them.
Within the limit no word is dropped, whatever the gate ends. Beyond it, words
are dropped as the rules above give. When a word enters in every cycle from
the start of a run, as when four channels end gates of a last shot in
consecutive cycles, each low cycle after the sixth drops the word that enters
two cycles later.

Ring register map
-----------------

The ring register has ``W = 48 + LAGS`` bits (63 at ``LAGS = 15``) in
release 1.0. Release 1.1 adds the drop record above them, so that
``W = 72 + LAGS`` (87 at ``LAGS = 15``) and every bit of release 1.0 keeps its
position. On each rising ``ring_clk`` edge:

.. list-table::
   :header-rows: 1

   * - ``ring_upd``
     - ``ring_en``
     - action
   * - 1
     - any
     - update (below); no shift
   * - 0
     - 1
     - ``reg <= {ring_in, reg[W-1:1]}``
   * - 0
     - 0
     - hold

``ring_out`` is ``reg[0]``, so a host shifts ``W`` bits in, bit 0 first, and
reads the old contents in the same order.

.. list-table::
   :header-rows: 1

   * - bits
     - field
     - written by the host
     - read by the host
   * - 0
     - ``enable``
     - run the sequencer
     - last written
   * - 1
     - ``clear``
     - restart every integration
     - last written
   * - 13:2
     - ``offset``
     - gate offset ``O``, 0 to 4,095 samples
     - last written
   * - 20:14
     - ``length_m1``
     - ``L - 1``, 31 to 127
     - last written
   * - 26:21
     - ``count_m1``
     - ``G - 1``, 0 to 63
     - last written
   * - 38:27
     - ``shots_m1``
     - ``S - 1``, 0 to 4,095
     - last written
   * - 43:39
     - ``shift``
     - 0 to 24
     - last written
   * - ``44 + LAGS - 1``:44
     - ``sat``
     - clear mask
     - saturation flag of each lag
   * - ``44 + LAGS``
     - ``overflow``
     - clear mask
     - an output word was dropped
   * - ``45 + LAGS``
     - ``cut_short``
     - clear mask
     - a shot was cut short
   * - ``46 + LAGS``
     - ``config_error``
     - clear mask
     - the core rejected a config word
   * - ``47 + LAGS``
     - ``update_lost``
     - clear mask
     - the ring rejected an update (buffer full or crossing held)
   * - ``58 + LAGS``:``48 + LAGS``
     - ``drop_count`` (1.1)
     - ignored
     - output words dropped since ``overflow`` was last cleared, 0 to 2,047
   * - ``63 + LAGS``:``59 + LAGS``
     - ``drop_lag`` (1.1)
     - ignored
     - ``out_lag`` of the first word dropped, ``2j``
   * - ``69 + LAGS``:``64 + LAGS``
     - ``drop_gate`` (1.1)
     - ignored
     - ``out_gate`` of the first word dropped
   * - ``71 + LAGS``:``70 + LAGS``
     - ``drop_channel`` (1.1)
     - ignored
     - ``out_channel`` of the first word dropped

Update. A rising ``ring_clk`` edge with ``ring_upd`` high:

1. pushes bits ``46 + LAGS:0`` (config field and the clear mask of the core's
   flags) as one word into a
   four-word buffer toward the core, unless the buffer is full or the crossing
   is held (see Resets), in which case the word is dropped and
   ``update_lost`` is set;
2. loads the status field (bits ``W-1:44``) with the latest status copy from
   the core and the ring's own ``update_lost`` flag, as they stood before this
   update; bits 43:0 keep what the host wrote.

Status flags are sticky. A flag is cleared by a 1 in its mask bit of an
update, so a host clears only the flags that it has read. A flag whose event
occurs in the same cycle as its clear stays set. ``update_lost`` is cleared at
the update itself. The core's flags are cleared when the core takes the word,
within 4 ring periods. Outside a core reset, the status copy lags the
core's flags by at most 6 ring periods, so a snapshot taken soon after a clear can still show the
cleared flag. The core sets ``sat`` by ``t[i] + 16`` of its gate end (see
Output path), ``cut_short`` within 16 cycles of the edge that takes the shot
start, and ``config_error`` within 16 cycles of taking the word.

Drop record (release 1.1). The core keeps the tag (channel, gate and lag) of
the first output word dropped since ``overflow`` was last cleared, and the
number of words dropped since then. The record changes at the same edge as
the ``overflow`` flag and follows its rules:

- a dropped word counts one, at the edge at which it sets ``overflow``. With
  ``drop_count`` at 0, the word's tag is taken as the first and the count
  becomes 1. Otherwise the tag holds and the count rises by 1, up to 2,047,
  where it stays;
- the ``overflow`` bit of the clear mask clears the whole record when the
  core takes the word, at the same edge as the flag. A drop that sets
  ``overflow`` in that cycle stays, as the first word with a count of 1;
- ``drop_count`` is 0 exactly when ``overflow`` is clear, and the tag fields
  then read 0. A core reset clears the record.

The record crosses in the same status word as the flags, so every snapshot
shows the record and ``overflow`` of one core cycle. The bits at positions
``W - 1:48 + LAGS`` that the host writes are ignored; the buffer toward the
core still carries bits ``46 + LAGS:0``.

The record is exact for the core, but a host sees it through the crossing.
The core applies a clear within 4 ring periods of its update, and a snapshot
shows the core as it stood up to 6 ring periods before its update. Drops in
those windows may or may not be counted, and the first tag after a clear can
be any drop in the window of the clear. Each snapshot equals the record of one
core cycle in its window.

A host must shift exactly ``W`` bits between updates. A host that shifts 63
bits, the width of release 1.0, still reads every field of release 1.0 first
and in place, but leaves the top 24 bits of the old contents in bits 23:0, so
its next update pushes a config word whose bits 23:0 come from the old record
and whose bits ``46 + LAGS``:24 are its own bits 22 + LAGS to 0. A host of
release 1.0 must therefore not update a block of release 1.1. A host can
measure ``W`` without an update: it shifts in zeros for more than 87 bits,
then a single 1, and counts the shifts, that of the 1 included, until the 1
appears at ``ring_out``. The count is ``W``.

Config word. The core takes each word from the buffer in order and first
applies its clear mask. It then checks the settings: a ``length_m1`` below 31
or a ``shift`` above 24 rejects the whole word and sets ``config_error``.
A rejected word still applies its clear mask. A valid word acts as follows.

.. list-table::
   :header-rows: 1

   * - sequencer
     - word
     - outcome
   * - disabled
     - ``enable`` 0
     - settings loaded, stays disabled
   * - disabled
     - ``enable`` 1
     - settings loaded and enabled; every channel waits for its next shot
       start, which begins shot 0
   * - enabled
     - ``enable`` 0
     - disabled at once; settings loaded
   * - enabled
     - ``enable`` 1, same settings, ``clear`` 0
     - no effect
   * - enabled
     - ``enable`` 1, same settings, ``clear`` 1
     - every channel abandons its integration; its next shot start begins
       shot 0
   * - enabled
     - ``enable`` 1, other settings
     - rejected, ``config_error`` set; only its clear mask applies

So a host that polls status writes the running configuration back unchanged,
and settings change only through a disabled sequencer. Disabling or clearing
discards partial gate sums and the integrations in progress. Gate ends that
have already occurred complete their bank updates and output words.

Resets
------

``rst_n`` and ``ring_rst_n`` assert asynchronously and are released through
synchronizers. Each must be held low for at least 4 ``ring_clk`` periods
with both clocks running. Both may be asserted together in any order.

Core reset (``rst_n`` low):

- ``out_valid`` is low, ``out_ready`` and the sample and phasor ports are
  ignored. ``out_valid`` falls at a rising ``clk`` edge: the first after
  ``rst_n`` falls, or the second when ``rst_n`` falls too close before the
  first to be registered by it, in which case the output runs as before at
  the first. Between edges ``out_valid`` and the word keep their values, and
  at the edge at which ``out_valid`` falls the word presented moves if
  ``out_ready`` is high; no later word is delivered. Up to release 3.1,
  ``out_valid`` falls as soon as ``rst_n`` falls, between edges, and the word
  presented then does not move. From power-up, ``out_valid`` is unknown until
  the first rising ``clk`` edge with ``rst_n`` low, since both of its terms are
  registers that no reset has reached yet, and a word presented at that edge
  must not be taken. Up to release 3.1, ``out_valid`` is low from power-up
  while ``rst_n`` is low;
- the sequencer is disabled with all settings zero, every phasor is
  ``(2047, 0)``, the core's flags, the drop record (1.1), the output buffer
  and all bank update state are cleared, and every bank entry counts as
  unwritten;
- the crossing is held, so ring updates are rejected and set ``update_lost``;
- the ring register and ``update_lost`` are not reset;
- the status copy keeps the flags and drop record from before the reset until
  the crossing is released: a snapshot before ``r0 + 6`` may show them, and
  one from ``r0 + 6`` shows the core's own (``r0`` as defined below).

Ring reset (``ring_rst_n`` low):

- the ring register and ``update_lost`` are cleared and the ring ports are
  ignored. ``ring_out``, bit 0 of the ring register, falls at a rising
  ``ring_clk`` edge: the first after ``ring_rst_n`` falls, or the second when
  ``ring_rst_n`` falls too close before the first to be registered by it, in
  which case the first may still shift. Between edges ``ring_out`` keeps its
  value, so the host samples a whole bit at every edge. Up to release 3.1,
  ``ring_out`` falls as soon as ``ring_rst_n`` falls, between edges. From
  power-up, ``ring_out`` is unknown until the first rising ``ring_clk`` edge
  with ``ring_rst_n`` low, and a bit shifted out at that edge must not be
  used;
- the core keeps running and keeps its settings, flags, drop record (1.1)
  and integrations. The crossing is held, and the config buffer is emptied at
  both ends. The status copy reads zero until the first snapshot after the
  crossing is released, at most 10 ring periods after ``ring_rst_n`` rises.

Let ``e0`` be the first rising ``clk`` edge that samples ``rst_n`` high. A
sample or phasor presented at edge ``e0 + 4`` or later is taken, one at
``e0 + 1`` or earlier is ignored, and edges between are free. ``out_ready``
follows the same rule. The sequencer is disabled after a core reset, so
samples have no effect until a config word enables it.

Let ``r0`` be the first rising ``ring_clk`` edge that samples ``ring_rst_n``
high after a ring reset, or the first rising ``ring_clk`` edge after ``rst_n``
rises after a core reset. After a ring reset, ring ports at ``r0`` and
``r0 + 1`` are ignored; after a core reset, an update at ``r0`` or ``r0 + 1``
is rejected with ``update_lost``. A ring shift or update at ``r0 + 2`` or
later is taken. An update from ``r0 + 2`` until the crossing is released, 4
ring periods after the later of the two resets ends, is either accepted or
rejected with ``update_lost``; from ``r0 + 6`` it is accepted unless the
buffer is full.

A ring update sent in the 3 ring periods after ``rst_n`` falls can be
accepted by the ring and then erased by the core reset. A host must not update
the ring while it resets the core.

Requests that meet
------------------

.. list-table::
   :header-rows: 1

   * - case
     - outcome
   * - phasor write and shot start of its channel, same cycle
     - the shot uses the new phasor
   * - phasor write of another channel during a shot
     - takes effect at that channel's next shot start
   * - four channels end gates in consecutive cycles
     - all four updates complete, in order of gate end; the fourth starts
       within ``3 * max(P, 4) + 4`` cycles of the earliest start of the first
   * - last-shot update and a full output buffer
     - each word that finds the buffer full is dropped, ``overflow`` set;
       the entries are cleared
   * - last-shot update of one integration and the first shot start of the
       next, queued behind other updates
     - the update sends the full sum; whether an entry is written is decided
       in sample order, when the gate end occurs
   * - ring update during an integration, same settings
     - no effect on the integration
   * - ring update during an integration, other settings
     - rejected, ``config_error`` set
   * - ring update with the config buffer full
     - dropped, ``update_lost`` set
   * - status clear and the flag's event in the same cycle
     - the flag stays set
   * - clear of ``overflow`` and a drop in the same cycle (1.1)
     - the drop stays in the record as the first, with a count of 1
   * - drop with ``drop_count`` at 2,047 (1.1)
     - the record is unchanged
   * - core reset during a transfer on the output
     - ``out_valid`` falls at a ``clk`` edge, as Core reset gives; the word
       moves whole at that edge or not at all
   * - ring reset during shifting or an update
     - the ring register clears; a word already in the buffer may or may not
       reach the core, never in part
   * - core reset in the middle of an integration
     - the integration is lost; every entry counts as unwritten afterwards

Throughput
----------

At 93% valid on the 667 ps clock the block takes
``0.93 / 0.667 ns = 1,394`` MS/s, the 1.4 GS/s (4 x 350 MS/s) of the
requirements. Release 2.0, the 1.6 GHz grade, takes
``0.93 / 0.625 ns = 1,488`` MS/s with the same ports and cycles. The bench's
workload run prints ``FIGURE msps N`` from the
samples taken and the simulated time.
