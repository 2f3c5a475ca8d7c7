Ironbridge-DBF integration notes
================================

Ironbridge-DBF is one block of the subarray beamformer chip. It takes the
converter-interface block's sample words for 32 elements, adds their weighted
contributions to the partial beam sums that arrive on the ring from the
upstream chip, and passes the sums on to the downstream chip. A host programs
it over AHB-Lite.

The chip places ``dbf_top`` as a hard block of 617.76 x 243.00 um. It
contains eight copies of the hardened tile ``dbf_tile`` in two rows around a
central spine 48.6 um high, which holds the top's own logic. Every signal pin
lies on M4 at one of the two ends of the spine, and the supply pins are the
M9 straps over the whole die. The block's abstract obstructs M1 to M9 over
the whole die, so no wire of the chip crosses it.

Signal pins
-----------

The west edge (x = 0) carries 342 signal pins and the east edge (x = 617.76
um) 294, all on M4 and all within the spine (y = 97.2 to 145.8 um). Each group
takes a stretch of its edge, and within a group the bits rise with y. Tile
``t`` takes the sample word ``sample_data[48t+47:48t]`` with
``sample_valid[t]``. The sample words of tiles 1 and 6 enter at the east edge,
because from the west they would run through the west end's logic and its
crowded routing.

.. list-table::
   :header-rows: 1

   * - Interface
     - Ports (width)
     - Connects to
     - Edge, y (um)
   * - sample word of tile 0
     - ``sample_data[47:0]``, ``sample_valid[0]``
     - converter-interface block
     - west, 138.5 to 145.3
   * - ring ingress
     - ``ring_in_sum`` (48), ``ring_in_beam`` (3), ``ring_in_valid``,
       ``ring_in_frame``
     - link layer from the upstream chip
     - west, 131.1 to 138.5
   * - AHB-Lite inputs
     - ``ahb_hsel``, ``ahb_haddr`` (16), ``ahb_htrans`` (2), ``ahb_hwrite``,
       ``ahb_hsize`` (3), ``ahb_hburst`` (3), ``ahb_hprot`` (4),
       ``ahb_hwdata`` (32), ``ahb_hready``
     - host AHB-Lite interconnect
     - west, 122.3 to 131.1
   * - clocks and resets
     - ``sample_rst_n``, ``sample_clk``, ``fabric_clk``, ``fabric_rst_n``
     - clock generation and reset control
     - west, 121.8 to 122.3
   * - AHB-Lite outputs
     - ``ahb_hrdata`` (32), ``ahb_hreadyout``, ``ahb_hresp``
     - host AHB-Lite interconnect
     - west, 117.1 to 121.8
   * - scan
     - ``scan_en``, ``scan_in`` (18), ``scan_out`` (18)
     - test controller
     - west, 111.9 to 117.1
   * - ring egress
     - ``ring_out_sum`` (48), ``ring_out_beam`` (3), ``ring_out_valid``,
       ``ring_out_frame``
     - link layer to the downstream chip
     - west, 104.5 to 111.9
   * - sample word of tile 7
     - ``sample_data[383:336]``, ``sample_valid[7]``
     - converter-interface block
     - west, 97.7 to 104.5
   * - sample words of tiles 3, 2 and 1
     - ``sample_data[191:48]``, ``sample_valid[3:1]``
     - converter-interface block
     - east, 137.4 to 145.3 (tile 3), 129.4 to 137.4 (tile 2), 121.5 to
       129.4 (tile 1)
   * - sample words of tiles 6, 5 and 4
     - ``sample_data[335:192]``, ``sample_valid[6:4]``
     - converter-interface block
     - east, 113.6 to 121.5 (tile 6), 105.6 to 113.6 (tile 5), 97.7 to
       105.6 (tile 4)

The converter-interface block delivers a valid word every other cycle for
each tile. The ring carries frames of eight valid beam words, and
``ring_out_*`` is driven from a register. The link layer must carry every
valid ring word with its ``frame`` bit. Bank markers travel in the ``frame``
bits of the beam 1 and beam 2 words, so a link that drops invalid words still
carries them. The AHB-Lite slave takes 32-bit accesses only. The port and
register tables are in the interface description (Ironbridge-DBF interface,
"Top ports" and "Global registers").

Port timing
-----------

