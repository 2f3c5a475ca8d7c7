top-21: the top of release 1.2, laid out again
===============================================

Release 1.2 is the top's next full-layer version. It is laid out from its
RTL, on the tile of release 1.0 and on the outline, ports, pins and pin order
of release 1.1. Against ``top-20`` it changes:

- the RTL: change request CR-1 taken into ``rtl/``, the handshake count of
  the apply control (run record "apply-window"), and a pipeline register on
  chain 16 ahead of tile 0;
- the pins, placed from the pin plan of release 1.1;
- a second, incremental global placement once the guide boxes are gone;
- spare cells, placed after it;
- a port buffer put back where timing repair joined logic to a port's net.

Synthesis gives 5,572 cells with 2,460 registers (5,540 for the ECO of
release 1.1). The routed top has 12,177 cells of its own, 504 of them spare
and tie cells, and 0 router violations.

Pins
----

The first layout of the new netlist failed the sign-off ``frozen`` check on
its pins: the pin placer, which sets each group within its stretch of the
edge by the netlist's connections, had moved the 53 ring ingress pins by
0.576 um (``ring_in_beam[0]`` from y = 136.416 to 135.840 um). The
floorplan now places every signal pin from ``flow/top/pin_plan.tcl``,
generated from release 1.1's floorplan. All 636 signal pins then equal that
floorplan's in layer, place and size, and ``frozen`` passes.

Global route
------------

The congestion map of the route stage's global route, on the flow without
the second placement (``top_place_spread`` 0), had its edges over the 25%
reserve in one or two gcell columns at the east edges of three guide boxes:
the west end's box (x = 78.1 um, under tile 0's pin field), station 1's
(x = 131.1 um) and station 7's (x = 142.5 um). The registers that their pins
draw east lay piled against those edges (``doc/images/dbf_top_congestion_before.png``:
FIFO green, frame release yellow, station 1 cyan, station 7 magenta, the
overflowing edges as rulers). The boxes are removed after global placement,
but the cells stayed where the boxes had held them.

With an incremental, timing-driven global placement at the same density
after the boxes are removed, the piles spread along the spine
(``doc/images/dbf_top_congestion_after.png``), and no edge is over the
reserve at any stage.

.. list-table::
   :header-rows: 1

   * - Global route
     - Without the second placement
     - ``top-21``
   * - after placement (trial route)
     - 5 edges, 5 tracks
     - none
   * - route stage, before repair
     - 21 edges, 22 tracks
     - none
   * - route stage, after repair (incremental)
     - 17 edges, 18 tracks
     - none
   * - detailed route
     - 0 violations
     - 0 violations

The "before" figures and picture come from a run of the same flow on the
RTL before the handshake fix. One other
trial failed: the west end's box split into a data-path box (FIFO, feed,
frame release, egress) over the whole west end and a control box over the
middle third, which left 673 tracks over the reserve on 569 edges at
placement.

Chain 16
--------

A first version stitched the 40 flops behind the AHB slave's configuration
gate ahead of tile 0. The sign-off ``equiv`` and ``rtl`` checks then failed
on ``u_tile_0/scan_in[2]``, which in the functional mode the RTL drives from
``scan_in[16]``, and ``[[inserted]]`` takes ports alone, not a tile's pin. The
register is therefore in the RTL (``u_fabric_scan_pipe``), and the stitching
makes it the chain's first flop. In flat timing the outside of tile 0's
fabric scan input takes 316.9 ps at SS and 146.6 ps at FF against its
4,000 ps budget, from ``u_fabric_scan_pipe.stage[0]``.

Chains 0 to 15 still run from their ports straight into the tiles and out of
them, the same pattern. They hold the budgets that the rebudget gave them for
that reason, 4,600 ps in and 4,550 ps out, with least setup margins at SS of
+98.2 ps (``scan_in`` into tile 3) and +110.2 ps (``scan_out`` of tile 3).
Chain 17 holds only the top's flops, and chain 16 ends on a flop of the top.

Spare cells
-----------

240 spare cells in 12 clusters, each with its own tie cells (264 in all),
are placed after the second placement. An earlier version shared one tie
cell among up to 12 inputs; the placement stage's repair then split the tie
nets and added 372 tie cells, named after the gates they served. With a tie
of its own for each spare, marked dont_touch, the ties stay as placed.

Two other faults were found on the way and fixed:

