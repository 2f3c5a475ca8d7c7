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
ends. Release 1.3 changes it in M1 to M4 alone.
`doc/images/dbf_top_spares.png` marks the spare cells, and
`doc/images/dbf_top_eco_spares.png` those that release 1.3 took and its new
nets.

## Releases

| Release | Commit | What changed | Runs | Rebuild |
| --- | --- | --- | --- | --- |
| 1.0 | `916b673` | first signed-off release of both levels | `tile-12`, `top-19`; fresh clone `release-1.0` | in a fresh clone, `git checkout 916b673`, then `make signoff` |
| 1.1 | `d21392e` | change request CR-1 (an `APPLY` lands on its tick whatever the bus traffic) as an ECO on the routed top of 1.0; the tile unchanged | `tile-13`, `top-20`; fresh clone `release-1.1` | in a fresh clone, `git checkout d21392e`, then `make signoff` |
| 1.2 | `a008841` | the top's next full-layer version: CR-1 in the RTL, the apply landing window and the fabric chain's scan input closed at their cause, spare cells; the tile unchanged | `tile-14`, `top-21`; fresh clone `release-1.2` | in a fresh clone, `git checkout a008841`, then `make signoff` |
| 1.3 | `5d5272c` | change request CR-2 (`STATUS.bus_error`, `ID` 0x0DBF0002) as a metal-only ECO on the routed top of 1.2, with its spare cells, on M1 to M4; the tile unchanged | `tile-15`, `top-22`; fresh clone `release-1.3` | in a fresh clone, `git checkout 5d5272c`, then `make signoff` |

Each release is rebuilt from its own commit: a fresh clone checked out at it
and `make signoff` rebuild both levels bit for bit and sign them off (run
records "release-1.0" to "release-1.3"). Release 1.1 kept the RTL and flows
of 1.0 and made its change as an ECO on the released top; release 1.2 takes
that change into `rtl/` and lays the top out again. Release 1.3 keeps the
RTL and flows of 1.2 and makes its change in metal alone on 1.2's routed
top, with the RTL change as a patch in `eco/`.

## Release 1.3

Release 1.3 is change request CR-2 on the routed top of release 1.2, made
with its spare cells in metal alone: `STATUS` bit 5 (`bus_error`) is set by
every ERROR response, sticky and cleared by a write of 1, and `ID` reads
0x0DBF0002. Every cell and fill cell of 1.2 stands where it was, only M1,
V1, M2, V2, M3, V3 and M4 change, and the tile is that of release 1.0, byte
for byte. `rtl/` and the flows are those of 1.2, so make still rebuilds 1.2's
routed top, and the change is applied to it in the same build: the RTL patch
`eco/cr2/rtl.patch` and the netlist patch `eco/cr2/metal_patch.v`, bound to
the routed netlist by `eco/cr2/metal.bind` and made by the metal-only ECO
stage (`flow/eco_metal.mk`). Both levels give SIGNOFF PASS in whole runs
recorded with `--record`: the tile in `tile-15` (28 checks) and the ECO'd
top in `top-22` (configuration `dbf_top_eco`, 30 checks, `frozen` and
`levels` among them). `make signoff` in a fresh clone of `5d5272c` rebuilt
both levels and the change bit-identical to the runs' layouts in 1 h 16 min
and ended with SIGNOFF PASS at both levels, every figure equal to
`runs/signoff.csv`, and all of the project's own checks passing
(`runs/release-1.3.rst`). `make ci` passed in a fresh clone of `5d5272c`
with an empty HOME (7 of 7 steps). Later commits change documents and
records only. The figures below come from those runs, on
the layouts that the flows of commit `5d5272c` build.

