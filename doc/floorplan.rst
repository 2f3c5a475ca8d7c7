Ironbridge-DBF top floorplan
============================

The top places eight copies of the hardened tile in two rows of four around a
central spine. Tiles 0 to 3 stand above the spine in R0, from west to east.
Tiles 7 to 4 stand below it, mirrored about the x axis (MX), also from west to
east, so tile 4 is below tile 3 and the ring turns at the east end. Every
tile's pin field lies on its spine edge, so all signals between the tiles and
the top's own logic cross the spine and none enter the channels. The spine
holds the top's logic: one register station for each hop, the deskew FIFO,
the egress register, the pulse-timing counters, the AHB-Lite slave with its
crossings, and the pipelines that feed the tiles.

The floorplan script derives the die from the tile's LEF, so every figure
below follows the tile outline. The figures are for the routed tile,
151.2 x 97.2 um. The tile outline is fixed from its routed layout at RTL
freeze, and the die width moves by four times any change of the tile width.
The planned outline of 130.032 x 97.2 um gives a die of 533.088 x 243.0 um.

Die and tile placement
----------------------

Each tile origin lies on a multiple of 0.432 um in x, the least common
multiple of the site width (0.054 um) and the M3 and M5 track pitches (0.036
and 0.048 um). The tile and the top share the kit's track offsets, so every
tile pin lies on a top-level track, in R0 and in MX alike, and the tile stands
on the placement grid. In y the tiles sit on row boundaries (0.27 um).

The channels carry no signals, because every pin faces the spine. They only
keep the tiles' edges apart, so they are kept narrow: the column pitch is the
tile width plus at least 4.32 um, rounded up to the 0.432 um step. The
requirements allow at most 10 um, and the script stops on a wider channel.
No rows are left in the channels, since rows that narrow beside a macro would
get no tap cells.

.. list-table::
   :header-rows: 1

   * - Quantity
     - Derivation
     - Value
   * - column pitch
     - 151.2 + 4.32, on the 0.432 um step
     - 155.52 um
   * - channel
     - 155.52 - 151.2
     - 4.32 um
   * - die width
     - 3 x 155.52 + 151.2
     - 617.76 um
   * - spine height
     - see below
     - 48.6 um (180 rows)
   * - die height
     - 2 x 97.2 + 48.6
     - 243.0 um

.. list-table::
   :header-rows: 1

   * - Tile
     - Orientation
     - Lower left (um)
   * - ``u_tile_0``
     - R0
     - (0.000, 145.800)
   * - ``u_tile_1``
     - R0
     - (155.520, 145.800)
   * - ``u_tile_2``
     - R0
     - (311.040, 145.800)
   * - ``u_tile_3``
     - R0
     - (466.560, 145.800)
   * - ``u_tile_4``
     - MX
     - (466.560, 0.000)
   * - ``u_tile_5``
     - MX
     - (311.040, 0.000)
   * - ``u_tile_6``
     - MX
     - (155.520, 0.000)
   * - ``u_tile_7``
     - MX
     - (0.000, 0.000)

The script finds the tiles by their master and reads the ring position from
the instance name, so it places whatever tile LEF it is given.

Spine height
------------

Three needs set the spine height, and the pins at its west end bind.

* Pins. The west end of the spine carries 342 signal pins (ring ingress and
  egress, AHB-Lite, clocks, resets, scan, and the sample words of tiles 0 and
  7). The pin placer puts them on M4 at two tracks (0.096 um), which takes
  342 x 0.096 = 32.8 um, plus 0.5 um clear of each tile corner. The spine is
  48.6 um high, so every pin group keeps about 30% of spare edge. The east
  end carries six sample words, 294 pins in 28.2 um.
* Routing. About 650 nets cross the spine where the west-end logic ends
  (x = 155.5 um): the read data of six tiles back to the AHB slave, the
  configuration broadcast, the ring hops and the reset, tick and scan lines.
  M4 and M6 give 36.4 horizontal tracks per um, or 1,770 tracks over 48.6 um,
  so that cut uses 37% of them, and M2 is left for local wiring. The global
  route before the detailed route finishes with no gcell edge over its full
  capacity, and 21 edges exceed the capacity left after the usual 25%
  reserve by one track each (``top-19``), at the east edge of the west end's
  box and in front of station 7.