The constraints give two modes, functional (``constraints/dbf_top.sdc``) and
scan shift (``constraints/dbf_top_shift.sdc``), in ps and fF. Both modes drive
every input from a ``BUFx4_ASAP7_75t_R`` (output ``Y``) and load every output
with 5 fF, except the ring egress and the AHB-Lite outputs, which take 10 fF.

.. list-table:: Port delays (ps), max / min
   :header-rows: 1

   * - Ports
     - Dir
     - Clock
     - Functional
     - Shift
     - Load (fF)
   * - ``sample_data``, ``sample_valid``, ``sample_rst_n``
     - in
     - ``sample_clk``
     - 400 / 0
     - 4000 / 0
     -
   * - ``ring_in_*``
     - in
     - ``sample_clk``
     - 550 / 0
     - 4000 / 0
     -
   * - ``ring_out_*``
     - out
     - ``sample_clk``
     - 500 / 0
     - 4000 / 0
     - 10
   * - AHB-Lite inputs
     - in
     - ``fabric_clk``
     - 1100 / 0
     - 4000 / 0
     -
   * - ``ahb_hrdata``, ``ahb_hreadyout``, ``ahb_hresp``
     - out
     - ``fabric_clk``
     - 1100 / 0
     - 4000 / 0
     - 10
   * - ``fabric_rst_n``
     - in
     - ``fabric_clk``
     - 1000 / 0
     - 4000 / 0
     -
   * - ``scan_in`` but ``scan_in[16]``
     - in
     - ``sample_clk``
     - 400 / 0
     - 4000 / 0
     -
   * - ``scan_out`` but ``scan_out[16]``
     - out
     - ``sample_clk``
     - 400 / 0
     - 4000 / 0
     - 5
   * - ``scan_in[16]``
     - in
     - ``fabric_clk``
     - 1000 / 0
     - 4000 / 0
     -
   * - ``scan_out[16]``
     - out
     - ``fabric_clk``
     - 1000 / 0
     - 4000 / 0
     - 5
   * - ``scan_en``
     - in
     - both
     - 400 / 0 and 1000 / 0, held at 0
     - 4000 / 0 on each clock, held at 1 at the scan flops
     -

The sample, ring and AHB-Lite budgets are the specification's. The resets
and scan ports take 40% of their clock's period, and the shift mode gives
every port 40% of its 10 ns period. Every delay counts from the mean
clock arrival at the top's own registers, not from the clock pin. The source
constraints find a register at that mean (``at_mean_arrival``), and the
hand-off constraints name it with ``-reference_pin``. In the routed top
(``top-19``) that edge comes about 568.5 ps after the ``sample_clk`` pin at SS
(Clock pins below). The chip's tree must therefore bring the clocks of the
neighbouring blocks' registers near that arrival, or the difference comes off
the budget.

Clock pins
----------

``sample_clk`` and ``fabric_clk`` enter in the middle of the west edge
(y = 122.1 and 122.2 um). They are asynchronous to each other, and the block
generates no clock of its own. Setup uncertainty is 30 ps and hold
uncertainty 10 ps in both modes, with derates of 0.95 (early) and 1.05 (late).

.. list-table::
   :header-rows: 1

   * - Clock
     - Functional period (ps)
     - Shift period (ps)
   * - ``sample_clk``
     - 1000
     - 10000
   * - ``fabric_clk``
     - 2500
     - 10000

The top's tree drives its own registers and the clock pins of the eight
tiles, and balances the tiles' registers against its own. The figures below
are from ``build/top/reports/6_final.clock_tree.txt`` of the routed top
(``top-19``), with extracted parasitics, each arrival midway between early
and late. The tile's insertion is the one its timing view gives at the slew
at its pin.

.. list-table:: Clock arrival from the pin, top-19 (ps)
   :header-rows: 1

   * - Clock, corner
     - Top registers, mean
     - Top registers, range and spread
     - Tile clock pins
     - Tile insertion (view)
     - Tiles' registers
     - Tiles against top registers
   * - ``sample_clk``, SS
     - 568.5
     - 558.1 to 589.6, 31.5
     - 332.7 to 337.8
     - 229.3 to 229.6
     - 562.1 to 567.5
     - -6.4 to -1.0
   * - ``sample_clk``, FF
     - 329.8
     - 322.7 to 340.3, 17.6
     - 206.8 to 210.6
     - 122.6 to 122.9
     - 329.4 to 333.4
     - -0.4 to +3.6
   * - ``fabric_clk``, SS
     - 559.2
     - 546.7 to 567.0, 20.4
     - 398.1 to 400.2
     - 142.5 to 143.1
     - 540.6 to 543.3
     - -18.6 to -15.9
   * - ``fabric_clk``, FF
     - 299.2
     - 287.6 to 314.4, 26.8
     - 235.0 to 236.0
     - 77.0 to 77.4
     - 312.0 to 313.4
     - +12.8 to +14.1

