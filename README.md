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

The routed top of release 1.4 (617.76 x 243.00 um, run `top-23`): the eight
tiles on two rows, the spine between them, and the pins at the spine's two
ends. `doc/images/dbf_top_spares.png` marks the spare cells.

## Releases

| Release | Commit | What changed | Runs | Rebuild |
| --- | --- | --- | --- | --- |
| 1.0 | `916b673` | first signed-off release of both levels | `tile-12`, `top-19`; fresh clone `release-1.0` | in a fresh clone, `git checkout 916b673`, then `make signoff` |
| 1.1 | `d21392e` | change request CR-1 (an `APPLY` lands on its tick whatever the bus traffic) as an ECO on the routed top of 1.0; the tile unchanged | `tile-13`, `top-20`; fresh clone `release-1.1` | in a fresh clone, `git checkout d21392e`, then `make signoff` |
| 1.2 | `a008841` | the top's next full-layer version: CR-1 in the RTL, the apply landing window and the fabric chain's scan input closed at their cause, spare cells; the tile unchanged | `tile-14`, `top-21`; fresh clone `release-1.2` | in a fresh clone, `git checkout a008841`, then `make signoff` |
| 1.3 | `5d5272c` | change request CR-2 (`STATUS.bus_error`, `ID` 0x0DBF0002) as a metal-only ECO on the routed top of 1.2, with its spare cells, on M1 to M4; the tile unchanged | `tile-15`, `top-22`; fresh clone `release-1.3` | in a fresh clone, `git checkout 5d5272c`, then `make signoff` |
| 1.4 | `f6cfb1b` | the top's next full-layer version: CR-2 in the RTL, the top's settings and its status mirror mended across resets, the shift constraints of both levels timing every gated register, flat timing failing on any negative slack; the tile unchanged | `tile-17`, `top-23`; fresh clone `release-1.4` | in a fresh clone, `git checkout f6cfb1b`, then `make signoff` |

Each release is rebuilt from its own commit: a fresh clone checked out at it
and `make signoff` rebuild both levels bit for bit and sign them off (run
records "release-1.0" to "release-1.4"). Releases 1.1 and 1.3 made their
change as an ECO on the released top, with the RTL change as a patch in
`eco/`; releases 1.2 and 1.4 take the change into `rtl/` and lay the top out
again. The metal-only ECO stage of release 1.3 (`flow/eco_metal.mk`,
`flow/top/eco_spares.py`, `flow/top/eco_metal_*.tcl`, `flow/top/eco_compare.py`),
its patches in `eco/cr2/`, its configuration `signoff/dbf_top_eco.toml` and
`designs/dbf_top_eco.json` stay in the tree outside the build and CI; they
run at commit `5d5272c`.

## Release 1.4

Release 1.4 is the top laid out again from `rtl/`, which now holds change
request CR-2 and the mends of two defects of release 1.3, on the outline,
ports, pins and pin order of release 1.1. The tile is that of release 1.0,
byte for byte. Both levels give SIGNOFF PASS in whole runs recorded with
`--record`: the tile in `tile-17` (28 checks) and the top in `top-23`
(30 checks, `frozen` and `levels` among them). `make signoff` in a fresh
clone of `f6cfb1b` rebuilt both levels bit-identical to the runs' layouts in
47 min and ended with SIGNOFF PASS at both levels, every figure equal to
`runs/signoff.csv`, and all of the project's own checks passing, the five
expected misses among them (`runs/release-1.4.rst`). `make ci` passed in a
fresh clone of `f6cfb1b` with an empty HOME (6 of 6 steps).

Later commits change documents and records, and one corrects the apply
handshake's bound. At any phase of `fabric_clk` the sample side sees the
commit flag 19 to 23 sample cycles after the address phase of the `APPLY`
write, so the second tick after a tick is promised up to 9 cycles after it.
That commit changes the reference model, the handshake checker and the cases
`apply_window`, `apply_bound` and `handshake`, which the sign-off bench
reads, and leaves the RTL, the constraints and the layouts as they were. The
sign-off command's lock, design, bench, coverage and mutant checks passed on
the new cases at both levels with the figures of `tile-17` and `top-23`. The
gate-level runs and the other checks were not repeated (run record
"apply-window-phase"). The figures below come from the runs of `f6cfb1b`, on
the layouts that the flows of that commit build.

