apply-window: the landing window of an apply
============================================

On an idle bus, releases 1.0 and 1.1 land an ``APPLY`` whose address phase
comes 8 to 11 cycles after a tick one tick later than the landing rule of the
interface description, which promised the second tick after it up to 12
cycles. The run ``apply_window`` failed on both releases and stood as a listed
miss (run record "cr1-apply-traffic", "Landing window").

Cause and decision
------------------

Two figures disagreed. The sample side sees the commit flag 20 or 22 cycles
after the address phase, where the rule rested on 20, and the first tick that
may carry the apply then comes 36 cycles after the flag is seen: the apply
control counted 33 cycles from its own register of the flag, and the pulse
timer decides a tick three cycles before the tiles see it. The specification
waits one frame at that step of the handshake, so the count was the fault. The
crossing, on the other hand, is set by the synchronizers. Counted from the
rising edge of ``fabric_clk`` at the end of the address phase, the request,
the hold and the commit flag each pass a two-stage synchronizer, and the flag
is seen 20 cycles after the address phase when that edge falls in the second
half of its sample cycle and 22 when it falls in the first half. An edge that
nearly meets an edge of the other clock can resolve a cycle early in either
synchronizer into the sample domain, which gives 19 or 21. No design of this
handshake promises 20 at every phase, so the documented window changes too.
Design review case F1 records the decision.

Fix
---

The apply control's count now ends after 28 cycles, so the first tick that may
carry a host apply, and the tick that an apply makes when no tick runs, come
exactly one frame after the flag is first seen. The rest of the handshake and
CR-1's wait state are as before. The rule is restated from the crossing's
bounds of 19 to 22 cycles: an address phase 0 to 10 cycles after a tick lands
with the second tick after it, 14 to 31 cycles with the third, and 11 to 13
cycles with either. The model takes these bounds and refuses the open band.
It also takes address phases 1 to 4 cycles after a command's cycle, which is
what the testbench gives on an idle bus, where it took 0 to 3. The testbench
gains a command that moves the phase of ``fabric_clk`` against the sample clock
and exact commands, whose address phase falls in a given cycle, and a checker
bound into the top times every handshake.

``apply_window`` keeps its idle-bus applies, now written 0 to 6 cycles after a
tick, and tests both edges of the window at 10 and 14 cycles at four phases of
``fabric_clk``, each with the fabric edge early and late in its cycle.
``apply_bound`` writes timed commands as late after a tick as the model's bound
lets them land.

Release 1.1 RTL
---------------

::

   make sim-verilator VERIF_RUNS= VERIF_EXTRA_RUNS="apply_traffic apply_window apply_bound" VERIF_RTL_DIR=$RTL11

``RTL11`` holds ``rtl/`` of this branch's first commit, which is the release
1.0 RTL with the CR-1 patch, byte for byte. The first lines are the old
``apply_window`` on that RTL, kept from the run before the case changed; four
of its nine applies landed late::

   apply written at 3265, address phase 8 after the tick at 3261: landing tick 3357, expected 3325
   apply written at 3783, address phase 9 after the tick at 3777: landing tick 3873, expected 3841
   apply written at 4042, address phase 9 after the tick at 4035: landing tick 4131, expected 4099
   apply written at 4301, address phase 11 after the tick at 4293: landing tick 4389, expected 4357
   run apply_window: 124 frames compared, 97 matched, 67 errors
   BENCH FAIL

The new cases failed on it, ``apply_window`` with 10 of its 23 applies late
(every one at 10 cycles, and those at 7 and 8 cycles whose commit was seen
after 22) and ``apply_bound`` with all six::

   handshake: APPLY address phase in cycle 4134, commit seen in cycle 4156, 22 after it
   handshake: first tick that may take the apply in cycle 4192, 36 after the commit is seen
   apply written at 4134, address phase 10 after the tick at 4124: landing tick 4220, expected 4188
   run apply_window: 219 frames compared, 97 matched, 222 errors
   BENCH ERROR cycle 2689: apply written at 2523 lands with the tick at 2613, expected the tick at 2581
   run apply_bound: 139 frames compared, 82 matched, 117 errors

The release 1.0 RTL gave the same landings. ``apply_traffic`` passed.

This branch
-----------

::

   make sim-verilator

All fifteen runs passed in 8.1 s, and ``make sim-four-state`` passed the
fifteen in 30 s, on a machine busy with layout runs. Every apply landed with
the tick that the rule gives, at the early edge with the commit seen 22
cycles after the address phase at worst::

   handshake: APPLY address phase in cycle 4134, commit seen in cycle 4156, 22 after it
   apply written at 4134, address phase 10 after the tick at 4124: landing tick 4188, expected 4188
   handshake: APPLY address phase in cycle 4844, commit seen in cycle 4866, 22 after it
   apply written at 4844, address phase 14 after the tick at 4830: landing tick 4926, expected 4926
   run apply_window: 219 frames compared, 219 matched, 0 errors
   run apply_bound: 139 frames compared, 139 matched, 0 errors

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.1 RTL
     - This branch
   * - commit seen to the first tick that may carry the apply
     - 36 cycles
     - 32 cycles (98 applies)
   * - commit seen after the address phase
     - 20 or 22 cycles
     - 20 (39 applies) or 22 (39), at six phases of ``fabric_clk``
   * - commit seen after the end of a sample reset
     - 15 cycles
     - 15, and 13 or 15 in the probe below
   * - ``apply_window``, applies landing late
     - 10 of 23
     - 0 of 23
   * - ``apply_bound``, applies landing late
     - 6 of 6
     - 0 of 6
   * - ``apply_traffic``
     - pass
     - pass, 7 wait states added as before
   * - address phases that land with the second tick at every phase
     - 0 to 6 cycles after the tick
     - 0 to 10 cycles after the tick

