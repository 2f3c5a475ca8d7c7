cr2-bus-error: the bus_error run of change request CR-2
=======================================================

Change request CR-2 makes release 1.3 from the routed top of release 1.2 as a
metal-only ECO. Every ERROR response of the AHB slave sets a sticky bit,
``STATUS.bus_error`` (bit 5), which a write of 1 clears, a write of 0 leaves,
the fabric reset clears and a sample reset leaves, and ``ID`` reads
0x0DBF0002. The RTL change is ``eco/cr2/rtl.patch``, which the build applies to
a copy of ``rtl/``. In that patch the set is made in the first cycle of the
two-cycle ERROR response (state ``ERROR_FIRST``) and the clear in the data
phase of the ``STATUS`` write (state ``WRITE_GLOBAL``). The slave is in one
state at a time, so the two never share a cycle, and the later transfer on
the bus decides (interface description, "Requests that meet").

The reference model now takes the release. Release 1.2 reads 0x0DBF0001 and
leaves bit 5 out of every ``STATUS`` mask, so ``make cases`` writes the fifteen
cases of release 1.2 into ``tests/cases`` byte for byte as before. Two of them
read ``ID`` with its full mask (``errors`` four times, ``reset_fabric`` once in
the first cycle after a fabric reset), so release 1.3 needs cases of its own,
which go to ``tests/cases/release_1.3`` with the new run ``bus_error``. The
1.3 cases differ from the 1.2 ones only in those ``ID`` reads and in bit 5 of
the ``STATUS`` masks. The cases of release 1.2 on the patched RTL give what
the split avoids::

   reset_fabric   FAIL    0.45 s  run reset_fabric: 202 frames compared, 202 matched, 1 errors
   errors         FAIL    0.38 s  run errors: 173 frames compared, 173 matched, 4 errors
   BENCH ERROR cycle 4619: AHB read 0x0000: 0x0dbf0002, expected 0x0dbf0001 under mask 0xffffffff

Commands
--------

::

   make eco-rtl ECO_PATCHES=eco/cr2/rtl.patch
   make cases
   python3 -m pytest -q model/test_model.py
   make sim-verilator
   make eco-bench ECO_PATCHES=eco/cr2/rtl.patch
   make sim-four-state VERIF_RTL_DIR=build/eco/rtl VERIF_CASE_DIR=tests/cases/release_1.3 \
     VERIF_EXTRA_RUNS="apply_traffic apply_window apply_bound bus_error" VERIF_BUILD=build/verif_eco
   signoff run signoff/dbf_top.toml --only design,bench -j 4 --out build/signoff_bench_top

``make cases`` took 58 s for both sets, and the model's tests passed, 30 of
30, in 18 s. ``make sim-verilator`` and ``make eco-bench`` each took 32 s, of
which about 23 s is the Verilator build.

Results
-------

``make sim-verilator`` runs the fifteen runs of release 1.2 on ``rtl/`` and then
``bus_error`` as an expected miss, which must end with ``BENCH FAIL`` after a
clean exit and counts neither as a pass nor as a failure. ``make eco-bench``
runs all sixteen runs from the cases of release 1.3 on the patched copy.
Times in seconds:

