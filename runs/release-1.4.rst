release-1.4: make signoff in a fresh clone
==========================================

The commit ``f6cfb1b`` was cloned into an empty folder, with no build
folder carried over, and ``make signoff`` was run once, unchanged, with
``SIGNOFF_JOBS=12``. It rebuilt the tile and the top from ``rtl/`` and the
flows, rebuilt release 1.1's floorplan and held the pin plan to it, wrote and
checked the hand-off set, ran flat timing, and then ran the sign-off command
on ``dbf_tile`` and ``dbf_top`` and the project's own checks, the bench's
expected misses among them on release 1.3's RTL rebuilt from ``5d5272c``.
It took 2,825 s (47 min) and ended with exit 0.

Layouts
-------

Every file came out bit-identical to the layouts that the recorded runs
judged (``tile-17``, ``top-23``), the tile's to that of release 1.0:

.. list-table::
   :header-rows: 1

   * - File
     - SHA-256, first 20 digits
     - Same as
   * - ``tile/6_final.def``
     - ``ff1b3727bfcb762e5930``
     - release 1.0
   * - ``tile/6_final.gds``
     - ``f2b4544bf8513899b469``
     - release 1.0
   * - ``top/1_synth.v``
     - ``c30e73800a838684b9bf``
     - top-23
   * - ``top/6_final.def``
     - ``94d36d01685437355201``
     - top-23
   * - ``top/6_final.gds``
     - ``319fe5d973260f14cd59``
     - top-23
   * - ``contract/build/top/2_floorplan.def``
     - ``ebf2702ff4831ba08f0f``
     - release 1.1's floorplan

Verdicts
--------

.. list-table::
   :header-rows: 1

   * - Step
     - Result
   * - sign-off, ``dbf_tile``
     - SIGNOFF PASS, 28 checks; record 17 of 17, every figure equal to
       ``runs/signoff.csv`` (``tile-17``)
   * - sign-off, ``dbf_top``
     - SIGNOFF PASS, 30 checks: ``frozen`` (ports, pins, pin order and
       outline against release 1.1's floorplan), ``levels`` and record 17 of
       17 (``top-23``) among them
   * - pin plan against release 1.1's floorplan (``make top-pin-plan``)
     - equal
   * - hand-off constraints, clean session
     - pass, both levels and modes, 0 figures more than 1 ps from the flow
   * - flat timing
     - 0 of the worst boundary paths fail and 0 overall worst paths fail,
       in both modes
   * - scan shift simulation
     - 3 of 3 chains of the tile, 18 of 18 of the top
   * - targets check, scan exception proof
     - 16 of 16, 46 of 46
   * - bench (``make sim-verilator``)
     - 22 of 22 runs pass on ``rtl/``; the five runs of the two mends fail
       on release 1.3's RTL, rebuilt from ``5d5272c``, as expected misses

As in ``tile-17``, the tile's ``rtl`` check notes that 421 of its 25,604
compare points, in the mixers' multipliers, rest on 20,000 random cycles
rather than a proof.

``make ci`` passed in a second fresh clone of ``f6cfb1b``, with an empty
HOME, 6 of 6 steps in 795 s, beside this run.

``lock`` is not applicable in the clone, which has no copy of the locked
limits beside it. It passes in the project's own tree (``tile-17``,
``top-23``).

Not run here: the sign-off runs with ``--release``, and DRC on the windows
that the command did not draw.
