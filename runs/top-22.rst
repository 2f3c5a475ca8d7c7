top-22: change request CR-2 as a metal-only ECO on the top of release 1.2
==========================================================================

Release 1.3 makes change request CR-2 (``STATUS.bus_error`` and ``ID``
0x0DBF0002) on the routed top of ``top-21`` with its spare cells, in metal
alone. The base is that top, rebuilt by make from ``rtl/`` and the flow of
release 1.2 in the same build. The patched RTL (``eco/cr2/rtl.patch``) is
synthesized for the sign-off's equivalence check; the layout change is the
patch module ``eco/cr2/metal_patch.v``, written on the routed netlist's own
pins and bound to them by ``eco/cr2/metal.bind``, and made by the metal-only
ECO stage (checks document, "Metal-only ECO").

The change
----------

Synthesis on the spares' kinds alone gives 27 gates and one flop. Each took
the nearest free spare of its kind, each gate that drives a pin of the old
logic the spare nearest that pin, and five gates of the weakest drive whose
nets span more than 60 um a spare ``BUFx2`` beside them: 33 spares in all.
The ECO record (``runs/eco/cr2_record.txt``, ``make eco-metal-record``)
lists every spare with its cluster, its function and the distance to its
farthest load, from 0.3 to 177.5 um (a buffer's net from station 6 to the
AHB and station 2 clusters):

.. list-table::
   :header-rows: 1

   * - Cluster
     - Spares taken
   * - ``ahb``
     - the ``bus_error`` flop, 4 ``INVx2``, 2 ``BUFx2``, 2 ``NAND2x1``,
       2 ``NOR2x1``, 1 ``AOI21x1``
   * - ``regs``
     - 4 ``INVx2``, 2 ``NAND2x1``, 2 ``NOR2x1``, 1 ``AO22x1``
   * - ``timers``
     - 1 ``BUFx2``, 1 ``NAND2x1``, 2 ``NOR2x1``
   * - ``station1``
     - 1 ``NAND2x1``, 2 ``NOR2x1``
   * - ``station6``
     - 1 ``BUFx2``, 1 ``NOR2x1``, 1 ``AOI21x1``
   * - ``station2``
     - 1 ``BUFx2``, 1 ``AOI21x1``

The flop takes ``CLK`` from ``clknet_leaf_4_fabric_clk_registers_out``, the
leaf of the ``fabric_clk`` register tree nearest to it, and its D input
holds the fabric reset as the RTL's fabric registers do; its own set and
reset stay on their tie. It stays off the scan chains (integration notes,
"Changes in release 1.3").

Every register, clock-gate, macro and port input of the ECO'd netlist was
compared with the patched RTL's netlist: 3,822 proved alike, none differs.
Against the RTL of release 1.2 the same comparison finds the three read data
bits that the change moves (``make eco-metal-negative``).

What failed on the way
----------------------