.. list-table::
   :header-rows: 1

   * - Run
     - Release 1.2 RTL, ``make sim-verilator``
     - Release 1.3 RTL, ``make eco-bench``
     - Release 1.3 RTL, four-state
   * - ``workload``
     - pass, 0.82
     - pass, 0.95
     - pass, 2.22
   * - ``reset_sample``
     - pass, 0.59
     - pass, 0.62
     - pass, 1.53
   * - ``reset_fabric``
     - pass, 0.48
     - pass, 0.45
     - pass, 1.81
   * - ``bank_switch``
     - pass, 0.41
     - pass, 0.43
     - pass, 1.41
   * - ``chain_head``
     - pass, 0.76
     - pass, 0.80
     - pass, 1.34
   * - ``markers``
     - pass, 0.49
     - pass, 0.46
     - pass, 1.68
   * - ``align``
     - pass, 0.80
     - pass, 0.80
     - pass, 0.99
   * - ``nco_phase``
     - pass, 0.54
     - pass, 0.53
     - pass, 1.83
   * - ``restart``
     - pass, 0.55
     - pass, 0.52
     - pass, 1.64
   * - ``errors``
     - pass, 0.36
     - pass, 0.40
     - pass, 0.87
   * - ``reset_pulse``
     - pass, 0.28
     - pass, 0.42
     - pass, 1.49
   * - ``handshake``
     - pass, 0.73
     - pass, 0.73
     - pass, 1.86
   * - ``apply_traffic``
     - pass, 0.51
     - pass, 0.47
     - pass, 1.24
   * - ``apply_window``
     - pass, 0.62
     - pass, 0.59
     - pass, 1.61
   * - ``apply_bound``
     - pass, 0.36
     - pass, 0.36
     - pass, 0.81
   * - ``bus_error``
     - expected miss, 0.40
     - pass, 0.40
     - pass, 1.27
   * - all
     - 15 passed, 1 expected miss, 8.70
     - 16 passed, 8.93
     - 16 passed, 23.8 (whole target)

``bus_error`` simulates 5,877 cycles. On release 1.2 it compared all 161
frames and matched them, and failed on 23 reads, every one of ``ID`` or
``STATUS``. Each group of checks failed on one read at least:

.. list-table::
   :header-rows: 1

   * - Check
     - Reads failed on release 1.2 (cycle)
   * - new ``ID``, before the tests and between them
     - 2301, 3106
   * - set by each cause: byte read, halfword write, unaligned read,
       unmapped global read, write above the tiles, ``COMMIT`` write and read
     - 2406, 2506, 2606, 2706, 2806, 2906, 3006
   * - held across OKAY, IDLE and BUSY transfers, kept by writes of 0x1F and 0
     - 3136, 3144, 3151
   * - write of 1 followed at once by an ERROR ends set
     - 3256, 3269
   * - sample reset alone: set before it, during it, after an ERROR inside
       it, at its end and 16 frames after its first tick
     - 3456, 3611, 3664, 3924, 4444
   * - fabric reset in mid-traffic: set right before it, then ``ID`` and an
       ERROR after the first transfer served
     - 4841, 4921, 4941
   * - a later status read
     - 5181

::

   BENCH ERROR cycle 2406: AHB read 0x0014: 0x00000010, expected 0x00000030 under mask 0x0000003f
   BENCH ERROR cycle 3924: AHB read 0x0014: 0x00000008, expected 0x00000020 under mask 0x00000027
   BENCH ERROR cycle 4921: AHB read 0x0000: 0x0dbf0001, expected 0x0dbf0002 under mask 0xffffffff
   run bus_error: 161 frames compared, 161 matched, 23 errors
   BENCH FAIL

The reads that expect the bit clear (after each clear, after an ERROR
followed at once by a clear, and in the first cycle after the fabric reset)
pass on release 1.2, whose bit 5 always reads zero. The probes below show
that they are not vacuous.

The accesses in the first cycle after each reset are these. The slave serves
a transfer from fabric cycle ``FABRIC_RESET_RELEASE`` (6) after
``fabric_rst_n`` rises. A read of an unmapped address in cycle 5 got OKAY and
zero, and the ``STATUS`` read in cycle 6 returned ``bus_error`` clear. After
the sample reset, the first ingress frame start came ``RESET_RELEASE`` (4)
cycles after ``sample_rst_n`` rose, the first cycle in which the top takes
one, and the egress behind it matched. The bus answers during a sample
reset, and a ``STATUS`` read issued in the cycle of the rise returned the bit
set.

Probes
------

Each probe is a copy of the patched RTL in the build folder with one change,
run with ``bus_error`` from the cases of release 1.3. None is kept:

.. list-table::
   :header-rows: 1

   * - Change
     - Result
     - First failing read (cycle)
   * - clear by any write of ``STATUS``, ignoring ``write_data[5]``
     - FAIL, 2 errors
     - 3144, after the write of 0x1F
   * - clear by bit 4 in place of bit 5
     - FAIL, 11 errors
     - 2414, after a write of 0x20
   * - no clear
     - FAIL, 10 errors
     - 2414
   * - ``ID`` left at 0x0DBF0001
     - FAIL, 3 errors
     - 2301
   * - bit kept through the fabric reset
     - FAIL, 1 error
     - 4916, the first transfer served after the reset
   * - bit cleared while the sample domain is in reset
     - FAIL, 4 errors
     - 3611, during the reset
   * - set held off while the sample domain is in reset
     - FAIL, 3 errors
     - 3664, after the ERROR inside the reset
   * - an ERROR on ``COMMIT`` does not set the bit
     - FAIL, 3 errors
     - 2906
   * - set in the second cycle of the ERROR response
     - pass
     -

The last copy passes, as it must. No other transfer has its data phase in
either cycle of the ERROR response, so a read or a clear right behind it
sees the same outcome from either cycle. The set-held-off probe passed the
first version of ``bus_error``, which had no ERROR inside the sample reset.
The run now clears the bit during the reset and answers an unmapped read with
ERROR there.

The model's six new tests were run on models with one rule changed. Each
model failed one test at least, and each test failed on one model at least:
a clear by any write of ``STATUS`` (1 test failed), the old ``ID`` in release 1.3
(2), a bit kept through the fabric reset (2), an ERROR before the slave
leaves reset that sets the bit (2), an ERROR near the end of a fabric reset
that sets it where the outcome is open (1), and release 1.3 without the bit
(all 6). The expected-miss judgment failed on a pass of ``bus_error`` (run on
the patched RTL) and on a case file that cannot be read.

The first version of the fabric reset
-------------------------------------

In the first version of the run the fabric reset lasted one fabric cycle. The
sequence ahead of it held 19 transfers, eight of them tile reads of four
fabric cycles each, and took 47 fabric cycles (about 118 sample cycles). The
model counts 2.5 sample cycles for each transfer of a sequence, and the run
placed the rise of ``fabric_rst_n`` 80 cycles after the sequence's command.
The testbench issues fabric commands one after another, so it asserted the
reset once the sequence had ended and raised it in the next fabric cycle. ``STATUS`` then read
``locked`` clear in the first cycle after the reset, where the model expected
it set. The sequence now takes 27 fabric cycles, with two tile reads, and the
reset ends 120 cycles after the sequence starts, which leaves it asserted for
20 fabric cycles at the top. The model's count of sequence cycles is left as
it is, because the cases of release 1.2 depend on it.

Sign-off bench
--------------

The sign-off bench of release 1.2 passed with the new testbench, whose case
folder defaults to ``tests/cases``::

   PASS  design       14 of 14 items passed, 10 s
   PASS  bench        16 of 16 items passed, 36 s
   figures: bench_egress_msps=250 bench_element_msps=31.25

Its report gives 7.8 s of simulation for the twelve runs.

Not run
-------

The project has no sign-off configuration of release 1.3 yet. It should take
the twelve sign-off runs with ``+cases=tests/cases/release_1.3`` added to each
plusarg (``+test=workload +cases=tests/cases/release_1.3`` and so on), and four
extra benches of ``dbf_tb`` with the files ``rtl/models/fakeregfile_64x64.sv``
and ``tb/dbf_tb.sv`` and the plusargs ``+test=apply_traffic``,
``+test=apply_window``, ``+test=apply_bound`` and ``+test=bus_error``, each with
``+cases=tests/cases/release_1.3``, and ``tests/cases/release_1.3`` as the
bench's data. Coverage, mutants and the gate-level runs of release 1.3 were
therefore not run, and neither was the ECO's layout.
