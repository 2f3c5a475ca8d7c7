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

![Routed top](doc/images/dbf_top_routed.png)

The routed top (617.76 x 243.00 um, run `top-19`): the eight tiles on two
rows, the spine between them, and the pins at the spine's two ends.

## Release 1.0

Release 1.0 is the commit tagged `v1.0` (`916b673`). Both levels are signed
off, with SIGNOFF PASS in the whole runs `tile-12` and `top-19`, and again
with `--release`. `make signoff` in a fresh clone of the release rebuilt both
levels bit-identical (DEF, GDS and netlist) in 2 h 1 min and ended with
SIGNOFF PASS at both levels, every figure equal to `runs/signoff.csv`, and
all of the project's own checks passing (`runs/release-1.0.rst`). One item
is open: the top's global route leaves some overflow over its reserve before
the detailed route, which closes clean.

Both levels are routed, streamed and pass the sign-off command: the tile
(layout `tile-11`) in its whole run `tile-12` and the top with its eight
tiles in its whole run `top-19`, each recorded with `--record` in
`runs/signoff.csv`. The figures below come from those runs, on the layouts
that the flows of commit `29e289c` build; later commits change documents,
records, the hand-off collection, the sign-off driver, the GDS streaming
(no time stamps) and flat timing in the shift mode only. Flat timing across
both levels meets every path in both modes at SS and FF. Every row of the
tile's per-port budget table in all eight places holds its budget but two in
the shift mode (below).

| Work | State |
| --- | --- |
| Specification, interface, design review table, verification plan | done |
| Reference model and generated cases | done |
| Tile and top RTL at full size, `HB_TAPS` = 31 | done; RTL frozen (below) |
| Testbench, twelve runs, both throughput figures | all twelve runs pass; coverage and mutants meet their bars |
| Constraints of both levels in both modes | done; the tile's port budgets revised once from flat timing |
| Tile: synthesis to routed GDS and views, with its ECO stage | done; SIGNOFF PASS (`tile-12`) |
| Top: synthesis to routed GDS with eight tiles, timed against the tile budgets, with its ECO stage | done; SIGNOFF PASS (`top-19`) |
| Flat timing across both levels, both modes, SS and FF | done; every path meets; 702 of the 704 timed rows of the per-port table hold their budget (`runs/flat/`, `runs/flat-shift.rst`) |
| Rebudget from flat timing and reharden | done once; per-port table before and after in `runs/flat/rebudget.csv` |
| Scan shift simulation, targets check, scan exception proof | done; both levels pass |
| Hand-off | done: GDS, LEF, Liberty at SS, TT and FF, netlist, SPEF and stand-alone SDC of both levels, flat timing reports, rebudget record (`make handoff`); integration notes in `doc/integration.rst` |
| Global route of the top before the detailed route | open: 21 tracks of overflow over the 25% reserve on 21 edges, none over full capacity; the detailed route closes with 0 violations (`signoff/pending`, `runs/top-19.rst`) |

Open items stand in `signoff/pending`. Not run over the whole die: the DRC
deck of the sign-off command ran on the windows that it drew (36 of the
tile's 160, 310 of the top's 1,550). Both SRAM models have typical-only
timing views and no layout in the kit, so their cells are empty in the GDS
and every figure through them is an estimate. In the shift mode flat timing
holds `scan_en` at 1 on the scan flops' select pins alone, so that OpenSTA
times the registers behind the tiles' clock gates, and every shift row of the
per-port table has a path. Two of them miss their budget: the fabric chain's
input into `u_tile_0` takes 4,359.3 ps outside the tile against 4,000 at SS,
with 5,493.5 ps of slack (`signoff/pending`, `runs/flat-shift.rst`).

## RTL freeze

The RTL is frozen. From here an RTL change needs a reason from a report, a
review finding or a failing test. The closure work changed no RTL.

| Item | Value |
| --- | --- |
| `HB_TAPS` | 31 |
| Tile cells at synthesis | 26,039 (estimate 26,000) |
| Top's own cells at synthesis | 5,617 (estimate 12,000) |
| All cells at synthesis | 213,929 (8 x 26,039 + 5,617; estimate 220,000) |
| Placed cells | 32,063 in each tile, 11,798 in the top's own logic; 268,302 (8 x 32,063 + 11,798) in all |
| Tile outline | core 146.88 x 92.88 um, die 151.20 x 97.20 um (14,696.6 um2); 51.5% utilization at routing |
| Top die | 617.76 x 243.00 um (150,115.7 um2): four tiles of 151.20 um and three channels of 4.32 um; two rows of 97.20 um and a spine of 48.60 um |
| Pin order | tile: the interface description, "Spine-edge pin order"; top: the floorplan document, "Pins" |

## Targets and results

Figures of the tile come from the sign-off command's whole run `tile-12`
and those of the top from its whole run `top-19`, both recorded in
`runs/signoff.csv` with report excerpts in `runs/excerpts/`. Flat timing is
the project's script on the same layouts (`runs/flat/`). The bench figures
come from the same runs. Power, IR drop and timing through the SRAMs rest on
their typical-only views and are estimates.

