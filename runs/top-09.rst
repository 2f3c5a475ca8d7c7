Top detailed route at the west end's box
========================================

The first detailed route of the top (``top-09``) did not close. The router
stopped after nine rounds::

    [WARNING DRT-9910] 5289 violations are left after 9 rounds; this layout does not close.
    [INFO DRT-9984] Why: the count falls too little from its peak (2892 to 6613 in 16 passes).

In the report of an earlier round, 6,866 of 6,878 markers lay in one spot of
about 35 x 30 um, at x = 75 to 100 um and y = 120 to 146 um, just east of the
west end's placement box. That spot held 2,000 cells at 36% of its area:
467 repair buffers, 426 hold buffers, 183 slew buffers, 90 clock leaf buffers,
the port buffers of the west edge and the root buffers of both clocks, which
had been placed at the pins and were found 80 um from them.

The boxes were inclusive regions, which should admit other cells. The
legalizer keeps every cell that belongs to no region out of all regions, so
every cell that placement and the later steps added to the west end was moved
to the edge of its box. The boxes now guide global placement only and are
removed before the port buffers and repairs. With the same netlist the global
route after placement left 40 gcell edges over the reserved capacity, against
863, and the detailed route closed.

.. list-table::
   :header-rows: 1

   * - Run
     - Boxes after global placement
     - Edges over the reserve, placement
     - Edges over the reserve, routing
     - Router violations
   * - top-09
     - kept
     - 863
     - 2,003
     - 5,289
   * - top-10
     - removed
     - 40
     - 66
     - 0

The fillers of that route went in after routing as 945,700 cells of one and
two sites. They now go in before the detailed route and start with the kit's
decaps, whose first metal the router then avoids, which leaves about 100,000.
