Ironbridge-DBF verification
===========================

The testbench ``dbf_tb`` drives one ``dbf_top`` (instance ``dut``) through its
ports alone and checks every ring egress frame against the reference model,
bit for bit and cycle for cycle. The tiles are tested where they stand, inside
the top. The model and the testbench were written from the specification and
the interface description, not from the RTL.

Reference model
---------------

``model/dbf_model.py`` steps the whole chip one sample cycle at a time. It
reads the timing constants from ``rtl/dbf_pkg.sv`` and the half-band and NCO
tables from ``model/gen_tables.py``, and follows the specification where it
fixes cycles: the tick and its lock to ingress, the FIFO release in beam order
and its errors, the decimation windows with their A and B outputs, the
alignment write and read cycles with the collision rule, the arrival of a
frame at tile ``k`` 5k cycles after tile 0, the live rule, the marker's bank
three frames on, the automatic applies and their hold-off, the chain head's
markers, the four-stage ring path and the egress. The arithmetic follows the
number formats exactly.

The model gives the registers of release 1.3, which release 1.4 keeps, and can
still be run as release 1.2, which reads its own ``ID`` and has no
``bus_error``, so that the model leaves bit 5 out of every expected ``STATUS``
value there. The model keeps ``bus_error`` in the order of the transfers on
the bus: an ERROR sets it, a write of 1 to bit 5 or a fabric reset clears it,
and a read returns its state after every transfer ahead of the read. An
erroring read so close to the end of a fabric reset that the slave may or may
not serve it leaves the bit unknown until the next clear, and the model
refuses an erroring write there, as it refuses every write that would change a
register.

The AHB side is modelled by transfer. Each transfer takes effect at the cycle
at which the testbench issues it, placed to within a few sample cycles, and a
transfer aimed at a fabric cycle counted from the rise of ``fabric_rst_n`` is
placed exactly. On an idle bus the testbench places the address phase of a
command's first transfer 1 to 4 cycles after the command's cycle, depending
on the phase of ``fabric_clk``, and the model takes every cycle of that span.
An exact command has its first address phase in its own cycle, which the
testbench checks. The model gives the outcome of every crossing that the
specification times, and where the outcome depends on synchronizer latency it
takes every state that the other side may see. It uses these bounds, in
sample cycles unless stated:

.. list-table::
   :header-rows: 1

   * - Crossing
     - Bound
   * - sample state seen by a tile's configuration port
     - from 16 cycles before to 12 after the write's address phase
   * - status bits seen by a read
     - from 24 cycles before to 12 after the read's address phase
   * - ``APPLY`` request seen by the sample side
     - 1 to 12 cycles after the address phase
   * - commit seen by the sample side
     - 19 to 23 cycles after the address phase, or 12 to 15 after the first
       cycle of the top's sample logic after a sample reset
   * - write reaching a tile's port
     - 1 or 2 fabric cycles after the address phase

A weight write whose outcome differs across those states leaves its weight
unknown, and frames that use an unknown weight are expected at their cycle
with their frame bits, but their sums are not compared. The same holds for
contributions that depend on an open point. A stretch of egress whose timing
is open is a free zone, in which only the frame length is judged. The open
points are:

* the frame released at a tick that moves the tick, and the contributions of
  the frame after it;
* ticks and alignment writes while the tick is being placed again after a
  move to an earlier phase;
* where the tick falls after chain-head mode is entered by an apply, and
  whether the tick that enters the mode releases a frame;
* whether the word held in the top's sample stage as the tiles leave a sample
  reset belongs to the first window, when that window is not all zero;
* a read in the cycle of an apply that changes the enable or the delay;
* the frames up to the tiles' first live frame after a sample reset of one or
  two cycles that a tick follows through the tick pipeline.

The model refuses a script that would depend on an outcome that the
specification leaves to crossing latency or does not give: an apply whose
landing tick or whose hold-off of an automatic apply differs within the bounds
above, a staged write while an apply commits, a sample or fabric reset during
an apply, a fabric reset next to an automatic apply, a write of ``BANK_ARM``
next to a chain-head marker, a FIFO overflow while a release is in progress, a
write near the end of a fabric reset that would change a register, a fabric
reset that falls in the open band at the end of a sample reset (interface
description, "Requests that meet"), and a move of the fabric clock's phase
during a transfer or an apply. An ``APPLY`` write whose address phase comes
within 16 cycles of the landing of the apply before it, which may be dropped
or start an apply that waits for the last handshake, is accepted only where
the case marks it and an apply changes nothing: the committed set in force,
and no NCO step.

