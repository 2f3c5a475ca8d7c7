Tile constraints and floorplan
==============================

``dbf_tile`` is hardened once and placed eight times at the top, four tiles in
R0 above the spine and four mirrored (MX) below it. One constraint set serves
all eight places: ``constraints/dbf_tile.sdc`` in functional mode and
``constraints/dbf_tile_shift.sdc`` in scan shift. Both give times in ps and
loads in fF, the units of the kit's Liberty files.

These source files call the sign-off command's procedures (``at_mean_arrival``
below), so they can't be read on their own and are not handed off. The
constraints handed off are written by the place-and-route tool from the routed
database of each level and mode, with plain numbers and every port delay on
its reference register (``flow/handoff.mk``). In a clean session on the
hand-off netlist, SPEF and Liberty they give the same worst and total slacks
as the flow's final report, in all 136 figures of ``tile-11`` and ``top-19``
to the printed 0.001 ps (``handoff-sdc``).

Outline
-------

The tile is a rectangle with its long edge on the spine, which is the south
edge in the tile's own frame. Its height is set by the alignment SRAM
(``fakeram_256x128``, 16.72 x 84.00 um), which stands against the west edge.
The die is 97.20 um high, 360 rows of 0.27 um. The core keeps 2.16 um from
every die edge, so that macro corners, rows, sites and the M4 and M5 tracks
share one grid of 2.16 um. The core is therefore 92.88 um high.

The width follows from the utilization target of 52% (standard cells, taps
and macros over the core) at routing. Synthesis gives the cell area. Scan
flops, the clock tree, hold buffers at the SRAM and on the scan paths, and
timing repair add 20 to 40% to it by routing, as the design review's finding
on the tile outline shows. The flow takes 30%. The width is rounded to the
2.16 um grid.

.. list-table::
   :header-rows: 1

   * - Quantity
     - Value
   * - cell area at synthesis, :math:`A_s`
     - 4,220 um\ :sup:`2` (26,361 cells, 8,412 of them registers)
   * - macro area, :math:`A_m` (``fakeram_256x128`` and ``fakeregfile_64x64``)
     - 1,639 um\ :sup:`2`
   * - growth to routing, :math:`g`
     - 1.30
   * - core height, :math:`H`
     - 92.88 um
   * - core width, :math:`(g A_s + A_m) / (0.52 H)`
     - 147.5 um, rounded to 146.88 um
   * - core
     - 146.88 x 92.88 um
   * - die
     - 151.20 x 97.20 um
   * - utilization at routing, planned
     - 52.2%

The floorplan script recomputes the width from each synthesized netlist, and
writes the same arithmetic to ``reports/2_floorplan_outline.txt``. At RTL
freeze the width is fixed from the routed tile of the first full pass
(``tile_core_width`` in the flow settings), and the top is sized from it.

Of the growth, the scan swap alone gives about 14%, since 31% of the cells
are registers and each scan flop is 0.073 um\ :sup:`2` larger. Port buffers,
taps, design repair and setup repair at placement add about 6% more, so the
placed tile carries 1.20 times the synthesized area. The rest, about 10% of
the placed cell area, comes after placement: clock tree, hold buffers and
timing repair. The floorplan check therefore projects the placed cell area by
1.10 (``tile_growth_after_place``) and holds the result to 52% within 2
points. Two points are about 250 um\ :sup:`2` of cells, the area of the 1,700
scan hold buffers that the plan counts, which are the least certain part of
the growth. Rounding the width moves utilization by at most 0.5 points. The
placed tile of ``tile-09`` read 49.2%, projected to 52.9%. Routed, it read
51.8% (fillers left out), because the tree, hold buffers and repair added 7%
to the placed cell area, 3,300 hold buffers of it. The tile hardened on the
revised budgets (``tile-10``) was smaller at synthesis and reads 48.4% placed
and 51.5% routed, with 3,629 hold buffers; the outline stays as frozen.

Macros
------

The alignment SRAM is placed unrotated against the west edge of the core and
flush with its north edge, mirrored (MY) so that its pins, all on one edge,
face east into the tile. The weight register file (``fakeregfile_64x64``)
stands at the north edge, 40 um east of the SRAM, in R0 so that its pins face
west. The MAC and the contribution banks sit between the two pin faces, the
ring adder behind the ring pins, and the downconverter in the east half behind
the sample pins. The scripts find both macros by their master names.