The top's registers are 2,197 on ``sample_clk`` and 268 on ``fabric_clk`` in
release 1.4's top (``top-23``), besides the 24 spare flops, whose clocks are
tied. The tile's own tree comes on top of the arrival at its clock pin. Its
spread is inside the tile, and the routed tile (``tile-11``,
``build/tile/reports/6_final.clock_tree.txt``) reports it as follows.

.. list-table:: Tile insertion from its clock pin, tile-11 (ps)
   :header-rows: 1

   * - Clock, corner
     - Flops
     - Mean
     - Earliest
     - Latest
     - Spread
     - SRAM clock pins
   * - ``sample_clk``, SS
     - 8,181
     - 237.0
     - 219.6
     - 252.6
     - 32.9
     - 237.1, 240.9
   * - ``sample_clk``, FF
     - 8,181
     - 125.7
     - 115.7
     - 132.8
     - 17.1
     - 129.9, 133.9
   * - ``fabric_clk``, SS
     - 231
     - 153.9
     - 140.8
     - 156.5
     - 15.7
     - 199.6
   * - ``fabric_clk``, FF
     - 231
     - 80.8
     - 74.6
     - 83.5
     - 8.9
     - 119.1

A register of tile ``t`` is therefore clocked at the arrival at that tile's
pin plus its own insertion, for example 332.7 + 219.6 = 552.3 ps to
337.8 + 252.6 = 590.4 ps for ``sample_clk`` at SS.

Supply pins
-----------

The block has one supply, VDD and VSS at a nominal 0.7 V. Its supply pins
are the M9 straps of the mesh, 1.6 um wide and spanning the die from south to
north, a VDD and VSS pair every 5.4 um (114 VDD and 115 VSS straps in
``build/top/views/dbf_top.lef``). The chip must feed them from above. The
abstract also lists shapes of the rails and straps below M9 as pins, but the
grid is designed to be fed at M9 alone. It is built by ``flow/top/pdn.tcl``
from the widths and pitches in ``flow/top/settings.tcl``.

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
     - straps over the whole die, which meet the tiles' M6 supply pins
     - 0.544
     - 10.8
   * - M8
     - mesh
     - 1.6
     - 5.4
   * - M9
     - mesh and supply pins
     - 1.6
     - 5.4

Signals route on M2 to M7, and M8 and M9 carry power only. Each tile's grid
ends in its own M6 supply pins, which the top's M7 straps join.

The static drop estimate assumes bumps on a checkerboard, each rail's bumps
50 um apart with 16 um pads. Each rail is fed on every one of its M9 straps
under each of its pads, at three points along the strap, which gives 570 feed
points for VDD and 525 for VSS (``flow/top/ir.tcl``, and the sources of the
sign-off configuration). The chip's bumps or redistribution must feed the
straps at least this densely for the figures below to hold. The kit's LEF
gives M8 and M9 no resistance, so the analysis takes 0.01 kohm/um for both.

The specification's limit of 3% per rail is shared between the levels, 2.5%
for the top and 0.5% for each tile, because their drops add.

.. list-table:: Static drop, estimates from the sign-off runs
   :header-rows: 1

   * - Level
     - Run
     - VDD
     - VSS
     - Limit
   * - ``dbf_top``
     - ``top-19``
     - 10.3 mV, 1.48%
     - 9.57 mV, 1.37%
     - 2.5%
   * - ``dbf_tile``
     - ``tile-12``
     - 2.94 mV, 0.42%
     - 2.97 mV, 0.42%
     - 0.5%

The top's run is the last recorded sign-off run of the top (its figures are in
``runs/signoff.csv``), and it counts each tile at 24.13 mW, the power of the
tile's own run. The block draws 199.1 mW in the sustained workload at TT
(``top-19``), about 284 mA at 0.7 V. Every figure here is an estimate,
because the SRAM views are typical only (Estimates and limits below).

Scan chains
-----------

