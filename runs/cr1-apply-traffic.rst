cr1-apply-traffic: an apply with tile traffic behind it
=======================================================

In release 1.0 the global registers copy the committed set into the tiles in
the first fabric cycle after the hold is seen in which the AHB slave makes no
tile access, because the copy writes the ``COMMIT`` word over the
configuration bus. Tile writes in every fabric cycle behind an ``APPLY`` write
hold the copy off until they stop, and the apply then lands one tick or more
after the tick that the landing rule gives. A host that stages the next beam
set with weight writes while the current set is live can hold a beam switch
off for as long as it writes. No run covered the case, so the fault was found
after the RTL freeze, and it is the reason for the RTL change of release 1.1.

The release 1.1 RTL (CR-1 patch, to ``dbf_global_regs``, ``dbf_ahb_slave``
and ``dbf_top``) makes the copy in the fabric cycle after the hold is seen.
The slave gives a tile transfer whose address phase falls in the cycle before
the copy one wait state, so the copy and a tile access never share the bus.
Both releases were run with the same cases and testbench: ``apply_traffic``,
``apply_window``, the landing check, the wait-state check of every transfer
and the checker bound into the slave (verification plan, "Runs").

Release 1.0 RTL
---------------

::

   make sim-verilator VERIF_EXTRA_RUNS="apply_traffic apply_window"

The ten sign-off runs passed, and ``apply_traffic`` failed. Three of its 13
applies landed late, the first two with 32 weight writes behind the
``APPLY`` write and the third with reads and writes alternating::

   BENCH ERROR cycle 3104: unexpected frame start word at egress (beam 0)
   configuration bus: commit in fabric cycle 1234, tile access due before it write, at it none, after it none
   apply written at 2998, address phase 4 after the tick at 2997: landing tick 3157, expected 3061
   apply written at 3257, address phase 4 after the tick at 3255: landing tick 3415, expected 3319
   apply written at 5321, address phase 5 after the tick at 5319: landing tick 5415, expected 5383
   bus: 825 transfers, 14 applies written, 0 wait states added, 13 landings checked
   run apply_traffic: 191 frames compared, 103 matched, 155 errors
   BENCH FAIL

The first error is the frame that the old tick grid still released where the
model had moved the tick. The copy of the first apply came in fabric cycle
1234, 28 cycles after release 1.1 makes it, once the weight writes had
stopped, and the apply landed three frames late. The third apply's copy came
two fabric cycles late, enough to miss its tick by one frame.

Release 1.1 RTL, CR-1 patch
---------------------------

::

   make sim-verilator VERIF_EXTRA_RUNS="apply_traffic apply_window" VERIF_RTL_DIR=$CR1_RTL

``CR1_RTL`` names a copy of ``rtl/`` with the CR-1 patch applied. The build
started again on the new folder. All 13 applies of ``apply_traffic`` landed
with the tick that the model gives::

   configuration bus: commit in fabric cycle 1206, tile access due before it write, at it write, after it none
   apply written at 2998, address phase 4 after the tick at 2997: landing tick 3061, expected 3061
   apply written at 3257, address phase 4 after the tick at 3255: landing tick 3319, expected 3319
   apply written at 5321, address phase 5 after the tick at 5319: landing tick 5383, expected 5383
   bus: 825 transfers, 14 applies written, 7 wait states added, 13 landings checked
   run apply_traffic: 195 frames compared, 195 matched, 0 errors
   BENCH PASS

.. list-table::
   :header-rows: 1

   * - ``apply_traffic``
     - Release 1.0 RTL
     - Release 1.1 RTL, CR-1 patch
   * - applies landing late
     - 3 of 13 (by 96, 96 and 32 cycles)
     - 0 of 13
   * - frames compared, matched
     - 191, 103
     - 195, 195
   * - bench errors
     - 155
     - 0
   * - wait states added
     - 0
     - 7, one on each of 7 applies
   * - copy of the first apply, fabric cycle
     - 1234
     - 1206
   * - commit and tile access in one cycle
     - never
     - never

The checker's lines give where the tile accesses of the 13 applies fell due
on release 1.1. Two applies had none next to the copy.

.. list-table::
   :header-rows: 1

   * - Tile access due
     - Read
     - Write
   * - in the fabric cycle before the copy
     - 2
     - 4
   * - in the cycle of the copy, held one wait state
     - 4
     - 3
   * - in the fabric cycle after the copy
     - 1
     - 1

The ten sign-off runs passed on release 1.1 too, with no wait state added.
Run times in seconds, from ``make sim-verilator``, and from the sign-off
command's Verilator build of the release 1.0 configuration (below), which ran
the two new cases as well:

