tile-01: equivalence against a moving RTL
=========================================

The first full-size pass of the tile took the RTL as soon as it passed lint,
and reached placement with the clocks met (``sample_clk`` +7.0 ps at SS, 25,481
cells). The equivalence check of the placed netlist then ended without an
answer (exit 2). It found no partner for 564 registers of the reference, and
so proved no relation between the two designs.

The unpaired registers were the MAC's. The netlist named its partial products
``u_mac.ii_low_low`` and the like, while the reference named them
``u_mac.g_product[0].low_low``: the MAC's source had been edited between
synthesis and the writing of the reference, which read the files again.

Synthesis now copies the RTL into the build folder (``build/tile/rtl``) when
it starts, and the equivalence reference is written from that copy, so both
always see the same text.

.. list-table::
   :header-rows: 1

   * - Run
     - Equivalence
     - Time
   * - ``tile-01``
     - no answer (exit 2), 564 registers unpaired
     - 3 min
   * - ``tile-02``
     - equivalent (exit 0)
     - 24 s

Every later run passed in 20 to 24 s. The check holds ``scan_en`` at 0 and
leaves the scan outputs out of both designs. With two clocks it runs without
the glitch rule, so it judges no crossing.
