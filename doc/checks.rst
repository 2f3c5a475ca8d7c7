Ironbridge-DBF layout checks
============================

Every register of both levels is a scan flop, except the top's 24 spare flops,
which no function uses (floorplan document, "Spare cells"). The tile has three scan chains,
and the top has eighteen, seventeen of which pass through the tiles. Both
levels are laid out against the floorplan targets of the specification. Sign-off judges timing in shift mode,
the layout rules and most targets. Three scripts of the project cover the
rest: a scan shift simulation of the routed netlists, a check of the targets
that sign-off does not measure, and the structural proof behind the top's
false paths through the tiles' scan pins. All three read what the tile and
top flows wrote, build nothing, and fail when an input is missing or can't be
read.

Scan chains
-----------

The flows stitch the chains after global placement and list each chain's
flops in order in ``reports/3_place.scan_chains.txt`` of each level.

.. list-table::
   :header-rows: 1

   * - Level
     - Chain
     - Clock
     - Flops
     - Length
   * - tile
     - 0, 1
     - ``sample_clk``
     - the tile's sample flops, split at their median x
     - 4,090 and 4,091
   * - tile
     - 2
     - ``fabric_clk``
     - the tile's fabric flops
     - 231
   * - top
     - 2t, 2t + 1
     - ``sample_clk``
     - chains 0 and 1 of tile t
     - as in the tile
   * - top
     - 16
     - ``fabric_clk``
     - the pipeline register ``u_fabric_scan_pipe``, chain 2 of tiles 0 to 7
       in ring order, then the top's other fabric flops
     - 1 + 8 x 231 + 267 = 2,116
   * - top
     - 17
     - ``sample_clk``
     - the top's sample flops
     - 2,197

The lengths of chains 16 and 17 are those of release 1.4's top (``top-23``).

Every scan flop of the kit (``SDFHx1`` to ``SDFHx4``) has only a ``QN``
output, so each flop inverts the bit it passes on. The router also puts
inverters on some scan paths (34 on tile chain 0, 46 on chain 1), so the
polarity at ``scan_out`` is counted from the netlist and never from the
number of flops.

Scan shift simulation
---------------------

``scripts/scan_shift/scan_bench.py`` reads the routed netlist of the level
(``6_final.v``) and its stitch report. At the top it also reads the tile's
netlist, for all eight instances, and the tile's stitch report. From each bit of
``scan_out`` it walks back from driver to driver until it reaches an input
port. A scan flop is passed from ``QN`` to ``SI``, a buffer or inverter from
its output to its input, and a tile instance from its ``scan_out`` pin to the
``scan_in`` pin where its own chain starts. Whether a cell inverts is taken
from its function in the kit's Liberty files, evaluated with ``SE`` at 1. The
trace fails on an open pin, a constant, a cell with more than one input on the
path, or a flop that captures on the falling edge. The traced chain must start
at ``scan_in`` of the same index and pass exactly the flops of the stitch
reports, in their order. A stitch report lists a chain's own flops and the
tile chains that it passes in chain order, so the top's register ahead of
tile 0 is checked in its place.

The script then writes the simulation's inputs into the build folder: the
cells' functional models, written from the kit's Liberty files (typical
corner, all three Vt flavours) by Yosys, a copy of each netlist without its
fill, tap and decap instances, a package with each chain's length and
polarity, and a wrapper around the level's module. The clock gate and the two
SRAMs are simulated with the models in ``rtl/models``. The flop models capture
with nonblocking assignments, so a clock tree of buffers with no delay cannot
pass a bit through two flops on one edge.

The testbench (``scripts/scan_shift/scan_shift_tb.sv``) runs in the four-state
simulator. Both clocks run in phase at 10 ns, ``scan_en`` is held at 1, both
resets at 1 and every other input at 0. Each chain receives a 16-bit flush
(0011 repeated) followed by a random word 33 bits longer than the chain. The
inputs change on the falling edge and ``scan_out`` is sampled just before
it, so the bit driven in cycle c must appear in cycle c + L for a chain of L
flops, inverted where the trace counted an odd number of inversions. Every
bit of the pattern is compared, and an unknown or floating bit counts as an
error. The run passes when every chain returns its whole pattern.