A sample reset of one cycle acts in the model in the cycle in which the tiles
see it, and the words that the feed register and the stations hold then go on
to the egress, where the testbench checks each with its sum. The model refuses
such a reset while a station holds a frame start. A stop of
``fabric_clk`` holds the bus, and the model refuses one during a transfer or
before the commit of an apply. An apply with no tick to land on makes a tick
of its own, which the model places one frame after the last cycle in which its
commit may be seen. The frames after it are open until the next sample reset.

Stimulus and cases
------------------

Long streams are made by the testbench from compact parameters that the model
uses in the same way. Each element's sample is a tone read from the NCO table,
hashed noise and a constant, saturated to 12 bits, as a function of the cycle
number. Ring ingress carries frames every 32 cycles with hashed partial sums.
A script of timed commands sets resets, ``sample_valid`` phases, a data gate,
ingress frames, markers and bursts, stops and restarts ``fabric_clk``, and
issues AHB transfers. The fabric clock stops low and keeps its phase against
the sample clock. A command moves that phase by stretching one low phase of
the fabric clock, which the model accepts only on an idle bus with no apply
in flight.

``make cases`` runs ``model/gen_cases.py``, which builds each run's script,
runs the model on it and writes ``tests/cases/NAME.hex``: the parameters, the
script with the expected read data, the free zones and, for each expected
egress frame, its cycle, frame bits, length, live tiles and sums. The files
are read with ``$readmemh``. The twenty-two runs are written into
``tests/cases/`` (about 840 kB), with the registers of release 1.3 and later.
No cases of release 1.2 are written.

Checks
------

.. list-table::
   :header-rows: 1

   * - Check
     - Rule
   * - Egress frames
     - Every expected frame starts in its cycle, has its expected number of
       valid words four cycles apart with beams 0 upward, the expected frame
       bits and, where compared, the expected sums. No other valid word
       appears outside free zones.
   * - Frame length
     - Two frame starts at the egress are at least 32 cycles apart, in every
       run and in free zones too.
   * - Egress in reset
     - From ``RESET_RELEASE`` + 4 cycles after ``sample_rst_n`` falls until it
       rises, every ring output bit is zero, and from then until the first
       frame no valid word appears.
   * - Words left by a one-cycle reset
     - Each word that the model expects from the feed register and the
       stations leaves the egress in its cycle, with its beam, frame bit and
       sum, and no other valid word appears before the first frame.
   * - Idle egress words
     - From cycle 16, a cycle without a valid word has beam and frame bits
       of zero.
   * - Unknown outputs
     - From cycle 16 the ring outputs, and from fabric cycle 8
       ``ahb_hreadyout`` and ``ahb_hresp``, are never unknown. This acts in
       four-state simulation.
   * - AHB responses
     - OKAY transfers never show HRESP high, ERROR takes its two cycles, no
       transfer waits more than 64 cycles, no read returns an unknown bit,
       and reads match the model's value under its mask or range.
   * - Timed transfers
     - A transfer whose landing the model relies on starts within 8 cycles of
       its planned cycle, a transfer aimed at a fabric cycle after a fabric
       reset starts in that cycle, and an exact command has its first address
       phase in its own cycle.
   * - Chain-head frames
     - Markers come every pulse with the armed bank, one of the first two
       frames after chain-head mode is entered carries a marker, and once
       settled every frame carries zero sums or exactly the sums of all tiles
       for the bank that the markers select, switching three frames after the
       marker.
   * - Watchdog
     - A run that has not finished 20,000 cycles after its planned end fails.

The last line of a run is ``BENCH PASS`` or ``BENCH FAIL``. The workload prints
``FIGURE egress_msps``, the valid egress beam words per microsecond over whole
frames, and ``FIGURE element_msps``, the lowest rate over all elements of
frames that carry that element's checked contribution.

Runs
----

