# Ironbridge-DBF

Ironbridge-DBF is the digital downconverter and beamformer of a subarray
beamformer chip for a phased-array weather and air-surveillance radar, in
ASAP7 at a 1.0 GHz sample clock. Eight copies of one hardened tile serve 32
antenna elements. Each tile downconverts four elements' IF samples to
31.25 MS/s complex baseband, aligns them in an SRAM, weights them for eight
beams and adds its contribution to the partial beam sums that pass it on a
ring. The top places the tiles on two rows around a central spine with the
ring stations, the deskew FIFO, the egress, the pulse-timing counters and an
AHB-Lite register slave.

![Placed tile](doc/images/dbf_tile_placed.png)

The placed tile (151.2 x 97.2 um): the alignment SRAM against the west edge,
the weight register file at the north edge, and the pin field on the spine
edge at the bottom.

## Status

The RTL, the reference model, the testbench and both levels' flows through
placement exist. Neither level is routed yet, so nothing is signed off.

| Work | State |
| --- | --- |
| Specification, interface, design review table, verification plan | done |
| Reference model and generated cases | done |
| Tile and top RTL at full size, `HB_TAPS` = 31 | done |
| Testbench, ten runs, both throughput figures | nine runs pass; the FIFO error run fails (see `signoff/pending`) |
| Constraints of both levels in both modes | done; the early sign-off runs pass |
| Tile flow: synthesis, floorplan, pins, grid, scan flop swap, placement, equivalence | done |
| Top flow: synthesis with the tile as a black box, floorplan with eight tiles, pins, grid, placement | done |
| Scan stitching, clock trees, routing, GDS, views, full sign-off, flat timing | open |
| Coverage, scan shift simulation, RTL freeze | open |

## Targets and results

Figures come from the RTL and flow of commit `84919af` plus the 31-tap
package setting committed with this table; each names its run (records in
`runs/`). Placement figures use placement parasitics and ideal clocks, and
timing through the SRAMs rests on their typical-only views, so they are
estimates until the levels are routed and extracted.

| Target | Specification | Measured | Run |
| --- | --- | --- | --- |
| Tile `sample_clk` setup at SS, 5% OCV, 30 ps | slack >= 0 at 1.0 ns | +66.5 ps at placement | `tile-05` |
| Tile `fabric_clk` setup at SS | slack >= 0 at 2.5 ns | +602.5 ps at placement | `tile-05` |
| Tile hold at FF, 10 ps | slack >= 0 | -0.1 ps on 4 SRAM data pins, before hold repair | `tile-05` |
| Top setup and hold (own paths) | slack >= 0 | +125.1 ps setup at SS, +3.0 ps hold at FF | `top` placement at 31 taps |
| Tile utilization | 52% | 49.3% placed, 52.2% planned at routing | `tile-05` |
| SLVT share | at most 25% at each level | 0% tile, 0% top | `tile-05`, `top` |
| Static IR drop, top share | at most 2.5% | 0.72% VDD, 0.64% VSS (estimate, 20 mW a tile assumed) | `top` placement at 31 taps |
| Ring egress | 250 beam samples/us | 250.00 | bench `workload` |
| Lowest element rate | 31.25 MS/s | 31.25 | bench `workload` |
| Tile cells (estimate 26,000) | sizing parameter | 26,361 at synthesis | `tile-05` |
| Top's own cells (estimate 12,000) | | 5,549 at synthesis | `top` |
| All cells (estimate 220,000) | | 216,437 at synthesis (8 x 26,361 + 5,549) | |
| Tile outline, top die | plan: about 130 x 97 um, 560 x 245 um | 151.2 x 97.2 um, 617.8 x 243.0 um | `tile-05`, `top` |
| Channels between tiles | at most 10 um | 4.32 um | `top` |

## Layout of the repository

| Folder | Contents |
| --- | --- |
| `doc/` | specification, interface, integration notes, constraints and floorplan derivations, design review, verification plan |
| `rtl/` | SystemVerilog, one module per file; `rtl/models/` holds simulation models of the macros and the clock-gate cell |
| `model/` | bit-exact reference model, case generator and table generator |
| `tb/`, `tests/cases/` | the self-checking testbench and its generated cases |
| `constraints/` | SDC of each level and mode |
| `flow/` | floorplan, grid, placement and check scripts of each level, and their make includes |
| `scripts/` | the floorplan check, the CI driver and the layout picture |
| `signoff/`, `designs/` | sign-off configurations, the specification's limits and the open items |
| `runs/` | the table of runs and a record of each decisive one |
| `tools/` | everything that names the synthesis, layout, simulation and equivalence tools, with their versions |

## Tools

The project needs the `signoff` command, which is the project's sign-off,
and the synthesis, place-and-route, simulation and equivalence tools that
`tools/README.rst` names with their versions. OpenROAD, OpenSTA, Verilator,
KLayout and the ASAP7 platform of OpenROAD-flow-scripts (`$FLOW_HOME`) serve
the rest.

## Test

    make ci

runs the model's tests, the sign-off command's lock, design and bench checks
on both levels, the tile flow through placement with its checks and the
equivalence proof, the floorplan check, and the early constraint runs of both
levels. `make sim-verilator` runs the bench alone, and `make cases`
regenerates its cases from the model.