| Work | State |
| --- | --- |
| Top's settings across resets | closed: when a sample reset ends, the top takes chain-head mode, tick phase and `PULSE_FRAMES` from the committed set only if a host apply has written one since the last fabric reset, whatever the order and overlap of the two resets outside a 6-cycle open band; the pulse timer takes the same values; runs `power_up`, `power_up_timer`, `power_up_short` and `reset_settings` fail on release 1.3's RTL and pass (run record "settings-reset") |
| Status mirror across a sample reset | closed: the snapshot is held until acknowledged through a sample reset too, and `locked` and both counts read 0 once the mirror's lag has passed; run `mirror_reset` fails on release 1.3's RTL (20 of 64 resets show old values, 3 of 4 underflows lost) and passes (run record "mirror-reset") |
| Shift constraints of both levels | closed: `scan_en` is held at 1 on the scan flops' select pins alone, so every register behind a clock gate is timed in shift mode, and `scan_en` is timed to each gate within one shift period; the tile's ECO stage found nothing to repair; hand-off shift constraints written again |
| Flat timing | closed: the run fails on a negative worst slack anywhere in either mode and corner, and times the tiles' memories at 10% derate; `make flat-negative` (memories slowed sixfold) fails it at -409.8 ps inside tile 0 with every boundary row passing; on `top-23` every path meets and all 704 timed rows hold their budget |
| Apply landing window | closed: the commit flag is seen 19 to 23 sample cycles after the address phase, so an `APPLY` whose address phase comes 0 to 9 cycles after a tick lands with the second tick, 14 to 31 with the third, and 10 to 13 with either (interface description, "Requests that meet"); the model, the checker and three cases follow; `apply_window` and `apply_bound` fail on the RTL of releases 1.0 and 1.1 and pass (run record "apply-window-phase") |
| Four-state simulation | all 22 runs pass, with no unknown control output or read data after the power-up reset sequence |
| CR-2 | in `rtl/`; `bus_error` is an ordinary register on chain 16 |

Nothing stands open in `signoff/pending`. Not run over the whole die: the
DRC deck of the sign-off command ran on the windows that it drew (36 of the
tile's 160, 310 of the top's 1,550). Both SRAM models have
typical-only timing views and no layout in the kit, so their cells are empty
in the GDS and every figure through them is an estimate. The sign-off bench
takes twelve runs at most; `nco_phase`, `apply_traffic`, `apply_window`,
`apply_bound` and `tick_phase` join it as benches of their own, which count
for coverage and mutants but are not simulated on the netlists. The five
runs of the two mends (`mirror_reset`, `power_up`, `power_up_timer`,
`power_up_short`, `reset_settings`) run only in `make sim-verilator` and
`make sim-four-state`, since the power-up runs need a bound file that starts
the top's registers in a bad state. A fabric reset whose pin falls from 6
sample cycles before to 1 cycle after `sample_rst_n` rises leaves the top's
settings open (interface description, "Requests that meet"), and no run
places one there.

## RTL

The tile's RTL is that of release 1.0. The top's RTL changes, each from a
failing test or report: for release 1.2, change request CR-1 (run record
"cr1-apply-traffic"), the handshake count (run record "apply-window") and the
pipeline register on chain 16 (flat timing of `top-20`, design review F2);
for release 1.4, change request CR-2 (run record "cr2-bus-error"), the top's
settings across resets in the apply control and pulse timer (run record
"settings-reset", design review F4) and the status mirror (run record
"mirror-reset", design review F5). A change to a released layout can be made
as an ECO with its RTL change as a patch in `eco/`, as releases 1.1 and 1.3
did.

