tile-06: the first routed tile and its first sign-off
=====================================================

``tile-06`` is the first pass of the tile through the whole back end, at 31
half-band taps: scan chains stitched after global placement, clock trees,
repair, global and detailed routing, fill, GDS and the timing views. The flow
takes under three minutes from synthesis to views on six threads.

.. list-table::
   :header-rows: 1

   * - Step
     - Time (s)
   * - synthesis
     - 8
   * - floorplan
     - 1
   * - placement, scan stitching
     - 23
   * - clock tree and repair
     - 20
   * - global and detailed route, fill, timing of both modes
     - 54
   * - GDS
     - 11
   * - views (LEF, Liberty at SS, TT and FF)
     - 24

The routed tile meets both clocks with extracted parasitics. The global
route ends with no overflow (12.5% of the tracks used; the first routes were
over by 215 tracks on 154 gcell edges), and the router leaves no violation::

   setup SS sample_clk   WNS     48.4 ps  TNS        0.0 ps  failing 0
   setup SS fabric_clk   WNS    614.5 ps  TNS        0.0 ps  failing 0
   hold  FF sample_clk   WNS      4.5 ps  TNS        0.0 ps  failing 0
   hold  FF fabric_clk   WNS      8.8 ps  TNS        0.0 ps  failing 0
   cells 31860 (and 1727 taps and end caps)
   cell area 5401.8 um2, macros 1638.6 um2, core 13642.2 um2
   utilization 51.6 %
   router violations 0

Clock tree
----------

Two settings were tried before this pass, each from one placement.

With the SRAM clock pins hung straight on the nearest leaf of the register
tree, their 25 fF slowed that leaf: the SRAMs were clocked 38 ps after the
mean of the flops, and the flops on that leaf set the spread. Each pin now
has a BUFx8 of its own, fed from the net that feeds the nearest leaf buffer.
The figures are at SS, estimated after the tree with placement parasitics.

.. list-table::
   :header-rows: 1

   * - SRAM clock pins
     - Flop mean (ps)
     - Flop spread (ps)
     - SRAM pins (ps)
   * - on the nearest leaf
     - 272.2
     - 47.8
     - 310.1
   * - own BUFx8
     - 272.5
     - 32.1
     - 293.1

Three lists of tree cells were routed from one placement. A tree of BUFx12
alone came out shallowest, with the best setup slack and the fewest cells,
and the flow keeps it. Figures are at SS after routing, with extracted
parasitics.

.. list-table::
   :header-rows: 1

   * - Tree cells
     - Depth
     - Mean (ps)
     - Spread (ps)
     - Setup WNS (ps)
     - Hold WNS, FF (ps)
     - Cells
   * - BUFx4, BUFx8, BUFx12
     - 5 to 7
     - 265.9
     - 26.1
     - +36.3
     - +6.2
     - 32,261
   * - all buffer sizes
     - 5 to 7
     - 247.4
     - 30.0
     - +37.7
     - +9.9
     - 32,314
   * - BUFx12
     - 4 to 6
     - 243.4
     - 27.3
     - +49.4
     - +8.0
     - 31,680

The mean insertion delay at SS moved between 243 and 266 ps from pass to
pass. The constraints now assume 250 ps for ``sample_clk`` and 147 ps for
``fabric_clk`` before the tree, in place of 250 ps for both. In ``tile-06``
the routed means are 261 and 145 ps.

Hold repair after the tree added 2,321 buffers, 1,613 of them in front of
scan inputs, and repair on the global routes 683 more. The scan hold buffers
are the shift paths from one flop's output straight into the next one's
scan input, which the repair only sees with ``scan_en`` left free.

Sign-off
--------

``signoff run signoff/dbf_tile.toml -j 4`` took 27 minutes and failed. Slack
(36 of 36 items), clocks, electrical, routing, placement, grid, macros, drc
and lvs passed, with a worst setup slack of 53.8 ps and hold of 7.6 ps. Every
check that reads the final netlist stopped at once::

   ERROR rtl          0 of 1 items passed, 20 s
           error run: yosys exited with 1: .../layout/final.v:99526: ERROR: Cannot add cell
           `\clock_u_align.u_ram.u_ram_clk' because a signal with the same name was already created

The same stopped equiv, structure, crossings, gatesim, power and ir. The
flow had given each new SRAM clock buffer and each ``scan_en`` tree buffer
the name of the net that it drives. The placer and router take that, but a
Verilog netlist can't hold a cell and a wire of one name. The same names
failed the parasitics check on 380 nets (the 377 ``scan_en`` nets and the
three SRAM clock nets), which lost their parasitics in the SPEF. The buffers
now carry the suffix ``_buffer`` (``tile-07``).

Two failures are not the layout's::

   FAIL  sdc          19 of 21 items passed
           fail input_delay/func: scan_in[0], scan_in[1]: [0.02, 0.6] ns against the mean clock arrival
           at SS (min at most 0.02, max at least 4); scan_in[2]: [0.02, 1.5] ns ...
   FAIL  bench        14 of 15 items passed
           fail pending/run/test=errors: nothing fails under the pending row dbf_tile:bench:run/test=errors

The scan ports have no port entry of their own in the sign-off
configuration, so in the functional mode the catch-all entry asks them for
4 ns, which the functional constraints can't give on a 1 ns clock:
``scan_out`` is a functional output of its last flop, and sign-off times
scan inputs in that mode too. The configuration needs an entry for the scan
ports in that mode with the functional budgets (0.6 ns for chains 0 and 1,
1.5 ns for chain 2), ahead of the catch-all. The pending row of the bench
names a test that now passes. The check ``record`` could not run, since
``runs/signoff.csv`` has no row for the tile yet.

Not checked in this run: crossings, structure, equivalence, the netlist
simulations, power and IR drop, all of which stopped on the names.
