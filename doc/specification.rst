Ironbridge-DBF specification
============================

Ironbridge-DBF downconverts and beamforms 32 antenna elements of a subarray
beamformer chip in a phased-array radar panel. Eight copies of one hardened
tile (``dbf_tile``) each serve four elements. The top (``dbf_top``) places the
tiles around a central spine and holds the ring stations, the deskew FIFO, the
egress register, the pulse-timing counters and an AHB-Lite register slave.
The port and register tables are in the interface description. This document
fixes the function, the number formats and the timing that the reference model
and the RTL both follow. It describes release 1.4, the top's next full-layer
version, whose RTL holds change request CR-2. The last section lists what
differs from release 1.3.

Clocks and resets
-----------------

.. list-table::
   :header-rows: 1

   * - Clock
     - Period
     - Use
   * - ``sample_clk``
     - 1.0 ns
     - sample path, ring, alignment memory, MAC, weight reads
   * - ``fabric_clk``
     - 2.5 ns
     - AHB-Lite slave, configuration ports, weight writes

The two clocks are asynchronous. There are no generated clocks. Low-rate
registers sit behind clock gates, with the gate's test enable on ``scan_en``.
Every register has a synchronous reset or none.

``sample_rst_n`` and ``fabric_rst_n`` are active low. At the top each raw reset
is synchronized once by a two-stage synchronizer on its own clock and reaches
every tile through the same number of pipeline registers, so all tiles leave
reset in the same cycle. The tile's reset ports are synchronous. A reset of one
domain leaves the other domain running, and the ports of the domain in reset
accept nothing. A fabric reset must last at least eight fabric cycles.

A sample reset of any length resets every register that has a reset, and sets
the top's settings as "Staged settings and apply" gives. The registers that
only pass words along have no sample reset: the feed register in front of tile
0, the hop stations, the pipelines that carry the sample words, the tick and
the apply to the tiles, and the status mirror's snapshot, its toggle and its
pending FIFO errors, which the mirror's handshake renews or clears. A sample
reset of two cycles or more still clears the ring, because the feed register
and each station then take a zero word from the block before them, which is in
reset. A sample reset that lasts a single cycle at the tiles leaves in the
ring the word that the feed register and each hop station hold as it acts.
Each of these words goes on in its usual cycles, passes the tiles after it
with nothing added, because their contribution banks are zero, and leaves the
egress. Every other word in the ring is lost. A single-cycle reset must not
act while the feed register or a station holds a frame start. A tick or an
apply that reaches the tiles after the last cycle of a sample reset, but at
most two cycles after its first cycle, is not stopped by it. The tiles then
count one tick more than the top, and the frame before their usual first live
frame may already get contributions.

The top's locked bit, frame and pulse counts and FIFO errors reach the fabric
domain through the status mirror. The sample side takes a snapshot and flips a
toggle, and the fabric side copies the snapshot when it sees the toggle change
and returns the toggle as the acknowledge. A sample reset leaves this handshake
running: a snapshot in flight is held until it is acknowledged, and the next
one takes the counters' reset values. While the fabric side sees the sample
domain in reset, it shows ``locked`` and both counts as 0. A fabric reset holds
the fabric side's toggle synchronizer and acknowledge clear until two fabric
cycles after it ends, the sample side clears its toggle and pending errors only
while it sees that hold, and the mirrored values stay as they are.

The fabric clock may stop, low, while no AHB transfer is in progress, and run
again later, while the sample domain runs on. An apply lands once, at one
tick. If the clock stops after the commit of an apply, the apply lands at the
tick at which it would have landed anyway, and its handshake ends and
``busy`` clears once the clock runs again.

Cycle numbering
---------------

Unless stated otherwise, a cycle number is a ``sample_clk`` cycle as seen at
the pins of the block in question. A signal "in cycle c" is the value sampled
by the rising edge that ends cycle c.

Frames and the frame tick
-------------------------

A frame is 32 cycles long in steady state. The top's pulse-timing counters
produce the frame tick and send it to every tile as a one-cycle pulse on
``sync_tick``, through equal pipelines, so that every tile sees the tick in the
same cycle. The tick interval is 32 cycles, or longer in the single frame in
which the tick phase moves. It is never shorter.

A ring frame is eight valid beam words, beams 0 to 7 in order, one every four
cycles. The word of beam 0 carries ``frame`` set and starts the frame. Only a
valid word with ``frame`` set and beam 0 starts a frame.

