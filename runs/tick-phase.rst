tick-phase: the tick over the whole range of tick_phase
=======================================================

``CONTROL.tick_phase`` takes any value from 0 to 31. In a sequence of applies
that moved the tick phase one cycle at a time, the reference model stopped
ticking at the move from 27 to 28, and no run had moved the tick from a phase
above 24. The run ``tick_phase`` now moves it over the whole range in ring
mode and in chain-head mode. The model was at fault and the RTL of release
1.2 meets the specification at every phase. Design review case F3 records the
finding.

Cause
-----

The model decides each tick two cycles before the tiles see it. A tick that
changes the phase empties the FIFO at that decision and unlocks the tick, and
the next ingress frame start places the new tick. With frames every 32
cycles that frame start arrives ``27 - p`` cycles after a tick at phase
``p``, so from phase 27 it arrives before the moving tick itself, in the
cycle of the tick at 27 and one cycle ahead of it at 28. The model took it
and wrote the new tick over the pending one, with the old phase. The moving
tick never came, so its apply never landed, and the next decision moved the
tick again, with the same result every frame. In the case below the model's
last tick came at cycle 4432, it decided the move to 28 169 times from cycle
4464 on, and it refused the sample reset at 9845 because the apply was still
in flight.

Reading the code showed two more faults. A frame start that
arrives in the cycle in which the FIFO is emptied is written in the cycle
after, as the package's FIFO timing gives, so it is the next frame start
after the emptying. The model dropped it, which matters from phase 29 and
puts a move up from 29 a frame late. In chain-head mode the model placed the
tick a whole phase later after any change of phase, restarted the pulse
count and left every head frame open until the next sample reset.

The pulse timer of the RTL fires three cycles before the tiles see the tick,
empties the FIFO in the next cycle and takes an ingress frame start from the
cycle after that, which is a frame start that arrived in the cycle of the
emptying. It takes it only if the new tick comes at least 32 cycles after the
last (``accept_floor``, 30 less the phase, 0 at 31). In chain-head mode the
interval after a move is 32 plus the change of phase modulo 32, and the pulse
count runs on, because only entering the mode restarts it. At every phase from
0 to 31 in both modes the RTL lands each apply once, at its tick, places the
ring mode's tick ``tick_phase`` + 5 cycles after a frame start that arrives
after the emptying, never makes an interval shorter than 32 cycles and
lengthens exactly one interval for each move. That is what the specification
asks ("Frames and the frame tick", "Staged settings and apply" and "Top").

Fix
---

The model keeps the moving tick ahead of the tick that an early frame start
places, and gives that tick the new phase. It takes a frame start from the
cycle in which the FIFO is emptied on, and ignores ingress while the tick
that enters chain-head mode is pending. In chain-head mode a new phase now
lengthens one interval by the change of phase modulo 32, and the pulse count
runs on. The frame of the tick that enters chain-head mode, an open point of
the verification plan, is now a free zone of the model's own.

The specification states the chain head's move ("Top"). The interface
description gives the ring mode's intervals for a move to a later phase
("Requests that meet"). No RTL changed.

The run
-------

``tick_phase`` brings the chip up with every tile enabled at aligned delays
and moves the tick with twenty applies in ring mode, each written one cycle
after a tick on an idle bus and checked on the grid that it moves the tick to.
It then enters chain-head mode at phase 26 with a pulse of six frames, fixes
the head's tick with a sample reset and makes fifteen moves there. The moves,
the interval from each landing to the next tick, and the frames compared
after each move:

.. list-table::
   :header-rows: 1

   * - Mode
     - Move
     - Interval (cycles)
     - Frames compared by the model
   * - ring
     - 0 to 8, 8 to 16, 16 to 24
     - 40, 40, 40
     - 7, 10, 7
   * - ring
     - 24 to 26, 26 to 27, 27 to 28, 28 to 29, 29 to 30
     - 34, 33, 33, 33, 33
     - 7, 7, 7, 10, 7
   * - ring
     - 30 to 31
     - 65
     - 6
   * - ring
     - 31 to 29, 29 to 31, 31 to 28, 28 to 30
     - 62, 34, 61, 34
     - 7, 10, 7, 7
   * - ring
     - 30 to 27, 27 to 31, 31 to 25, 25 to 28
     - 61, 36, 58, 35
     - 10, 7, 7, 7
   * - ring
     - 28 to 3, 3 to 29, 29 to 0
     - 39, 58, 35
     - 0, 0, 18
   * - chain head
     - 26 to 27, 27 to 28, 28 to 29, 29 to 30, 30 to 31, 31 to 0
     - 33 each
     - 9 each
   * - chain head
     - 0 to 31, 31 to 29, 29 to 31, 31 to 28, 28 to 30
     - 63, 62, 34, 61, 34
     - 9 each
   * - chain head
     - 30 to 27, 27 to 31, 31 to 2, 2 to 28
     - 61, 36, 35, 58
     - 9, 9, 9, 13

