Top congestion at the west end
==============================

With the tile's placed abstract (142.56 x 97.2 um) and its timing views, the
die grew to 583.2 x 243.0 um and every path through the tile ports was timed
(``top-04``). Setup and hold were met at placement, but a global
route of the placed top failed::

    [WARNING GRT-9012] 1% of the die asks for more than detailed routing can fill,
      up to 305% near (61.6, 181.3) um.
    [ERROR GRT-0116] Global routing finished with congestion.

The congested gcell edges lay at x = 50 to 71 um, next to the east edge of the
west end's box (64.8 um wide then), and in tile 7 beside it, where the router
had spilled horizontal wires over blocked layers. The FIFO, AHB slave and
counters were packed against the edge of their box, because their loads lie
further east, and several hundred nets left the box across that edge.

The west end's box was widened to the whole spine up to stations 1 and 7
(76.2 um), and on to the second column in the middle third of the spine
(146.9 um), between those stations' boxes, which moved to the outer thirds of
the spine. The route then finished. A target density of 0.40 in place of
0.55 spread the west end further (``top-05``), and two seeds at
each density on the same floorplan confirmed it; 0.30 did worse on one draw.

.. list-table::
   :header-rows: 1

   * - Run
     - West end box
     - Density, seed
     - Edges over the reserve
     - Tracks over
     - Worst setup slack (ps)
   * - top-04
     - 64.8 um
     - 0.55, 1
     - route failed
     -
     - +88.8
   * - (widened box)
     - 76.2 um, 146.9 um in the middle third
     - 0.55, 1
     - 1,558
     - 2,409
     - +96.2
   * - top-05
     - as above
     - 0.40, 1
     - 614
     - 685
     - +131.2
   * - (lower density)
     - as above
     - 0.30, 1
     - 1,060
     - 1,200
     - +98.7
   * - (later RTL and tile)
     - as above
     - 0.55, 1
     - 2 edges over the full capacity
     -
     - +114.1
   * - (later RTL and tile)
     - as above
     - 0.55, 2
     - 1,554
     - 2,362
     - +103.8
   * - (later RTL and tile)
     - as above
     - 0.40, 1
     - 1,072
     - 1,366
     - +119.5
   * - (later RTL and tile)
     - as above
     - 0.40, 2
     - 911
     - 1,087
     - +119.3

The remaining excess lies in the spine at x = 50 to 100 um, over the FIFO.
The last run on the newest RTL (``top-06``) left 833 edges over the reserve,
by 931 tracks.
Detailed routing, the clock tree and hold repair were not run, and the tile
views come from the unrouted tile.