| Item | Value |
| --- | --- |
| `HB_TAPS` | 31 |
| Tile cells at synthesis | 26,039 (estimate 26,000) |
| Top's own cells at synthesis | 5,580 (5,572 in release 1.2, 5,617 in 1.0; estimate 12,000) |
| All cells at synthesis | 213,892 (8 x 26,039 + 5,580; estimate 220,000) |
| Placed cells | 32,063 in each tile; 12,648 in the top's own logic, 504 of them spare and tie cells; 269,152 (8 x 32,063 + 12,648) in all |
| Tile outline | core 146.88 x 92.88 um, die 151.20 x 97.20 um (14,696.6 um2); 51.5% utilization at routing |
| Top die | 617.76 x 243.00 um (150,115.7 um2): four tiles of 151.20 um and three channels of 4.32 um; two rows of 97.20 um and a spine of 48.60 um |
| Pin order | tile: the interface description, "Spine-edge pin order"; top: the floorplan document, "Pins", fixed by the pin plan of release 1.1 |

## Targets and results

Figures of the tile come from the sign-off command's whole run `tile-17`
and those of the top from the whole run `top-23`, both recorded in
`runs/signoff.csv` with report excerpts in `runs/excerpts/`. Flat timing is
the project's script on the same layouts (`runs/flat/`). The bench figures
come from the same runs. Power, IR drop and timing through the SRAMs rest on
their typical-only views and are estimates.

| Target | Specification | Measured | Run |
| --- | --- | --- | --- |
| Tile `sample_clk` setup at SS, 5% OCV, 30 ps | slack >= 0 at 1.0 ns | +50.6 ps | `tile-17` sign-off |
| Tile hold at FF and SS, 10 ps | slack >= 0 | +8.2 ps | `tile-17` sign-off |
| Tile shift mode at 10 ns, every register timed | slack >= 0 | +282.6 ps setup, +8.2 ps hold | `tile-17` sign-off |
| Tile clock | | 237 ps insertion at SS, 33 ps skew, 16 ps port skew | `tile-17` sign-off |
| Tile utilization | 52% | 51.5% | `tile-17` sign-off |
| Tile die area | at most 14,700 um2 | 14,696.6 um2 | `tile-17` sign-off |
| Tile static IR drop | at most 0.5% (its share of 3%) | 0.42% (estimate) | `tile-17` sign-off |
| Tile power, workload | | 24.1 mW (estimate) | `tile-17` sign-off |
| Tile DRC and LVS | clean | 0 router violations; DRC (36 of 160 windows, as the command draws them) and LVS pass | `tile-17` sign-off |
| SLVT share | at most 25% at each level | 0% tile, 0% top | flow reports of `tile-11` and `top-23` |
| Channels between tiles | at most 10 um | 4.32 um | floorplan |
| Ring egress | 250 beam samples/us | 250.00 | bench `workload` |
| Lowest element rate | 31.25 MS/s | 31.25 | bench `workload` |
| Top setup and hold, own paths with the tiles' views | slack >= 0 | +70.1 ps setup at SS, +12.6 ps hold at FF; shift, every register timed, +525.8 ps setup and +12.6 ps hold | `top-23` sign-off |
| Top clock | | 592 ps insertion at SS, 52 ps skew, 20 ps port skew | `top-23` sign-off |
| Top die area | at most 150,200 um2 | 150,115.7 um2 | `top-23` sign-off |
| Top outline, ports, pins and pin order | those of release 1.1 | unchanged (`frozen`) | `top-23` sign-off |
| Top static IR drop | at most 2.5% (its share of 3%) | 1.48% VDD, 1.37% VSS (estimate: tiles at 24.1 mW from their own run) | `top-23` sign-off |
| Top power, workload | | 199.2 mW (estimate) | `top-23` sign-off |
| Top DRC and LVS | clean | 0 router violations; DRC (310 of 1,550 windows, as the command draws them) and LVS pass | `top-23` sign-off |
| Flat timing across both levels, all eight tiles, both modes, memories at 10% derate | slack >= 0 everywhere | +39.3 ps setup at SS; +6.7 ps hold at FF in both modes, inside a tile; worst boundary path +51.5 ps hold at FF, +327.0 ps setup at SS | flat timing of `top-23` |
| Tile port budgets in all eight places | hold in every place | all 704 timed rows hold (least margins +19.6 ps functional, +18.7 ps shift); 64 functional scan rows have no path by design | `runs/flat/rebudget.csv`, `top-23` |
| Top global route before the detailed route | no overflow | no overflow after the route stage's global route | `top-23` flow |
| Hand-off constraints in a clean session | the flow's slacks | 0 figures more than 1 ps from the flow, both levels and modes | `make handoff` of `top-23` |
| Coverage | 90% lines and branches | 100% of lines (632 of 632) and branches (220 of 220) (tile); 99.8% of lines (1,051 of 1,053) and branches (404 of 405) with the five extra benches (top) | sign-off |
| Mutants | 26 of 30, 14 of 20 | 28 of 30 and 20 of 20 (tile); 29 of 30 and 19 of 20 (top) | sign-off |

