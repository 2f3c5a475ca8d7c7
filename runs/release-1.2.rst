release-1.2: make signoff in a fresh clone
==========================================

The commit ``a008841`` was cloned into an empty folder, with no build
folder carried over, and ``make signoff`` was run once, unchanged, with
``SIGNOFF_JOBS=10``. It rebuilt the tile and the top from ``rtl/``, rebuilt
release 1.1's floorplan from ``d21392e`` for the top's ``[frozen]`` table,
held the pin plan to it, wrote and checked the hand-off set, ran flat
timing, and then ran the sign-off command on ``dbf_tile`` and ``dbf_top`` and
the project's own checks. It took 5,589 s (1 h 33 min) and ended with exit 0.

Layouts
-------

Every file came out bit-identical to the layouts that the recorded runs
judged (``tile-14``, ``top-21``), and the tile's to those of release 1.0:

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
     - ``cab1b9463f6c23ebc9af``
     - ``top-21``
   * - ``top/6_final.def``
     - ``b11af89cf6ae7b120900``
     - ``top-21``
   * - ``top/6_final.v``
     - ``35900fa1d5436f03b418``
     - ``top-21``
   * - ``top/6_final.gds``
     - ``3ce7d6b89336d8095acb``
     - ``top-21``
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
       ``runs/signoff.csv`` (``tile-14``)
   * - sign-off, ``dbf_top``
     - SIGNOFF PASS, 30 checks, ``frozen`` (ports, pins, pin order and
       outline against release 1.1's floorplan) and ``levels`` among them;
       record 17 of 17 (``top-21``)
   * - pin plan against release 1.1's floorplan (``make top-pin-plan``)
     - equal, 636 signal pins
   * - hand-off constraints, clean session
     - pass, both levels and modes, 0 figures more than 1 ps from the flow
   * - flat timing
     - 0 of the worst boundary paths fail, in both modes
   * - scan shift simulation
     - 3 of 3 chains of the tile, 18 of 18 of the top (chain 16: 2,113
       flops, 2,162 bits)
   * - bench (``make sim-verilator``)
     - 15 of 15 runs pass, ``apply_traffic``, ``apply_window`` and
       ``apply_bound`` among them
   * - targets check
     - 16 of 16
   * - scan exception proof
     - 46 of 46

``lock`` is not applicable in the clone, which has no copy of the locked
limits beside it. It passes in the project's own tree (``tile-14``,
``top-21``).

The clone ran beside the project's own whole run of the top, so its time is
longer than on an idle machine. Not run here: the sign-off runs with
``--release``, and DRC on the windows that the command did not draw.