.. list-table::
   :header-rows: 1

   * - Run
     - What it checks
     - Review findings
   * - ``workload``
     - All tiles enabled at aligned delays (2 and 3), markers every 8 frames
       switching bank 1 to 0 and back, 460 frames compared after start-up.
       Measures the egress and element rates, and gives the activity for
       power.
     - DR-1, DR-10, S4, S5
   * - ``reset_sample``
     - A long sample reset after one staged write and one apply, with status
       reads during it and an access in the first fabric cycle after it; the
       settings committed before come back with the first tick. A second
       reset after two staged writes and two applies, whose first ingress
       frame start comes one cycle before the top leaves reset. A third reset
       during which ``APPLY`` is written: the apply lands after the reset,
       holds off the apply of the first tick, and ``busy`` reads set during
       it. Four two-cycle resets in mid-traffic, one at each phase of a ring
       slot, after which no word of the frames that they cut comes out.
       Start-up of 6 frames (word-limited) and 8 frames (marker-limited)
       checked.
     - DR-5, DR-8
   * - ``reset_fabric``
     - A fabric reset in mid-traffic with markers running on: the automatic
       applies stop, a transfer one fabric cycle before the slave leaves
       reset has no effect, one in the first cycle after it is served, writes
       to the bank in use are dropped with the sticky bit and a write to the
       other bank is taken. A sample reset then brings no apply, because the
       committed set is cleared, so the tiles stay disabled until the host
       programs every tile again with a new step. A second fabric reset with
       a read before the slave leaves reset, which returns zero, and a weight
       write in the port's first cycles, which is dropped.
     - DR-5, DR-6
   * - ``bank_switch``
     - A weight write in every fabric cycle to one tile around a switch in
       each direction, with values chosen so that any write accepted into a
       bank in use changes the egress. The sticky bit after single writes
       that are accepted, dropped for the bank in use, and dropped in the
       frame after the bank changes, while the switch is still pending, with
       the ``switch_pending`` bit read before and after.
     - DR-6, S4
   * - ``chain_head``
     - Chain-head mode with six frames a pulse, the armed bank changed three
       times, ingress with markers for the other bank ignored, and a sample
       reset after which every frame is compared with the model: the first
       frame carries a marker and the tiles return three frames after it.
       Constant element inputs, which also run through the first window after
       the reset. An apply that changes nothing, then ``APPLY`` written in
       every fabric cycle as its ``busy`` bit clears, after which ``busy``
       clears again.
     - DR-7, DR-13, S5
   * - ``markers``
     - Markers at ring ingress, changing bank at successive markers and
       repeating a bank, then every 5 frames. NCO phases reloaded by the
       automatic applies. A sample reset in mid-traffic with a weight write
       during it, which is dropped, and writes to both banks of one tile
       before the first marker after it, which are taken; the tiles wait for
       that marker.
     - DR-7, S1, S4, S5
   * - ``align``
     - Delays 0, 1, 254 and 255 in different tiles, until the tiles at 255
       are live. Tile 3's read meets the alignment write in every frame, in
       this run at delay 254 and in the others at their aligned delays.
     - DR-2
   * - ``nco_phase``
     - A new NCO step and phase in all tiles in mid-traffic. A second apply
       while the first is in flight is dropped and a staged write made after
       the first does not land. An apply written one frame after a marker
       frame holds off that marker's automatic apply. The tick phase moves
       from 0 to 20, to 4 and to 31 in mid-traffic, and the long decimation
       windows around the moves are compared. Tile 0 mixes constant inputs
       with a step of -1 modulo 2^22 from a phase whose low 22 bits are 4, so
       its table address steps down a few words after each apply, and a phase
       loaded a few units off changes its baseband.
     - DR-4, DR-13, S1, S2, S3
   * - ``restart``
     - Two sample resets after which ``sample_valid`` starts at other phases
       in each tile, and a restart through the enable with the valid phase
       moved in four tiles. The downconverters run on while the tiles are
       disabled, so the first live frames show that the rise of the enable
       restarts the count of written words.
     - DR-3
   * - ``errors``
     - A missing beam 5 word, a beam 3 word in the place of beam 1 and a
       missing frame each give an underflow, the first two with a partial
       frame of five and one words. At tick phase 31, extra words right
       behind the first frame start after a relock fill the FIFO before any
       word leaves it, which gives an overflow alone. Each with the status
       bits and their clearing. AHB ERROR for byte and halfword size, an
       unaligned address, unmapped addresses above the tiles and between the
       global registers and the first tile, and tile word 0x3F, IDLE and BUSY
       transfers, and transfers back to back, also right behind global
       writes. Ingress sums near full scale
       saturate the ring adds, and full-scale steps saturate one tile's
       baseband.
     - DR-5, S2
   * - ``reset_pulse``
     - A sample reset in mid-window with the samples running on through it,
       so that the 17 words before the first tick give A and B outputs that
       enter the combs and the half-band history of the first windows added.
       Two one-cycle resets in mid-frame: the first while beam 4 of a frame
       sits in tile 3's in-port, leaving beams 7 and 2 in the stations after
       tiles 0 and 4, and the second leaving beam 6 in the station after
       tile 2, which then passes tile 3 with its contribution banks at zero.
       Each word left is checked at the egress with its sum, and the tiles
       return with the next marker.
     - M1, M2
   * - ``handshake``
     - ``fabric_clk`` stopped from 40 cycles after an ``APPLY`` write until
       four frames after its landing, with NCO steps running, so that a
       second landing would move the phases: the apply lands once and
       ``busy`` clears after the clock runs again. Ingress then stops at a
       frame start, the tick stops with an underflow, and an apply with no
       tick to land on enters chain-head mode through a tick of its own,
       checked as in ``chain_head``. After a sample reset in chain-head mode,
       five rounds of an apply that changes nothing followed by ``APPLY``
       written in every fabric cycle for 200 cycles, so that each following
       apply is written in the first fabric cycle after ``busy`` clears. The
       rounds are 18 frames apart, which moves the landing by 1 ns within
       the 5 ns period that the two clocks share, and ``busy`` is read clear
       after each.
     - M3
   * - four-state runs
     - Every run in the four-state simulator, so that the checks of unknown
       outputs and unknown read data act.
     - DR-8, F5
   * - ``apply_traffic``
     - Thirteen applies, each written 0 to 2 cycles after a tick and followed
       by tile transfers in every fabric cycle: weight writes to the bank not
       in use, tile register reads, and the two mixed, with up to four idle
       cycles ahead of them, so that a tile read and a tile write each fall
       due in the fabric cycle before, at and after the commit. Each apply
       moves the tick two cycles later, and the first egress frame on the new
       grid gives its landing tick, which must be the one that the model gives
       by the landing rule for an idle bus. The reads return the model's
       values, the weights written are used once a marker switches the tiles
       to that bank, and at most one tile transfer for each apply takes one
       wait state more than its own.
     - CR-1
   * - ``apply_window``
     - Six applies on an idle bus, written 0 to 5 cycles after a tick, so
       that their address phases fall 3 to 7 cycles after it. Then both
       edges of the landing window at four phases of ``fabric_clk`` (100,
       200, 350 and 450 ps), each with the fabric edge in the first and in
       the second half of the address phase's cycle: exact commands with the
       address phase 9 cycles after a tick, which must land with the second
       tick after it, and 14 cycles after it, which must land with the third.
       Each apply moves the tick one cycle later, and the landing is checked
       as in ``apply_traffic``.
     - F1
   * - ``apply_bound``
     - Six timed applies on an idle bus, written 5 cycles after a tick at
       phases of ``fabric_clk`` of 350, 400 and 450 ps, which must land with
       the second tick after it. At these phases the testbench places the
       address phase 4 cycles after the command, the bound that the model
       takes, with the fabric edge early in its cycle, or 3 cycles after it
       with the edge late, where one fabric cycle more would make the commit
       seen after the bound's.
     - F1
   * - ``tick_phase``
     - Twenty applies on an idle bus move the tick phase of ring mode from 0
       to 26 in four moves and then one cycle at a time to 31, so that the
       next ingress frame start arrives in the cycle of the tick that moves
       the tick, and one, two and three cycles before it. Larger moves
       follow, down and up between 25 and 31, then to 3, 29 and 0.
       Chain-head mode, entered by an apply and fixed by a sample reset, then
       takes fifteen moves over the same range, from 31 to 0 and from 0 to
       31 among them. Each landing is checked as in ``apply_traffic``, and
       375 frames are compared.
     - F3
   * - ``bus_error``
     - Each cause of an ERROR response sets ``bus_error``,
       read right behind the ERROR, and a write of 1 clears it. The causes are
       a byte read, a halfword write, an unaligned read, an unmapped address
       among the global registers and above the tiles, and a write and a read
       of a tile's ``COMMIT`` word. The bit is then held across OKAY
       transfers of every kind, IDLE and BUSY among them, and across writes
       of ``STATUS`` with bit 5 clear (0x1F and 0). A write of 1 followed at
       once by an ERROR leaves the bit set, and an ERROR followed at once by
       that write leaves it clear. A sample reset of 200 cycles leaves the
       bit set, and inside it a clear and an ERROR set it again. Its first
       ingress frame start comes ``RESET_RELEASE`` cycles after
       ``sample_rst_n`` rises, the first cycle in which the top takes one.
       A fabric reset follows 27 fabric cycles of back-to-back transfers,
       the last an ERROR, with the egress running on. A transfer one fabric
       cycle before the slave leaves reset gets OKAY and zero, the first that
       it serves reads ``bus_error`` clear, ``ID`` reads 0x0DBF0002,
       ``CONTROL`` and ``BANK_ARM`` read zero, and an ERROR sets the bit
       again. The egress is compared throughout, without the automatic
       applies that the fabric reset stops.
     - CR-2
   * - ``mirror_reset``
     - After bring-up, a marker in every frame and ingress frames every 32
       cycles. 32 sample resets of 70 cycles and 32 of 130 to 170 cycles,
       each starting 0 to 31 cycles after a tick, every start cycle once in
       random order, with the phase of ``fabric_clk`` moved before each.
       ``STATUS``, ``FRAME_COUNT`` and ``PULSE_COUNT`` are read 100 cycles
       before each reset, 22 to 120 cycles into it and 30 cycles after it.
       Four more resets start 2, 3, 5 and 8 cycles after an underflow from a
       missing frame, and ``STATUS`` is read four frames later.
     - F5
   * - ``power_up``, ``power_up_timer``, ``power_up_short``
     - Both resets low from power-up, ``fabric_rst_n`` for 10 fabric cycles
       and ``sample_rst_n`` for 12, 13 and 8 cycles, then the bring-up
       sequence with tick phase 0 and ``PULSE_FRAMES`` 0, and a move of the
       tick to phase 9. A bound file starts the top as a chain head at tick
       phase 13, with a committed set that looks valid and both reset
       pipelines out of reset, where a two-state simulator would start them
       at zero. The chip must come up following ring ingress at tick phase 0.
     - F4
   * - ``reset_settings``
     - Tick phase 12, and later chain-head mode at phase 7, each applied and
       followed, with no host access, by a fabric reset of 12 fabric cycles
       and, 80 cycles after it falls, a sample reset of 20 cycles. Each time
       the chip must come back following ring ingress at tick phase 0.
     - F4