| Target | Specification | Measured | Run |
| --- | --- | --- | --- |
| Tile `sample_clk` setup at SS, 5% OCV, 30 ps | slack >= 0 at 1.0 ns | +50.6 ps | `tile-12` sign-off |
| Tile hold at FF and SS, 10 ps | slack >= 0 | +8.2 ps | `tile-12` sign-off |
| Tile shift mode at 10 ns | slack >= 0 | +282.6 ps setup, +8.2 ps hold | `tile-12` sign-off |
| Tile clock | | 237 ps insertion at SS, 33 ps skew, 16 ps port skew | `tile-12` sign-off |
| Tile utilization | 52% | 51.5% | `tile-12` sign-off |
| Tile die area | at most 14,700 um2 | 14,696.6 um2 | `tile-12` sign-off |
| Tile static IR drop | at most 0.5% (its share of 3%) | 0.42% (estimate) | `tile-12` sign-off |
| Tile power, workload | | 24.1 mW (estimate) | `tile-12` sign-off |
| Tile DRC and LVS | clean | 0 router violations; DRC (36 of 160 windows, as the command draws them) and LVS pass | `tile-12` sign-off |
| SLVT share | at most 25% at each level | 0% tile, 0% top | flow reports of `tile-11` and `top-19` |
| Channels between tiles | at most 10 um | 4.32 um | floorplan |
| Ring egress | 250 beam samples/us | 250.00 | bench `workload` |
| Lowest element rate | 31.25 MS/s | 31.25 | bench `workload` |
| Top setup and hold, own paths with the tiles' views | slack >= 0 | +77.2 ps setup at SS, +13.3 ps hold at FF; shift +515.5 ps setup | `top-19` sign-off |
| Top clock | | 578 ps insertion at SS, 38 ps skew, 22 ps port skew | `top-19` sign-off |
| Top die area | at most 150,200 um2 | 150,115.7 um2 | `top-19` sign-off |
| Top static IR drop | at most 2.5% (its share of 3%) | 1.48% VDD, 1.37% VSS (estimate: tiles at 24.1 mW from their own run) | `top-19` sign-off |
| Top power, workload | | 199.1 mW (estimate) | `top-19` sign-off |
| Top DRC and LVS | clean | 0 router violations; DRC (310 of 1,550 windows, as the command draws them) and LVS pass | `top-19` sign-off |
| Flat timing across both levels, all eight tiles, both modes | slack >= 0 | +39.3 ps setup at SS; +6.7 ps hold at FF in both modes, inside a tile; worst boundary path +61.1 ps hold at FF, +324.4 ps setup at SS | flat timing of `top-19`, shift mode of `flat-shift` |
| Tile port budgets in all eight places | hold in every place | 702 of 704 timed rows hold (least margin +6.1 ps); 2 shift rows miss, fabric scan in of `u_tile_0` by 359.3 ps (open); 64 functional scan rows have no path by design | `runs/flat/rebudget.csv`, `top-19`, `flat-shift` |
| Top global route before the detailed route | no overflow | 21 tracks on 21 edges over the 25% reserve (open) | `top-19` flow |
| Hand-off constraints in a clean session | the flow's slacks | 136 of 136 figures within 0.001 ps | `runs/handoff_sdc.rst` |
| Coverage | 90% lines and branches | 100% lines, 100% branches (tile); 99.8% lines, 99.5% branches (top) | sign-off |
| Mutants | 26 of 30, 14 of 20 | 28 of 30 and 20 of 20 (tile); 29 of 30 and 19 of 20 (top) | sign-off |

## Layout of the repository

| Folder | Contents |
| --- | --- |
| `doc/` | specification, interface, integration notes, constraints and floorplan derivations, design review, verification plan, checks |
| `rtl/` | SystemVerilog, one module per file; `rtl/models/` holds simulation models of the macros and the clock-gate cell |
| `model/` | bit-exact reference model, case generator and table generator |
| `tb/`, `tests/cases/` | the self-checking testbench and its generated cases |
| `constraints/` | SDC of each level and mode |
| `flow/` | floorplan, grid, placement, clock, routing, ECO, view and hand-off scripts of each level, the tile's budget view and flat timing, and their make includes |
| `scripts/` | the floorplan, targets, scan exception and hand-off constraint checks, the rebudget and flat excerpt scripts, the scan shift simulation, the CI and sign-off drivers, the layout picture |
| `signoff/`, `designs/` | sign-off configurations, the specification's limits and the open items |
| `runs/` | the table of runs, a record of each decisive one, the flat timing tables and the sign-off excerpts |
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
constraint runs of both levels, in about 22 minutes. `make signoff` rebuilds
both levels to GDS through their ECO stages, writes and checks the hand-off
set, runs flat timing, and then runs the sign-off command on each level and
the project's own checks (scan shift simulation, targets check, scan
exception proof) outside CI. `make handoff` collects the hand-off set in
`build/handoff`. `make checks-negative` runs the project's own checks on
inputs broken on purpose. `make sim-verilator` runs the bench alone, and
`make cases` regenerates its cases from the model.