| Work | State |
| --- | --- |
| CR-2 in the RTL | a patch to a copy of `rtl/` (`eco/cr2/rtl.patch`); the bench and model describe release 1.3 and keep release 1.2's cases (`tests/cases/`) beside 1.3's (`tests/cases/release_1.3/`) |
| CR-2's tests | the run `bus_error` checks each cause of an ERROR, the bit held across OKAY transfers, cleared by a write of 1 and kept by a write of 0, a set and a clear meeting, a fabric reset in mid-traffic, a sample reset alone, the first access after each reset and the new `ID`; it fails on the RTL of 1.2 (23 errors, kept as an expected miss of `make sim-verilator`) and passes on 1.3's RTL and, in sign-off's gate-level runs, on the ECO'd netlist (`runs/cr2-bus-error.rst`) |
| Metal-only ECO | 33 of the 240 spare cells (27 gates, 5 buffers and the `bus_error` flop, off the scan chains), each the nearest free one of its kind; no cell added, removed, moved or resized; every register, clock-gate, macro and port input of the netlist proved equal to the patched RTL's synthesis; ECO record `runs/eco/cr2_record.txt`; spares left in the floorplan document, "Spare cells" |
| Masks | M1 to M4 and V1 to V3 change, V4 to M9 are identical to 1.2's (`make eco-metal-masks`, integration notes, "Changes in release 1.3"); `frozen` keeps base layers, ports, pins, pin order and outline against 1.2's routed top and holds V4 to M9 |
| Tick phase over 0 to 31 (design review F3) | the reference model stopped the tick at a move from 27 to 28; the model was at fault and is fixed, and the RTL of 1.2 meets the specification at every phase in both modes; the run `tick_phase` moves the tick over the whole range (`runs/tick-phase.rst`) |
| Flat timing across both levels, both modes, SS and FF | every path meets; all 704 timed rows of the per-port table hold their budget (least margins +10.2 ps functional, +18.0 ps shift), and the only rows without a path are the 64 functional scan rows |
| Hand-off | rebuilt from the ECO'd top (`make handoff`); the abstract is identical to 1.2's, and the integration notes give the timing arcs that moved |

Nothing stands open in `signoff/pending`. Not run over the whole die: the
DRC deck of the sign-off command ran on the windows that it drew (36 of the
tile's 160, 310 of the top's 1,550). Both SRAM models have
typical-only timing views and no layout in the kit, so their cells are empty
in the GDS and every figure through them is an estimate. The sign-off bench
takes twelve runs at most: release 1.3's configuration takes `bus_error` in
place of `nco_phase`, and `nco_phase`, `apply_traffic`, `apply_window`,
`apply_bound` and `tick_phase` join it as extra benches, which count for
coverage and mutants but are not simulated on the netlists. The `bus_error`
flop is not on a scan chain, so its logic is not covered by scan test. Three
nets that the change cuts keep their old runs on M5 to M7 as dead ends, which
the layout tool's wiring check counts (130 joints) and sign-off's routing
check accepts. One spare (`spare_station6_nor2x1_0`) has no access point
under the held wires and cannot be used in metal alone.

## RTL

The tile's RTL is that of release 1.0. The top's RTL changed for release 1.2
for three reasons, each from a failing test or report: change request CR-1
(run record "cr1-apply-traffic"), the handshake count (run record
"apply-window") and the pipeline register on chain 16 (flat timing of
`top-20`, design review F2). A change to a released layout is made as an ECO
with its RTL change as a patch in `eco/`, as releases 1.1 and 1.3 did:
release 1.3's patch (`eco/cr2/rtl.patch`) adds `bus_error` to the AHB slave
and the global registers and changes `ID`; its synthesis gives 5,575 cells
(5,572 for 1.2).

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

Figures of the tile come from the sign-off command's whole run `tile-15`
and those of the top from the whole run `top-22` of the ECO'd top, both
recorded in `runs/signoff.csv` with report excerpts in `runs/excerpts/`.
Flat timing is the project's script on the same layouts (`runs/flat/`). The
bench figures come from the same runs. Power, IR drop and timing through the
SRAMs rest on their typical-only views and are estimates.

