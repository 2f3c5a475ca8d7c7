tile-05: half-band length from the first synthesis
==================================================

The specification's size estimate for the tile is about 26,000 cells, and the
half-band length is the parameter that moves it. The first synthesis of the
complete tile at the planned 23 taps gave 24,261 cells, so the tile was
synthesized again at 27 and 31 taps with the same script and constraints.

.. list-table::
   :header-rows: 1

   * - ``HB_TAPS``
     - Cells
     - Registers
     - Area (um\ :sup:`2`, macros included)
     - Distance from 26,000
   * - 23
     - 24,261
     - 7,548
     - 5,491
     - -1,739
   * - 27
     - 25,385
     - 7,980
     - 5,662
     - -615
   * - 31
     - 26,361
     - 8,412
     - 5,825
     - +361

Four taps cost about 1,000 cells, nearly all in the half-band's A and B
histories and its two sliced multipliers. The package now sets ``HB_TAPS`` to
31. The reference model and the bench follow the package, and every run but
the FIFO error run matched the RTL bit for bit at 31 taps.

The tile was then placed at 31 taps with no other change. The outline grew to
a core of 146.88 x 92.88 um (die 151.20 x 97.20 um), because the floorplan
sizes the width from the synthesized area.

.. code-block:: text

   setup SS sample_clk   WNS     66.5 ps  TNS        0.0 ps  failing 0
   setup SS fabric_clk   WNS    602.5 ps  TNS        0.0 ps  failing 0
   hold  FF sample_clk   WNS     -0.1 ps  TNS       -0.3 ps  failing 4
   cells 28497 (and 1727 taps and end caps)
   cell area 5084.9 um2, macros 1638.6 um2, core 13642.2 um2
   utilization 49.3 %

The four hold endpoints are the alignment memory's data pins, whose typical
view asks 50 ps of hold; they are left to hold repair after the clock tree.
The placed netlist, scan flops included, was proved equal to the RTL.
