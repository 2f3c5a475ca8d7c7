flat-shift: the registers behind the clock gates timed in flat shift timing
=============================================================================

This run repeated flat timing on the layouts of release 1.0 (``tile-12`` and
``top-19``, as the clean rebuild of the release wrote them), first with the
flat timing of the release and then with the change below. The first run
gave exactly the committed tables of ``top-19``.

Cause
-----

The shift constraints of both levels hold ``scan_en`` at 1 on its port, and
the constant reaches the SE pin of every clock gate (60 in each tile, 25 at
the top). The gate cell of the kit has three clock arcs from CLK to GCLK: a
falling arc under the condition ``ENA + !ENA * SE``, a falling arc under
``!ENA * !SE`` and an arc without a condition. With SE at 1 the first
condition is true, and OpenSTA then disables the arc without a condition as
the default one. Only a falling edge passes, so the registers behind the
gates have no clock. On the tile alone this left 6,557 of its 8,412 flops
without a clock arrival, and in flat timing the fabric chain's links and the
read data had no path (96 rows of the per-port table). The tile's mean
register arrival, which every row counts from, was taken over the ungated
registers only: 183 to 185 sampled sample-domain registers and 1 to 3
fabric-domain registers in each tile.

Fix
---

Flat timing reads ``constraints/dbf_flat_shift.sdc`` after the top's shift
constraints (``FLAT_EXTRA_SDC_shift`` in ``flow/top.mk``). It removes the case
analysis from the ``scan_en`` port, sets 1 on the SE pin of every SDFH cell of
both levels, and takes the paths from ``scan_en`` off, as the constants did
before. The gates' SE pins are free, so OpenSTA keeps all three arcs and the
clock passes. The sign-off constraints of both levels are unchanged.

The flat run also fails now on a row without a path, except the 64
functional setup rows of the four scan groups, which the top's false paths
remove.

Comparison with the tile's own shift timing
-------------------------------------------

