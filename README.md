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

Both levels are routed and streamed, and the sign-off command has run on
each. The tile passes it (SIGNOFF PASS, run `tile-09`). The top's recorded whole run (`top-15`) passed
all 29 of its checks, DRC included, and failed only on a pending row that had
become stale; that row is now removed, but the verdict has not been rerun, so
the design is not yet signed off. `signoff/pending` lists what stays open.

| Work | State |
| --- | --- |
| Specification, interface, design review table, verification plan | done |
| Reference model and generated cases | done |
| Tile and top RTL at full size, `HB_TAPS` = 31 | done; RTL frozen (below) |
| Testbench, ten runs, both throughput figures | all ten runs pass; coverage and mutants meet their bars |
| Constraints of both levels in both modes | done |
| Tile: synthesis to routed GDS and views | done; SIGNOFF PASS |
| Top: synthesis to routed GDS with eight tiles | done (pictures of both routed levels in `doc/images/`); sign-off open on the items of `signoff/pending` |
| Flat timing across both levels, both modes, SS and FF | done; every boundary path of the eight tiles meets |
| Scan shift simulation, targets check | done; both levels pass |
| Hand-off views | tile complete; the top's LEF and Liberty open |
| Rebudget from flat timing and reharden | open |

## RTL freeze

The RTL is frozen at the commit that carries this section. From here an RTL
change needs a reason from a report, a review finding or a failing test.

| Item | Value |
| --- | --- |
| `HB_TAPS` | 31 |
| Tile cells at synthesis | 26,359 (estimate 26,000) |
| Top's own cells at synthesis | 5,549 (estimate 12,000) |
| All cells at synthesis | 216,421 (8 x 26,359 + 5,549; estimate 220,000) |
| Tile outline | core 146.88 x 92.88 um, die 151.20 x 97.20 um; 51.8% utilization at routing |
| Top die | 617.76 x 243.00 um: four tiles of 151.20 um and three channels of 4.32 um; two rows of 97.20 um and a spine of 48.60 um |
| Spine-edge pin order | the interface description, "Spine-edge pin order" |

The tile's width follows from its synthesized cell area with 30% growth to
routing at 52% utilization, over a core height set by the alignment SRAM
(tile constraints document, "Outline"); the routed tile came out at 51.8%.

## Targets and results

Figures of the tile come from the sign-off command's whole run on the
layout of commit `128f090` (`tile-09`, recorded in `runs/signoff.csv`, with
an excerpt in `runs/excerpts/`); the bench figures from the same run. The
top's figures come from its whole run `top-14` and the flat timing script, on
the layout that the flow of commit `b190480` builds. Power, IR drop and timing through the SRAMs rest on their
typical-only views and are estimates.

| Target | Specification | Measured | Run |
| --- | --- | --- | --- |
| Tile `sample_clk` setup at SS, 5% OCV, 30 ps | slack >= 0 at 1.0 ns | +51.2 ps | `tile-09` sign-off |
| Tile hold at FF and SS, 10 ps | slack >= 0 | +8.0 ps | `tile-09` sign-off |
| Tile shift mode at 10 ns | slack >= 0 | +379.6 ps setup, +8.0 ps hold | `tile-09` sign-off |
| Tile clock | | 261 ps insertion at SS, 22 ps skew, 30 ps slew at TT | `tile-09` sign-off |
| Tile utilization | 52% | 51.8% | `tile-09` sign-off |
| Tile static IR drop | at most 0.5% (its share of 3%) | 0.42% (estimate) | `tile-09` sign-off |
| Tile power, workload | | 24.2 mW (estimate) | `tile-09` sign-off |
| Tile DRC and LVS | clean | 0 router violations, DRC and LVS pass | `tile-09` sign-off |
| SLVT share | at most 25% at each level | 0% tile, 0% top | targets check |
| Channels between tiles | at most 10 um | 4.32 um | targets check |
| Ring egress | 250 beam samples/us | 250.00 | bench `workload` |
| Lowest element rate | 31.25 MS/s | 31.25 | bench `workload` |
| Top setup and hold, own paths with the tiles' views | slack >= 0 | +39.8 ps setup at SS, +13.3 ps hold at FF | `top-14` sign-off |
| Top static IR drop | at most 2.5% (its share of 3%) | 1.58% VDD, 1.37% VSS (estimate: tiles at 24.2 mW from their own run) | `top-14` sign-off |
| Flat timing across both levels, all eight tiles, both modes | slack >= 0 | +44.5 ps setup at SS, +7.7 ps hold at FF overall; worst boundary path +8.1 ps hold at FF (tile 0's ring out to station 1), +431.6 ps setup at SS | flat timing script on `top-13` |
| Coverage | 90% lines and branches | 100% lines, 99.1% branches (tile); 99.8% and 99.2% (top) | sign-off |
| Mutants | 26 of 30, 14 of 20 | 28 of 30 and 20 of 20 (tile); 27 of 30 and 16 of 20 (top) | sign-off |

## Layout of the repository

| Folder | Contents |
| --- | --- |
| `doc/` | specification, interface, integration notes, constraints and floorplan derivations, design review, verification plan |
| `rtl/` | SystemVerilog, one module per file; `rtl/models/` holds simulation models of the macros and the clock-gate cell |
| `model/` | bit-exact reference model, case generator and table generator |
| `tb/`, `tests/cases/` | the self-checking testbench and its generated cases |
| `constraints/` | SDC of each level and mode |
| `flow/` | floorplan, grid, placement and check scripts of each level, and their make includes |
| `scripts/` | the floorplan and targets checks, the scan shift simulation, the CI and sign-off drivers, the layout picture |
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

runs the model's tests, the sign-off command's lock, design, bench, coverage
and mutant checks on both levels, the tile flow through placement with its
checks and the equivalence proof, the floorplan check, and the early
constraint runs of both levels, in about 20 minutes. `make signoff` rebuilds
both levels to GDS and runs the sign-off command and the project's own checks
(scan shift simulation, targets check) outside CI; `make handoff` collects the
hand-off views: GDS, LEF, Liberty at SS, TT and FF, netlist, SPEF and SDC of
the tile, and GDS, netlist, SPEF and SDC of the top. The top's own LEF and
Liberty are not written yet. `make sim-verilator` runs the bench alone, and `make cases`
regenerates its cases from the model.
