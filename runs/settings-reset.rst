Top settings across resets
==========================

The top's chain-head mode, tick phase and ``PULSE_FRAMES`` must take the
committed set of the last host apply at the end of a sample reset if one has
been written since the last fabric reset, and their reset values otherwise.
The reference model already did so. The RTL of release 1.3 kept whatever the
registers held, at power-up and after a fabric reset followed by a sample
reset, and its pulse timer could leave reset in chain-head state with
chain-head mode off.

Cause
-----

The apply control loaded the three settings only at a served host apply and
cleared them only in cycles in which its sample logic was in reset and its
synchronizer of the fabric reset showed the fabric side in reset too. With
both pins low together the fabric reset reaches the sample side about
17 ns after the pins fall, while a 12-cycle sample reset holds the sample
logic from about cycle 4 to cycle 16, so the two overlapped by one cycle or
not at all. A sample reset well after a fabric reset never overlapped it. The
pulse timer took its reset state from the chain-head register as it stood,
so when the clear acted only in the last reset cycle the timer left reset in
chain-head state while the mode was off. An apply relocks it only when it
changes the tick phase or the mode, and the bring-up apply with phase 0 did
neither.

Fix
---

During a sample reset the apply control now keeps the three settings while
the synchronized commit-valid flag is up, and clears them while it is down.
The flag falls in the first synchronized cycle of a fabric reset and rises
only with the commit of a host apply, so it records exactly the condition of
the rule. The pulse timer takes its reset state and its first countdown from
the same values that the settings take at that edge, so the two agree in
whichever reset cycle the flag changes.

Through commit valid alone a fabric reset reached the settings up to about
10.5 ns after its pin fell, while the shortest sample reset that the reset
sequence allows (8 cycles), falling with it, ends at the top about 11 ns
after the fall, so the outcome rested on the clocks' phases. The apply
control therefore also keeps its synchronizer of the fabric reset, now fed
from the fabric side's first synchronizer instead of the end of the fabric
reset pipeline, and keeps the settings only while that shows no reset. The
fabric reset is then seen within about 8 ns of its fall.

The four-state run of ``power_up`` then showed ``busy`` stuck at 1 (``AHB
read 0x0010: 0x00000001, expected 0x00000000``). The sample side leaves
reset before the fabric side's request has a value, and the hold took an
unknown value that nothing cleared. The hold's own term now also requires a
state other than IDLE, which it always has while the hold is up.

The model processed a fabric reset 13 cycles after it fell, so it kept the
settings for a fabric reset that fell up to 13 cycles before the rise of a
sample reset, where the top clears them. It now clears them for a fall 7 or
more cycles before the rise and refuses a fall from 6 cycles before to one
after as open. No existing case changed.

Runs
----

``power_up`` holds ``sample_rst_n`` low for 12 cycles and ``fabric_rst_n``
for 10 fabric cycles from time zero, follows the bring-up sequence of the
integration notes with tick phase 0 and ``PULSE_FRAMES`` 0, and then moves
the tick to phase 9. A bound file starts the top as a chain head at phase 13
with a committed set that looks valid and both reset pipelines out of reset,
where a two-state simulator would start them at zero. ``power_up_timer`` is
the same with a 13-cycle sample reset, in whose last cycle alone release 1.3
saw the fabric reset, and ``power_up_short`` with an 8-cycle one. ``reset_settings`` applies tick phase 12 and later
chain-head mode at phase 7, and each time a fabric reset of 12 fabric cycles
and, 80 cycles after it falls, a sample reset of 20 cycles follow with no
host access.

On release 1.3 the runs ended so::

   BENCH ERROR cycle 64: no frame at 64
   BENCH ERROR cycle 77: unexpected frame start word at egress (beam 0)
   run power_up: 18 frames compared, 4 matched, 947 errors
   run power_up_timer: 9 frames compared, 0 matched, 128 errors
   BENCH ERROR cycle 3488: no frame at 3488
   BENCH ERROR cycle 3500: unexpected frame start word at egress (beam 0)
   run reset_settings: 99 frames compared, 99 matched, 349 errors

A probe bound into release 1.3 read the pulse timer in chain-head state with
chain-head mode off at 20 ns in ``power_up_timer``, and still so at 3,420 ns,
after the bring-up apply had landed. In ``reset_settings`` the frames left the
egress 12 cycles late after the resets, at latency 60 instead of 48.

.. list-table::
   :header-rows: 1

   * - Run
     - Release 1.3, two-state
     - Release 1.3, four-state
     - Mended, two-state
     - Mended, four-state
   * - ``power_up``
     - 4 of 18 frames, 947 errors
     - ring output unknown from cycle 62, 8,703 errors
     - 123 of 123
     - 123 of 123
   * - ``power_up_timer``
     - 0 of 9 frames, 128 errors
     - no frame, 131 errors
     - 122 of 122
     - 122 of 122
   * - ``power_up_short``
     - 4 of 18 frames, 947 errors
     - not run
     - 123 of 123
     - 123 of 123
   * - ``reset_settings``
     - 349 errors
     - 349 errors
     - 139 of 139
     - 139 of 139
   * - the 17 runs before
     - pass
     - ``reset_sample`` and ``chain_head`` pass
     - pass
     - pass

With the mend of the status mirror beside it (run record "mirror-reset"),
``make sim-verilator`` gives 22 passed, 0 failed and 5 expected misses, and
``make sim-four-state`` gives 22 passed, 0 failed. The model's tests give 40
passed. ``power_up_short`` also passed on the RTL before the change of the
synchronizer's source, at the clock phases of the bench, so no run shows the
margin that it gains.

Two checks outside the runs were made and are not kept. Verilator's random
initial values (``+verilator+rand+reset+2``) with seeds 1 to 120 on
``power_up`` without its start command failed 8 seeds on release 1.3 and 1
on the mended RTL. Seed 44 fails on both in the configuration bus checker at
fabric cycle 0, before any reset, and the other 7 failed on release 1.3 by
frames originated at the egress. A fabric reset placed, in the model's cycles, from 24 to
13 cycles before the rise of a sample reset of 43 to 67 cycles and from 2 to 7
cycles after it, at four fabric phases each, gave 72 cases, and the mended RTL matched the
model in all of them (48 clear the settings, 24 keep them).

Not checked
-----------

A fabric reset inside the open band, where either outcome is allowed, was
not simulated against the rule that the pulse timer and the mode agree. The
logic depth of the new reset value of the timer's countdown (a mask ahead of
the existing adder) was not synthesized or timed. The sign-off bench does
not take the four new runs, and its netlist runs leave out the bound start
state.
