top-18: estimates from the extraction rules
===========================================

From this run on, placement, the tree, global routing and the ECO of the
top estimate wire delay from the extraction rules (the hook
``estimate_from_extraction_rules`` of ``tools/``). The tree's estimate of
the fabric clock now matches extraction:

.. list-table::
   :header-rows: 1

   * - ``fabric_clk`` at SS (ps)
     - ``top-17``, tree
     - ``top-17``, extracted
     - ``top-18``, tree
     - ``top-18``, extracted
   * - tile clock pins
     - 464.3
     - 413.9
     - 368.5
     - 372.8
   * - top registers, mean
     - 614.7
     - 585.6
     - 519.9
     - 517.7

The fabric registers' spread at SS fell from 107 to 19 ps, the top needed
11,614 cells against 12,810, and the ECO found nothing to repair. The
routed top met setup by 65.1 ps at SS and hold by 13.5 ps at FF in the
flow's own report.

Flat timing then met every functional row of the per-port table, the
least margin 10.8 ps (``fabric_rst_n`` setup into tile 5 at SS). Four shift
rows missed:

.. list-table::
   :header-rows: 1

   * - Row (shift, setup, SS)
     - Budget (ps)
     - Flat (ps)
   * - ``scan_in[0..1]`` into tile 3
     - 4,600
     - 4,656.2
   * - ``scan_in[0..1]`` into tile 4
     - 4,600
     - 4,603.8
   * - ``scan_out[0..1]`` of tile 3
     - 4,550
     - 4,649.5
   * - ``scan_out[0..1]`` of tile 4
     - 4,550
     - 4,631.5

The scan ports of tiles 3 and 4 reach the top's ports at the far edge over
chains of small buffers. The top's flow never timed their setup: the budget
view had taken the functional maximums for the scan pins, and each stage
read the shift constraints into the same session after the functional
ones, which keeps the functional false paths through the tile scan pins.
The global route before the detailed route had 85 tracks of overflow on 81
edges.