| Target | Specification | Measured | Run |
| --- | --- | --- | --- |
| Tile `sample_clk` setup at SS, 5% OCV, 30 ps | slack >= 0 at 1.0 ns | +50.6 ps | `tile-15` sign-off |
| Tile hold at FF and SS, 10 ps | slack >= 0 | +8.2 ps | `tile-15` sign-off |
| Tile shift mode at 10 ns | slack >= 0 | +282.6 ps setup, +8.2 ps hold | `tile-15` sign-off |
| Tile clock | | 237 ps insertion at SS, 33 ps skew, 16 ps port skew | `tile-15` sign-off |
| Tile utilization | 52% | 51.5% | `tile-15` sign-off |
| Tile die area | at most 14,700 um2 | 14,696.6 um2 | `tile-15` sign-off |
| Tile static IR drop | at most 0.5% (its share of 3%) | 0.42% (estimate) | `tile-15` sign-off |
| Tile power, workload | | 24.1 mW (estimate) | `tile-15` sign-off |
| Tile DRC and LVS | clean | 0 router violations; DRC (36 of 160 windows, as the command draws them) and LVS pass | `tile-15` sign-off |
| SLVT share | at most 25% at each level | 0% tile, 0% top | flow reports of `tile-11` and `top-22` |
| Channels between tiles | at most 10 um | 4.32 um | floorplan |
| Ring egress | 250 beam samples/us | 250.00 | bench `workload` |
| Lowest element rate | 31.25 MS/s | 31.25 | bench `workload` |
| Top setup and hold, own paths with the tiles' views | slack >= 0 | +72.1 ps setup at SS, +13.6 ps hold at FF; shift +582.3 ps setup | `top-22` sign-off |
| Top clock | | 578 ps insertion at SS, 55 ps skew, 29 ps port skew | `top-22` sign-off |
| Top die area | at most 150,200 um2 | 150,115.7 um2 | `top-22` sign-off |
| Top base layers, outline, ports, pins and pin order | those of release 1.2 | unchanged (`frozen`), V4 to M9 unchanged, 0 cells added, removed, resized or moved, 79 nets rerouted | `top-22` sign-off |
| Top static IR drop | at most 2.5% (its share of 3%) | 1.48% VDD, 1.37% VSS (estimate: tiles at 24.1 mW from their own run) | `top-22` sign-off |
| Top power, workload | | 198.8 mW (estimate) | `top-22` sign-off |
| Top DRC and LVS | clean | 0 router violations; DRC (310 of 1,550 windows, as the command draws them) and LVS pass | `top-22` sign-off |
| Flat timing across both levels, all eight tiles, both modes | slack >= 0 | +39.3 ps setup at SS; +6.7 ps hold at FF in both modes, inside a tile; worst boundary path +53.0 ps hold at FF, +337.9 ps setup at SS | flat timing of `top-22` |
| Tile port budgets in all eight places | hold in every place | all 704 timed rows hold (least margin +10.2 ps); 64 functional scan rows have no path by design | `runs/flat/rebudget.csv`, `top-22` |
| Top global route before the detailed route | no overflow | no edge over the 25% reserve (21 edges, 22 tracks without the second placement) | `top-21` flow (release 1.3 routes only its own nets) |
| Hand-off constraints in a clean session | the flow's slacks | 0 figures more than 1 ps from the flow, both levels and modes | `make handoff` of `top-22` |
| Coverage | 90% lines and branches | 100% of lines (632 of 632) and branches (220 of 220) (tile); 99.8% of lines (1,052 of 1,054) and of branches (400 of 401) with the five extra benches (top of release 1.3) | sign-off |
| Mutants | 26 of 30, 14 of 20 | 28 of 30 and 20 of 20 (tile); 29 of 30 and 19 of 20 (top of release 1.3) | sign-off |

## Layout of the repository

| Folder | Contents |
| --- | --- |
| `doc/` | specification, interface, integration notes, constraints and floorplan derivations, design review, verification plan, checks |
| `rtl/` | SystemVerilog of release 1.2, one module per file; `rtl/models/` holds simulation models of the macros and the clock-gate cell |
| `eco/` | the RTL patch and the netlist patch of release 1.3's change (`cr2/`) |
| `model/` | bit-exact reference model, case generator and table generator |
| `tb/`, `tests/cases/` | the self-checking testbench and its generated cases, those of release 1.3 in `tests/cases/release_1.3/` |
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
and mutant checks on the tile, on the top of release 1.2 and on the top of
release 1.3 (`dbf_top_eco`, on the patched RTL), the tile flow through
placement with its checks and the equivalence proof, the floorplan check, and
the early constraint runs of both levels. `make signoff` rebuilds both
levels of release 1.2 to GDS through their ECO stages, rebuilds release
1.1's floorplan for the pin plan, makes release 1.3's metal-only change on
the routed top, writes and checks the hand-off set of the ECO'd top, runs
flat timing on it, and then runs the sign-off command on the tile and on the
ECO'd top and the project's own checks (scan shift simulation, targets
check, scan exception proof, the bench on both RTLs, the ECO's netlist
comparison and mask comparison and their negative cases) outside CI. `make
handoff` collects the hand-off set in `build/handoff`. `make checks-negative`
runs the project's own checks on inputs broken on purpose. `make
sim-verilator` runs the bench alone, and `make cases` regenerates its cases
from the model.