The first frame after each ring move has its sums left open, and the moves
from 28 to 3 and from 29 to 0 skip a frame start whose tick would come too
early. The model leaves the sums open after such a skip until the skipped
window has left the half-band history, so the frames at 3 and at the next 29
are judged on their timing and frame bits alone. Every other frame
is compared bit for bit.

::

   python3 model/gen_cases.py tick_phase
   tick_phase: 422 frames, 378 compared, 5 free zones, 62297 bytes, 1091 events

   make sim-verilator
   apply written at 4401, address phase 4 after the tick at 4400: landing tick 4464, expected 4464
   apply written at 4690, address phase 5 after the tick at 4689: landing tick 4753, expected 4753
   apply written at 5075, address phase 5 after the tick at 5074: landing tick 5138, expected 5138
   apply written at 5364, address phase 3 after the tick at 5363: landing tick 5427, expected 5427
   apply written at 11899, address phase 3 after the tick at 11898: landing tick 11962, expected 11962
   apply written at 12188, address phase 4 after the tick at 12187: landing tick 12251, expected 12251
   bus: 666 transfers, 37 applies written, 0 wait states added, 35 landings checked
   run tick_phase: 375 frames compared, 375 matched, 0 errors
   16 passed, 0 failed

.. list-table::
   :header-rows: 1

   * - Figure
     - Model of release 1.2
     - This branch
   * - last tick of the case (15,255 cycles)
     - 4432
     - 15223
   * - moves that land, of 35
     - 5
     - 35
   * - interval of the move from 29 to 30
     - none (no tick after 28)
     - 33 cycles
   * - chain-head frames after a change of phase
     - open until the next sample reset
     - compared
   * - ``tick_phase`` on the RTL
     - no case
     - pass, 375 of 375 frames

All sixteen runs of ``make sim-verilator`` passed in 9.0 s, and ``make
sim-four-state`` passed the sixteen in 24 s. ``python3 -m pytest -q
model/test_model.py`` passed 25 tests, among them one that holds the interval
after each of the 35 moves to the rule above. Of the fifteen earlier cases,
thirteen came out of ``make cases`` byte for byte as before. In
``chain_head`` and ``handshake`` the free zone after the entry into
chain-head mode starts 35 cycles earlier, at the egress of the entering
tick's own frame, which the chain-head check already covers in both runs.

Checks on bad inputs
--------------------

The model of release 1.2 could not write the case, and the new model test
failed on it. A model that takes the frame start only from the cycle after
the emptying wrote a case on which the RTL failed at the moves from 29 to 30
and from 29 to 31, whose new grid the RTL reached a frame earlier, and the
model test failed on it with an interval of 65 cycles for 33::

   apply written at 5075, address phase 5 after the tick at 5074: landing tick 5106, expected 5138
   apply written at 5971, address phase 4 after the tick at 5970: landing tick 6002, expected 6034
   run tick_phase: 378 frames compared, 302 matched, 95 errors

A model that restarts the pulse count at a move in chain-head mode wrote a
case on which the RTL failed on the marker frames::

   BENCH ERROR cycle 10877: frame at 10849: frame bits 00000001, expected 00000111
   run tick_phase: 375 frames compared, 251 matched, 125 errors

Not checked
-----------

The sign-off configuration of the top does not take ``tick_phase`` as a
bench, so neither its coverage nor its mutants count it, and no sign-off run
was made. A probe, not kept, left chain-head mode to ring mode after the head
moves. There the model sends a frame at the tick that leaves the mode, the
RTL sends none, and ``FRAME_COUNT`` read one less than the model's range
(170 for 171 to 172). The specification does not say which is right, and no
run leaves chain-head mode once its tick is fixed. Gate-level runs were not
made.