Each run takes about a second or less in Verilator, and the twenty-two take
about 8 s together. In the four-state simulator they take about 13 s.

Every run also holds each transfer to the slave's own wait states (none for a
write, one for a global read or an ERROR, three for a tile read) and allows
one more on a single tile transfer after each ``APPLY`` write. The project's
own runs bind a checker into the AHB slave, which fails when the commit and a
tile access share a fabric cycle and prints, for each commit, the tile
accesses due in the cycles before, at and after it. A second checker, bound
into the top, prints for each apply the cycles from the address phase of its
``APPLY`` write, or from the end of a sample reset, to the commit seen by the
sample side, and from there to the first tick that may carry the apply. It
fails when the commit is seen outside the model's bounds, unless the request
waited for the last acknowledge. A third bound file
(``tb/dbf_start_state.sv``) sets the start state of the power-up runs before
the first clock edge, in Verilator alone, since a four-state simulator starts
those registers unknown. The sign-off bench reaches no signal inside ``dut``,
so it leaves all three files out.

Over the fifteen runs of release 1.2 the commit was seen 20 cycles after the
address phase in 39 applies and 22 cycles after it in 39, at the six phases of
``fabric_clk`` that the runs take, and the first tick that may carry the apply
came 32 cycles after it in all 98. Each phase gives 20 where the rising edge
of ``fabric_clk`` at the end of the address phase falls in the second half of
its sample cycle, and 22 where it falls in the first half. The other outcomes
of the bound need a synchronizer to resolve an edge that nearly meets its
clock's: 19 when two of them resolve early, 21 when one does, and 23 when one
resolves late. The 19 applies of ``handshake`` that waited for the last
acknowledge took 25 or 27 cycles. After a sample reset the commit was seen 15
cycles after the top's sample logic ran again in ``reset_sample``, and 13 or
15 in copies of it at four other phases (run record "apply-window").