.. list-table::
   :header-rows: 1

   * - Level
     - Netlist
     - Result
     - Time
   * - tile
     - ``build/tile/6_final.v``
     - 3 chains passed (4,139, 4,140 and 280 bits)
     - 21 s
   * - top
     - ``build/top/6_final.v`` with eight copies of the tile's netlist
     - 18 chains passed (4,139 or 4,140 bits on chains 0 to 15, 2,162 on
       chain 16, 2,244 on chain 17)
     - 56 s

The tile's result and both times were recorded on the first routed netlists
of both levels, before the rebudget. The top's result is that of ``top-21``,
whose chain 16 starts with the top's pipeline register.

The check was seen to fail on a copy of the tile's netlist in which
``tests/cases/scan_cut.py`` left open the scan input of the middle flop of
chain 1 (``u_ddc.u_cic.delay1[2][23]``, flop 2,046 of 4,091). The trace
reported the open pin, and the simulation read all 4,140 bits of chain 1 as
unknown from cycle 4,091 on, while chains 0 and 2 passed. With one chain's
length in the package raised by one and another chain's polarity flipped, the
simulation found 2,092 and 4,139 wrong bits. Without the top's netlist the
target stops at once with ``FAIL missing input``. On a copy of the top's
stitch report in which ``tests/cases/scan_report_reorder.py`` moved the head
of chain 16 behind the tiles, as the chain ran before release 1.2, the trace
failed chain 16 alone::

   chain 16: 2113 flops, 2114 inversions, true at the output; FAIL 2113 flops against 2113 in the reports, first difference at position 0

Layout targets
--------------

``scripts/check_targets.py`` reads the final DEF of each level
(``6_final.def``). While a level is not routed it reads the placed DEF
instead, says so in a note, and leaves the routing layers unjudged. The cell
sizes and classes come from the kit's LEF files, and the tile's size and pins
at the top from the tile's abstract (``build/tile/views/dbf_tile.lef``). The
script shares its DEF reader with ``scripts/check_floorplan.py``, which judges
the placed tile in CI.

.. list-table::
   :header-rows: 1

   * - Target
     - Read from
     - Judged
   * - tile utilization
     - tile DEF
     - cells, taps and macros over the core (the die less 2.16 um on each
       side), 52% within 2 points. On the placed DEF the cell area is first
       projected by ``tile_growth_after_place``.
   * - SLVT share
     - tile DEF, top DEF
     - SLVT cells at most 25% of the cells of each level, with fill, decap and
       tap cells left out
   * - tile pins
     - tile DEF
     - every signal pin on the south edge (the spine edge) on M3 or M5
   * - tile places
     - top DEF
     - ``u_tile_0`` to ``u_tile_3`` in R0 in one row from west to east,
       ``u_tile_7`` to ``u_tile_4`` in MX in one row below them, the spine
       between the rows, and each lower tile below its upper neighbour
   * - channels
     - top DEF, tile abstract
     - the gap between neighbouring tiles of a row from 0 to 10 um, and the
       abstract of the same size as the tile's own die
   * - pins at the spine
     - top DEF, tile abstract
     - every signal pin of every tile, placed and oriented, touches the tile
       edge that faces the spine
   * - routing layers
     - final DEFs
     - signal wires on M2 to M6 in the tile and on M2 to M7 at the top, with
       vias counted at their upper layer. The tile's supply wires stay at or
       below M6, and the top has supply wires on M8 and M9.

The top's own utilization has no target and is only reported. The figures
below were read on the first routed layouts of both levels, before the
rebudget, and no result on ``top-19`` is recorded yet. The tile of
``tile-11`` carries 5,386 um\ :sup:`2` of cells and taps, or 51.5%, and the
top of ``top-19`` 11,798 cells of its own, none of them SLVT (its final
report).

.. list-table::
   :header-rows: 1

   * - Target
     - Tile
     - Top
   * - utilization
     - 51.6% (5,402 um\ :sup:`2` of cells and taps, 1,639 um\ :sup:`2` of
       macros, core 146.88 x 92.88 um)
     - 1,852 um\ :sup:`2` of cells and taps, 79.6% of the die with the tiles
   * - SLVT share
     - 0 of 31,860 cells
     - 0 of 12,501 cells
   * - pins
     - 241 signal pins on the south edge
     - 241 pins of each tile at the spine
   * - tile places and channels
     -
     - as required, channels 4.32 um, spine 48.60 um
   * - routing layers
     - 33,705 nets within M2 to M6, supply wires up to M6
     - 13,728 nets within M2 to M7, supply wires on M8 and M9

