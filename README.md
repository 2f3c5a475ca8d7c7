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

The routed top of release 1.2 (617.76 x 243.00 um, run `top-21`): the eight
tiles on two rows, the spine between them, and the pins at the spine's two
ends. `doc/images/dbf_top_spares.png` marks the spare cells.

## Releases

| Release | Commit | What changed | Runs | Rebuild |
| --- | --- | --- | --- | --- |
| 1.0 | `916b673` | first signed-off release of both levels | `tile-12`, `top-19`; fresh clone `release-1.0` | in a fresh clone, `git checkout 916b673`, then `make signoff` |
| 1.1 | `d21392e` | change request CR-1 (an `APPLY` lands on its tick whatever the bus traffic) as an ECO on the routed top of 1.0; the tile unchanged | `tile-13`, `top-20`; fresh clone `release-1.1` | in a fresh clone, `git checkout d21392e`, then `make signoff` |
| 1.2 | `a008841` | the top's next full-layer version: CR-1 in the RTL, the apply landing window and the fabric chain's scan input closed at their cause, spare cells; the tile unchanged | `tile-14`, `top-21`; fresh clone `release-1.2` | in a fresh clone, `git checkout a008841`, then `make signoff` |

Each release is rebuilt from its own commit: a fresh clone checked out at it
and `make signoff` rebuild both levels bit for bit and sign them off (run
records "release-1.0", "release-1.1" and "release-1.2"). Release 1.1 kept the
RTL and flows of 1.0 and made its change as an ECO on the released top;
release 1.2 takes that change into `rtl/` and lays the top out again.

## Release 1.2

Release 1.2 is the tile of release 1.0, byte for byte, with the top laid out
again from its RTL on the same contract with the chip: the outline, ports,
pins and pin order of release 1.1, which the top's sign-off holds with a
`[frozen]` table against that release's floorplan, rebuilt from its commit in
the same build. Both levels give SIGNOFF PASS in whole runs recorded with
`--record`: the tile in `tile-14` (28 checks) and the top in `top-21`
(30 checks, `frozen` and `levels` among them). `make signoff` in a fresh
clone of `a008841` rebuilt both levels bit-identical to the runs' layouts in
1 h 33 min and ended with SIGNOFF PASS at both levels, every figure equal to
`runs/signoff.csv`, and all of the project's own checks passing
(`runs/release-1.2.rst`). Later commits change documents and records only.
The figures below come from those runs, on the layouts that the flows of
commit `a008841` build.

| Work | State |
| --- | --- |
| CR-1 in the RTL | `rtl/` holds the behaviour of release 1.1; the functional ECO stage stays, with nothing tied to CR-1 (`flow/eco.mk`) |
| Apply landing window (design review F1) | the handshake's count was wrong: the first tick that may carry an apply came 36 cycles after the commit, where the specification waits one frame; it now comes after 32. The crossing can't promise 20 cycles, so the rule is restated: the second tick for an address phase up to 10 cycles after a tick, the third from 14 cycles, either from 11 to 13. `apply_window` tests both edges at four phases of `fabric_clk` and `apply_bound` the bus timing at the model's bound; both fail on 1.0 and 1.1 and pass on 1.2 (`runs/apply-window.rst`) |
| Fabric chain's scan input (design review F2) | a pipeline register of the top (`u_fabric_scan_pipe`) stands between `scan_in[16]` and tile 0; the outside of that pin takes 316.9 ps at SS against its 4,000 ps budget, from 4,359.7 ps; the sample chains' ports, which run straight into the tiles, hold their revised budgets |
| Spare cells | 240 in 12 clusters along the spine, each with its own tie cells (264), named `spare_<cluster>_<cell>_<n>` (floorplan document, "Spare cells") |
| Global route | no edge over the 25% reserve at any stage, from 21 edges and 22 tracks: a second, incremental placement spreads the cells that had piled at the guide boxes' east edges (`runs/top-21.rst`) |
| Flat timing across both levels, both modes, SS and FF | every path meets; all 704 timed rows of the per-port table hold their budget, and the only rows without a path are the 64 functional scan rows |
| Hand-off | rebuilt for 1.2 (`make handoff`); the integration notes give the views that moved since 1.1 |

