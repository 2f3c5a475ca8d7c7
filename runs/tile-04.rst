tile-04: setup margin at placement
==================================

A change of the MAC's partial products (``tile-03``) left ``sample_clk`` 8.4
ps short at placement on one path, 27 cells deep::

   slack depth  group        start -> end
    -8.4    27  sample_clk   u_mac.qi_high_high[0] -> u_mac.imaginary_high[16]
     1.7    27  sample_clk   u_mac.qi_high_high[0] -> u_mac.imaginary_high[15]

The path is the 18-bit sum of two partial products in ``dbf_mac.sv``, one
cycle from the product registers to ``imaginary_high``. It is short enough for
the clock, so the fix belongs to the flow.

Synthesis itself reported the clock missed by 46 ps, but on a path from the
``fabric_rst_n`` input to the first stage of a synchronizer into the fabric
domain. The layout's timer gives that path over 600 ps of slack. The
synthesis estimate keeps one required time for each register pin, and on a
synchronizer's first stage the crossing bound sets it, which the reset path
then misses. With that input untimed in synthesis alone, the estimate met the
clock and the placed tile had +15.4 ps. A synthesis late derate of 1.10 on top
gave +14.5 ps and 0.4% more area. Neither was kept, because both change only
what synthesis aims at, and the layout step can do better.

The flow now runs setup repair after design repair at placement, aiming at 20
ps of slack (``tile_setup_margin``), to keep slack in hand for the skew and the
derated tree still to come. It costs 1.9% of cell area, within the growth that
the outline allows, and 8 s.

.. list-table::
   :header-rows: 1

   * - Run
     - WNS (ps)
     - TNS (ps)
     - Cells
     - Cell area (um\ :sup:`2`)
     - Utilization, placed
   * - ``tile-03``
     - -8.4
     - -8.4
     - 25,412
     - 4,590
     - 48.5%
   * - ``tile-04``
     - +72.3
     - 0
     - 26,394
     - 4,676
     - 49.2%

The placed netlist of ``tile-04`` is equivalent to the RTL. A trial global
route of it on M2 to M6 shows no overflow, 7.9% of the tracks used. Not yet
checked: the clock tree, hold repair and routing, and the port budgets against
the sign-off's limits, which have no port entries yet.