The block has 18 scan chains. Chains 0 to 15 run through the tiles alone,
chain 16 joins the tiles' fabric chains to the top's fabric flops, and chain
17 holds the top's sample flops. No chain mixes the two clocks, so none needs
a lockup latch. The lengths come from
``build/top/reports/3_place.scan_chains.txt`` of release 1.2's top
(``top-21``) and ``build/tile/reports/3_place.scan_chains.txt`` (``tile-11``).

.. list-table::
   :header-rows: 1

   * - Chain
     - Ports
     - Clock
     - Contents
     - Flops
   * - 2t (t = 0 to 7)
     - ``scan_in[2t]``, ``scan_out[2t]``
     - ``sample_clk``
     - tile ``t``, its chain 0
     - 4,090
   * - 2t + 1 (t = 0 to 7)
     - ``scan_in[2t+1]``, ``scan_out[2t+1]``
     - ``sample_clk``
     - tile ``t``, its chain 1
     - 4,091
   * - 16
     - ``scan_in[16]``, ``scan_out[16]``
     - ``fabric_clk``
     - the pipeline register ``u_fabric_scan_pipe`` (1), chain 2 of tiles 0
       to 7 in ring order (8 x 231), then the top's other fabric flops (267)
     - 2,116
   * - 17
     - ``scan_in[17]``, ``scan_out[17]``
     - ``sample_clk``
     - the top's sample flops
     - 2,197

The block holds 69,761 scan flops. The longest chain takes 4,091 shift
cycles, or 40.9 us at the shift period. Every scan flop shifts through its
inverting output, so a bit leaves a chain inverted when the chain has an odd
number of flops, which is the case for the odd chains 1 to 15.

Both clocks shift at 10 ns (100 MHz). ``scan_en`` is asserted for shift and is
also the test enable of every clock gate, so the gated clocks run while the
chains shift. It reaches the top's flops, its clock gates and the tiles'
``scan_en`` pins through a buffer tree, with a buffer of its own beside each
tile's pin field. The functional constraints hold ``scan_en`` at 0, so a
change of it is not timed there. The shift constraints hold it at 1 on the
scan flops' SE pins alone, so that the gated clocks reach their registers, and
time it from the port to the test enable of every clock gate, in the top and
in the tiles, within one shift period (``set_max_delay 10000``).

The functional constraints take setup checks off every path through the
tiles' ``scan_in`` and ``scan_out`` pins (``set_false_path -setup
-through``). With ``scan_en`` at 0 no scan input reaches a register and
nothing reads a scan output, but the tiles' timing views keep the arcs of
their scan ports whatever ``scan_en`` holds, so those paths would otherwise
be timed as if they were functional. Hold checks stay. The project's scan
exception proof shows on the final netlists that these pins reach only scan
inputs and scan outputs, behind enables driven from ``scan_en`` alone. The
shift mode times the chains themselves.

Reset sequence
--------------

``sample_rst_n`` and ``fabric_rst_n`` are active low and may change at any
time, asynchronously to their clocks. Each passes a two-stage synchronizer on
its own clock and then a pipeline of equal length to the top's logic and to
every tile, so all tiles enter and leave reset in the same cycle. No register
of the block has an asynchronous reset, so assertion passes the synchronizer
as well, and the clock must run while the reset is low. Release is
synchronized to the same clock.

.. list-table::
   :header-rows: 1

   * - Step
     - ``sample_rst_n`` (``sample_clk`` cycles)
     - ``fabric_rst_n`` (``fabric_clk`` cycles)
   * - hold the pin low, clock running
     - at least 8
     - at least 8
   * - logic released after the pin is sampled high
     - 4 (``RESET_RELEASE``)
     - 6 (``FABRIC_RESET_RELEASE``)
   * - first transfer that takes effect
     - an ingress frame start from cycle 4 after the rise
     - an AHB-Lite address phase from cycle 6 after the rise
   * - first weight write that is taken
     - more than 3 fabric cycles after the sample logic is released
     - from the fourth fabric cycle after the slave is released

A shorter reset pulse is outside the specification, and words held in the
ring stations may then leave the egress. An AHB-Lite transfer before the
fabric logic is released is answered OKAY with no effect, and a read returns
zero. The tiles drop weight writes while the sample domain is in reset and in
the first four fabric cycles after a fabric reset, and set ``write_dropped``.
The interface description gives each case where the order is free
(Ironbridge-DBF interface, "Requests that meet").

Bring-up sequence
-----------------

1. Release both resets with the clocks running, and wait for the cycles of
   the reset sequence.