Nothing stands open in `signoff/pending`. Not run over the whole die: the
DRC deck of the sign-off command ran on the windows that it drew (36 of the
tile's 160, 310 of the top's 1,550). Both SRAM models have typical-only
timing views and no layout in the kit, so their cells are empty in the GDS
and every figure through them is an estimate. The sign-off bench takes
twelve runs at most, so `apply_traffic`, `apply_window` and `apply_bound`
join the top's sign-off as extra benches, which count for coverage and
mutants but not for the bench check, and `make signoff` runs all fifteen
(`make sim-verilator`).

## RTL

The tile's RTL is that of release 1.0. The top's RTL changed for release 1.2
for three reasons, each from a failing test or report: change request CR-1
(run record "cr1-apply-traffic"), the handshake count (run record
"apply-window") and the pipeline register on chain 16 (flat timing of
`top-20`, design review F2). A change to a released layout is made as an ECO
with its RTL change as a patch in `eco/`, as release 1.1 did.

| Item | Value |
| --- | --- |
| `HB_TAPS` | 31 |
| Tile cells at synthesis | 26,039 (estimate 26,000) |
| Top's own cells at synthesis | 5,572 in release 1.2 (5,617 in 1.0; estimate 12,000) |
| All cells at synthesis | 213,884 (8 x 26,039 + 5,572; estimate 220,000) |
| Placed cells | 32,063 in each tile; 12,177 in the top's own logic in 1.2, 504 of them spare and tie cells; 268,681 (8 x 32,063 + 12,177) in all |
| Tile outline | core 146.88 x 92.88 um, die 151.20 x 97.20 um (14,696.6 um2); 51.5% utilization at routing |
| Top die | 617.76 x 243.00 um (150,115.7 um2): four tiles of 151.20 um and three channels of 4.32 um; two rows of 97.20 um and a spine of 48.60 um |
| Pin order | tile: the interface description, "Spine-edge pin order"; top: the floorplan document, "Pins", fixed by the pin plan of release 1.1 |

## Targets and results

Figures of the tile come from the sign-off command's whole run `tile-14`
and those of the top from the whole run `top-21`, both recorded in
`runs/signoff.csv` with report excerpts in `runs/excerpts/`. Flat timing is
the project's script on the same layouts (`runs/flat/`). The bench figures
come from the same runs. Power, IR drop and timing through the SRAMs rest on
their typical-only views and are estimates.

