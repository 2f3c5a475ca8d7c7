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

Both levels are routed and streamed, and both pass the sign-off command:
the tile (SIGNOFF PASS, run `tile-10`) and the top with its eight tiles
(SIGNOFF PASS, run `top-16`), each from a whole run recorded in
`runs/signoff.csv`. The tile's port budgets were revised once from flat timing
and the tile hardened again on them; flat timing after the rebudget meets on
every path, and 14 of the 768 rows of its per-port table miss their revised
budget with their paths still met, which `signoff/pending` lists.
`make signoff` in a fresh clone of commit `6120b7d` rebuilt both levels
bit-identical to these layouts and ended with SIGNOFF PASS at both levels,
each run's figures within the 2% of `runs/signoff.csv` that the record check
allows, the scan shift of all 3 and 18 chains, the targets check (16 of 16)
and the scan exception proof (46 of 46), in 2 h 41 min.

| Work | State |
| --- | --- |
| Specification, interface, design review table, verification plan | done |
| Reference model and generated cases | done |
| Tile and top RTL at full size, `HB_TAPS` = 31 | done; RTL frozen (below) |
| Testbench, ten runs, both throughput figures | all ten runs pass; coverage and mutants meet their bars |
| Constraints of both levels in both modes | done; the tile's port budgets revised once from flat timing |
| Tile: synthesis to routed GDS and views | done; SIGNOFF PASS (`tile-10`) |
| Top: synthesis to routed GDS with eight tiles | done; SIGNOFF PASS (`top-16`); pictures of both routed levels in `doc/images/` |
| Flat timing across both levels, both modes, SS and FF | done; every path meets, every boundary path of the eight tiles too |
| Scan shift simulation, targets check, scan exception proof | done; both levels pass |
| Hand-off views | done for both levels: GDS, LEF, Liberty at SS, TT and FF, netlist, SPEF, SDC |
| Rebudget from flat timing and reharden | done; per-port table before and after in `runs/flat/rebudget.csv`; 14 rows miss their revised budget (listed in `signoff/pending`) |

## RTL freeze

The RTL is frozen at the commit that carries this section. From here an RTL
change needs a reason from a report, a review finding or a failing test.

| Item | Value |
| --- | --- |
| `HB_TAPS` | 31 |
| Tile cells at synthesis | 26,039 (estimate 26,000); 26,359 before the rebudget changed the tile's constraints |
| Top's own cells at synthesis | 5,617 (estimate 12,000) |
| All cells at synthesis | 213,929 (8 x 26,039 + 5,617; estimate 220,000) |
| Tile outline | core 146.88 x 92.88 um, die 151.20 x 97.20 um; 51.8% utilization at routing when frozen, 51.5% after the rebudget |
| Top die | 617.76 x 243.00 um: four tiles of 151.20 um and three channels of 4.32 um; two rows of 97.20 um and a spine of 48.60 um |
| Spine-edge pin order | the interface description, "Spine-edge pin order" |

The tile's width follows from its synthesized cell area with 30% growth to
routing at 52% utilization, over a core height set by the alignment SRAM
(tile constraints document, "Outline"); the routed tile came out at 51.8%.
The rebudget changed no RTL: the tile's revised constraints gave its
synthesis more time on the sample ports, and it mapped 320 cells fewer.

## Targets and results

Figures of the tile come from the sign-off command's whole run `tile-10`
and those of the top from its whole run `top-16`, both recorded in
`runs/signoff.csv` with report excerpts in `runs/excerpts/`, on the layouts
that the flows of commit `6256528` build; flat timing is the project's
script on the same layouts. The bench figures come from the same runs. Power,
IR drop and timing through the SRAMs rest on their typical-only views and are
estimates.

| Target | Specification | Measured | Run |
| --- | --- | --- | --- |
| Tile `sample_clk` setup at SS, 5% OCV, 30 ps | slack >= 0 at 1.0 ns | +50.6 ps | `tile-10` sign-off |
| Tile hold at FF and SS, 10 ps | slack >= 0 | +8.2 ps | `tile-10` sign-off |
| Tile shift mode at 10 ns | slack >= 0 | +282.6 ps setup, +8.2 ps hold | `tile-10` sign-off |
| Tile clock | | 237 ps insertion at SS, 33 ps skew, 16 ps port skew, 30 ps slew at TT | `tile-10` sign-off |
| Tile utilization | 52% | 51.5% | `tile-10` sign-off |
| Tile static IR drop | at most 0.5% (its share of 3%) | 0.42% (estimate) | `tile-10` sign-off |
| Tile power, workload | | 24.1 mW (estimate) | `tile-10` sign-off |
| Tile DRC and LVS | clean | 0 router violations, DRC and LVS pass | `tile-10` sign-off |
| SLVT share | at most 25% at each level | 0% tile, 0% top | targets check |
| Channels between tiles | at most 10 um | 4.32 um | targets check |
| Ring egress | 250 beam samples/us | 250.00 | bench `workload` |
| Lowest element rate | 31.25 MS/s | 31.25 | bench `workload` |
| Top setup and hold, own paths with the tiles' views | slack >= 0 | +56.2 ps setup at SS, +10.1 ps hold at FF; shift +544.6 ps setup | `top-16` sign-off |
| Top clock | | 573 ps insertion at SS, 89 ps skew, 42 ps port skew | `top-16` sign-off |
| Top static IR drop | at most 2.5% (its share of 3%) | 1.59% VDD, 1.37% VSS (estimate: tiles at 24.1 mW from their own run) | `top-16` sign-off |
| Top power, workload | | 198.9 mW (estimate) | `top-16` sign-off |
| Top DRC and LVS | clean | 0 router violations; DRC (310 of 1,550 windows, as the command draws them) and LVS pass | `top-16` sign-off |
| Flat timing across both levels, all eight tiles, both modes | slack >= 0 | +39.3 ps setup at SS, +4.2 ps hold at FF (functional), +2.4 ps hold at FF (shift); worst boundary path +10.2 ps hold at FF (tile 0's sample scan input, shift), +315.4 ps setup at SS | flat timing script on `top-16` |
| Tile port budgets in all eight contexts | hold in every context | 754 of 768 rows hold after the rebudget; 14 miss by 1.8 to 59 ps with their paths met | `runs/flat/rebudget.csv`, `top-16` |
| Coverage | 90% lines and branches | 100% lines, 100% branches (tile); 99.8% and 99.2% (top) | sign-off |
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
(scan shift simulation, targets check, scan exception proof) outside CI;
`make top-flat` runs flat timing across both levels; `make handoff` collects
the hand-off views of both levels: GDS, LEF, Liberty at SS, TT and FF,
netlist, SPEF and SDC. `make checks-negative` runs the project's own checks on
inputs broken on purpose. `make sim-verilator` runs the bench alone, and
`make cases` regenerates its cases from the model.