2. Write the weights of both banks into every tile (word addresses 0x40 to
   0x7F). Until the first marker after a sample reset no bank is in use, so
   the port accepts writes to either bank.
3. Write each tile's NCO step and phase and its alignment delay from the
   delay table of the interface description (Ironbridge-DBF interface,
   "Alignment delay for each tile position"), set ``CONTROL.enable``, and set
   the global ``CONTROL`` (chain-head mode on the first chip of the chain, and
   the tick phase) and ``PULSE_FRAMES``.
4. Write 1 to ``APPLY``, and poll ``APPLY.busy`` until it clears.
5. On the chain head, write ``BANK_ARM``. Markers then follow at every pulse.

To switch beams, write the new weights into the bank not in use, then arm that
bank on the chain head. Every tile of every chip switches on the same frame,
three frames after the marker.

Reset of one domain
-------------------

A sample reset alone stops the ring output (zero words) and the tiles' sample
path. The fabric side keeps its registers. As the reset ends, the top takes
its chain-head mode, tick phase and ``PULSE_FRAMES`` from the committed set,
or their reset values if no host apply has written one since the last fabric
reset, and applies the committed settings by itself with the first tick after
the reset. The tile contributes again after the start-up period
(Ironbridge-DBF interface, "Start-up period").

A fabric reset alone clears the committed set and the host-visible registers
other than the mirrored ``locked`` bit and counts, and the sample path keeps
running on the settings it had. Automatic applies stop until the host's next
apply, and weight writes are dropped for the first four fabric cycles after
the reset. The host must program the registers again before its next apply.

Changes in release 1.1
----------------------

Release 1.1 makes one functional change, change request CR-1. An ``APPLY``
now lands with the tick that the idle-bus landing rule gives, whatever tile
traffic follows it on the configuration bus. The copy of the committed set
is made in the fabric cycle after the hold is seen, and a tile transfer whose
address phase falls in the cycle before the copy gets one wait state
(``HREADYOUT`` low, OKAY). At most one tile transfer of each apply is held,
and global transfers never are (interface description, "Requests that
meet"). The host's driver needs no change, since every AHB-Lite master
already honours wait states.

The change is an ECO on the routed top of release 1.0, so the views move
little. The tile is untouched, and its GDS, LEF, Liberty views, netlist and
SPEF are those of release 1.0, byte for byte. The figures below compare the
top of ``top-20`` with that of ``top-19``.

.. list-table::
   :header-rows: 1

   * - View of the top
     - Release 1.1 against 1.0
   * - abstract (LEF)
     - identical: die, pins, pin order and obstructions
   * - layout, netlist, parasitics
     - 110 cells added and 65 removed out of 11,798, none moved, 280 nets
       rerouted; the clock tree and the scan chains are unchanged
   * - timing views
     - setup of ``ahb_hwrite`` 354 ps later at SS (from -118 to +236 ps) and
       129 ps at FF, because it now also decides the wait state; every other
       arc within 5 ps
   * - hand-off constraints
     - the same delays; some ``-reference_pin`` registers are other
       registers of the same clock and branch

After the 1.1 ns of input delay that the specification gives the host, the
AHB paths still meet with 359 ps to spare at SS (flow report of ``top-20``). Figures come from the sign-off command's ``frozen`` check and
from ``make eco-view-delta``, which compares the first entry of every delay
and constraint table of the two releases' views at each corner.

Changes in release 1.2
----------------------

The landing rule of an ``APPLY`` write changes. Releases 1.0 and 1.1
promised the second tick after a tick for an address phase up to 12 sample
cycles after it, but at some phases of ``fabric_clk`` they landed the apply a
tick later from 7 cycles on, and at every phase from 9 cycles. Release 1.2
lands it with the second tick for an address phase up to 9 cycles after the
tick and with the third from 14 cycles on, and from 10 to 13 cycles either
tick can be taken (interface description, "Requests that meet"). A host that
needs an apply to land with a given tick places the address phase of its
``APPLY`` write 0 to 9 cycles after the tick two frames earlier, and no
earlier than the third fabric cycle in which ``busy`` reads clear.

Release 1.2 lays the top out again on the same contract with the chip. Its
RTL holds change request CR-1, the corrected handshake count and a pipeline
register on chain 16, and the tile is that of release 1.0, byte for byte:
GDS, LEF, Liberty views, netlist and SPEF. The top's outline, ports, pins
and pin order equal release 1.1's, which the sign-off command's ``frozen``
check holds (floorplan document, "Pins"). The figures below compare the
views of ``top-21`` with those of ``top-20`` (``make top-view-delta``, the
first entry of every delay and constraint table at each corner).

.. list-table::
   :header-rows: 1

   * - View of the top
     - Release 1.2 against 1.1
   * - abstract (LEF)
     - identical
   * - layout, netlist, parasitics
     - new: 12,177 cells of the top's own, 504 of them spare and tie cells
       (floorplan document, "Spare cells"), against 11,843
   * - scan chains
     - chain 16 has 2,113 flops, one more than before: the pipeline register
       ``u_fabric_scan_pipe`` comes first after ``scan_in[16]``; chain 17 has
       2,195, one fewer, since the handshake count is one bit shorter
   * - timing views, at SS
     - AHB inputs' setup up to 260 ps shorter (``ahb_haddr[8]``, 408.8 to
       148.3 ps); ring egress clock-to-output up to 147 ps shorter; sample
       words' setup up to 127 ps shorter; scan outputs' clock-to-output up to
       224 ps longer (``scan_out[6]``, 967.9 to 1,192.0 ps, against the 10 ns
       shift period); ``fabric_clk`` and ``fabric_rst_n`` arcs within 41 ps;
       no arc appears or goes
   * - hand-off constraints
     - written again from the new layout, with the same port delays