The sign-off bench takes twelve runs at most, and the twelve sign-off runs
fill it: ``workload``, ``reset_sample``, ``reset_fabric``, ``bank_switch``,
``chain_head``, ``markers``, ``align``, ``bus_error``, ``restart``,
``errors``, ``reset_pulse`` and ``handshake`` (``VERIF_RUNS``). The other runs
are extra runs of ``make sim-verilator`` (``VERIF_EXTRA_RUNS``). The top's
sign-off configuration takes ``nco_phase``, ``apply_traffic``,
``apply_window``, ``apply_bound`` and ``tick_phase`` each as a bench of its
own, which counts for coverage and mutants but is not simulated on the
netlists. ``mirror_reset``, ``power_up``, ``power_up_timer``,
``power_up_short`` and ``reset_settings`` run outside sign-off, on the RTL
alone. ``VERIF_RTL_DIR`` points the build at another copy of the RTL.
``apply_traffic`` fails on release 1.0, and ``apply_window`` and
``apply_bound`` fail on releases 1.0 and 1.1, whose handshake takes 36 cycles
from the commit seen to the first tick that may carry the apply.

A run added for a fault that ``rtl/`` mends must fail on the RTL of the last
release. ``make sim-verilator`` rebuilds the RTL of release 1.3 from commit
5d5272c with ``eco/cr2/rtl.patch`` and runs ``mirror_reset``, ``power_up``,
``power_up_timer``, ``power_up_short`` and ``reset_settings`` on it as
expected misses (``VERIF_MISS_RUNS``), after the runs on ``rtl/``. An expected
miss must end with ``BENCH FAIL`` after a clean exit, and it counts neither as
a pass nor as a failure. A pass, a case that cannot be read, a watchdog or a
simulator error fails the target. On ``rtl/`` all twenty-two runs pass in both
simulators. ``make eco-bench`` runs every run on the copy of the RTL that the
patches of ``ECO_PATCHES`` give, with no expected miss.

