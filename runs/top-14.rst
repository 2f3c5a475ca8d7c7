top-14: whole sign-off run on the mended top
============================================

The sign-off command ran on the layout of ``top-13`` (routed top with the
eight routed tiles, the scan-enable tree and the chain-16 hold fix in), after
the tile's whole run had passed and written its report, which the top's
power, IR and levels checks read. Against ``top-12``, the checks that had
failed there (gatesim, structure, crossings, power, IR, electrical) now pass.

.. code-block:: text

   PASS  structure    7 of 7 items passed
   PASS  electrical   13 of 13 items passed
   PASS  slack        36 of 36 items passed
   PASS  crossings    6 of 6 items passed
   PASS  power        4 of 4 items passed
   PASS  gatesim      20 of 20 items passed
   PASS  lvs          7 of 7 items passed
   PASS  ir           2 of 2 items passed
   PASS  mutants      2 of 2 items passed

.. list-table::
   :header-rows: 1

   * - Figure
     - ``top-12``
     - ``top-14``
   * - setup slack, SS (ps)
     - +57.0
     - +39.8
   * - hold slack, FF (ps)
     - +11.9
     - +13.3
   * - static drop, VDD / VSS
     - not run (no tile report)
     - 1.58% / 1.37% (estimate)
   * - failing checks
     - gatesim, structure, crossings, power, ir, electrical, levels, record
     - see below

The gate-level runs pass since the RTL's assertions wait for the first
reset. The DRC deck was still running when this record was written, at 140
of 310 windows of the top's GDS, so its verdict, and with it the levels and record checks, are not part of this
record; ``top-12`` passed DRC on the layout before the mend. The top has not
had a run with ``--record``, so its record row stays open.