The changes are smaller at TT and FF, up to 171 ps and 121 ps (the same
``ahb_haddr[8]`` arc). The scan outputs of chains 0 to 15 come straight from
the tiles, so their clock-to-output follows the spine's wiring to the west
edge.

Changes in release 1.3
----------------------

Release 1.3 is change request CR-2, made in metal alone on the routed top of
release 1.2. Two programming changes follow from it (interface description,
"Global registers" and "Changes from release 1.2"):

- ``STATUS`` bit 5, ``bus_error``, is set by every ERROR response of the
  slave, whatever its cause, and stays set until a write of ``STATUS`` with
  bit 5 at 1 clears it. A write with bit 5 at 0 leaves it alone, the fabric
  reset clears it and a sample reset does not. A driver that reloads weights
  by DMA reads it after each block to find a refused transfer.
- ``ID`` reads 0x0DBF0002 (0x0DBF0001 in release 1.2), so that software can
  tell the two apart.

Nothing else of the programming interface changes, and neither do the port
list, the port timing budgets or the reset and bring-up sequences. The tile
is that of release 1.0, byte for byte.

Every cell of the top, the fill among them, stands where release 1.2 put it.
The change takes 33 of the 240 spare cells (floorplan document, "Spare
cells") and rewires them on M1 to M4. The new register ``bus_error`` is a
spare ``DFFASRHQNx1``, clocked from the nearest leaf of the ``fabric_clk``
register tree and reset synchronously by the fabric reset through its D
input, as the RTL's other fabric registers are, with its own set and reset
left tied off. It stays off the scan chains: joining a chain would lengthen
chain 16 or 17 and move every later bit of the scan patterns of release 1.2,
for one more register under test. Its fan-in is therefore not covered by
scan test. The tiles' read data keep their paths: the change joins the read
data registers' last gates at the inputs that carry the global registers'
terms. The masks below come from a layer-by-layer comparison of the two GDS
files (``make eco-metal-masks``, run record "top-22").

.. list-table::
   :header-rows: 1

   * - Layers
     - Release 1.3 against 1.2
   * - FEOL and cell layers, the cells and their placements
     - identical (114,137 placements)
   * - M1, V1
     - 79 vias of M1 to M2 removed and 85 added; M1 wires identical
   * - M2, V2
     - 0.74 um\ :sup:`2` of wire removed and 4.88 um\ :sup:`2` added; 123
       vias of M2 to M3 removed and 205 added
   * - M3, V3
     - 0.43 um\ :sup:`2` removed and 9.40 um\ :sup:`2` added; 17 vias of
       M3 to M4 removed and 255 added
   * - M4
     - 0.29 um\ :sup:`2` removed and 32.64 um\ :sup:`2` added
   * - V4 to M9 and the pad layer
     - identical

Seven masks change (M1, V1, M2, V2, M3, V3 and M4). Six nets with wires on
M5 to M7 keep them and take a branch on M2 to M4 to their new load. Three of
them also lose a pin and are cut only inside it, so their old runs to it stay
as dead ends. No net of the change needed a layer above M4.

The views compare with those of release 1.2 as follows (``make
eco-view-delta``, the first entry of every delay and constraint table at each
corner).

.. list-table::
   :header-rows: 1

   * - View of the top
     - Release 1.3 against 1.2
   * - abstract (LEF)
     - identical
   * - netlist, parasitics
     - 12,177 cells as before, 33 spare cells connected; 73 nets routed
       again or for the first time, 3 cut and 6 given a branch
   * - scan chains
     - unchanged
   * - timing views, at SS
     - setup of ``ahb_hwdata[5]`` 250 ps longer (-256.4 to -6.8 ps), since it
       now also clears ``bus_error``; the minimum period of ``fabric_clk``
       102 ps longer (1,361.9 to 1,464.0 ps, against its 2.5 ns period);
       sample inputs' setup up to 2.7 ps longer (``sample_data[63]``); every
       other arc within 0.3 ps
   * - hand-off constraints
     - written again from the new layout, with the same port delays

At TT and FF the ``ahb_hwdata[5]`` setup arc moves by 153 ps and 95 ps.
The views compared are those of the fresh clone of release 1.3 (run record
"release-1.3") against release 1.2's, rebuilt in the same build.

Changes in release 1.4
----------------------

Release 1.4 is the top's next full-layer version. Its RTL holds change
request CR-2, and the top is laid out again from it on the outline, ports,
pins and pin order of release 1.1, which the sign-off command's ``frozen``
check holds (floorplan document, "Pins"). The tile is that of release 1.0,
byte for byte: its ECO stage found nothing to repair under the new shift
constraints.

The programming interface, the port list, the port timing budgets and the
reset and bring-up sequences are those of release 1.3. Two faults of release
1.3 are mended (Ironbridge-DBF specification, "Changes from release 1.3").
When a sample reset ends, the top now takes chain-head mode, tick phase and
``PULSE_FRAMES`` from the committed set only if a host apply has written one
since the last fabric reset. After a fabric reset and then a sample reset with
no apply between them, a chain head therefore comes back as a chip that
follows ring ingress at tick phase 0 until the host applies again, where
release 1.3 often kept its old settings. The mirrored ``STATUS.locked``,
``FRAME_COUNT`` and ``PULSE_COUNT`` read 0 through a sample reset and keep
their values through a fabric reset, and a FIFO error just before a sample
reset is no longer lost.

Every cell of the top is placed again, the 240 spare cells by the rules of
release 1.2, and all of them are unused (floorplan document, "Spare cells").
``bus_error`` is an ordinary scan flop on chain 16, so its fan-in is covered
by scan test, and the chains are stitched again by location, so the scan
patterns of release 1.3 do not apply. The shift constraints of both levels now
hold ``scan_en`` at 1 on the scan flops alone and time it to every clock gate
(Scan chains above), and the top's port delays stay as they were. The top's
views, netlist and parasitics are new, and the hand-off constraints are
written again from the new layout.

The abstract is identical to release 1.3's. No timing arc appears or goes,
and every port group's arcs move by at most the following (``make
top-view-delta`` against the views of release 1.3, rebuilt from its commit):