The tile's own figures come from OpenSTA on the tile's final netlist and
SPEF with ``constraints/dbf_tile_shift.sdc``, followed by the same file.
Without the file none of the paths below exists there either. The flat
figures are those of ``u_tile_3``. Inside the tile the slack is the same to
0.1 ps. The clock reaches the tile's registers 1 to 5 ps sooner in flat timing
(counted from the input of the tile's clock root buffer), where the top's
tree drives that buffer instead of the tile's assumed driving cell, but
launch and capture move together.

.. list-table:: Paths inside the tile, behind clock gates
   :header-rows: 1

   * - Path
     - Check
     - Slack, tile (ps)
     - Slack, flat (ps)
     - Clock launch / capture, tile (ps)
     - Clock launch / capture, flat (ps)
   * - ``u_ddc.u_cic.g_element[0].u_quadrature.stage1[1]`` to ``stage2[24]``/D
     - setup SS
     - 9,061.1
     - 9,061.1
     - 245.9 / 207.0
     - 241.4 / 203.4
   * - ``u_ddc.u_cic.g_element[3].u_in_phase.stage3[3]`` to
       ``u_quadrature.stage3[5]``/SI, two gates
     - hold FF
     - 7.4
     - 7.4
     - 103.3 / 122.4
     - 102.0 / 120.7
   * - ``u_config.commit_delay[1]`` to ``u_config.weight_data[15]``/SI
     - hold FF
     - 9.5
     - 9.5
     - 68.6 / 82.9
     - 67.8 / 81.7

Across the tile edge the outside differs by nature: the tile alone starts
``scan_in[2]`` at its budget and ends ``cfg_rdata`` at its budget, and flat
timing starts the fabric chain's link in ``u_tile_2`` and ends the read data
at the top's AHB read register. The part inside the tile agrees to 0.1 ps but
for the cell at the edge. The input buffer is driven by another cell (up to
1.2 ps),
and the output buffer drives the top's first buffer and wire instead of the
4 fF port load that the tile assumes (11.5 ps at SS, 5.3 ps at FF, both
faster in flat timing).

.. list-table:: Paths across the tile edge, inside part (ps, tile / flat)
   :header-rows: 1

   * - Path
     - Check
     - Edge cell
     - Rest of the data path
     - Clock inside the tile
   * - ``scan_in[2]`` to ``u_config.weight_data[4]``/SI
     - setup SS
     - 46.4 / 45.2
     - 3.8 / 3.8
     - 135.3 / 132.8 (capture)
   * - ``scan_in[2]`` to ``u_config.weight_data[4]``/SI
     - hold FF
     - 18.5 / 17.9
     - 3.2 / 3.2
     - 83.1 / 81.9 (capture)
   * - ``u_config.cfg_rdata[2]`` to ``cfg_rdata[2]``, falling
     - setup SS
     - 46.7 / 35.2
     - 133.7 / 133.6
     - 158.1 / 154.9 (launch)
   * - ``u_config.cfg_rdata[25]`` to ``cfg_rdata[25]``, rising
     - hold FF
     - 17.8 / 12.5
     - 46.5 / 46.6
     - 67.3 / 66.5 (launch)

The place-and-route tool's timer, on the tile's final database with the
tile's SPEF and ``constraints/dbf_tile_shift.sdc`` alone, passes the clock
through the gates and times the same seven paths within 3.7 ps of OpenSTA on
the tile with the file. The two differ at the ports in the ways that the
integration notes list (Ironbridge-DBF integration notes, "Estimates and
limits").

.. list-table:: Slack of the tile alone (ps)
   :header-rows: 1

   * - Path
     - Check
     - OpenSTA, with the file
     - Place-and-route tool, shift constraints alone
   * - ``stage1[1]`` to ``stage2[24]``
     - setup SS
     - 9,061.1
     - 9,060.8
   * - ``stage3[3]`` to ``stage3[5]``
     - hold FF
     - 7.4
     - 8.7
   * - ``commit_delay[1]`` to ``weight_data[15]``
     - hold FF
     - 9.5
     - 10.6
   * - ``scan_in[2]`` to ``weight_data[4]``
     - setup SS
     - 5,864.4
     - 5,860.7
   * - ``scan_in[2]`` to ``weight_data[4]``
     - hold FF
     - 11.1
     - 8.9
   * - ``cfg_rdata[2]`` to its port
     - setup SS
     - 5,779.1
     - 5,782.0
   * - ``cfg_rdata[25]`` to its port
     - hold FF
     - 52.6
     - 55.8

Per-port table
--------------

Every one of the 384 shift rows now has a path and a margin, and every
boundary path meets. The functional table is unchanged. The sampled
registers for the mean arrival now number 818 (sample) and 23 (fabric) in
each tile. The gated registers move the sample-domain mean 8.9 ps later at SS
and 3.1 ps at FF, and every sample-domain row moves with it.

.. list-table::
   :header-rows: 1

   * - Figure, shift mode
     - Release 1.0 flat timing
     - This run
   * - rows with a path
     - 288 of 384
     - 384 of 384
   * - rows over their budget
     - 0
     - 2
   * - least margin of a row that holds (ps)
     - +20.1 (``sample_reset`` hold into tile 1 at FF)
     - +17.0 (the same row)
   * - worst boundary path, hold at SS / FF (ps)
     - +150.6 / +61.1
     - +139.8 (``fabric_scan_out``, tile 7) / +61.1
   * - worst path, setup at SS (ps)
     - +507.0 (the top)
     - +278.1 (inside tile 0, ``u_config.commit_phase[8]`` to
       ``u_ddc.u_nco.applied_low_sum[15]``, under the 1 ns crossing bound)
   * - worst path, hold at FF (ps)
     - +8.6 (inside tile 0)
     - +6.7 (inside tile 0, as in the functional mode)

The 96 new rows hold their budgets with these least margins: fabric scan in
+55.1 ps (hold, tile 4 at FF), fabric scan out +3,768.4 ps (setup) and
+54.0 ps (hold), read data +3,350.1 ps (setup) and +65.9 ps (hold), except
the two below.

Rows over their budget
----------------------

The fabric chain enters the block at ``scan_in[16]`` and goes straight into
``u_tile_0``'s ``scan_in[2]``, with no register of the top between. The top's
shift constraints give that port 4,000 ps outside the block (40% of the
period), and the top's wire and buffers add to it, so the outside takes
more than the tile's 4,000 ps budget for that pin::

   shift,SS,setup,fabric_scan_in,in,fabric_clk,u_tile_0,4000,4359.3,-359.3,5493.5,scan_in[16],u_tile_0/u_config.weight_data[4]$_DFF_P_/SI
   shift,FF,setup,fabric_scan_in,in,fabric_clk,u_tile_0,4000,4180.3,-180.3,5738.1,scan_in[16],u_tile_0/u_config.weight_data[4]$_DFF_P_/SI

      571.83  571.83   clock network delay (propagated)
     4000.00 4571.83 ^ input external delay
       21.83 4593.65 ^ scan_in[16] (in)
       79.17 4672.83 ^ max_length5129/Y (BUFx2_ASAP7_75t_R)
       79.82 4752.64 ^ rebuffer3412/Y (BUFx2_ASAP7_75t_R)
      144.62 4897.25 ^ hold10659/Y (five hold buffers)
       45.23 4942.49 ^ u_tile_0/input1352/Y (BUFx2_ASAP7_75t_R)
        3.80 4946.29 ^ u_tile_0/u_config.weight_data[4]$_DFF_P_/SI (SDFHx1_ASAP7_75t_R)
     5493.50   slack (MET)

This is the case that moved the sample scan ports' budgets to 4,600 ps (in)
and 4,550 ps (out) in the rebudget. The fabric scan port kept 4,000 ps then because the shift mode had
no path for it. The path meets by 5.5 ns. The budget is not changed, so
``scripts/rebudget.py table`` exits 1 with 2 rows, and the miss stands in
``signoff/pending``.

Bad input
---------

The shift mode run without the new file (``FLAT_EXTRA_SDC_shift`` empty) on
the same layouts failed, as it should::

   flat timing, shift: 0 boundary paths fail, 0 loaded drivers lack parasitics, 96 rows have no path

Not checked
-----------

Only ``u_tile_3`` was compared path by path; the other seven instances share
its netlist and SPEF. The sign-off command's shift timing of each level was
not compared path by path. The flat run takes about 8 minutes a mode on four
threads.