Running
-------

.. list-table::
   :header-rows: 1

   * - Target
     - Action
   * - ``make cases``
     - regenerates ``tests/cases/`` from the model (about 20 s)
   * - ``make sim-verilator``
     - builds the testbench with Verilator and runs every run from the
       project's root, then the expected misses on release 1.3's RTL
   * - ``make sim-misses``
     - runs the expected misses alone
   * - ``make eco-bench``
     - runs every run on the copy of the RTL with the patches of
       ``ECO_PATCHES``
   * - ``make sim-four-state``
     - runs every run in the four-state simulator, whose command stands in
       ``tools/tools.mk``
   * - ``python3 -m pytest model/test_model.py``
     - checks the model itself

Results and logs go to ``build/verif/``, those of the expected misses to
``build/verif/last_release/`` and those of ``make eco-bench`` to
``build/verif_eco/``. A run is selected with ``+test=NAME`` and its case
folder with ``+cases=FOLDER`` (``tests/cases`` unless given), and
``+period_ns`` must be 1. The sign-off configuration's bench takes the
plusargs ``+test=workload``, ``+test=reset_sample``, ``+test=reset_fabric``,
``+test=bank_switch``, ``+test=chain_head``, ``+test=markers``,
``+test=align``, ``+test=restart``, ``+test=errors``, ``+test=reset_pulse``,
``+test=handshake`` and ``+test=bus_error``, with ``tests/cases`` as its data.

Checks seen to fail
-------------------

Each check was run once on a bad input and failed: a sum changed in one bit
in one expected frame, an expected frame moved by 32 cycles, a partial frame
expected whole, wrong chain-head sums, a chain-head start whose first marker
is looked for a frame late, a wrong expected status value, overflow and underflow swapped, a read
before the slave leaves reset expected to return a value, and reset spans
placed over traffic. Models with one rule changed gave cases that failed on
the RTL: weight writes before the first marker dropped, automatic applies not
held off by a host apply, a committed set kept through a fabric reset, the
enable's rise not restarting the count of written words, and a switch that
stops being pending when the bank changes. The model's own tests include one
that gives it an apply with an open landing tick, which it refuses.

The checks of ``reset_pulse`` and ``handshake`` failed in the same way on an
expected word left by a one-cycle reset with one bit of its sum changed, on
cases from a model that drops those words, and on the top's mutants below:
the idle egress check on tile 3's select stage without reset, and the reads of
``busy`` on a request raised while the last acknowledge is still seen. The
model's own tests include a stop of ``fabric_clk`` before an apply's commit,
which it refuses.

The case of ``tick_phase`` could not be written by the model of release 1.2,
whose tick stopped at the move from phase 27 to 28. Written by a model that
takes the frame start that places a new tick only from the cycle after the
FIFO is emptied, it failed on the RTL with the moves from 29 to 30 and to 31
a frame late (95 errors), and written by one that restarts the pulse count at
a move in chain-head mode, it failed on the marker frames (125 errors). The
model's test of the intervals after every move failed on the model of release
1.2 and on the first of these two.