| Target | Specification | Measured | Run |
| --- | --- | --- | --- |
| Tile `sample_clk` setup at SS, 5% OCV, 30 ps | slack >= 0 at 1.0 ns | +50.6 ps | `tile-14` sign-off |
| Tile hold at FF and SS, 10 ps | slack >= 0 | +8.2 ps | `tile-14` sign-off |
| Tile shift mode at 10 ns | slack >= 0 | +282.6 ps setup, +8.2 ps hold | `tile-14` sign-off |
| Tile clock | | 237 ps insertion at SS, 33 ps skew, 16 ps port skew | `tile-14` sign-off |
| Tile utilization | 52% | 51.5% | `tile-14` sign-off |
| Tile die area | at most 14,700 um2 | 14,696.6 um2 | `tile-14` sign-off |
| Tile static IR drop | at most 0.5% (its share of 3%) | 0.42% (estimate) | `tile-14` sign-off |
| Tile power, workload | | 24.1 mW (estimate) | `tile-14` sign-off |
| Tile DRC and LVS | clean | 0 router violations; DRC (36 of 160 windows, as the command draws them) and LVS pass | `tile-14` sign-off |
| SLVT share | at most 25% at each level | 0% tile, 0% top | flow reports of `tile-11` and `top-21` |
| Channels between tiles | at most 10 um | 4.32 um | floorplan |
| Ring egress | 250 beam samples/us | 250.00 | bench `workload` |
| Lowest element rate | 31.25 MS/s | 31.25 | bench `workload` |
| Top setup and hold, own paths with the tiles' views | slack >= 0 | +71.4 ps setup at SS, +13.6 ps hold at FF; shift +642.5 ps setup | `top-21` sign-off |
| Top clock | | 578 ps insertion at SS, 55 ps skew, 28 ps port skew | `top-21` sign-off |
| Top die area | at most 150,200 um2 | 150,115.7 um2 | `top-21` sign-off |
| Top outline, ports, pins and pin order | those of release 1.1 | unchanged (`frozen`) | `top-21` sign-off |
| Top static IR drop | at most 2.5% (its share of 3%) | 1.48% VDD, 1.37% VSS (estimate: tiles at 24.1 mW from their own run) | `top-21` sign-off |
| Top power, workload | | 198.8 mW (estimate) | `top-21` sign-off |
| Top DRC and LVS | clean | 0 router violations; DRC (310 of 1,550 windows, as the command draws them) and LVS pass | `top-21` sign-off |
| Flat timing across both levels, all eight tiles, both modes | slack >= 0 | +39.3 ps setup at SS; +6.7 ps hold at FF in both modes, inside a tile; worst boundary path +52.9 ps hold at FF, +337.9 ps setup at SS | flat timing of `top-21` |
| Tile port budgets in all eight places | hold in every place | all 704 timed rows hold (least margin +10.2 ps); 64 functional scan rows have no path by design | `runs/flat/rebudget.csv`, `top-21` |
| Top global route before the detailed route | no overflow | no edge over the 25% reserve (21 edges, 22 tracks without the second placement) | `top-21` flow |
| Hand-off constraints in a clean session | the flow's slacks | 0 figures more than 1 ps from the flow, both levels and modes | `make handoff` of `top-21` |
| Coverage | 90% lines and branches | 100% of lines (632 of 632) and branches (220 of 220) (tile); 99.8% of lines (1,050 of 1,052) and of branches (400 of 401) with the three extra benches (top) | sign-off |
| Mutants | 26 of 30, 14 of 20 | 28 of 30 and 20 of 20 (tile); 29 of 30 and 19 of 20 (top) | sign-off |

## Layout of the repository

| Folder | Contents |
| --- | --- |
| `doc/` | specification, interface, integration notes, constraints and floorplan derivations, design review, verification plan, checks |
| `rtl/` | SystemVerilog of release 1.2, one module per file; `rtl/models/` holds simulation models of the macros and the clock-gate cell |
| `model/` | bit-exact reference model, case generator and table generator |
| `tb/`, `tests/cases/` | the self-checking testbench and its generated cases |
| `constraints/` | SDC of each level and mode |
| `flow/` | floorplan, pin plan, grid, placement, spare cell, clock, routing, ECO, view and hand-off scripts of each level, the tile's budget view and flat timing, the functional ECO stage (`eco.mk`, `top/eco_patch.py`, `top/eco_functional.tcl`, `top/eco_frozen.py`; its patches go in `eco/`), and their make includes |
| `scripts/` | the floorplan, targets, scan exception and hand-off constraint checks, the rebudget and flat excerpt scripts, the scan shift simulation, the pin plan, the CI and sign-off drivers, the layout and congestion pictures |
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
and mutant checks on the tile and on the top, the tile flow through
placement with its checks and the equivalence proof, the floorplan check, and
the early constraint runs of both levels. `make signoff` rebuilds both levels
to GDS through their ECO stages, rebuilds release 1.1's floorplan for the
top's `[frozen]` table, writes and checks the hand-off set, runs flat timing,
and then runs the sign-off command on the tile and the top and the project's
own checks (scan shift simulation, targets check, scan exception proof, the
bench with its extra runs) outside CI. `make handoff` collects the hand-off
set in `build/handoff`. `make checks-negative` runs the project's own checks
on inputs broken on purpose. `make sim-verilator` runs the bench alone, and
`make cases` regenerates its cases from the model.