Each macro has a keep-out of 4 um to the east and west and 2 um to the north
and south: no rows and a placement blockage. The 4 um in front of the pins is
a channel for the routes that leave them. Taps stand at most 25 um apart in
every row, and the rows that the macros cut stay long enough to hold them.

Routing uses M2 to M6. The power grid has rails on M1 and M2, straps on M5
(0.12 um, 5.4 um pitch) and M6 (0.288 um, 5.4 um pitch), and M5 straps at
2.7 um pitch over the macros, whose supply pins are M4 bars. The M6 straps
are the tile's supply pins. The top joins them from M7.

Pins
----

All 241 pins sit on the south edge, alternately on M3 and M5, evenly spaced
from 2 um inside each corner (0.613 um apart at this width). The order from
west to east is the following, with the two clocks in the middle of the field.

.. list-table::
   :header-rows: 1

   * - Group
     - Pins, west to east
     - Count
   * - ring in
     - ``ring_in_sum[0]`` to ``[47]``, ``ring_in_beam[0]`` to ``[2]``,
       ``ring_in_valid``, ``ring_in_frame``
     - 53
   * - ring out
     - ``ring_out_sum[0]`` to ``[47]``, ``ring_out_beam[0]`` to ``[2]``,
       ``ring_out_valid``, ``ring_out_frame``
     - 53
   * - configuration
     - ``cfg_sel``, ``cfg_write``, ``cfg_addr[0]`` to ``[6]``,
       ``cfg_wdata[0]`` to ``[31]``, ``cfg_rdata[0]`` to ``[31]``, with
       ``sample_clk`` and ``fabric_clk`` between ``cfg_wdata[3]`` and
       ``cfg_wdata[4]``
     - 73 + 2
   * - resets, tick and scan
     - ``sample_rst_n``, ``fabric_rst_n``, ``sync_tick``, ``sync_apply``,
       ``scan_en``, ``scan_in[0]`` to ``[2]``, ``scan_out[0]`` to ``[2]``
     - 11
   * - samples
     - ``sample_data[0]`` to ``[47]``, then ``sample_valid``
     - 49

The samples follow the converter-interface block's bit order, element 0
first: element ``e`` holds ``sample_data[12e+11:12e]``. Mirroring about the x
axis keeps this order from west to east in the lower row too.

Clocks
------

.. list-table::
   :header-rows: 1

   * - Clock
     - Period (functional)
     - Period (shift)
     - Latency assumed before the tree
   * - ``sample_clk``
     - 1000 ps
     - 10000 ps
     - 250 ps
   * - ``fabric_clk``
     - 2500 ps
     - 10000 ps
     - 147 ps

Setup uncertainty is 30 ps and hold uncertainty 10 ps on both clocks, and
every cell and net carries derates of 0.95 (early) and 1.05 (late). The two
memories have a typical view only, so their own arcs carry 0.90 and 1.10.

Until the clock tree is built, both clocks are ideal with a transition of 30
ps and a network latency equal to the tile's mean insertion delay at SS, from
its clock pin to its flops, as the routed tile measures it (see Clock tree
below). The top places each tile's clock pin early by this amount until the
tile's own timing view replaces it. Once the tree is built the constraints
are read again with ``clock_tree_built`` set, the clocks are propagated, and
the port budgets count from the measured mean arrival.

The clocks are asynchronous. Every crossing passes a synchronizer or a staged
register that is stable when it is read, so each direction keeps a bound of
one sample period (``set_max_delay 1000 -ignore_clock_latency``) and has no
hold check. In functional mode ``scan_en`` is held at 0.

In shift mode ``scan_en`` is held at 1 by case analysis on the SE pins of the
scan flops alone, not on the port. Held at 1 on a clock gate's test enable,
the constant would stop OpenSTA from passing any clock edge through the gate,
and the registers behind the gates, 6,557 of the tile's 8,412 flops, would go
untimed. ``scan_en`` itself reaches the test enables of the gates of both
domains, so it is timed to them. It takes input delays of 4,600 ps (max) and
30 ps (min) on both clocks and a bound of one shift period (``set_max_delay
10000 -from [get_ports scan_en]``) in place of the crossing bound. It has no
port budget, and ``scripts/rebudget.py`` passes these lines.