* Cells. After placement the top's own logic is 7,947 cells and 1,340 um2,
  of which 2,485 are registers and clock gates and 2,334 buffers, on 4.6% of
  the spine's 29,356 um2 of rows. The tree, hold buffers and repair bring it
  to 11,798 cells and 1,708 um2 at the end of routing (placement and final
  reports of ``top-19``). Only registers keep their module's name after
  synthesis, so no split by module is given.

Spine contents
--------------

Global placement keeps registers of the named modules inside boxes (inclusive
regions). Combinational cells follow their registers by connectivity. The
boxes must not overlap, or legalization fails. They are removed once global
placement is done, because the legalizer keeps every cell that belongs to no
box out of all boxes. Left in place, they pushed port buffers, repair and hold
buffers and the clock tree's cells of the west end to the edge of its box,
where about 2,000 cells crowded 35 x 30 um of spine and the router left over
5,000 violations.

.. list-table::
   :header-rows: 1

   * - Logic
     - Box
     - Reason
   * - ``u_fifo``, ``u_feed``, ``u_frame_release``, ``u_pulse_timer``,
       ``u_egress``, ``u_ahb_slave``, ``u_global_regs``, ``u_mirror``,
       ``u_apply_control``, ``u_bank_arm_sync``, reset synchronizers
     - the whole spine from the west edge to stations 1 and 7 (x = 80.6 um),
       and the middle third of the spine on to the second column
       (x = 155.5 um)
     - next to the ring and AHB pins; without a box the placer drew the AHB
       slave and counters toward the tiles they fan out to, up to 186 um east
   * - ``u_station_k`` (k = 1 to 3)
     - middle third between tile k-1's ring outputs and tile k's ring inputs,
       upper third of the spine
     - balances the two halves of each hop
   * - ``u_station_4``
     - 16 um wide at the ring pins of tiles 3 and 4, whole spine
     - the hop from the upper to the lower row
   * - ``u_station_k`` (k = 5 to 7)
     - as for stations 1 to 3, lower third of the spine
     - as for stations 1 to 3

A hop is one cycle from a tile's out-port register to its station and one
more from the station to the next tile's in-port register. The ring pins of
neighbouring tiles are about 117 um apart, so each half of a hop carries about
60 um of wire along the spine. The per-tile feed pipelines (sample words,
resets, tick and apply) have no box and settle between their pins.

The registers that their pins draw east piled up against the east edges of
the west end's box (x = 80.6 um) and of stations 1 and 7, one or two gcells
wide, and the global route overflowed the reserve on the horizontal edges
there. Once the boxes are removed, a second, incremental global placement
with the same density spreads those piles over their surroundings, and the
global route closes without overflow (run record "top-21"). Some groups then
leave their boxes along the spine edge: station 7's registers spread along
the lower edge toward tile 7's ring inputs, station 1's along the upper edge
east of their box, and the AHB slave's registers settle around x = 184 um,
toward the tiles' configuration pins. The boxes still set where each group
starts, which keeps the west end's logic together.

Global placement aims at a density of 0.40. At 0.55 the west-end logic piled
up against the edges of its box, and the global route left 1,550 gcell edges
over the reserved capacity on one seed and two edges over the full capacity on
another, against 800 to 1,100 edges and none at 0.40. These figures were taken
with the boxes kept through legalization.

Pins
----

Every signal pin lies on the spine's west or east edge, on M4, in stretches of
the edge in proportion to the number of pins of each group. Within a group
the bits rise with y.

.. list-table::
   :header-rows: 1

   * - Edge
     - Group, north to south
     - Pins
     - y (um)
   * - west
     - sample word of tile 0 (``sample_data[47:0]``, ``sample_valid[0]``)
     - 49
     - 138.5 to 145.3
   * - west
     - ring ingress (``ring_in_*``)
     - 53
     - 131.1 to 138.5
   * - west
     - AHB-Lite inputs
     - 63
     - 122.3 to 131.1
   * - west
     - ``sample_rst_n``, ``sample_clk``, ``fabric_clk``, ``fabric_rst_n``
     - 4
     - 121.8 to 122.3
   * - west
     - AHB-Lite outputs
     - 34
     - 117.1 to 121.8
   * - west
     - ``scan_en``, ``scan_in``, ``scan_out``
     - 37
     - 111.9 to 117.1
   * - west
     - ring egress (``ring_out_*``)
     - 53
     - 104.5 to 111.9
   * - west
     - sample word of tile 7
     - 49
     - 97.7 to 104.5
   * - east
     - sample words of tiles 3, 2 and 1
     - 3 x 49
     - 137.4 to 145.3, 129.4 to 137.4, 121.5 to 129.4
   * - east
     - sample words of tiles 6, 5 and 4
     - 3 x 49
     - 113.6 to 121.5, 105.6 to 113.6, 97.7 to 105.6

