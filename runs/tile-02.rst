tile-02: placement settings and Vt flavours
===========================================

``tile-02`` met both clocks at placement: ``sample_clk`` +17.2 ps and
``fabric_clk`` +580 ps at SS, with 25,275 cells and no SLVT cell. Its worst
paths are the CIC integrators (25-bit sums, 27 to 29 cells deep) and the
half-band tap products (18 to 21 cells)::

   slack depth  group        start -> end
    17.2    21  sample_clk   u_ddc.u_halfband.stage_step[2][1] -> u_ddc.u_halfband.u_even_tap.lower_product[26]
    17.4    27  sample_clk   u_ddc.u_cic.g_element[3].u_quadrature.stage2[0] -> ...u_quadrature.stage2[24]

Three settings were tried from the floorplan of the next rebuild, after a
small edit of the RTL, which gave +19.8 ps.

Global placement without timing weights left the netlist unsized, and
``sample_clk`` missed by 95 ps on 222 endpoints. Timing-driven placement,
which also sizes and buffers, stays.

A target density of 0.70 gave +24.1 ps against +19.8 ps at 0.60 from the same
floorplan, a difference within what a new seed moves. The flow keeps 0.60,
which leaves the cells spread for the hold buffers and the tree.

Synthesis mixes every Vt flavour that it is given. With SLVT given as well as
RVT and LVT it used 1,850 SLVT cells of 23,498 (7.9%), and its estimate moved
from a 38 ps to a 34 ps miss, in both cases on the same reset path (see
``tile-04.rst``). Since RVT and LVT alone meet the clock at placement, the flow
gives synthesis and repair no SLVT, and the tile's SLVT share is 0%.

.. list-table::
   :header-rows: 1

   * - Trial
     - WNS (ps)
     - TNS (ps)
     - Cell area (um\ :sup:`2`)
   * - rebuild, density 0.60
     - +19.8
     - 0
     - 4,581
   * - placement not timing-driven
     - -95.3
     - -11,842
     - 4,535
   * - density 0.70
     - +24.1
     - 0
     - 4,577

Hold at FF is -0.1 ps on a few write-data pins of the alignment SRAM, whose
view asks 50 ps of hold. Hold is repaired after the clock tree, so this was
not acted on.
