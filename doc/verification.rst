Ironbridge-DBF verification
===========================

The testbench ``dbf_tb`` drives one ``dbf_top`` (instance ``dut``) through its
ports alone and checks every ring egress frame against the reference model,
bit for bit and cycle for cycle. The tiles are tested where they stand, as
``dut.u_tile_0`` to ``dut.u_tile_7``. The model and the testbench were written
from the specification and the interface description, not from the RTL.

Reference model
---------------

``model/dbf_model.py`` steps the whole chip one sample cycle at a time. It
reads the timing constants from ``rtl/dbf_pkg.sv`` and the half-band and NCO
tables from ``model/gen_tables.py``, and follows the specification where it
fixes cycles: the tick and its lock to ingress, the FIFO release and its
errors, the decimation windows, the alignment write and read cycles with the
collision rule, the arrival of a frame at tile ``k`` 5k cycles after tile 0,
the live rule, the marker's bank three frames on, the automatic applies, the
four-stage ring path and the egress. The arithmetic follows the number
formats exactly. The AHB side is modelled by transfer: each transfer takes
effect at the cycle at which the testbench issues it, and status bits that
cross between the clocks are judged only away from their changes.

Where the specification leaves an outcome open, the model marks what depends
on it instead of choosing. A frame whose contributions depend on an open point
is still expected at its cycle with its frame bits, but its sums are not
compared. A stretch of egress whose timing is open (around a reset, a moved
tick or a FIFO error) is a free zone, in which nothing is judged. The open
points are:

* a decimation window with other than two CIC outputs, unless all of the
  downconverter's state is zero, and the windows that its half-band history
  reaches;
* ticks and alignment writes while the tick is being placed again after a move
  to an earlier phase;
* the frame released at a tick that moves the tick, and the contributions of
  the frame after it;
* a read in the cycle of an apply that changes the enable or the delay;
* weight writes within the status lag of a bank change or of the end of a
  fabric reset, or before the first marker after a sample reset;
* where the tick and the first marker fall after chain-head mode is applied,
  which the chain-head check does not need.

The model refuses a script that would depend on an open landing: an apply
written more than 12 cycles after a tick, an automatic apply while a host
apply is in flight, or a write in the first cycles after a fabric reset that
would change a register.

Stimulus and cases
------------------

Long streams are made by the testbench from compact parameters that the model
uses in the same way. Each element's sample is a tone read from the NCO table,
hashed noise and a constant, saturated to 12 bits, as a function of the cycle
number. Ring ingress carries frames every 32 cycles with hashed partial sums.
A script of timed commands sets resets, ``sample_valid`` phases, a data gate,
ingress frames, markers and bursts, and issues AHB transfers.

``make cases`` runs ``model/gen_cases.py``, which builds each run's script,
runs the model on it and writes ``tests/cases/NAME.hex``: the parameters, the
script with the expected read data, the free zones and, for each expected
egress frame, its cycle, frame bits, live tiles and eight sums. The files are
read with ``$readmemh`` and take about 350 kB together.

Checks
------