Bank markers ride in the frame bits of the same frame. In a frame that carries
a marker, the beam 1 word has ``frame`` set, and the ``frame`` bit of the beam 2
word gives the weight bank. Without a marker both bits are clear. A marker in
frame ``j`` selects the weight bank for the frames from ``j + 3`` on. The chain
head sends a marker in the first frame of every pulse.

Number formats
--------------

All values are two's complement. ``>>>`` is an arithmetic shift right, which
rounds toward minus infinity. Sums wrap unless saturation is stated.

.. list-table::
   :header-rows: 1

   * - Signal
     - Width
     - Scale
   * - IF sample ``x``
     - 12
     - element ``e`` at ``sample_data[12e+11:12e]``
   * - NCO phase
     - 32 unsigned
     - one turn is 2^32
   * - NCO cosine and sine
     - 16
     - full scale 32767
   * - mixer output
     - 16
     - ``(x * c) >>> 11``
   * - CIC integrators and combs
     - 25
     - wrap modulo 2^25, gain 512
   * - half-band input
     - 18
     - CIC output ``>>> 7``
   * - half-band coefficients
     - 18
     - unit gain is 2^17, centre tap exactly 2^16
   * - baseband I and Q
     - 16
     - half-band sum ``+ 2^18``, then ``>>> 19``, saturated to 16 bits
   * - weight I and Q
     - 16
     - unit gain is 2^15
   * - contribution I and Q
     - 24
     - sum of four complex products ``>>> 15``
   * - ring sum I and Q
     - 24
     - saturated to [-2^23, 2^23 - 1]

The ring sum and the alignment word pack I in the low half:
``ring_*_sum = {Q[23:0], I[23:0]}``, alignment word bits 32e+15:32e hold I and
bits 32e+31:32e+16 hold Q of element ``e``. A weight word is
``{Q[15:0], I[15:0]}``.

Downconversion
--------------

Each tile has one NCO, shared by its four elements. Its 32-bit accumulator
``P`` steps once for each valid sample word: the word uses ``P`` and then
``P`` becomes ``P + step``. An apply loads the step and loads ``P`` with the programmed
phase. The valid word in the cycle of the apply tick, or else the first valid
word after it, uses that phase, and the words after it step by the new step.

The cosine and sine come from a quarter-wave table ``S[a]`` of 256 entries,
``S[a] = round(32767 * sin(pi/2 * (a + 0.5) / 256))``. With ``q = P[31:30]``
and ``a = P[29:22]``, and ``a' = 255 - a``:

.. list-table::
   :header-rows: 1

   * - ``q``
     - cosine
     - sine
   * - 0
     - ``S[a']``
     - ``S[a]``
   * - 1
     - ``-S[a]``
     - ``S[a']``
   * - 2
     - ``-S[a']``
     - ``-S[a]``
   * - 3
     - ``S[a]``
     - ``-S[a']``

The mixer forms ``i = (x * cos) >>> 11`` and ``q = (x * (-sin)) >>> 11`` for each
element. The eight real channels are numbered ``2e`` (I) and ``2e + 1`` (Q).

Each channel has a third-order CIC decimator. After reset every integrator,
comb and delay register is zero. For each valid word the integrators update
together from their old values::

    i1 <= i1 + m
    i2 <= i2 + i1
    i3 <= i3 + i2

A decimation counter counts valid words modulo 8 and is cleared by the tick:
the counter value used for a word is 0 if ``sync_tick`` is set in that word's
cycle, else the running count. The word with count 7 completes a CIC output,
which is ``i3`` after that word's update. The combs take these outputs ``v``
with a differential delay of one: ``c1 = v[m] - v[m-1]``,
``c2 = c1[m] - c1[m-1]``, ``c3 = c2[m] - c2[m-1]``. The half-band input is
``c3 >>> 7``.

``sample_valid`` is never set in two consecutive cycles; the tile asserts
this. Valid words between a sample reset and the first tick form a window of
their own, whose half-band result is never written, so the first write after
a reset carries the window that starts at the first tick.

The valid words in cycles ``t`` to ``t' - 1`` between two ticks form one
decimation window. In steady state a window has 16 valid words and gives two
CIC outputs, the first (A) and the second (B). A third or later output in a
longer window is dropped before the combs, so the comb state and the A and B
histories keep their values; the integrators run on. A window without an A or
a B output adds nothing to that history, so ``a[j]`` and ``b[j]`` are the
``j``-th newest A and B outputs since the reset, zero where there are fewer.

The half-band filter has ``HB_TAPS = 4K - 1`` taps (15, 19, 23, 27 or 31; the
package sets it). Its coefficients ``h[k]`` are fixed, generated by the
reference model and kept in the generated package ``dbf_tables_pkg``, which
also holds the NCO table. Only the centre tap
``k = 2K - 1`` and the even taps are non-zero, and the filter is symmetric.
For the window that ends at a tick, with ``b[j]`` the B outputs of this and
earlier windows (``b[0]`` the newest) and ``a[j]`` the A outputs::

    y = sum over j < K of h[2j] * (b[j] + b[2K - 1 - j])  +  2^16 * a[K - 1]

The baseband sample is ``(y + 2^18) >>> 19`` saturated to 16 bits. Each window
gives one complex baseband sample per element, 31.25 MS/s in steady state.
The downconverter and the alignment writes run whether or not the tile is
enabled. The enable gates only the contributions, and its rise restarts the
count of written words.

Alignment memory
----------------

The alignment memory holds 256 words of 128 bits, each the baseband samples of
all four elements for one window. The word of the window that starts at tick
``n`` is written at cycle ``ALIGN_WRITE_CYCLE`` after tick ``n + 2`` (a package
constant), at the write pointer, which then increments modulo 256. The write
pointer and the count of written words reset with the sample domain.

One read is made for each ring frame, in the cycle after the frame start word
appears at ``ring_in`` (the cycle in which the in-port register holds it). The
read returns the word written ``delay`` words before the newest word written
before that cycle. When a read and a write fall in the same cycle, the read
goes first and the write is made in the next cycle, so that write is not among
those before the read.

Each tile reads at a different cycle of the frame, because its ring frames
arrive 5 cycles after those of the tile before it. Which word is newest at the
read therefore depends on the tile position. The delay table in the
interface description gives, for each tile position and for the tick phases
that the top allows, the delay that aligns all eight tiles on one sample time.

Beamforming
-----------

The word read at the start of ring frame ``m - 1`` weights the contributions
added to frame ``m``. The MAC forms, for each beam ``b``, the contribution::

    re = sum over e of (xi[e] * wi[b][e] - xq[e] * wq[b][e])
    im = sum over e of (xi[e] * wq[b][e] + xq[e] * wi[b][e])
    contribution = {im >>> 15, re >>> 15}

from the full-precision sums. The weights come from the weight bank in use for
frame ``m``. The weight memory holds two banks of eight beams by four elements,
at word address ``{bank, beam[2:0], element[1:0]}``.

Contributions sit in two banks of eight 48-bit words, zero after reset. The
MAC fills the bank of frame ``m`` while frame ``m - 1`` passes, and the ring
adder reads the bank of the frame at its in-port.

Ring path
---------

The ring path has exactly four register stages: the in-port register, the
contribution select by ``ring_in_beam``, the saturating add and the out-port
register. A word at ``ring_in`` in cycle ``c`` leaves at ``ring_out`` in cycle
``c + 4`` with the same beam, valid and frame bits. A valid word gets the
contribution of its beam added to each of I and Q, saturated to 24 bits. An
invalid word passes with its sum unchanged. The top sends a word of zeros in
every cycle that carries no beam sample, so a cycle without a valid word shows
beam and frame bits of zero at every ring port and at the egress. While the
sample domain is in reset the out-port shows zero.

Start-up
--------

Frame ``m`` is live, and gets contributions, when all of these held at the
read made at the start of frame ``m - 1``:

* the tile was enabled,
* at least ``delay + 1`` words had been written since the last sample reset or
  the last rise of the enable,
* a marker seen since the last sample reset selects a bank for frame ``m``.

Frames that are not live pass unchanged. The start-up period, from the
first tick after a sample reset to the first live frame, is given in frames
for each tile position in the interface description.

Staged settings and apply
-------------------------

Registers that the sample domain uses are staged. A host write changes the
staged copy, in the fabric domain. A write of 1 to the global ``APPLY``
register starts an apply, which runs as a handshake so that the committed set
never changes while the sample domain may load it:

1. The fabric side sets ``busy`` and raises its request.
2. The sample side sees the request through its synchronizer, stops every
   automatic apply and raises its hold acknowledge.
3. The fabric side sees the hold and, in the next fabric cycle, copies every
   staged register of the top and of all tiles into the committed set (the
   tiles' ``COMMIT`` word, written in all eight tiles at once), then raises
   its commit flag.
4. The sample side sees the commit flag and sets ``sync_apply`` together
   with the first tick at least one frame (32 cycles) after the first cycle
   in which it sees the flag. Every tile then loads its shadow registers
   from the committed set, and the NCO loads its step and its phase. The
   sample side then drops its hold and acknowledges.
5. The fabric side sees the acknowledge, lowers its request and clears
   ``busy``.

The copy takes the configuration bus to the tiles for one fabric cycle and
never waits for it. A tile transfer that would use the bus in that cycle is
held for one wait state instead, which is the only wait state that a write
ever takes and the only one that a tile read takes beyond its three. Traffic
on the bus therefore never moves an apply, which lands with the tick that the
landing rule of the interface description gives ("Requests that meet"),
whatever the transfers behind the ``APPLY`` write. Each crossing of the
handshake passes a two-stage synchronizer, so the cycle in which the sample
side sees the commit flag moves with the phase of ``fabric_clk`` against
``sample_clk``, and the landing rule leaves the tick open for a narrow band
of address phases.

A second apply write while ``busy`` is set is dropped and sets the sticky
``apply_dropped`` bit. An apply requested while the sample domain is in reset
completes after that reset ends. When no tick runs, because the chip is
neither chain head nor locked to ingress frames, a pending apply makes its own
tick one frame after the commit flag is seen; this is how chain-head mode is
first entered.

The top also sets ``sync_apply`` by itself, when no host apply holds it off,
with the tick that follows the tick of a marker frame by
``APPLY_MARKER_FRAMES`` = 2 frames, and with the first tick after a sample
reset. So every chip in the panel reloads its NCO phase on the same frame at
every pulse, and a chip whose sample domain was reset alone is back in step at
the next pulse. A chip whose tick runs ``k`` frames behind the chain head's
reloads its phase ``k`` frames later, so its programmed phase is the head's
plus ``16 k`` times the step, modulo 2^32.

Automatic applies need a committed set that a host apply has written since the
last fabric reset. A fabric reset clears the staged and committed registers
and the flag that records such an apply, so after a fabric reset alone the
tiles keep their shadows, and automatic applies resume only after the host's
next apply. When a sample reset ends, the top takes chain-head mode, tick
phase and ``PULSE_FRAMES`` from the committed set if a host apply has written
one since the last fabric reset, and their reset values otherwise. In each
cycle of a sample reset the sample side keeps the three settings while it sees
that flag set and no fabric reset, and clears them otherwise. It takes the
fabric reset straight from the fabric side's reset synchronizer, ahead of the
pipeline. The pulse timer takes its reset state from the same values, so it
leaves reset in chain-head state exactly when chain-head mode stays on. A
fabric reset whose pin falls near the end of a sample reset leaves the outcome
open (interface description, "Requests that meet").

Outside a sample reset, the enable, NCO step and phase, delay, tick phase and
chain-head mode change only through an apply.

Weight bank switching
---------------------

The tile keeps the bank named by each marker until the frame for which it
applies, and the current bank, which the MAC reads. The current bank changes
when the MAC starts the first frame for which a marker names another bank.
After a sample reset the current bank is 0, so a first marker that names bank 1
starts a switch. A switch is pending from a marker that names a bank other than
the current one until one whole frame after the current bank last changed, and
for as long as any marker still in flight names another bank. A pending switch
and the current bank each cross to the fabric domain through their own
synchronizer.

The configuration port accepts a weight write when the sample domain is out
of reset and either no marker has been seen since that reset, or no switch is
pending and the write addresses the bank not in use. For the first four
fabric cycles after a fabric reset the port's view is not settled and every
weight write is dropped. Every other weight write is dropped and sets the
sticky ``write_dropped`` bit.

The order of changes makes this safe. A marker reaches the port as a pending
switch within about 10 ns, while the MAC reads the bank it names at least two
frames (64 ns) later, and an accepted write reaches the weight memory within
one fabric cycle. The current bank changes while the switch is still pending,
and the pending switch ends a frame later, so the port never pairs an old
current bank with an ended switch.

Top
---

In chain-head mode the pulse-timing counters run the tick freely with the
programmed phase and originate frames of zero sums at each tick, with a marker
in the first frame of each pulse carrying the armed bank. Ring ingress is then
ignored. The first frame after a sample reset also carries a marker. The tick
of the apply that enters chain-head mode originates the first frame, with a
marker. The tick of the apply that leaves it originates no frame and releases
none. A new tick phase in chain-head mode moves the tick by the new phase less
the old, modulo 32 cycles, by lengthening one interval, and the count of
frames in the pulse runs on. A new ``PULSE_FRAMES`` takes effect at its apply.
When the count of frames in the pulse, the frame of the apply's tick included,
has already reached it, the next frame starts a new pulse.

Otherwise the ingress frames pass the deskew FIFO, 16 words deep. After a
sample reset, a change of tick phase or of mode, or a FIFO error, the FIFO is
emptied, words are dropped until the next ingress frame start, and the tiles
see the tick ``tick_phase`` + 5 cycles after that frame start arrives at
``ring_in``, so the frame leaves the egress ``tick_phase`` + 48 cycles after it
arrived. Each tick then releases the frame at the head of the FIFO. The tick
interval stays 32 cycles while ingress frames arrive every 32 cycles, and a
move of the tick only ever lengthens one interval. A tick with no frame at the
head of the FIFO releases nothing and sets the underflow bit. A release takes
the frame's words from the FIFO in order, one every four cycles. A word that is
missing or out of order ends the release there, sets the underflow bit and
empties the FIFO, so a partial frame goes out. A word that arrives at a full
FIFO is dropped, sets the overflow bit and empties the FIFO. Both bits are
sticky.

The frame of each tick reaches tile 0 ``FRAME_AT_TILE0`` cycles after the
tick reaches the tiles. The constant is chosen so that tile 3 reads its
alignment word in the cycle in which every tile orders its write, so the
read-first rule is exercised in every frame and its cost is visible in the
delay table.

Released frames pass the tiles in ring order 0 to 7: tiles 0 to 3 in the
upper row from west to east, then tiles 4 to 7 in the lower row from east to
west. One register station sits between each pair of tiles, and the egress
register follows tile 7. A frame start reaches tile ``k`` ``5k`` cycles after
it reaches tile 0.

Sample words pass one register stage at the top, the same for every tile.

AHB-Lite slave
--------------

The slave takes 32-bit word accesses on ``fabric_clk``. It leaves reset
``FABRIC_RESET_RELEASE`` fabric cycles after ``fabric_rst_n`` rises, and a
transfer before that is answered OKAY with no effect and zero read data.
Writes complete with no wait state, except the one tile transfer of an apply
that the copy of the committed set holds off (interface description,
"Requests that meet"). A global read takes one wait state and a tile read
three. Global registers sit
at 0x0000 and tile ``t`` at 0x1000 + 0x200 t. Another size, an unaligned
address, an unmapped address or a host access to a tile's ``COMMIT`` word gets
the two-cycle ERROR response.

Every ERROR response sets the sticky ``bus_error`` bit (``STATUS`` bit 5) in
its first cycle, whatever its cause. A write to ``STATUS`` with bit 5 set
clears it in the write's data phase, and a write with bit 5 clear leaves it
as it is. Because the set and the clear are made in different states of the
slave, they never fall in the same cycle, and of an ERROR and a clear the one
whose transfer comes later on the bus decides the bit (interface description,
"Requests that meet"). The bit is a register of the fabric domain, which the
fabric reset clears and a sample reset leaves as it is. A transfer made before
the slave leaves reset gets no ERROR and never sets it.

``ID`` reads 0x0DBF0002, as in release 1.3, so that software can tell these
tops from those of releases 1.0 to 1.2, which read 0x0DBF0001.

Changes from release 1.3
------------------------

Release 1.4 takes change request CR-2 into the RTL, and the top is laid out
again from it. Its registers, ``ID``, ports and the timing of every transfer
and of the apply handshake are those of release 1.3. It mends two faults of
release 1.3 (design review F4 and F5):

.. list-table::
   :header-rows: 1

   * - Behaviour
     - Release 1.3
     - Release 1.4
   * - chain-head mode, tick phase and ``PULSE_FRAMES`` when a sample reset
       ends
     - cleared only while both domains were seen in reset, so often kept as
       the registers held them after a fabric reset and at power-up, and the
       pulse timer could leave reset in chain-head state with chain-head mode
       off
     - from the committed set of a host apply made since the last fabric
       reset, reset values otherwise, and the pulse timer in step with them
   * - ``STATUS.locked``, ``FRAME_COUNT`` and ``PULSE_COUNT`` during a sample
       reset
     - could show the values from before the reset through the whole reset
     - 0 within the status lag
   * - a FIFO error a few cycles before a sample reset
     - could be lost
     - shown in ``STATUS``
   * - the mirrored ``locked`` bit and counts after a fabric reset
     - 0 until the first copy after the reset
     - the values from before the reset until that copy