Clock tree
----------

Each clock has its own tree of BUFx12 cells, built after placement. Its wires
are estimated as M5 and routed on M4 to M6. The 53 clock gates of the sample
domain and the 7 of the fabric domain sit inside the trees, which are
balanced through them.

The SRAM clock pins (``clk`` of the alignment SRAM, ``rclk`` and ``wclk`` of
the weight register file) are taken off their nets while the tree is built,
because the tree builder would otherwise give them a tree of their own,
balanced on their insertion delay and far from the flops that they exchange
data with. Each pin then gets a BUFx8 of its own, placed beside the leaf
buffer nearest to the pin and fed from the same net, so that it is clocked
about when the flops around it are. On a leaf, its 25 fF would slow all the
flops of that leaf. The buffer stays away from the pin itself, because the
rails beside a macro end at its keep-out and are fed from one side only.

The routed tile gives the following insertion delays, with extracted
parasitics, taken midway between the early and the late arrival (5% derates).
Earliest, latest and spread are over the flops of each clock. The figures are
those of ``tile-10``, the tile hardened on the revised budgets (the flow's
clock report), whose layout ``tile-11`` keeps unchanged.

.. list-table::
   :header-rows: 1

   * - Clock
     - Corner
     - Mean (ps)
     - Earliest (ps)
     - Latest (ps)
     - Spread (ps)
     - SRAM clock pins (ps)
   * - ``sample_clk``
     - SS
     - 237
     - 220
     - 253
     - 33
     - 237, 241
   * - ``sample_clk``
     - FF
     - 126
     - 116
     - 133
     - 17
     - 130, 134
   * - ``fabric_clk``
     - SS
     - 154
     - 141
     - 157
     - 16
     - 200
   * - ``fabric_clk``
     - FF
     - 81
     - 75
     - 84
     - 9
     - 119

The latency of the constraints (250 ps on ``sample_clk``, 147 ps on
``fabric_clk``) is the SS mean of an earlier routed pass, rounded; it matters
only before the tree is built, since the constraints are read again on the
propagated clocks once it is. The tree moves that mean by 10 to 25 ps from one
pass of the flow to the next: ``tile-09`` had 261 ps on ``sample_clk``,
``tile-10`` has 237. The SRAM pins of ``sample_clk`` are clocked within 4 ps
of the flops' mean, and the fabric side of the weight register file 46 ps
after the fabric flops, because those flops stand some 75 um away, near the
configuration pins. At 2.5 ns this costs only the hold buffers on its write
inputs. Every flop is within 18 ps of its clock's mean, well inside the
sign-off's limit for the port registers (5% of the period or 30 ps, whichever
is larger: 50 ps for ``sample_clk``); sign-off reads a port skew of 16 ps.

Port budgets
------------

Port delays count from the mean clock arrival at the tile's registers
(``at_mean_arrival``), which is where the top's tree puts the hop stations'
clock too. An input delay is the time that the outside takes from that edge,
an output delay the time that the outside needs before the next one. A
minimum input delay is the least time that the outside gives a hold path;
a negative minimum output delay asks the tile to hold its output that long
past the edge.

The tile was first hardened with the budgets derived below (the first set).
Flat timing of the eight placed tiles then measured what the outside of each
port really takes, and the budgets were revised once from it (the rebudget
below) and the tile hardened again. Both constraint sets give the revised
numbers, one line for each group of ports.

.. list-table:: First set (ps)
   :header-rows: 1

   * - Ports
     - Clock
     - Input max / min
     - Output max / min
   * - ``ring_in_*``, ``sample_data``, ``sample_valid``, ``sync_tick``,
       ``sync_apply``, ``scan_in[1:0]``
     - ``sample_clk``
     - 600 / 20
     -
   * - ``sample_rst_n``
     - ``sample_clk``
     - 500 / 20
     -
   * - ``ring_out_*``, ``scan_out[1:0]``
     - ``sample_clk``
     -
     - 600 / 0
   * - ``cfg_sel``, ``cfg_write``, ``cfg_addr``, ``cfg_wdata``,
       ``fabric_rst_n``, ``scan_in[2]``
     - ``fabric_clk``
     - 1500 / 20
     -
   * - ``cfg_rdata``, ``scan_out[2]``
     - ``fabric_clk``
     -
     - 1500 / 0

