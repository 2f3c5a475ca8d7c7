Flat timing of the top with eight tiles
=======================================

Flat timing (``top-13``) reads the routed top's netlist and the routed tile's
netlist, links the top, annotates each of the eight tile instances with the
tile's extracted parasitics and then the top with its own, and times both
modes at SS and FF with the top's constraints. It writes the worst path of
every port group of every tile, setup and hold at both corners, to
``reports/flat_ports_func.csv`` and ``reports/flat_ports_shift.csv``, and the
paths themselves to ``reports/flat_paths_*.txt``. A measured delay counts
from the tile's mean register arrival, taken from every tenth register of the
instance, as the tile's budgets do. The check fails when any of these paths
misses.

The first flat run failed hold on one boundary path, which the top's own
timing against the tile's view had met by 16 ps::

    func  hold  FF  worst slack  -6.8 ps, u_tile_7/u_config.cfg_rdata[26]$_SDFF_PP0_/QN
                                            to u_global_regs.pulse_frames[10]$_DFFE_PP_/SI
    func  hold  SS  worst slack -14.4 ps

It is the link of scan chain 16 from tile 7's last fabric flop into the top's
first one. The view places the tile's registers at the midpoint of their
earliest and latest clock arrival, about 12 ps after their mean, and its
clock-to-output then reads hold some 20 ps better than the flat netlist does.
Two BUFx2 buffers now stand in that link. The same run showed the rule that
the flat check fails by: with ``sample_clk`` at 500 ps it stops with exit 1
on 11 failing boundary paths.

After the fix no boundary path fails. Worst boundary slack of each tile (ps):

.. list-table::
   :header-rows: 1

   * - Mode, check, corner
     - ``u_tile_0``
     - ``u_tile_1``
     - ``u_tile_2``
     - ``u_tile_3``
     - ``u_tile_4``
     - ``u_tile_5``
     - ``u_tile_6``
     - ``u_tile_7``
   * - func, setup, SS
     - 431.6
     - 461.5
     - 468.3
     - 486.6
     - 486.8
     - 474.5
     - 477.7
     - 443.7
   * - func, setup, FF
     - 704.1
     - 729.0
     - 720.2
     - 728.8
     - 728.6
     - 723.5
     - 727.2
     - 707.8
   * - func and shift, hold, SS
     - 29.6
     - 38.7
     - 27.4
     - 64.7
     - 80.4
     - 65.3
     - 57.6
     - 70.5
   * - func and shift, hold, FF
     - 8.1
     - 12.5
     - 9.8
     - 25.3
     - 32.6
     - 24.9
     - 14.9
     - 26.9

Every worst hold path is a ring output into its station. Shift setup has over
5 ns to spare. Inside the tiles the flat design meets setup by 44.5 ps at SS
and hold by 7.7 ps at FF.

Budgets against the measured delays, worst tile of each group, functional
mode (setup at SS, hold at FF, ps; outputs count the time that the outside
needs):

.. list-table::
   :header-rows: 1

   * - Group
     - Budget, max
     - Measured, max
     - Budget, min
     - Measured, min
   * - ``ring_in``
     - 600
     - 334.0
     - 20
     - 23.8
   * - ``sample_data``, ``sample_valid``
     - 600
     - 394.4
     - 20
     - 23.6
   * - ``sync_tick``, ``sync_apply``
     - 600
     - 222.1
     - 20
     - 23.9
   * - ``sample_rst_n``
     - 500
     - 208.0
     - 20
     - 25.5
   * - ``ring_out``
     - 600
     - 287.2
     - 0
     - -11.2
   * - configuration inputs
     - 1500
     - 1011.0
     - 20
     - 87.0
   * - ``cfg_rdata``
     - 1500
     - 666.5
     - 0
     - 21.8

Three budgets do not hold, though every path meets timing. The stations need
``ring_out`` held 11 ps past the tile's mean arrival where the budget gives
none; the paths keep 8 to 33 ps of hold slack only because the tile's own
register and buffer take longer than the budget assumes. In the shift mode
the tiles' scan inputs and outputs take 4,484 to 4,550 ps outside the tiles
against 4,000, since the top's scan ports already take 40% of the period
before the wire to the far tiles. These figures are the input to the rebudget.

The tile instances' scan enable nets carry no parasitics (about 1,300
drivers), because the tile's SPEF names each of them like the buffer that
drives it, which the reader takes for a pin. (Corrected in ``top-16``: that
cause was wrong. The list of unannotated drivers, read out in full there,
holds only outputs whose nets have no load: unused carry and sum outputs of
adder cells and the 32 unused read-data bits of each tile's register file,
which have no wire to extract, and three clock buffers of the top's tree
that drove nothing. The scan enable nets are annotated.) In the shift mode the registers
behind clock gates are untimed, as the gates' test enable is held at 1, so
the fabric chain's boundary paths show no path there.