The pins are part of the contract with the chip, so the floorplan no longer
lets the pin placer choose them. It places every signal pin from the pin
plan (``flow/top/pin_plan.tcl``), which holds the layer, centre and size of
each pin of release 1.1. The plan is generated by ``scripts/pin_plan.py``
from the floorplan of that release, which ``make top-frozen-start`` rebuilds
from its commit. ``make top-pin-plan`` fails if the committed plan differs
from it. Within its stretch the pin placer had set each group by the
netlist's connections, so the netlist of release 1.2 moved the ring ingress
pins by 0.576 um before the plan fixed them.

The sample words of tiles 1 and 6 enter at the east edge, about 310 um from
their pin fields against 290 um from the west edge. From the west they ran
along the spine's outer rows through the west end's logic, past the pin
fields of tiles 0 and 7 and their stations, where the global route overflowed
the reserved capacity on 73 gcell edges. The nearer tile of each group takes
the outer stretch, so the sample words do not cross on their way to the pin
fields. The clocks enter in the middle of the west edge, where the clock
trunk starts.

Power grid
----------

The top's share of the static drop limit is 2.5% of the supply, with 0.5% in
each tile, because the specification's limit of 3% per rail is shared between
the levels. The mesh carries about 170 mW (20 mW for each tile and 10 mW for
the top's own logic), which at 0.7 V is 243 mA over 0.142 mm2, or 1.71 A/mm2.

.. list-table::
   :header-rows: 1

   * - Layer
     - Use
     - Width (um)
     - Pitch of a VDD and VSS pair (um)
   * - M1, M2
     - rails along the spine's rows
     - 0.018
     - 0.54
   * - M5
     - spine straps
     - 0.12
     - 10.8
   * - M6
     - spine straps
     - 0.288
     - 10.8
   * - M7
     - straps over the whole die; they meet the tiles' M6 supply pins
     - 0.544
     - 10.8
   * - M8
     - mesh
     - 1.6
     - 5.4
   * - M9
     - mesh, and the supply pins under the bumps
     - 1.6
     - 5.4

Signals route on M2 to M7. M8 and M9 carry power only, so they are dense (59%
of each layer). M7 gives up 10% of its tracks to the straps that join the
tiles. Each tile's M6 supply pins meet every M7 strap that crosses them, in
about 460 vias for each tile. The vias from M6 to M7 and from M8 to M9 take
cut pitches of 0.078 and 0.114 um, because the grid generator's default cut
arrays break the spacing rules of V6 and V8.

The bumps are assumed on a checkerboard, each rail's bumps 50 um apart, with
16 um pads. A bump then serves 2,500 um2, or 4.3 mA. Each rail is fed on every
one of its M9 straps under each pad, at three points along the strap, which
gives 570 feed points for VDD and 525 for VSS on the 617.76 um die. Sign-off
takes the same points as the supplies' sources. The kit's LEF gives M8 and M9 no
resistance, so both take 0.01 kohm/um in the analysis, as in sign-off.

.. list-table::
   :header-rows: 1

   * - Net
     - Static drop, placement estimate
     - Share of 0.7 V
   * - VDD
     - 3.4 mV
     - 0.48%
   * - VSS
     - 3.9 mV
     - 0.56%

The figures are those of the placed ``top-19``. The estimate takes each tile
as 20 mW at its M6 pins and the top's cells at the powers that timing
analysis gives them (4 mW in all, 164 mW with the tiles). The estimate
rests on the tile's abstract, so the drop inside the tile is not in it.

Scan chains
-----------

The top's own flops become scan flops after the floorplan and are stitched by
location after global placement. Chains 0 to 15 run through the tiles alone.
The counts of the top's flops below are those of release 1.2's top
(``top-21``).

.. list-table::
   :header-rows: 1

   * - Chain
     - Clock
     - Order
     - Top flops
   * - 16
     - ``fabric_clk``
     - ``scan_in[16]``, the pipeline register ``u_fabric_scan_pipe``, chain 2
       of tiles 0 to 7 in ring order, the top's other fabric flops,
       ``scan_out[16]``
     - 268
   * - 17
     - ``sample_clk``
     - ``scan_in[17]``, the top's sample flops, ``scan_out[17]``
     - 2,197

Within a chain the flops behind each clock gate form one stretch, so that few
links join registers on different branches of the clock tree, where skew
would ask for hold buffers. Chain 17 then runs east along the upper half of
the spine and back west along the lower half, so both its ends lie at the
west edge. Chain 16 leaves tile 7's pins for the west end, through two BUFx2
buffers in front of the first top flop, because the tile's timing view reads
hold on that link about 20 ps better than flat timing does. Chain 16 enters tile 0 from the pipeline register that the RTL puts between
``scan_in[16]`` and the tile. Straight from the port, the port's 4,000 ps
outside delay in the shift mode and the spine's buffers took 4,359.7 ps
against the tile's 4,000 ps budget for that pin (``top-20``). From the
register the outside takes a few hundred picoseconds. The register is in the
RTL, not added by the stitching, because sign-off compares the tiles' inputs
with the RTL in the functional mode. Chains 0 to 15 still run from the ports
straight into the tiles and out of them. They hold their revised budgets of
4,600 ps in and 4,550 ps out, which the rebudget set for exactly this reason.
No chain ends on
a synchronizer's first stage: such a flop is moved off the end of the chain.
Every flop's scan output is its inverting ``QN``, so each link inverts. The
order is written to ``reports/3_place.scan_chains.txt``.

``scan_en`` reaches the 2,465 flops, the clock gates and the tiles' enable
pins through a tree built by the stitching script. Its first level has BUFx4
buffers, each driving at most 24 loads near it. The levels above drive
buffers spread over the spine, so they have BUFx12f buffers with at most 8
loads each, which keeps the slew at the first level's inputs under the
library's limit of 320 ps.

Spare cells
-----------

The spine carries spare cells, so that a later fix to the top's logic can be
made in the metal layers alone. There is a cluster beside each group of that
logic: the AHB slave, the global registers with the apply control and the
mirror, the deskew FIFO, the egress with the feed into tile 0, the pulse
timers with the frame release, and each of the seven ring stations. The
placement script puts each cluster at the mean place of its group's
registers after global placement, and the legalizer sets its cells in the
free rows next to it, within about 3 x 2 um.

Each cluster holds the same 20 cells, chosen for the fixes that this logic is
likely to need: a decode term in the slave or the registers, a count or
compare in the timers and FIFO pointers, a select or bypass in the ring path,
and a state bit or a pipeline stage.

.. list-table::
   :header-rows: 1

   * - Cell
     - Count
     - Use
   * - ``INVx2``
     - 4
     - polarity, and the select of a multiplexer
   * - ``BUFx2``
     - 2
     - drive or delay
   * - ``NAND2x1``, ``NOR2x1``
     - 2 each
     - decode terms
   * - ``AOI21x1``, ``OAI21x1``, ``AOI22x1``, ``OAI22x1``
     - 1 each
     - and-or terms
   * - ``XOR2x1``, ``XNOR2x1``
     - 1 each
     - compares and count bits
   * - ``AO22x1``
     - 2
     - a 2-to-1 multiplexer with one inverter, since the kit has no
       multiplexer cell
   * - ``DFFASRHQNx1``
     - 2
     - a register with asynchronous set and reset

The cells are RVT, the top's low-leakage flavour. Every input is tied through
tie cells of the spare's own, one ``TIELOx1`` and, for a flop, one
``TIEHIx1``, next to it, so that an ECO frees one input by cutting one short
wire. Outputs are left open. The cells are named
``spare_<cluster>_<cell>_<n>`` (for example ``spare_ahb_nand2x1_1``) and
their tie cells ``tie_spare_<cluster>_<cell>_<n>_low`` and ``_high``. The
clusters are ``ahb``, ``regs``, ``fifo``, ``egress``, ``timers`` and
``station1`` to ``station7``. The gates, the ties and the tie nets are marked
dont_touch, so repair leaves them alone. The flops are not, because the
clock tree builder stops on a register that it may not touch.

A spare flop has D and CLK tied low, and its set and reset tied high
(inactive). With its clock tied, it is no sink of either clock tree. The
trees are balanced for the real registers alone, and the spare draws no
clock power. An ECO that uses it connects CLK to the nearest leaf net of the
domain that it serves, with the skew of that leaf. The inactive set and reset
keep it free of either domain's reset until the ECO decides which one it
takes. The spare flops have no scan input, so they are off the scan chains,
and the stitching script never sees them.

The 12 clusters hold 240 spare cells (31.5 um\ :sup:`2`) and 264 tie cells
(11.5 um\ :sup:`2`), 2.5% of the top's 1,736.0 um\ :sup:`2` of cells in
``top-21``. The spine's rows offer 29,356 um\ :sup:`2`, so free area does not
limit the set. It is sized by the logic that it serves instead. Each group
gets a few gates of each fix shape, enough for a fix of a few terms, and
two state bits. The layout picture with the spare cells marked is
``doc/images/dbf_top_spares.png``.

.. list-table:: Clusters in ``top-21`` (lower left corner of the cluster's cells)
   :header-rows: 1

   * - Cluster
     - x (um)
     - y (um)
   * - ``egress``
     - 11.2
     - 124.5
   * - ``fifo``
     - 57.3
     - 135.8
   * - ``timers``
     - 110.3
     - 131.2
   * - ``regs``
     - 144.3
     - 125.5
   * - ``ahb``
     - 182.7
     - 124.7
   * - ``station1`` to ``station3``
     - 170.0, 325.3, 481.2
     - 143.1
   * - ``station4`` to ``station7``
     - 483.4, 344.4, 192.3, 19.8
     - 97.7, 97.7, 98.0, 97.7

Release 1.3 (change request CR-2) made the first change with these cells, in
metal alone on the routed top of release 1.2. It took 33 of them: one flop
for ``bus_error``, 27 gates for its set and clear, the ``STATUS`` bit and the
new ``ID``, and 5 buffers. Each gate took the nearest free cell of its kind to
the logic that it joins, each gate that drives a pin of the old logic the one
nearest that pin, and each gate of the weakest drive whose net spans more than
60 um a buffer beside it. The logic lay between the AHB slave's registers
(around x = 134 um), the global registers' read terms (around x = 146 um) and
the read data registers (around x = 260 um), so the ``ahb`` and ``regs``
clusters gave most of the cells, and ``station1``, ``station2``, ``station6``
and ``timers`` the rest. One ``NOR2x1`` of ``station6``
(``spare_station6_nor2x1_0``) could not be used in metal alone, because the
wires above it left its output no access point. The table gives what each
cluster had left in release 1.3, from the ECO record
(``runs/eco/cr2_record.txt``, run record "top-22"), and
``doc/images/dbf_top_eco_spares.png`` marks the cells taken and the new nets.

.. list-table:: Spare cells in release 1.3
   :header-rows: 1

   * - Cluster
     - Used by release 1.3
     - Left
     - Kinds used up
   * - ``ahb``
     - 1 ``DFFASRHQNx1``, 4 ``INVx2``, 2 ``BUFx2``, 2 ``NAND2x1``, 2 ``NOR2x1``,
       1 ``AOI21x1``
     - 8
     - ``INVx2``, ``BUFx2``, ``NAND2x1``, ``NOR2x1``, ``AOI21x1``
   * - ``regs``
     - 4 ``INVx2``, 2 ``NAND2x1``, 2 ``NOR2x1``, 1 ``AO22x1``
     - 11
     - ``INVx2``, ``NAND2x1``, ``NOR2x1``
   * - ``timers``
     - 1 ``BUFx2``, 1 ``NAND2x1``, 2 ``NOR2x1``
     - 16
     - ``NOR2x1``
   * - ``station1``
     - 1 ``NAND2x1``, 2 ``NOR2x1``
     - 17
     - ``NOR2x1``
   * - ``station6``
     - 1 ``BUFx2``, 1 ``NOR2x1``, 1 ``AOI21x1``
     - 17, one ``NOR2x1`` of them shut in
     - ``NOR2x1``, ``AOI21x1``
   * - ``station2``
     - 1 ``BUFx2``, 1 ``AOI21x1``
     - 18
     - ``AOI21x1``
   * - ``egress``, ``fifo``, ``station3`` to ``station5``, ``station7``
     - none
     - 20 each
     - none

Release 1.3 left 207 spare cells, 23 of them flops. Release 1.4 takes the
change into the RTL, where ``bus_error`` is an ordinary register, and places
the spare cells again with the rest of the top, so all 240 are unused again.

Clock plan
----------

``sample_clk`` enters in the middle of the spine's west edge (y = 122.1 um).
A root buffer at the pin drives a trunk along the middle of the spine to its
centre (x = 308.9 um), with one buffer every 160 um or less. From the centre a
balanced tree of two levels reaches one tap for each column of two tiles, in
the middle of the spine below the tiles' clock pins, at x = 75.6, 231.1,
386.6 and 542.2 um. The first level runs 155.5 um to x = 153.4 and 464.4 um,
the second 77.8 um to the taps, so every tap lies 233.3 um of wire from the
centre. The trunk and both levels are BUFx16f buffers placed by the clock
tree script, on M6 and M7.

Each tap drives three buffers: one for the sample clock pins of its two tiles,
24.3 um above and below it, one for the tree of the column's plain registers
and one for the column's clock gates. The tree builder then builds the trees
below the register buffer and below each clock gate. The tile's timing view
gives its insertion delay, the midpoint of its earliest and latest register
arrival at the slew seen at the pin (229 ps at SS and 123 ps at FF for the
tile of ``tile-11``). The script then puts BUFx2 delay buffers in front of
the tile buffer, the register buffer and each clock gate, to bring each
tile's registers (its pin plus the view's delay) and every group of the top's
registers up to the latest branch. Hop stations and tile port registers
therefore see nearly the same mean arrival, which the tile's port budgets
assume. What remains after routing is in the table below.

``fabric_clk`` enters beside ``sample_clk`` and has a root of its own with
three branches: a tree to the eight tiles' pins, a tree to the plain
registers of the west end and one buffer for the clock gates. The same
balancing aligns them. The two clocks are not balanced against each other,
since they are asynchronous.

The flow's clock report gives the insertion and skew of the routed ``top-19``
with extracted parasitics, in ps. The tiles' registers stand at the pin
arrival plus the view's delay.

.. list-table::
   :header-rows: 1

   * - Clock, corner
     - Top registers, mean
     - Top registers, spread
     - Tile clock pins
     - Tiles' registers
     - Tiles against top registers
   * - ``sample_clk``, SS
     - 568.5
     - 31.5
     - 332.8 to 337.8
     - 562.1 to 567.5
     - -6.4 to -1.0
   * - ``sample_clk``, FF
     - 329.8
     - 17.6
     - 206.8 to 210.6
     - 329.4 to 333.4
     - -0.4 to +3.6
   * - ``fabric_clk``, SS
     - 559.2
     - 20.4
     - 398.1 to 400.2
     - 540.6 to 543.3
     - -18.6 to -15.9
   * - ``fabric_clk``, FF
     - 299.2
     - 26.8
     - 235.0 to 236.0
     - 312.0 to 313.4
     - +12.8 to +14.1

The register means of columns 0, 1 and 3 lie within 4.4 ps of their tiles at
both corners, and those of column 2 stand 22.3 ps after its tiles at SS and
8.3 ps at FF. The view's midpoint of the earliest and latest register stands
about 11 ps after the tile's mean register arrival that flat timing measures,
so the tiles' registers actually lead the top's by that much more at SS.
``fabric_clk`` paths keep over 500 ps of setup slack against the tiles'
measured views.

Placement, the tree, global routing and the ECO of the top estimate wires
from the extraction rules. The tree's estimate of ``fabric_clk`` at SS then
lies within 5 ps of extraction (``top-18``). The estimate before had put the
tile pins 50 ps late and drawn needless hold buffers onto the
``fabric_rst_n`` paths (``top-17``).

Estimates
---------

The tile's outline and timing views come from the routed tile. From
placement to the ECO the top reads budget views of the tile instead, which
hold the tile pins to their port budgets (tile constraints document, "Rebudget
from flat timing"). The final reports, the hand-off views and sign-off read
the measured views. The drop estimate takes each tile as 20 mW at its supply
pins and leaves the drop inside the tile out.