Each target was seen to fail once. ``tests/cases/targets_bad_def.py`` writes a
copy of each level's DEF that misses them. In the tile's copy the die is 30 um
wider (utilization 42.9%), half the logic cells are SLVT (46.6%),
``ring_in_sum[0]`` lies on the north edge on M4, and one wire each moved from
M6 to M7 and from M2 to M1. In the top's copy every cell is SLVT,
``u_tile_2`` stands 8 um further east (channels of 12.32 and -3.68 um),
``u_tile_5`` is not mirrored (its 241 pins face away from the spine), one net
has a wire on M8, and the M9 straps are moved to M7. Every one of these items
failed, and so did a run on a DEF that can't be read. ``make checks-negative``
repeats all of this and passes only when each check fails.

``scripts/check_floorplan.py`` now follows a scan input through the port
buffer that placement puts behind it, since the stitched chains start behind
those buffers. On a placed DEF in which ``tests/cases/floorplan_open_chain.py``
moved the first flop's connection from ``SI`` to ``D``, it reported two chains
instead of three.

Scan exception proof
--------------------

The top's functional constraints take setup off every path through a tile's
``scan_in`` or ``scan_out`` pin, because the tiles' timing views keep the
arcs of those pins whatever ``scan_en`` holds. The exception stands inside
one clock, so ``scripts/check_scan_exception.py`` proves it on the final
netlists of both levels. With ``scan_en`` at 0 every scan flop takes its D
input, so a value that reaches only SI pins is never stored; and the top's
``scan_out`` ports carry the chains in the shift mode alone (the interface's
scan ports). The script shows, through buffers and inverters:

- in the tile, each ``scan_in`` bit reaches the SI pin of one flop and nothing
  else;
- in the top, each ``scan_out`` bit of each of the eight tiles reaches only SI
  pins, another tile's ``scan_in`` or a top ``scan_out`` port;
- the SE pin of each of those flops, and the ``scan_en`` pin of each tile, is
  driven from the ``scan_en`` port through buffers alone, so that all of them
  are 0 in the functional mode.

Any other load, a pin it does not know or a netlist that does not parse fails
the check. ``tests/cases/scan_exception_bad.py`` breaks each of the first two
claims in a copy of the netlists, and ``make checks-negative`` expects both
failures.

Hand-off constraints
--------------------

``scripts/check_handoff_sdc.py`` times the constraints written for the
hand-off in a clean session of the place-and-route tool, on the hand-off
netlist, SPEF and Liberty, one corner a session. It fails when one of its 17
figures a corner (worst and total slacks, and the worst slack of each path
group and of its inputs and outputs) is more than 1 ps from the flow's final
report or can't be read. OpenSTA times the same files for information only.
On ``tile-11`` and ``top-19`` all 136 figures matched, and a copy of the top's
constraints with one input delay raised by 20 ps failed six of them
(``handoff-sdc``).

Flat timing
-----------

``flow/top/flat_timing.tcl`` (``make top-flat``) times both levels at once in
OpenSTA, in each mode at SS and FF: the top's final netlist and SPEF, and the
tile's netlist with its SPEF read once for each of the eight instances. It
reads the top's constraints of the mode, and gives the memories inside the
tiles, whose views are typical only, the derates of 0.90 and 1.10 of the
tile's constraints on their own arcs, where the top's constraints alone would
give them the 5% of every other cell. For every port group of the tile and
every instance it takes the worst setup and hold path through the group's pins
and writes one row of the per-port table (``reports/flat_ports_func.csv``,
``reports/flat_ports_shift.csv``). A row gives the delay of the outside on
that path, counted from the instance's mean register arrival as the budgets
are, the budget from the tile's constraints of the same mode, the margin and
the slack. The run fails on a boundary path with negative slack, on a driver
with loads but no parasitics, on a row without a path, and on a negative
overall worst setup or hold slack at either corner or a corner with no path,
so that a failing path inside a tile fails it too. The only rows without a
path by design are the 64 functional setup rows of the four scan groups, whose
paths the top's false paths through the tile scan pins remove. Margins are
judged by ``scripts/rebudget.py table``, which exits 1 when a row misses its
budget.

The shift constraints of both levels hold ``scan_en`` at 1 on the SE pins of
the scan flops alone (tile constraints document, "Clocks"), so the clock
passes every gate and every register of both levels is timed in the shift
mode. On the paths compared in run record "flat-shift", flat timing gives the
tile's own shift slack inside a tile to 0.1 ps. On paths across the tile edge
only the cell at the edge differs, by up to 11.5 ps, because it drives the
top's wire instead of the port load that the tile assumes.

