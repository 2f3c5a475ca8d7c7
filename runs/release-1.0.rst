release-1.0: make signoff in a fresh clone of v1.0
==================================================

The release commit (tag ``v1.0``, commit ``916b673``) was cloned into an empty
folder, with no build folder carried over, and ``make signoff`` was run
once, unchanged (six cores for each sign-off run). It took 7,255 s (2 h 1 min) from
synthesis to the last check and ended with exit 0.

Layouts
-------

Both levels came out bit-identical to the layouts of ``tile-11`` and
``top-19`` that the recorded runs judged:

.. list-table::
   :header-rows: 1

   * - File
     - SHA-256, first 20 digits
   * - ``tile/6_final.def``
     - ``ff1b3727bfcb762e5930``
   * - ``top/6_final.def``
     - ``5c335550ae6f53e91a8a``
   * - ``tile/6_final.gds``
     - ``f2b4544bf8513899b469``
   * - ``top/6_final.gds``
     - ``5c2902f71cae7f5fbf05``
   * - ``tile/6_final.v``
     - ``880a5013d9cb143b9614``
   * - ``top/6_final.v``
     - ``cbfa569231736c2d7faa``

Verdicts
--------

.. list-table::
   :header-rows: 1

   * - Step
     - Result
   * - sign-off, ``dbf_tile``
     - SIGNOFF PASS, 28 checks; ``lock`` not applicable in the clone, which
       has no copy of the locked limits beside it
   * - sign-off, ``dbf_top``
     - SIGNOFF PASS, 29 checks (``levels`` on the clone's own tile run);
       ``lock`` not applicable, as above
   * - record check, both levels
     - pass, 17 of 17 items each; all 15 figures of each level equal the
       rows of ``signoff.csv`` (``tile-12``, ``top-19``) to four digits
   * - hand-off constraints, clean session
     - pass, both levels and modes, 0 figures more than 1 ps from the flow
   * - flat timing
     - 0 of the worst boundary paths fail, in both modes
   * - scan shift simulation
     - 3 of 3 chains of the tile, 18 of 18 of the top
   * - targets check
     - 16 of 16
   * - scan exception proof
     - 46 of 46

The lock check passes in the project's own tree, where the locked limits lie
beside it (``tile-12``, ``top-19``).

Sign-off runs with ``--release``
--------------------------------

Each level was also run whole with ``--release`` in the project's tree, on
the same layouts, tile first, since the top's run reads the tile's report.
Both passed with nothing open: the tile in 35 minutes on four cores, the top
in 72 minutes on six, side by side with the clean rebuild.

.. code-block:: text

   PASS  record       17 of 17 items passed
   SIGNOFF PASS dbf_tile: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   PASS  levels       1 of 1 items passed
   PASS  record       17 of 17 items passed
   SIGNOFF PASS dbf_top: 30 passed; not applicable: frozen, antenna, rebuilt, faults

The reports are ``excerpts/dbf_tile_release.txt`` and
``excerpts/dbf_top_release.txt``. The project's own open item, the top's
global-route overflow over its reserve (``signoff/pending``), is no check of
the sign-off command and does not enter its verdict.

Not run
-------

The DRC deck ran on the windows that the command drew (36 of the tile's 160,
310 of the top's 1,550), not on the whole die. Figures through the SRAMs
rest on typical-only views and are estimates.
