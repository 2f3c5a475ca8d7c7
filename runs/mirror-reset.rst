mirror-reset: the status mirror across a sample reset
=====================================================

``STATUS.locked``, ``FRAME_COUNT`` and ``PULSE_COUNT`` reach the fabric
domain through ``dbf_mirror``. The sample side takes a snapshot and flips a
toggle, and the fabric side copies the snapshot when the synchronized toggle
changes and sends the toggle back as the acknowledge. Release 1.3 can keep
the values from before a sample reset for the whole reset, and its copy is
not safe across that reset. The new run ``mirror_reset`` shows both on the
bench, and the mirror is mended in ``rtl/``.

Cause
-----

A sample reset cleared the snapshot and the toggle at once. When the toggle
went from 1 to 0 before the fabric side had seen the 1, or was already 0 and
copied, the fabric side saw no change and kept its last values, so a read in
the reset returned the old counts and ``locked`` set. The same clear could
change the 32-bit snapshot in the fabric edge that copies it, and a FIFO
error still pending in the sample domain was cleared with it. Nothing in the
handshake stopped either. A fabric reset forced the acknowledge to 0 while
the toggle synchronizer kept its value. After a fabric reset shorter than the
eight cycles that the specification asks for, that can start a copy while the
sample side is taking the next snapshot.

Fix
---

A sample reset no longer touches the handshake. A snapshot in flight stays as
it is until its toggle is acknowledged, and the next one takes the counters'
reset values, with the pending FIFO errors. The fabric side clears the
mirrored registers while it sees the sample domain in reset, through the
synchronizer that already gives ``STATUS.sample_reset``. A fabric reset holds
the toggle synchronizer and the acknowledge clear until two fabric cycles
after it ends, and the sample side, through a synchronizer of its own, clears
its toggle and pending errors only while it sees that hold. The mirrored
registers keep their values through a fabric reset. The crossing declaration
of the top's sign-off configuration now names the fabric side's hold level as
a reset crossing.

The copy sees data that has been stable since its toggle changed, whatever
the phase of either reset. With ``fabric_clk`` at 2.5 ns and each synchronizer
taking up to three edges, the copy comes at most 10 sample cycles after its
snapshot and the next snapshot at most 14 cycles after it, so the mirror
lags the sample domain by at most 24 cycles. The read data is loaded one
fabric cycle after the address phase, so a read shows the state from at most
23 cycles before its address phase. The reset values are shown at most 14
cycles after ``sample_rst_n`` falls.

The reference model now judges ``locked`` through a sample reset, and a
count read within the status lag of a reset's start may be the count from
before the reset or zero. ``make cases`` rewrites four ``STATUS`` reads in
``bus_error`` and ``reset_sample``, which now check bit 4, and leaves every
other case as it was.

The run
-------

``mirror_reset`` brings the chip up, then sends a marker in every frame with
ingress frames every 32 cycles. It makes 32 sample resets of 70 cycles and 32
of 130 to 170 cycles, each starting 0 to 31 cycles after a tick, every start
cycle once in random order, with the fabric clock's phase moved before each
reset. ``STATUS``, ``FRAME_COUNT`` and ``PULSE_COUNT`` are read 100 cycles
before each reset, 22 to 120 cycles into it and 30 cycles after it. Four more
resets start 2, 3, 5 and 8 cycles after an underflow from a missing frame,
and ``STATUS`` is read four frames later. The run is an extra run and an
expected miss on release 1.3's RTL.

On release 1.3::

    BENCH ERROR cycle 2509: AHB read 0x0014: 0x00000018, expected 0x00000008 under mask 0x0000003f
    BENCH ERROR cycle 2529: AHB read 0x0018: 76, expected 0 to 0
    BENCH ERROR cycle 2549: AHB read 0x001c: 18, expected 0 to 0
    BENCH ERROR cycle 26780: AHB read 0x0014: 0x00000010, expected 0x00000012 under mask 0x0000003f
    mirror_reset   miss    1.29 s  run mirror_reset: 342 frames compared, 342 matched, 93 errors

On the mended RTL::

    mirror_reset   pass    1.32 s  run mirror_reset: 342 frames compared, 342 matched, 0 errors
    18 passed, 0 failed, 1 expected misses

.. list-table::
   :header-rows: 1

   * - Reads of ``mirror_reset``
     - Release 1.3
     - Mended
   * - resets of 70 cycles with old values in the reset
     - 10 of 32 (30 reads)
     - 0
   * - resets of 130 to 170 cycles with old values in the reset
     - 10 of 32 (60 reads)
     - 0
   * - underflows ahead of a reset that ``STATUS`` never shows
     - 3 of 4
     - 0
   * - other runs of ``make sim-verilator``
     - 17 pass
     - 17 pass
   * - four-state runs (``make sim-four-state``)
     - not run
     - 18 pass

The testbench now also fails a read whose data is unknown. With the toggle's
clear taken out of the mended mirror, ``mirror_reset`` fails four-state on an
unknown ``STATUS.fifo_underflow``, and with it in place all 18 runs pass.

Not checked
-----------

The sign-off crossing check was not run, because it needs the tile's timing
views and this run did not build the tile. The lag figures come from the
synchronizer depths, not from a gate-level run. A FIFO error that arrives
while a fabric reset holds the handshake, or up to two fabric and three
sample cycles after it ends, is dropped, which no document states and no run
exercises. A sample reset shorter than the handshake can leave a snapshot
from before it to be shown for a few cycles after it ends. No run makes a
fabric reset overlap a sample reset other than at power-up.
