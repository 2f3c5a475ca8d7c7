release-1.3: make signoff in a fresh clone
==========================================

The commit ``5d5272c`` was cloned into an empty folder, with no build
folder carried over, and ``make signoff`` was run once, unchanged, with
``SIGNOFF_JOBS=12``. It rebuilt the tile and the top of release 1.2 from
``rtl/`` and the flows, rebuilt release 1.1's floorplan and held the pin plan
to it, made change request CR-2 on the routed top with the metal-only ECO
stage, wrote and checked the hand-off set of the ECO'd top, ran flat timing
on it, and then ran the sign-off command on ``dbf_tile`` and ``dbf_top_eco``
and the project's own checks. It took 4,595 s (1 h 16 min) and ended with exit 0.

Layouts
-------

Every file came out bit-identical to the layouts that the recorded runs
judged (``tile-15``, ``top-22``), the tile's and the base top's to those of
release 1.2:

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
   * - ``top/6_final.def``
     - ``b11af89cf6ae7b120900``
     - release 1.2 (top-21)
   * - ``top/6_final.gds``
     - ``3ce7d6b89336d8095acb``
     - release 1.2 (top-21)
   * - ``eco/top/1_synth.v``
     - ``1bb33073d525ed8d8f3a``
     - top-22
   * - ``eco/metal/6_final.def``
     - ``3bb63530e532e50515ed``
     - top-22
   * - ``eco/metal/6_final.v``
     - ``5def1186d25f37f5b425``
     - top-22
   * - ``eco/metal/6_final.gds``
     - ``ab34821eb5f0ab1ca752``
     - top-22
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
       ``runs/signoff.csv`` (``tile-15``)
   * - sign-off, ``dbf_top_eco``
     - SIGNOFF PASS, 30 checks: ``frozen`` (base layers, ports, pins, pin
       order and outline against release 1.2's routed top; V4 to M9 and the
       pad layer unchanged), ``equiv`` against the patched RTL, ``levels``
       and record 17 of 17 (``top-22``) among them
   * - pin plan against release 1.1's floorplan (``make top-pin-plan``)
     - equal
   * - hand-off constraints, clean session
     - pass, both levels and modes, 0 figures more than 1 ps from the flow
   * - flat timing of the ECO'd top
     - 0 of the worst boundary paths fail, in both modes
   * - scan shift simulation
     - 3 of 3 chains of the tile, 18 of 18 of the ECO'd top
   * - bench (``make sim-verilator``, ``make eco-bench``)
     - 16 of 16 runs pass on release 1.2's RTL with ``bus_error`` its
       expected miss; 17 of 17 pass on release 1.3's RTL
   * - targets check, scan exception proof
     - 16 of 16, 46 of 46
   * - metal-only ECO's checks
     - limits clean in both modes; 3,822 inputs alike with the patched RTL's
       netlist; only M1 to M4 and V1 to V3 differ from release 1.2's GDS; the
       three negative cases fail as they must

``lock`` is not applicable in the clone, which has no copy of the locked
limits beside it. It passes in the project's own tree (``tile-15``,
``top-22``).

A first clone, of ``d9675d0``, ran the same steps in 1 h 39 min beside the
project's own run of ``top-22``. Every layout came out the same as here, and
every check passed but the sign-off command's ``record`` on ``dbf_top_eco``:
that commit's ``runs/signoff.csv`` had no row for the new configuration,
whose first recorded run came after it. ``5d5272c`` adds those rows and
changes nothing else that the build reads.

Not run here: the sign-off runs with ``--release``, and DRC on the windows
that the command did not draw.