In shift mode every budget of the first set was 4000 ps (max) with the same
minimums. Inputs are driven by a BUFx4 and every output has a load of 4 fF,
which is a spine repeater within about 20 um of the pin.

**Ring hop.** Each hop is one cycle from a tile's out-port register to the
station and one more from the station to the next tile's in-port register.
The ring pins lie in the west 66 um of the tile, and each station stands in
the spine below or above the 4.32 um channel between the two tiles that it
joins. In the upper row the ring runs west to east, so the out pins are 87 to
119 um from the station and the station is 4 to 36 um from the next tile's in
pins. In the lower row it runs east to west, which gives 37 to 69 um and 119
to 151 um. Across the spine a route adds at most half its 48.6 um height, so
no hop wire is longer than about 175 um. At SS such a wire with one repeater
takes about 110 ps, the station's clock-to-output and setup about 80 ps, and
the spread of clock arrival between a tile and a station about 50 ps. That is
about 240 ps of the 600 ps outside budget in either direction. The tile keeps
400 ps less 30 ps of uncertainty for a pin-to-register or register-to-pin
path, where the placed tile uses about 115 ps (``ring_in``) and 160 ps
(``ring_out``).

**Samples and tick.** The top registers each sample word once, and the tick
and apply leave equal pipelines, at the spine beside the tile. Their wire to
the tile's pins is shorter than a ring hop, so the same 600 ps serves.

**Sample reset.** It reaches every sample-domain register of the tile, so the
tile keeps 470 ps for its buffer tree (500 ps outside). The placed tile uses
about 310 ps.

**Configuration.** The AHB slave at the west end of the spine drives every
tile, up to about 600 um away. On the 2500 ps fabric clock the outside gets
1500 ps, about three times what such a repeated wire and the slave's register
need, and the tile keeps 970 ps for its decoding.

**Minimum delays.** At FF a station's clock-to-output with the shortest spine
wire is about 20 ps, so every input has a minimum of 20 ps and the tile pads
its own hold paths against it. Outputs have a minimum of 0: the tile's own
register and port buffer give the station its hold margin, and the spine has
room for more hold buffers where flat timing asks for them.

**The eight contexts.** The contexts differ in orientation, clock arrival and
distance from the deskew FIFO and the egress register. Mirroring about the x
axis keeps every pin on the spine edge and every path inside the tile as it
is. The top's tree brings each tile's mean register arrival to that of the
stations around it, which the budgets count from. Tile 0 takes its ring input
from the FIFO's output register and tile 7 drives the egress register, both
placed at the spine like a station. So every context sees the same budgets
and the hop lengths above.

Rebudget from flat timing
~~~~~~~~~~~~~~~~~~~~~~~~~

Flat timing (the top's and the tile's final netlists, the tile's parasitics
read once for each instance, both modes at SS and FF) measures, for every
port group of every instance, the delay of the outside on the worst path
through it, counted from that tile's own mean register arrival as the budgets
are. Against the first set it showed three things (flat run of ``top-13``'s
layout, the table ``runs/flat/ports_func_before.csv`` and its shift twin):

- the setup budgets of the functional mode were generous: the outside took
  at most 394 ps of 600 (samples), 334 (ring in), 287 (ring out), 222 (tick
  and apply), 208 of 500 (sample reset), 1,011 of 1,500 (configuration) and
  667 of 1,500 (read data);
- ``ring_out`` broke its hold budget: the stations need the tile's ring
  output held up to 11 ps (FF) and 36 ps (SS) past the tile's mean arrival,
  where the budget gave none. Every path still met, on the tile's own
  clock-to-output;
- in the shift mode the tiles' sample scan ports took 4,197 to 4,550 ps
  outside the tile against 4,000, since the top's own scan ports take 40% of
  the period before the wire to the far tiles.

The revised budgets follow one rule, which ``scripts/rebudget.py`` applies to
those tables and checks against both constraint sets (``check``):