.. list-table::
   :header-rows: 1

   * - Check
     - Rule
   * - Egress frames
     - Every expected frame starts in its cycle, has eight valid words four
       cycles apart with beams 0 to 7, the expected frame bits and, where
       compared, the expected sums. No other valid word appears outside free
       zones.
   * - Frame length
     - Two frame starts at the egress are at least 32 cycles apart, in every
       run and in free zones too.
   * - Egress in reset
     - From ``RESET_RELEASE`` + 4 cycles after ``sample_rst_n`` falls until it
       rises, every ring output bit is zero, and from then until the first
       frame no valid word appears.
   * - Unknown outputs
     - From cycle 16 the ring outputs, and from fabric cycle 8
       ``ahb_hreadyout`` and ``ahb_hresp``, are never unknown. This acts in
       four-state simulation.
   * - AHB responses
     - OKAY transfers never show HRESP high, ERROR takes its two cycles, no
       transfer waits more than 64 cycles, and reads match the model's value
       under its mask or range.
   * - Timed transfers
     - A transfer whose landing the model relies on starts within 8 cycles of
       its planned cycle.
   * - Chain-head frames
     - Markers come every pulse with the armed bank, and once settled every
       frame carries zero sums or exactly the sums of all tiles for the bank
       that the markers select, switching three frames after the marker.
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
       frame start comes one cycle before the top leaves reset. Start-up of 6
       frames (word-limited) and 8 frames (marker-limited) checked.
     - DR-5, DR-8
   * - ``reset_fabric``
     - Two fabric resets in mid-traffic, after odd and even numbers of writes,
       each with an access in the first fabric cycle after it. The egress
       keeps the committed settings, the staged registers read zero, and
       writes to the bank in use right after the reset are dropped with the
       sticky bit. The host then programs every tile again with a new step.
     - DR-5, DR-6
   * - ``bank_switch``
     - A weight write in every fabric cycle to one tile around a switch in
       each direction, with values chosen so that any write accepted into a
       bank in use changes the egress. The sticky bit after single writes that
       are accepted, dropped for the bank in use, and dropped while a switch is
       pending.
     - DR-6, S4
   * - ``chain_head``
     - Chain-head mode with six frames a pulse, the armed bank changed three
       times, ingress with markers for the other bank ignored, and a sample
       reset after which the tiles return at the next pulse. Constant element
       inputs make the expected sums independent of the tick's placement.
     - DR-7, DR-13, S5
   * - ``markers``
     - Markers at ring ingress, changing bank at successive markers and
       repeating a bank, then every 5 frames. NCO phases reloaded by the
       automatic applies. A sample reset in mid-traffic, after which the tiles
       wait for the next marker.
     - DR-7, S1, S4, S5
   * - ``align``
     - Delays 0, 1, 254 and 255 in different tiles, until the tiles at 255
       are live. Tile 3's read meets the alignment write in every frame, in
       this run at delay 254 and in the others at their aligned delays.
     - DR-2
   * - ``nco_phase``
     - A new NCO step and phase in all tiles in mid-traffic. A second apply
       while the first is in flight is dropped and a staged write made after
       the first does not land. The tick phase moves from 0 to 20, to 4 and to
       31 in mid-traffic.
     - DR-4, DR-13, S1, S2, S3
   * - ``restart``
     - Two sample resets after which ``sample_valid`` starts at other phases
       in each tile, and a restart through the enable with the valid phase
       moved in four tiles.
     - DR-3
   * - ``errors``
     - A burst of extra ingress words overflows the FIFO and a missing frame
       underflows it, with the status bits and their clearing. AHB ERROR for
       byte and halfword size, an unaligned and an unmapped address and tile
       word 0x3F, IDLE and BUSY transfers, and transfers back to back. Ingress
       sums near full scale saturate the ring adds, and full-scale steps
       saturate one tile's baseband.
     - DR-5
   * - four-state runs
     - Every run in the four-state simulator, so that the unknown-output
       check acts.
     - DR-8

Each run takes under a second and a half in Verilator, and all ten take about
6 s. In the four-state simulator they take about 25 s together.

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
       project's root
   * - ``make sim-poppy``
     - runs every run in the four-state simulator
   * - ``python3 -m pytest model/test_model.py``
     - checks the model itself

Results and logs go to ``build/verif/``. A run is selected with
``+test=NAME``, and ``+period_ns`` must be 1. The sign-off configuration's
bench takes the plusargs ``+test=workload``, ``+test=reset_sample``,
``+test=reset_fabric``, ``+test=bank_switch``, ``+test=chain_head``,
``+test=markers``, ``+test=align``, ``+test=nco_phase``, ``+test=restart`` and
``+test=errors``, with ``tests/cases`` as its data.

Checks seen to fail
-------------------

Each check was run once on a bad input and failed: a sum changed in one bit
in one expected frame, an expected frame moved by 32 cycles, wrong chain-head
sums, a wrong expected status value, and reset spans placed over traffic. The model's own tests include one
that gives it an apply with an open landing tick, which it refuses.

Not covered
-----------

The first frames after a restart through the enable carry contributions of
zero, because the data is held at zero until the enable has risen, so the
start-up period after the enable is not seen in the sums. Addresses between
the global registers and the first tile (0x020 to 0xFFF) are not accessed,
because the specification does not say whether they are unmapped. After the
tick moves to an earlier phase, the frames are judged only once the tick is
back on its new grid. Gate-level runs, scan shift and timing are checked by
sign-off.