Two mutants survive at the top, the same two as in release 1.3: 23
(`apply && commit_enable` in the tile's shadow held at 1) and 100
(`sum_index[1:0] == 2'd3` in the tile's MAC held at 1, on tile 1). No better
test was written for them in this release, so they stand as open
weaknesses of the top's bench. The top's lines and branch left uncovered
are `rtl/dbf_apply_control.sv` lines 117 and 118, the withdrawal of an
apply request.

## Layout of the repository

| Folder | Contents |
| --- | --- |
| `doc/` | specification, interface, integration notes, constraints and floorplan derivations, design review, verification plan, checks |
| `rtl/` | SystemVerilog of release 1.4, one module per file; `rtl/models/` holds simulation models of the macros and the clock-gate cell |
| `eco/` | the RTL patch and the netlist patch of release 1.3's change (`cr2/`), which run at `5d5272c`; the RTL patch also rebuilds release 1.3's RTL for the expected misses |
| `model/` | bit-exact reference model, case generator and table generator |
| `tb/`, `tests/cases/` | the self-checking testbench, its bound checkers and start state, and its generated cases |
| `constraints/` | SDC of each level and mode |
| `flow/` | floorplan, pin plan, grid, placement, spare cell, clock, routing, ECO, view and hand-off scripts of each level, the tile's budget view and flat timing, the functional ECO stage (`eco.mk`, `top/eco_patch.py`, `top/eco_functional.tcl`, `top/eco_frozen.py`; its patches go in `eco/`), the metal-only ECO stage (`eco_metal.mk`, `top/eco_spares.py`, `top/eco_metal_*.tcl`, `top/eco_compare.py`), and their make includes |
| `scripts/` | the floorplan, targets, scan exception and hand-off constraint checks, the rebudget and flat excerpt scripts, the scan shift simulation, the pin plan, the GDS layer comparison, the CI and sign-off drivers, the layout and congestion pictures |
| `signoff/`, `designs/` | sign-off configurations, the specification's limits and the open items |
| `runs/` | the table of runs, a record of each decisive one, the ECO record, the flat timing tables and the sign-off excerpts |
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
and mutant checks on the tile and on the top, the tile flow through placement
with its checks and the equivalence proof, the floorplan check, and the early
constraint runs of both levels. `make signoff` rebuilds both levels to GDS
through their ECO stages, rebuilds release 1.1's floorplan for the pin plan,
writes and checks the hand-off set, runs flat timing, and then runs the
sign-off command on the tile and on the top and the project's own checks
(scan shift simulation, targets check, scan exception proof, and the bench,
whose five expected misses run on release 1.3's RTL rebuilt from its commit)
outside CI. `make handoff` collects the hand-off set in `build/handoff`.
`make checks-negative` and `make flat-negative` run the project's own checks
on inputs broken on purpose. `make sim-verilator` runs the bench alone, `make
sim-four-state` runs it in four-state simulation, and `make cases`
regenerates its cases from the model.