.. list-table::
   :header-rows: 1

   * - Run
     - Release 1.0
     - Release 1.1
     - Sign-off build, release 1.0
   * - ``workload``
     - 1.26
     - 1.00
     - 1.34
   * - ``reset_sample``
     - 0.70
     - 0.67
     - 0.70
   * - ``reset_fabric``
     - 0.50
     - 0.54
     - 0.37
   * - ``bank_switch``
     - 0.46
     - 0.41
     - 0.35
   * - ``chain_head``
     - 0.87
     - 0.76
     - 0.66
   * - ``markers``
     - 0.58
     - 0.48
     - 0.42
   * - ``align``
     - 0.86
     - 0.73
     - 0.94
   * - ``nco_phase``
     - 0.58
     - 0.38
     - 0.59
   * - ``restart``
     - 0.73
     - 0.44
     - 0.61
   * - ``errors``
     - 0.59
     - 0.42
     - 0.46
   * - ``apply_traffic``
     - 0.56 (fail)
     - 0.61
     - 0.44 (fail)
   * - ``apply_window``
     - 0.56 (fail)
     - 0.32 (fail)
     - 0.34 (fail)
   * - all twelve
     - 8.25
     - 6.76
     - 7.22

In the four-state simulator the twelve runs took 21.8 s on release 1.0 and
23.6 s on release 1.1, with the same verdicts.

Landing window
--------------

``apply_window`` failed on both releases alike. On an idle bus, the applies
whose address phase came 8 to 11 cycles after the tick landed one tick late,
although the landing rule covers address phases up to 12 cycles after it::

   apply written at 3006, address phase 6 after the tick at 3003: landing tick 3067, expected 3067
   apply written at 3265, address phase 8 after the tick at 3261: landing tick 3357, expected 3325
   apply written at 3524, address phase 7 after the tick at 3519: landing tick 3583, expected 3583
   apply written at 3783, address phase 9 after the tick at 3777: landing tick 3873, expected 3841
   apply written at 4301, address phase 11 after the tick at 4293: landing tick 4389, expected 4357
   run apply_window: 124 frames compared, 97 matched, 67 errors

A probe of the handshake's registers in the release 1.1 simulation, not kept,
gave the cause. The sample side sees the commit flag 20 or 22 cycles after the
address phase, depending on the phase of the fabric clock against the sample
clock, where the model allows 20. It then counts 33 cycles before the request
is ready, and the top decides a tick 3 cycles ahead of the tiles, so the
first tick that can serve the apply comes 36 cycles after the flag is seen,
where the landing rule counts one frame (32). An apply therefore lands with
the second tick only when its address phase comes at most 8 cycles after the
tick (flag after 20 cycles) or 6 cycles (after 22). The change request leaves
this handshake as it was, and the RTL is frozen, so the miss stays open as
``apply-landing-window`` in ``signoff/pending``. ``apply_traffic`` writes its
applies 0 to 2 cycles after a tick, which put their address phases 2 to 6
cycles after it, inside what both releases meet on an idle bus. Release 1.2
closes the miss (run record "apply-window").

Checks on bad inputs
--------------------

Each new check was seen to fail. A copy of the release 1.0 RTL whose copy
ignores tile accesses, with no wait state, stopped on the checker at the
first apply with traffic behind it::

   %Error: dbf_commit_check.sv:42: Assertion failed in dbf_tb.dut.u_ahb_slave.u_commit_check: configuration bus: commit and tile access in fabric cycle 1206

A copy of the release 1.1 RTL that holds every tile transfer for a wait state
while an apply is in flight failed on the wait-state check, and in the same
cycle on the checker, because a held write then met the copy::

   BENCH ERROR cycle 3016: AHB write 0x1108: 1 wait states, expected 0, or one more on one tile transfer for each apply

The landing check failed on the release 1.0 RTL itself, as above. The
model's new tests failed on a model whose copy waits for the traffic behind
the ``APPLY`` write, which left landing ticks of ``apply_traffic`` open, and
on one without the added fabric cycle on the bus. ``python3 -m pytest -q model/test_model.py`` passed
17 tests in 9 s.

Sign-off bench
--------------

The sign-off bench of release 1.0, with the ten runs, passed with the new
testbench::

   signoff run signoff/dbf_top.toml --only design,bench -j 4 --out build/signoff_bench_top

   PASS  design       14 of 14 items passed, 12 s
   PASS  bench        14 of 14 items passed, 40 s
   figures: bench_egress_msps=250 bench_element_msps=31.25
   SIGNOFF PARTIAL dbf_top (not signed off): 2 passed; not run: lock, coverage, mutants, ...

Its report gives 7.6 s of simulation for the ten runs.

Not run
-------

The new runs are not in the sign-off bench, so they ran on neither netlist,
and coverage and mutants were not run with them. Release 1.1 has no sign-off
configuration yet. The checker bound into the slave runs only in the
project's own builds.