.. list-table::
   :header-rows: 1

   * - Pins
     - Largest change at SS
     - Largest change at FF
   * - ``ahb_*``
     - -109.8 ps (``ahb_hwdata[5]`` setup)
     - -51.2 ps (``ahb_hrdata[4]`` clock to output)
   * - ``fabric_clk``
     - -73.5 ps (minimum period, 1,464.0 to 1,390.5 ps)
     - -63.4 ps (minimum period)
   * - ``fabric_rst_n``
     - +8.8 ps (hold)
     - +2.9 ps (hold)
   * - ``ring_in_*``
     - -41.3 ps (setup)
     - -24.7 ps (setup)
   * - ``ring_out_*``
     - -72.7 ps (clock to output)
     - -27.4 ps (clock to output)
   * - ``sample_*``
     - -157.9 ps (``sample_data[69]`` setup)
     - -55.9 ps (setup)
   * - ``scan_*``
     - -134.8 ps (``scan_out[7]`` clock to output)
     - +41.5 ps (``scan_out[5]`` clock to output, against a 10 ns shift period)

Hand-off views
--------------

``make handoff`` brings both levels up to date through their final
databases and views, writes the hand-off constraints and checks them, runs
flat timing, and then copies the following into ``build/handoff``.

.. list-table::
   :header-rows: 1

   * - View
     - ``dbf_tile/``
     - ``dbf_top/``
   * - layout
     - ``dbf_tile.gds``, the routed tile
     - ``dbf_top.gds``, with the eight tiles merged in
   * - abstract
     - ``dbf_tile.lef``
     - ``dbf_top.lef``
   * - timing
     - ``dbf_tile_SS.lib``, ``dbf_tile_TT.lib``, ``dbf_tile_FF.lib``
     - ``dbf_top_SS.lib``, ``dbf_top_TT.lib``, ``dbf_top_FF.lib``
   * - netlist
     - ``dbf_tile.v``
     - ``dbf_top.v`` (the tiles as instances)
   * - parasitics
     - ``dbf_tile.spef``
     - ``dbf_top.spef``
   * - constraints
     - ``dbf_tile_func.sdc``, ``dbf_tile_shift.sdc``
     - ``dbf_top_func.sdc``, ``dbf_top_shift.sdc``