- **Read data through the spares.** The first binding ORed the change into
  the D pins of ``ahb_hrdata[0]``, ``[1]`` and ``[5]``. Every tile's read
  data then ran about 70 um out to the spares and back, and flat timing
  missed the read data budget out of tiles 4 and 5 by 4.0 and 57.2 ps at SS
  (from +194.8 and +156.2 ps). An ``AO22`` beside each register did worse
  (the configuration outputs' slack fell from 1,633.3 to 1,346.3 ps). The
  binding now takes the last gates' inputs that carry only the global
  registers' terms, and the tiles' paths are those of release 1.2 (1,633.6 ps).
- **Upper layers.** Those inputs' nets run on M5 to M7. Routed again whole,
  they took 4.7 um\ :sup:`2` of M6 and vias on V4 to V6 with them, which the
  mask comparison failed. Keeping their upper wires as a loose island left
  metal that reaches no pin, which extraction refused (RCX-0577) and which
  broke the M4 area rule under the kept vias. A net that loses a pin is now
  cut only inside that pin, on M1 and M2.
- **Read back from DEF.** The first versions read the spliced DEF back into
  a new database. On the same shapes that database extracted about a third
  more resistance, so the sample clock arrived 11 ps later and every view
  moved by up to 14 ps where nothing had changed. The change is now made in
  the base's own database.
- **Slew.** Without the buffers, four inputs of the patch were over the
  320 ps slew limit at SS (up to 390.6 ps at ``spare_station2_aoi21x1_0/A1``,
  on a 178 um net of a ``NOR2x1``). The final stage's report listed them and
  the sign-off run of that layout failed ``electrical`` alone, with 29 checks
  passed. ``make eco-metal-limits`` now fails on such a report, and with
  the buffers the report is empty in both modes.
- **Shut-in spare.** ``spare_station6_nor2x1_0`` has no access point on its
  output under the held wires (DRT-0073); the stage left it out and mapped
  the patch again.

Sign-off
--------

The whole run of ``dbf_top_eco`` with ``--record`` gives SIGNOFF PASS with
30 checks passed (antenna, rebuilt, faults and record not applicable), after
the tile's run ``tile-15`` on the same bench. ``frozen`` finds 0 changes in
the base layers, ports, pins, pin order and outline against the routed top
of release 1.2, and 0 changes on each of V4 to M9 and the pad layer; its
figures are 0 cells added, removed, resized or moved and 79 nets rerouted.
``equiv`` proves the final netlist against the patched RTL's synthesis, and
``gatesim`` passes all twelve runs, ``bus_error`` among them, on that
netlist and on the ECO'd netlist from four starts each.

.. list-table::
   :header-rows: 1

   * - Figure
     - ``top-21`` (release 1.2)
     - ``top-22`` (release 1.3)
   * - setup at SS, functional
     - +71.4 ps
     - +72.1 ps
   * - hold at FF
     - +13.6 ps
     - +13.6 ps
   * - setup at SS, shift
     - +642.5 ps
     - +582.3 ps
   * - clock insertion, skew, port skew
     - 578, 55, 28 ps
     - 578, 55, 29 ps
   * - power, workload (estimate)
     - 198.8 mW
     - 198.8 mW
   * - static drop VDD, VSS (estimate)
     - 1.48%, 1.37%
     - 1.48%, 1.37%
   * - DRC (310 of 1,550 windows), LVS
     - pass
     - pass
   * - coverage, lines and branches
     - 99.8%, 99.8%
     - 99.8%, 99.8%
   * - mutants, all and control
     - 29 of 30, 19 of 20
     - 29 of 30, 19 of 20

The worst shift setup path is the one of release 1.2, from the fabric reset
pipeline's last stage into the apply control's reset synchronizer. Its slack
is 60 ps smaller, because that reset net now also feeds the patch and was
routed again with it; the scan ports keep 5.27 ns. The flow's final report gives +72.4 ps
setup at SS on ``sample_clk`` and +15.0 ps hold at FF on ``fabric_clk``; the
configuration paths out of the tiles keep 1,633.7 ps at SS (1,633.3 ps in
release 1.2).

Flat timing across both levels meets every path in both modes (+39.3 ps
setup, +6.7 ps hold, inside tiles, as in ``top-21``), every one of the 704
timed rows of the per-port table holds its budget (least margins +10.2 ps
functional, +18.0 ps shift), and ``scripts/rebudget.py table`` passes.
The project's own checks pass: the netlist comparison (3,822 inputs alike),
the masks (M1 to M4 and V1 to V3 changed), the limits of both modes, the
scan shift of all 18 chains of the ECO'd netlist, the targets check (16 of
16), the scan exception proof (46 of 46), and the bench on both RTLs.

Not checked
-----------

- The ``bus_error`` flop is off the scan chains, so its fan-in is not covered
  by scan test, and no test pattern was written.
- The three cut nets keep their old runs on M5 to M7 as dead ends. The
  place-and-route tool's wiring check counts their 130 joints as faults;
  sign-off's routing check finds no open, short or rule violation.
- DRC ran on the 310 windows that the command drew, not on the whole die.
