Recorded sign-off of the mended top
===================================

The top of ``top-13`` went through a whole sign-off run once more (``top-15``),
this time with ``--record``, on the same tile views, layout and tile report as
``top-14``. Every check of the layout, the netlists and the timing passed, DRC
included, and the drop stays within the top's share::

    PASS  structure    7 of 7 items passed
    PASS  crossings    6 of 6 items passed
    PASS  electrical   13 of 13 items passed
    PASS  ir           2 of 2 items passed
    PASS  drc          3 of 3 items passed
            note: 256026 markers lie in 13 rules that stock blocks break too, and are not judged
    PASS  levels       1 of 1 items passed
    FAIL  record       0 of 1 items passed
            fail pending/*: nothing fails under the pending row dbf_top:record: remove the row
    SIGNOFF FAIL dbf_top (not signed off): 29 passed; failed: record

The run wrote the top's 15 figures to the table of sign-off figures. The one
failure is the open item for that table, which no longer fails and has to
go.

.. list-table::
   :header-rows: 1

   * - Figure
     - ``top-12``
     - ``top-15``
   * - setup slack, SS
     - 57.0 ps
     - 39.8 ps
   * - hold slack, FF
     - 11.9 ps
     - 13.3 ps
   * - port skew
     -
     - 40.6 ps
   * - static drop
     - not run
     - 11.1 mV, 1.58%
   * - power
     - not run
     - 200.1 mW (193.9 mW in the tiles)
   * - cell area
     - 1,657.7 um\ :sup:`2`
     - 1,672.0 um\ :sup:`2`
   * - wire length
     - 323,360 um
     - 318,505 um
   * - router and DRC violations beyond a stock block's
     - 0
     - 0

The DRC deck ran on 310 of the die's 1,550 windows, as sign-off draws them, so
the rest of the die is unchecked. Flat timing is not part of the run; its
record is ``top-13.rst``.