The folder ``flat/`` holds the flat timing across both levels and the
rebudget record: the summaries and worst paths of each mode
(``flat_func.summary.txt``, ``flat_shift.summary.txt``,
``flat_paths_func.txt``, ``flat_paths_shift.txt``), the per-port tables of the
eight tiles after the rebudget (``flat_ports_func.csv``,
``flat_ports_shift.csv``) and before it (``ports_func_before.csv``,
``ports_shift_before.csv``), and the comparison of budgeted and measured delay
before and after (``rebudget.csv``). The revised budgets themselves are
derived in the tile constraints document (Tile constraints and floorplan,
"Rebudget from flat timing").

Each Liberty view is written in a session of its own, with one corner loaded,
from the routed database and its extracted parasitics, and from a copy of the
functional constraints without the driving cells, so that an arc starts at
the pin. The top's views time the tiles by the tiles' own views at the same
corner.

The hand-off constraints are written by the place-and-route tool from the
routed database of each level with the clocks propagated. They hold plain
numbers and source nothing, and every port delay names its reference
register with ``-reference_pin``. The driving cell is given without its
library, so that a session at any corner finds its own. ``make handoff``
copies them only once a clean session of the same tool, reading the hand-off
netlist, SPEF and these constraints alone, has given the flow's worst slacks
within 1 ps (run record "handoff-sdc").

Estimates and limits
--------------------

Both SRAM models, ``fakeram_256x128`` and ``fakeregfile_64x64``, have
typical-only timing views and no layout in the kit. Their cells are empty in
both GDS files, and the chip's final layout needs real macros in their place.
Every figure that passes through them is an estimate: timing at SS and FF
(their own arcs carry derates of 0.90 and 1.10), power, which takes 5 mW for
each 256x128 and 1 mW for each 64x64, and the static drop.

The DRC deck of the sign-off command ran on the windows that it drew, not on
the whole die: 310 of the top's 1,550 windows (``top-19``) and 36 of the
tile's 160 (``tile-12``). The kit has no LVS deck, so LVS traced the GDS's
metal and vias to the cells' pins and extracted no device.

OpenSTA reads the hand-off constraints differently from the place-and-route
tool in two ways, so its slacks differ from the flow's. It takes the late
arrival of a ``-reference_pin`` register for setup and the early one for hold,
without removing common path pessimism, which gives the functional mode's
output paths 17 to 79 ps more slack. It does not add the delay that the
place-and-route tool adds where several inputs of a cell switch together
(about 8 ps on the tile's worst ``sample_clk`` input path at SS).

The shift constraints of both levels, and the hand-off shift constraints
written from them, hold ``scan_en`` at 1 on the scan flops' SE pins alone and
leave the clock gates' test enables free. A constant on a gate's test enable
would make OpenSTA disable the gate's unconditional clock arc, so that the
registers behind the gate and the ports that refer to them would drop out of
the shift mode. With the constant on the SE pins, OpenSTA, the
place-and-route tool and the project's flat timing all pass the clock through
every gate. On the tile's gated paths OpenSTA and the place-and-route tool
gave shift slacks within 3.7 ps of each other (run record "flat-shift").

The Liberty writer leaves out exceptions given with ``-through`` or ``-to``.
The top's views therefore keep setup arcs through the tiles' scan pins that
its functional constraints remove. There they are tighter than the
constraints, never looser.