- maximum: the worst outside delay over all eight instances and both corners,
  plus a guard of 50 ps, rounded up to 50 ps. In the shift mode a maximum
  moves only where flat timing breaks it or leaves it less than the guard,
  since the shift clock's period is 10 ns and the tile's own shift paths keep
  more than 5 ns;
- minimum: the least outside delay over all eight instances and both
  corners, less a guard of 10 ps, rounded down to 5 ps;
- a group that flat timing found no path for keeps its budget (the scan ports'
  setup in the functional mode, which the top takes off, and the fabric chain
  and read data in the shift mode, whose registers sit behind clock gates that
  flat timing of the rebudget left untimed).

.. list-table:: Revised budgets (ps), functional mode, max / min
   :header-rows: 1

   * - Group
     - Ports
     - First set
     - Flat, worst max / least min
     - Revised
   * - samples
     - ``sample_data*``, ``sample_valid``
     - 600 / 20
     - 394.4 / 23.6
     - 450 / 10
   * - ring in
     - ``ring_in_*``
     - 600 / 20
     - 334.0 / 23.8
     - 400 / 10
   * - tick and apply
     - ``sync_tick``, ``sync_apply``
     - 600 / 20
     - 222.1 / 23.9
     - 300 / 10
   * - sample reset
     - ``sample_rst_n``
     - 500 / 20
     - 208.0 / 25.5
     - 300 / 15
   * - sample scan in
     - ``scan_in[1:0]``
     - 600 / 20
     - no path / 42.5
     - 600 / 30
   * - ring out
     - ``ring_out_*``
     - 600 / 0
     - 287.2 / -36.1
     - 350 / -50
   * - sample scan out
     - ``scan_out[1:0]``
     - 600 / 0
     - no path / 73.3
     - 600 / 60
   * - configuration
     - ``cfg_sel``, ``cfg_write``, ``cfg_addr*``, ``cfg_wdata*``
     - 1500 / 20
     - 1011.0 / 87.0
     - 1100 / 75
   * - fabric reset
     - ``fabric_rst_n``
     - 1500 / 20
     - 241.5 / 56.9
     - 300 / 45
   * - fabric scan in
     - ``scan_in[2]``
     - 1500 / 20
     - no path / 43.6
     - 1500 / 30
   * - read data
     - ``cfg_rdata*``
     - 1500 / 0
     - 666.5 / 20.0
     - 750 / 10
   * - fabric scan out
     - ``scan_out[2]``
     - 1500 / 0
     - no path / 1.2
     - 1500 / -10

In the shift mode the maximums stay 4,000 ps except the sample scan ports
(4,600 in, 4,550 out), and the minimums follow the same rule from the shift
run: 15 for samples, ring in, tick and apply and sample reset, 30 and 60 for
the sample scan ports, 55 for configuration, 45 for fabric reset and -55 for
ring out; the fabric chain and read data keep 20 and 0. The sign-off
configuration of the tile lists the same numbers for each group.

The rebudget gives the tile more of the period where the outside needs less
(the ring, samples and configuration paths), and asks it to hold its ring
outputs 50 ps (55 in shift) past its mean arrival, which the hold repair
meets with delay cells on those outputs. The tile was hardened again from
synthesis against the revised set (``tile-10``) and the top rebuilt on its new
views. The per-port table of all eight instances before and after the
rebudget is ``runs/flat/rebudget.csv``.

The first top on the revised views (``top-16``) left 14 rows over their
revised budget, with every path met, because its flow repaired against the
tile's measured views, which leave far more room than the budgets. The top's
placement, clock tree, routing and ECO therefore time the tile pins against a
budget view of the tile at each corner (``flow/top/budget_view.py``). It is
the measured view with the arcs of every budgeted pin replaced, so that the
outside gets exactly its budget, counted from the tile's mean register
arrival at that corner. The sample scan pins take their late limits from
the shift mode, where the top times them. The fabric chain runs from tile to
tile with no register of the top between, so its pins keep the measured late
arcs and take only their minimums from the budgets. Since release 1.2 a
pipeline register of the top drives tile 0's fabric scan input. The final reports, the
hand-off views and sign-off read the measured views.

