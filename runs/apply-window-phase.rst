apply-window-phase: the APPLY landing window at every phase of fabric_clk
=========================================================================

The landing rule of an ``APPLY`` write rests on the cycle in which the sample
side sees the commit flag. Release 1.2 gave that cycle as 19 to 22 sample
cycles after the address phase, which comes from four fixed phases of a
2,500 ps ``fabric_clk``. At other phases it can be 23, so an ``APPLY`` whose
address phase comes 10 cycles after a tick can land with the third tick after
it instead of the second. The RTL serves the apply with the first tick at
least one frame after it sees the flag, as the specification says ("Staged
settings and apply"). Only the bound and the window taken from it were a
cycle short, and the RTL is unchanged.

Cause
-----

The handshake crosses three two-stage synchronizers: the request into the
sample domain, the hold into the fabric domain and the commit flag into the
sample domain. Where a fabric edge and a sample edge meet within a few ps,
each crossing can take one more cycle of its destination clock. With a fixed
phase the crossings cannot all meet such an edge, but with ``fabric_clk`` a
little off 400 MHz the phase moves between them. At 2,502 ps an address phase
that ends with a fabric edge 3 ps before a sample edge raises the request
1 ps after a sample edge two fabric cycles later, the first stage misses it,
and the commit flag is seen 23 cycles after the address phase. Over all
phases the flag is seen 19 to 23 cycles after the address phase, and the
bound of 12 to 15 cycles for an ``APPLY`` written during a sample reset is
not affected.

Fix
---

The interface description ("Requests that meet", "Apply during traffic"), the
integration notes ("Changes in release 1.2"), the verification plan and the
design review (F1) give 19 to 23 cycles: an address phase 0 to 9 cycles after
a tick lands with the second tick after it, 14 to 31 cycles with the third,
and 10 to 13 cycles with either. The reference model takes the same bound, as
does the handshake checker bound into the top. ``make cases`` then changes
three cases and leaves every other one byte for byte:

.. list-table::
   :header-rows: 1

   * - Case
     - Bound 19 to 22
     - Bound 19 to 23
   * - ``apply_window``, idle-bus applies
     - 7, written 0 to 6 cycles after a tick
     - 6, written 0 to 5 cycles after a tick (address phases 3 to 7)
   * - ``apply_window``, early edge of the window
     - address phase 10 cycles after a tick
     - 9 cycles after a tick
   * - ``apply_bound``
     - written 6 cycles after a tick (address phases 10 and 9)
     - written 5 cycles after a tick (address phases 9 and 8)
   * - ``handshake``
     - tick of the apply made when no tick runs at 3,986 at the latest
     - 3,987 at the latest, so the free zone at the first chain-head frame
       starts a cycle later

The model's window test now expects the second tick up to 9 cycles and the
open band from 10 to 13.

Runs
----

``python3 -m pytest -q model/test_model.py``::

   40 passed in 19.42s

``make sim-verilator`` and ``make sim-four-state`` on ``rtl/``::

   apply_window   pass    0.47 s  run apply_window: 219 frames compared, 219 matched, 0 errors
   apply_bound    pass    0.24 s  run apply_bound: 117 frames compared, 117 matched, 0 errors
   22 passed, 0 failed, 5 expected misses
   22 passed, 0 failed

The changed cases fail on the RTL of release 1.0 (``rtl/`` at ``d21392e``)
and of release 1.1 (the same with ``eco/cr1/rtl.patch``), which land 9 of the
22 applies of ``apply_window`` and 3 of the 6 of ``apply_bound`` a tick late.
Both give the same lines::

   make sim-verilator VERIF_RUNS= VERIF_EXTRA_RUNS="apply_window apply_bound" VERIF_MISS_RUNS= VERIF_RTL_DIR=...
   apply written at 3261, address phase 7 after the tick at 3257: landing tick 3353, expected 3321
   apply written at 3844, address phase 9 after the tick at 3835: landing tick 3931, expected 3899
   apply_window   FAIL    0.47 s  run apply_window: 219 frames compared, 101 matched, 208 errors
   apply_bound    FAIL    0.21 s  run apply_bound: 117 frames compared, 80 matched, 67 errors

The sign-off command's bench checks, as ``make ci-signoff-tile`` and ``make
ci-signoff-top`` run them (lock, design, bench, coverage, mutants):

.. list-table::
   :header-rows: 1

   * - Figure
     - ``tile-17``, ``top-23``
     - New cases
   * - tile: lines, branches
     - 632 of 632, 220 of 220
     - 632 of 632, 220 of 220
   * - tile: mutants, all and control
     - 28 of 30, 20 of 20
     - 28 of 30, 20 of 20
   * - top: lines, branches
     - 1,051 of 1,053, 404 of 405
     - 1,051 of 1,053, 404 of 405
   * - top: mutants, all and control
     - 29 of 30, 19 of 20
     - 29 of 30, 19 of 20

All five checks passed at both levels, with the same surviving mutants as
before (23 and 27 at the tile, 23 and 100 at the top). ``make ci`` in a fresh
clone of commit ``50b4064`` with an empty HOME passed 6 of 6 steps in 846 s.

Not checked
-----------

No run here reached 23 cycles. A probe, not kept, ran ``apply_window``,
``apply_traffic``, ``handshake``, ``tick_phase`` and ``workload`` with
``fabric_clk`` at 2,502 ps and saw the commit 20 cycles after the address
phase in 47 applies and 22 in 37, since none of its address phases met a
sample edge within the few ps that the late outcome needs. The figure of 23
comes from the synchronizers' phases. The gate-level runs, the layouts and
every other sign-off check were not run again, since the RTL, the
constraints and the layouts are those of release 1.4.