- Stitched before the second placement, the scan enable's buffers stayed at
  their first clusters while the flops moved, and 14 SE pins were over the
  320 ps slew limit at SS in sign-off. The chains and the enable's tree are
  now built after it.
- The placement stage's setup repair joined an ``AND5`` straight to
  ``ahb_haddr[2]`` and ``ahb_haddr[4]`` beside their port buffers, which the
  sign-off ``electrical`` check failed. The stages now put a buffer back at
  such a port. In ``top-21`` the cone came out otherwise, and no port needed
  one.

ECO and timing
--------------

The functional ECO session took 5 hold buffers off missing setup paths and
then found nothing under its 5 ps margin; the shift session found nothing
to repair::

   eco func, before: setup SS, 5 endpoints under the 5 ps margin, worst 1.7 ps
   eco func: 5 hold buffers on missing setup paths come out
   eco func, after: setup SS, 0 endpoints under the 5 ps margin
   eco func, after: hold  FF, 0 endpoints under the 5 ps margin

The flow's final report, with the tiles' measured views, gives setup
+72.6 ps at SS on ``sample_clk`` and hold +13.9 ps at FF.

Flat timing across both levels meets every path in both modes. Every one of
the 704 timed rows of the per-port table holds its budget. The least margin
is +10.2 ps in the functional mode (``fabric_reset`` setup into tile 0 at SS)
and +18.0 ps in the shift mode (``ring_in`` hold into tile 5 at FF). The
only rows without a path are the 64 functional setup rows of the scan
groups, which the top's false paths remove, and ``scripts/rebudget.py table``
passes.

.. list-table::
   :header-rows: 1

   * - Flat timing
     - ``top-20``
     - ``top-21``
   * - worst setup, SS
     - +39.3 ps (inside tile 0)
     - +39.3 ps (inside tile 0)
   * - worst hold, FF
     - +6.7 ps (inside tile 0)
     - +6.7 ps (inside tile 1)
   * - rows over their budget
     - 2 (fabric scan into tile 0, SS and FF)
     - 0
   * - fabric scan into tile 0, setup SS
     - 4,359.7 ps
     - 316.9 ps

Sign-off
--------

The first whole run of ``dbf_top`` with ``--record`` passed 29 checks and
failed ``levels``: the tile's report (``tile-14``'s first run) was older than
the apply control's change, which the tile's configuration also reads,
since the tile is tested through the top's bench. The tile was signed off
again on the final RTL (``tile-14``, SIGNOFF PASS, 28 checks), and the top's
whole run with ``--record`` repeated: SIGNOFF PASS, 30 checks, every figure
equal to the first run (``excerpts/dbf_top_signoff.txt``)::

   PASS  frozen       4 of 4 items passed, 66 s
   PASS  drc          3 of 3 items passed, 3873 s
   PASS  levels       1 of 1 items passed, 0 s
   SIGNOFF PASS dbf_top: 30 passed; not applicable: antenna, rebuilt, faults, record

.. list-table::
   :header-rows: 1

   * - Figure
     - ``top-20`` (release 1.1)
     - ``top-21``
   * - setup, SS
     - +77.9 ps
     - +71.4 ps
   * - hold, FF
     - +13.0 ps
     - +13.6 ps
   * - shift setup, SS
     - +514.7 ps
     - +642.5 ps
   * - clock insertion, skew, port skew (SS)
     - 579, 38, 22 ps
     - 578, 55, 28 ps
   * - IR drop VDD / VSS (estimate)
     - 1.48% / 1.37%
     - 1.48% / 1.37%
   * - power, workload (estimate)
     - 199.1 mW
     - 198.8 mW
   * - cells of the top's own, placed
     - 11,843
     - 12,177 (504 spare and tie cells)
   * - wire length
     - 324,723 um
     - 284,157 um
   * - DRC (310 of 1,550 windows), LVS
     - pass
     - pass
   * - ``frozen`` against release 1.1
     - (ECO table)
     - ports, pins, pin order and outline unchanged

No allowance was added for the spare cells: ``structure``, ``equiv``,
``rtl``, ``crossings`` and ``electrical`` pass with them in. The top's SLVT
share is 0% (flow report).

Not checked
-----------

The pictures show the placed spine, not the router's congestion after the
tree. The spare cells were not used in a trial ECO. The "before" run was not repeated on the
final RTL.