Flat timing of ``top-19`` held every one of the 608 rows that it timed then
to its revised budget, the least margin +6.1 ps (``fabric_rst_n`` setup into
tile 5 at SS). Flat timing now also times the registers behind the tiles'
clock gates in the shift mode (run record "flat-shift"). On the top of
release 1.1 (``top-20``) 702 of the 704 timed rows held, the least margin
+12.6 ps, and the 64 functional rows of the scan ports have no path by
design. The two rows that missed were the setup of the fabric chain's input
into ``u_tile_0`` in the shift mode, which kept its first budget of 4,000 ps
for want of a path: the top's scan port alone took 4,000 ps of it, and the
top's wire and buffers 359.7 ps more at SS. Release 1.2 puts a pipeline
register of the top ahead of that pin instead of changing the budget
(design review F2). On its top (``top-21``) all 704 timed rows hold, the
least margin +10.2 ps (``fabric_rst_n`` setup into tile 0 at SS), and the
fabric chain's input into ``u_tile_0`` takes 316.9 ps at SS.

Scan chains
-----------

Every flop is a scan flop (SDFH), and the placement step stitches three
chains after global placement. Chains 0 and 1 take the sample-domain flops,
split into two equal halves at their median x, and chain 2 takes the
fabric-domain flops, so no chain mixes clocks and none needs a lockup latch.
Within a chain the flops are ordered in columns about as wide as their
spacing along the chain, up one column and down the next.

.. list-table::
   :header-rows: 1

   * - Chain
     - Clock
     - From
     - To
     - Flops
   * - 0
     - ``sample_clk``
     - ``scan_in[0]``
     - ``scan_out[0]``
     - 4,090
   * - 1
     - ``sample_clk``
     - ``scan_in[1]``
     - ``scan_out[1]``
     - 4,091
   * - 2
     - ``fabric_clk``
     - ``scan_in[2]``
     - ``scan_out[2]``
     - 231

SDFH has only an inverted output (QN), so every stage inverts the shifted
data: a bit shifted through a chain of n flops leaves inverted if n is odd.
No chain ends on the first stage of a synchronizer, whose output would then
reach a port as well as its second stage. The placement step writes each
chain in shift order, from the flop at ``scan_in`` to the flop at
``scan_out``, to ``reports/3_place.scan_chains.txt`` for the scan shift
simulation. Later steps only put buffers between the flops.

``scan_en`` reaches the scan flops and the clock gates' test enables through a
tree of BUFx4 cells, each driving at most 24 pins, built by location when the
chains are stitched (361 leaf buffers under 16). The shift mode times the tree
to the clock gates' test enables (Clocks above), and the paths to the SE pins
carry the constant. The shift paths, from one flop's output straight into the
next one's scan input, get their hold repair after the clock tree with the
functional clocks and ``scan_en`` left free. Without that no path through a
scan input would be timed, since the functional constraints hold ``scan_en``
at 0. About 2,000 of the 8,412 scan inputs get hold buffers.

ECO
---

Routing ends at the filled ``5_route`` database. The ECO stage (``make
tile-eco``, ``flow/tile/eco.tcl``) reads it in one session a mode, because a
second SDC read into a session adds to the first. It extracts, counts what the
sign-off constraints still miss (setup at SS, hold at SS and FF, slew and
load), repairs only that, and counts the functional mode again in a last
session before it writes ``6_final``. On the layout of ``tile-10`` nothing
missed, and the final DEF and netlist of ``tile-11`` are bit-identical to it.
With the shift constraints that time the gated registers nothing missed
either, so the tile stays that of release 1.0.

Checks
------

The placement step ends with the flow's own checks (``flow/tile/checks.tcl``):
no warning while the constraints are read, in particular none for a name that
matches nothing; no unconstrained endpoint or other fault of the timing setup;
macros placed, inside the core, on the manufacturing grid and apart; a legal
placement; and every supply pin on its net, with both nets passing the power
grid check. Any failure ends the step with exit 1.

``scripts/check_floorplan.py`` holds the placed DEF to the targets above:
utilization within 2 points of 52% after the growth allowance, each macro's
orientation and edge, a keep-out over each macro, all 241 signal pins on the
south edge on M3 or M5 and the supply pins on M6, no wire above M6, and three
scan chains once the flow stitches them (``tile_scan_stitched``).
