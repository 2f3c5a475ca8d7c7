release-1.1: make signoff in a fresh clone
==========================================

The commit ``d21392e`` was cloned into an empty folder, with no build
folder carried over, and ``make signoff`` was run once, unchanged, with
``SIGNOFF_JOBS=10``. It rebuilt the tile and the top of release 1.0 from
``rtl/``, applied the ECO of release 1.1 to the released top, wrote and
checked the hand-off set, ran flat timing, and then ran the sign-off command
on ``dbf_tile`` and ``dbf_top_eco`` and the project's own checks. It took
5,939 s (1 h 39 min) and ended with exit 0.

Layouts
-------

Every file came out bit-identical to the layouts that the recorded runs
judged (``tile-13``, ``top-20``), and the released top that the ECO starts
from is the top of release 1.0:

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
   * - ``top/6_final.def`` (the ECO's start)
     - ``5c335550ae6f53e91a8a``
     - release 1.0
   * - ``eco/top/1_synth.v``
     - ``b93788950eef07aefe8e``
     - ``top-20``
   * - ``eco/top/eco_patch.txt``
     - ``ae126d2d8b4980b2e39d``
     - ``top-20``
   * - ``eco/top/6_final.def``
     - ``4ab05d01bb8a6382f166``
     - ``top-20``
   * - ``eco/top/6_final.v``
     - ``169516d5b789395f9cbc``
     - ``top-20``
   * - ``eco/top/6_final.gds``
     - ``8138324fe58ed4b52600``
     - ``top-20``

The ``[frozen]`` table that make writes from the two layouts equals the
committed ``signoff/dbf_top_eco.frozen.toml`` (``make eco-frozen``).

Verdicts
--------

.. list-table::
   :header-rows: 1

   * - Step
     - Result
   * - sign-off, ``dbf_tile``
     - SIGNOFF PASS, 28 checks; record 17 of 17, every figure equal to
       ``runs/signoff.csv`` (``tile-13``)
   * - sign-off, ``dbf_top_eco``
     - SIGNOFF PASS, 30 checks, ``frozen`` (65 listed changes), ``levels``
       and its seven goals among them; record 17 of 17 (``top-20``)
   * - hand-off constraints, clean session
     - pass, both levels and modes, 0 figures more than 1 ps from the flow
   * - flat timing of the ECO'd top
     - 0 of the worst boundary paths fail, in both modes
   * - ``[frozen]`` table written from the layouts
     - equal to the committed one
   * - scan shift simulation
     - 3 of 3 chains of the tile, 18 of 18 of the ECO'd top
   * - bench of release 1.1 on the patched RTL (``make eco-bench``)
     - 13 of 13 runs pass, ``apply_traffic`` among them
   * - targets check
     - 16 of 16
   * - scan exception proof
     - 46 of 46

``lock`` is not applicable in the clone, which has no copy of the locked
limits beside it. It passes in the project's own tree (``tile-13``,
``top-20``).

Not run here: the sign-off runs with ``--release``, and DRC on the windows
that the command did not draw.