The landing checks of ``apply_window`` and ``apply_bound`` fail on the RTL
of releases 1.0 and 1.1, which lands 9 of the 22 applies of ``apply_window``
and 3 of the 6 of ``apply_bound`` a tick late (run record
"apply-window-phase"). With the cases of release 1.2, ``apply_bound`` also
failed on a testbench that waits one fabric cycle more before a command,
which landed its three applies with the address phase a cycle before the
bound a tick late. The exact placement check failed on a testbench whose
prediction of the address phase lost the fraction of the simulation time, by
2 or 3 cycles. The handshake checker failed on the release 1.0 RTL in
``apply_traffic``, whose commit waited for the tile writes and was seen 90
cycles after the address phase. The model's tests of the window and of the
bound failed on models with the commit bound of release 1.1 (1 to 20 cycles)
and with address phases up to 3 cycles after a command, and the test of an
``APPLY`` next to the end of the one before on a model without that refusal.

``bus_error`` failed on the RTL of release 1.2 with 23 errors, every one a
read of ``ID`` or ``STATUS``, and each of its checks failed on a patched copy
with one change: a clear by any write of ``STATUS``, a clear by bit 4, no
clear at all, the old ``ID``, a bit kept through the fabric reset, a bit
cleared by the sample reset, a set held off while the sample domain is in
reset, and an ERROR on ``COMMIT`` that does not set the bit (run record
"cr2-bus-error"). A copy that sets the bit in the second cycle of the ERROR
response instead of the first passed, as it must, because no other transfer
has its data phase in either cycle, so the bus sees the same outcome. The
model's tests of ``bus_error`` and of the release failed on models with one
rule changed, and the expected-miss judgment of ``make sim-verilator`` failed
on a pass of ``bus_error`` and on a case file that cannot be read. Run on the
rebuilt RTL of release 1.3, where ``bus_error`` passes, it failed the target
again.

The runs of the two faults of release 1.3 fail on its RTL: ``mirror_reset``
with 93 errors, the old values read in 20 of its 64 resets and 3 of its 4
underflows never shown, ``power_up`` and ``power_up_short`` with 947 errors
each, ``power_up_timer`` with 128 and ``reset_settings`` with 349 (run
records "mirror-reset" and "Top settings across resets"). With its start
cycles in order, every reset of ``mirror_reset`` met the mirror's handshake
in the same state and release 1.3 passed all 32 short resets, so the starts
are taken in random order and the phase of ``fabric_clk`` moves before each.
The check of unknown read data failed the four-state ``mirror_reset`` on an
unknown ``STATUS.fifo_underflow`` when the mended mirror's clear of its toggle
was taken out.

Mutants and coverage
--------------------

The sign-off command's mutant check, run with ``--only mutants`` on commit
857a93f (the RTL of release 1.0 with the bench of release 1.1), gave these
figures against bars of 26 of 30 and 14 of 20. The third row is the whole
sign-off run ``top-20`` of release 1.1, on the patched RTL, with
``apply_traffic`` as an extra bench, and the last the function checks of
release 1.2, with ``apply_traffic``, ``apply_window`` and ``apply_bound`` as
extra benches (run record "apply-window"):

.. list-table::
   :header-rows: 1

   * - Configuration
     - All modules
     - Control logic
     - Proved equivalent and replaced
   * - ``signoff/dbf_tile.toml``
     - 28 of 30
     - 20 of 20
     - 3
   * - ``signoff/dbf_top.toml``
     - 29 of 30
     - 19 of 20
     - 1
   * - ``dbf_top_eco`` of release 1.1, ``top-20``
     - 29 of 30
     - 19 of 20
     - 1
   * - ``signoff/dbf_top.toml``, release 1.2
     - 29 of 30
     - 19 of 20
     - 1
   * - ``signoff/dbf_top.toml``, release 1.4, ``top-23``
     - 29 of 30
     - 19 of 20
     - 1

The runs ``reset_pulse`` and ``handshake`` catch five mutants of the top that
the ten runs before them left: ``handshake`` the apply control's return to
its hold state after serving an apply, the
request raised while the last acknowledge is still seen (which then hangs the
handshake in one phase of the two clocks) and the pulse timer that never makes
a tick of its own, and ``reset_pulse`` tile 3's contribution select stage
without reset and its contribution word of bank 0, beam 6, without reset. No
port shows the four survivors:

.. list-table::
   :header-rows: 1

   * - Mutant
     - Why no run catches it
   * - tile: the downconverter's capture bit without reset
     - Only a one-cycle sample reset in the cycle of a kept CIC output leaves
       the bit set. The burst that it starts runs inside the flush after the
       reset, which writes zeros into the comb delays and the half-band
       lines, and the window tag that it leaves is cleared by the first filter
       pass after the first tick, which writes nothing. With that change made
       by hand, one-cycle resets at 21 phases of a frame gave the same egress.
   * - tile: the MAC's contribution bank register inverted
     - The inverted register feeds its own hold path, so it toggles in every
       cycle between frame starts, and the bank is taken only with the fourth
       element of each beam, an odd number of cycles after the load, where it
       has its true value. A weight bank read inverted fails ``workload``,
       ``bank_switch`` and ``markers``, which switch between banks that hold
       different weights.
   * - top: tile 2's enable rise taken in every cycle while the tile is
       disabled
     - The count of written words is then cleared while it does not matter,
       because the enable must rise, which clears it too, before the tile can
       be live.
   * - top: tile 1's MAC writes the partial sum after every element
     - The full sum overwrites each partial one about 28 cycles before the
       ring adder reads the word, because frames are never shorter than 32
       cycles at a tile's in-port.

The sign-off command's coverage check, run with ``--only coverage`` on the
same commit, gave these figures against a bar of 90%:

.. list-table::
   :header-rows: 1

   * - Configuration
     - Lines
     - Branches
   * - ``signoff/dbf_tile.toml``
     - 100% (632 of 632)
     - 100% (220 of 220)
   * - ``signoff/dbf_top.toml``
     - 99.8% (1038 of 1040)
     - 99.5% (397 of 399)
   * - ``dbf_top_eco`` of release 1.1, ``top-20``, with ``apply_traffic``
     - 99.8% (1050 of 1052)
     - 99.8% (400 of 401)
   * - ``signoff/dbf_top.toml``, release 1.2, with the three extra benches
     - 99.8% (1050 of 1052)
     - 99.8% (400 of 401)
   * - ``signoff/dbf_top.toml``, release 1.4, ``top-23``, with the five extra
       benches
     - 99.8% (1051 of 1053)
     - 99.8% (404 of 405)

The two branches left at the top of release 1.0 are the withdrawal of an
apply request before it is served, which only a fabric reset during an apply
brings, and the wait of the commit for a fabric cycle without a tile access.
Release 1.1 has no such wait, and only the withdrawal is left. By the twelve
runs alone, without ``apply_traffic``, release 1.1 reaches 98.6% of its lines
and 98.8% of its branches, which is what a run with ``--release`` counts. The wait of
a new apply for the last acknowledge to fall is now reached by ``handshake``.
Release 1.2 leaves the same two survivors and the same withdrawal uncovered,
and so does release 1.4, with 98.6% of lines and 98.8% of branches by the
twelve runs alone.
The main bench caught every mutant that is caught, and the three extra
benches, run on the two survivors, caught neither.

Not covered
-----------

After the tick moves to an earlier phase, the frames are judged only once the
tick is back on its new grid. An overflow while a release is in progress is
not exercised. The commit crossing's outcomes of 19 and 21 cycles need a
synchronizer to resolve a near edge early, which zero-delay simulation never
does. A late resolution gives 23, and a zero-delay simulation shows it at a
fabric period a little off 2,500 ps, which no run takes. No run judges a
landing in the open band 10 to 13 cycles after a tick, which the model
refuses. No run writes an ``APPLY`` that changes
anything in the first fabric cycles after ``busy`` clears. No run leaves
chain-head mode once its tick is fixed; a model test checks that the tick that
leaves it sends no frame. Whether the tick that enters the mode sends a frame
is not judged by the model. The model differs from the specification in three
places that no run reaches: it counts the frames of a pulse as the chain-head
frame count modulo ``PULSE_FRAMES``, so after a smaller ``PULSE_FRAMES`` its
pulse boundaries differ; it schedules a marker's automatic apply at the beam 2
word instead of the beam 1 word; and it counts a frame in ``FRAME_COUNT`` at
the start of its release instead of at its beam 0 word. The testbench asserts
a fabric reset only between transfers, so no run cuts a transfer with it,
whose outcome the specification does not give. After a fabric reset the
mirrored ``locked`` bit and counts come from a snapshot that may be as old as
the start of the reset, which the model's status lag does not cover, and the
runs read only ``STATUS`` there, whose ``locked`` bit does not change. No run
brings a FIFO error near a fabric reset. No run makes a fabric reset overlap a
sample reset other than at power-up, or places one in the open band at the end
of a sample reset, where the pulse timer and chain-head mode must still agree.
A sample reset shorter than the mirror's handshake can leave a snapshot from
before it to be shown for a few cycles after it ends, and no run reads there.
Gate-level runs and timing in both modes are checked by sign-off, and the scan
chains by the scan shift simulation (layout checks document, "Scan shift
simulation").