The row check was seen to fail on the layouts of release 1.0 with the shift
constraints of that release, which held ``scan_en`` at 1 on its port, so that
OpenSTA passed no rising edge through a clock gate and timed none of the
registers behind the gates::

   flat timing, shift: 0 boundary paths fail, 0 loaded drivers lack parasitics, 96 rows have no path

``make flat-negative`` runs the functional mode on the routed top with the
memories' late arcs six times as slow (``tests/cases/flat_bad_derate.sdc``,
read after the derates), which fails paths inside the tiles while no boundary
row need fail, and passes only if the run fails on its overall worst paths.

Functional ECO
--------------

A functional change to the routed top can be made as an ECO on its final
database (``flow/eco.mk``). The change comes as patches in ``eco/``, named by
``ECO_PATCHES``, which make applies to a copy of ``rtl/``. Without a patch
the stage finds nothing to change. Release 1.1 made change request CR-1 in
this way, and release 1.2 took the change into ``rtl/``. Release 1.4 names no
patch. The stage's own checks are these.

The patch keeps the old fan-in cone of a register only where it has the same
function as the new one over the same named leaves. Random simulation finds
most differences, and an SMT solver proves every remaining cone alike or
finds the input that tells them apart. On the patch of ``top-20`` the solver
proved 3,794 cones alike and found one changed cone that random simulation
had passed, the next state of ``u_ahb_slave.state[3]``, which differs only for
a tile transfer in the cycle before a commit. A missing solver, a solver error
or an answer other than sat or unsat stops the patch. The sign-off command's
``equiv`` check then proves the whole final netlist against the resynthesised
RTL.

The ``[frozen]`` table of the ECO's sign-off (``ECO_FROZEN``) is written by
``flow/top/eco_frozen.py`` from the start DEF and the DEF after the ECO, and
``make eco-frozen`` fails if the committed table differs from the one that the
layouts give. It was seen to fail on a copy of release 1.1's table with one
removed cell left out::

   build/checks/negative/frozen_bad.toml differs from the layout: make eco-frozen-update

``make eco-bench`` runs the bench on the patched RTL, with the runs of
``ECO_BENCH_RUNS`` besides the sign-off runs.

Metal-only ECO
--------------

Release 1.3 made change request CR-2 in metal alone, with the spare cells of
the routed top of release 1.2. Release 1.4 takes the change into ``rtl/`` and
lays the top out again, so this stage has left the build and CI. Its make
include (``flow/eco_metal.mk``) and scripts, the change in ``eco/cr2/`` and
its sign-off configuration (``signoff/dbf_top_eco.toml`` and
``designs/dbf_top_eco.json``) stay in the tree, and the targets below run at
commit 5d5272c (release 1.3).

The stage makes a change to the routed top in metal alone, with its spare
cells. The change comes as a small Verilog module in ``eco/``
(``ECO_METAL_PATCH``) whose ports stand for pins of the routed netlist
(``ECO_METAL_BIND``: a register's output, the net behind an input port's
buffer, the net that a pin will leave, the pin that the patch will drive, or
the nearest leaf of a clock tree). Synthesis maps the module onto views cut
down to the spares' kinds and tie cells, and each gate takes the nearest free
spare of its kind (``flow/top/eco_spares.py``), except that a gate which
drives a pin of the routed netlist takes the spare nearest that pin. A
constant stays on the spare's own tie. A tapped input takes the copy of its
signal, behind buffers, that lies nearest to the gate that reads it.