The checker lines give the crossing. An apply written in the first fabric
cycles after ``busy`` clears waits in the fabric side for the last
acknowledge to fall, and 19 such applies of ``handshake`` took 25 or 27
cycles. The interface description now says so, and the model refuses such a
write unless the apply changes nothing.

Two probes, not kept, ran copies of cases with the fabric clock moved. Copies
of ``reset_sample`` at 100, 200, 350 and 450 ps saw the commit 15, 15, 13 and
13 cycles after the end of the sample reset. A case with exact applies 11, 12
and 13 cycles after a tick at 100 and 350 ps, with the landings taken from the
measured crossing, passed: at 11 and 12 cycles the apply landed with the
second tick where the fabric edge fell late in its cycle and with the third
where it fell early, and at 13 cycles it landed with the third.

Checks on bad inputs
--------------------

A testbench that waits one fabric cycle more before each command failed
``apply_bound``, with the three applies whose address phase came a cycle
before the bound landing late::

   apply written at 3036, address phase 12 after the tick at 3030: landing tick 3126, expected 3094
   run apply_bound: 139 frames compared, 96 matched, 73 errors

The exact placement failed while the testbench's prediction of the address
phase lost the fraction of the simulation time::

   BENCH ERROR cycle 4140: a transfer meant for an address phase in cycle 4134 has it in cycle 4136

The handshake checker stopped ``apply_traffic`` on the release 1.0 RTL, whose
copy waits for the tile writes::

   %Error: dbf_handshake_check.sv:91: Assertion failed in dbf_tb.dut.u_handshake_check: handshake: commit seen 90 cycles after the address phase, outside 19 to 22

The model's tests of the window and of the bound failed on models with the
commit bound 1 to 20 and with address phases up to 3 cycles after a command,
and the test of an ``APPLY`` next to the end of the one before failed on a
model without that refusal. ``python3 -m pytest -q model/test_model.py`` passed
24 tests. Of the fifteen regenerated cases, twelve came out byte for byte as
before. ``handshake`` changed only in the cycle from which the chain head's
first marker is looked for, which follows the new lower bound of the crossing.

Sign-off function checks
------------------------

::

   signoff run signoff/dbf_top.toml --only lock,design,bench,coverage,mutants -j 4 --out build/signoff_function

   PASS  lock         2 of 2 items passed, 0 s
   PASS  design       14 of 14 items passed, 14 s
   PASS  bench        16 of 16 items passed, 239 s
   PASS  coverage     3 of 3 items passed, 247 s
   PASS  mutants      2 of 2 items passed, 622 s
           note: survivor 23 (all): rtl/dbf_tile_shadow.sv:34: 'apply && commit_enable' stuck at 1, in the logic of u_tile_2.u_shadow.enable_rise
           note: survivor 100 (control): rtl/dbf_mac.sv:274: 'sum_index[1:0] == 2'd3' stuck at 1, in the logic of u_tile_1.u_mac.total_last
   SIGNOFF PARTIAL dbf_top (not signed off): 5 passed; not run: gatesim, size, equiv, ...

The twelve runs of the bench took 7.8 s of simulation. Coverage with the three
extra benches is 99.8% of lines (1050 of 1052) and 99.8% of branches (400 of
401), with the withdrawal of an apply request still the only branch left, and
98.6% and 98.8% by the twelve runs alone. Mutants: 29 of 30 over all modules,
one more proved equivalent, and 19 of 20 in control logic, every caught one
by the main bench. The three extra benches ran on the two survivors and
caught neither. Both survivors are the ones that the verification plan lists
("Mutants and coverage"), and the figures equal those of ``top-20``.

A first run of the same command, before the model's last refusal and the
documents, ended with ``ERROR mutants``: Yosys stopped while it read the RTL.
The same read, repeated outside the check, ended in a segmentation fault in
two of nine runs on this RTL and in one of six on the release 1.1 RTL, so
the fault is the tool's and not the change's. The run above read the RTL at
its first try.

Not checked
-----------

The crossing's outcomes of 19 and 21 cycles need a synchronizer to resolve a
near edge early, which zero-delay simulation never does, so they rest on the
analysis above. No kept run judges a landing in the open band, which the model
refuses, and none writes an ``APPLY`` that changes something in the first
fabric cycles after ``busy`` clears. The layout flows were not run, so the
change of the apply control has no synthesis, timing or equivalence result
yet, and the netlist runs of the sign-off bench were not made.