The layout step (``flow/top/eco_metal_edit.tcl``) makes the connections in
the routed DEF. New nets are routed whole, and so are changed nets that lie
on ``ECO_METAL_TOP_LAYER`` (M4) and below. A changed net with wires above that
layer keeps them. A pin that it loses takes only the net's pieces on M1 and M2
inside that pin with it, so the old run stays as a dead end of the net, and
a load that it gains is routed as a branch to one of its old pins (the
tallest within 5 um of the nearest, since the held via takes one access
point). The router works on a scratch copy of the layout in which every other
net is special, with its wires and patches as fixed shapes (grown by the
extra spacing of a non-default rule), and routes only the changed nets, on
M2 to ``ECO_METAL_TOP_LAYER`` (``flow/top/eco_metal_route.tcl``). The
router's count on the scratch layout includes spacing and area faults
between the held shapes, which the scratch layout cuts into pieces; it is not
judged. Where the held wires shut a spare's pin in (no access point), the
spare is left out and the mapping is made again, up to five times. The
connections and the new wires then go into the base's own database
(``flow/top/eco_metal_apply.tcl``, through the database's wire encoder), so
that every held wire keeps the encoding that the router gave it: read back
from its DEF instead, the top of release 1.2 extracted about a third more
resistance on the same shapes, and its sample clock arrived 11 ps later. The
result takes the top's final stage and GDS merge unchanged; their
``check_drc`` and ``check_wiring`` and the sign-off command's DRC and routing
checks judge it. ``check_wiring`` counts each joint of a kept dead end as a
fault (130 in release 1.3, all on the three cut nets); the sign-off
command's routing check finds no open, short or rule violation in them.

The stage's own checks are these.

- ``make eco-metal-compare`` compares every register, clock-gate, macro and
  output-port input of the ECO'd netlist with the patched RTL's netlist
  (``flow/top/eco_compare.py``), by random simulation and then an SMT solver,
  with the spare flops matched to their registers through the ECO record.
  Any difference or unmatched input fails it.
- ``make eco-metal-masks`` compares the GDS of the base and of the ECO layer
  by layer (``scripts/gds_layer_diff.py``): the top cell's wires by an
  exclusive or, its vias as sets of placements of each via cell, and its cell
  placements and the cells' contents as they are. A difference outside
  ``ECO_METAL_LAYERS`` fails it.
- ``make eco-metal-negative`` shows both failing: the ECO'd netlist of
  release 1.3 against the RTL of release 1.2 differs at three inputs
  (``ahb_hrdata[0]``, ``[1]`` and ``[5]``), and the masks fail once M4 is left
  out of the allowed layers::

     differences outside the allowed layers: M4

``make eco-metal-record`` writes the ECO record: every spare used with its
cluster, its function and the distance to its farthest load, the taps, the
spares left in each cluster, the branches and the layers that changed. The
sign-off configuration of the change keeps ``base_layers``, ports, pins, pin
order and outline against the routed base and holds every layer above the
changed ones (``[frozen]``).

Pin plan
--------

The top's pins are fixed by the pin plan ``flow/top/pin_plan.tcl``, generated
from release 1.1's floorplan (floorplan document, "Pins"). ``make
top-frozen-start`` rebuilds that floorplan from the release's commit in
``build/contract``, and ``make top-pin-plan`` fails if the committed plan
differs from the plan that it gives. The sign-off command's ``frozen`` check
then holds the top's ports, pins, pin order and outline to the same
floorplan.

Running
-------

.. list-table::
   :header-rows: 1

   * - Target
     - Action
   * - ``make tile-scan-shift``
     - traces and shifts the tile's chains, in ``build/checks/tile_scan``
   * - ``make top-scan-shift``
     - traces and shifts the top's chains, in ``build/checks/top_scan``
   * - ``make targets-check``
     - judges both levels' layouts against the targets above
   * - ``make scan-exception-check``
     - proves the top's false paths through the tiles' scan pins on the final netlists
   * - ``make checks-negative``
     - runs each check on its bad inputs, in ``build/checks/negative``
   * - ``make handoff-sdc-check``
     - writes the hand-off constraints of both levels and times them in a
       clean session
   * - ``make top-flat``
     - flat timing of both levels in both modes, in ``build/top/reports``
   * - ``make flat-negative``
     - flat timing with the memories slowed, which must fail, in
       ``build/checks/negative_flat``
   * - ``make eco-flat``, ``make eco-checks``
     - flat timing, the scan shift simulation, the targets check, the scan
       exception proof and the bench on the ECO'd top, in
       ``build/eco/top/reports`` and ``build/checks/eco_top_scan``
   * - ``make eco-frozen``
     - holds an ECO's committed ``[frozen]`` table to the layouts
   * - ``make top-frozen-start``, ``make top-pin-plan``
     - rebuilds release 1.1's floorplan, the start of the top's ``[frozen]``
       table, and holds the committed pin plan to it

The netlists and reports can be changed with ``SCAN_TILE_NETLIST``,
``SCAN_TILE_CHAINS``, ``SCAN_TOP_NETLIST`` and ``SCAN_TOP_CHAINS``. The
simulations run on three threads, and the pattern's seed is ``VERIF_SEED``.
