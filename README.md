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

The routed top of release 1.1 (617.76 x 243.00 um, run `top-20`): the eight
tiles on two rows, the spine between them, and the pins at the spine's two
ends.

## Releases

| Release | Commit | What changed | Runs | Rebuild |
| --- | --- | --- | --- | --- |
| 1.0 | `916b673` | first signed-off release of both levels | `tile-12`, `top-19`; fresh clone `release-1.0` | in a fresh clone, `git checkout 916b673`, then `make signoff` |
| 1.1 | `d21392e` | change request CR-1 (an `APPLY` lands on its tick whatever the bus traffic) as an ECO on the routed top of 1.0; the tile unchanged; better tests for the mutant survivors; flat shift timing of the registers behind the clock gates | `tile-13`, `top-20`; fresh clone `release-1.1` | in a fresh clone, `make signoff` |

Release 1.0 is rebuilt from its commit: a fresh clone checked out at
`916b673` and `make signoff` rebuild both levels bit for bit and sign them
off (`runs/release-1.0.rst`). Release 1.1 keeps the RTL and flows of 1.0 as
they are. `make` first rebuilds the released top from them in `build/top`,
with the same DEF as the release 1.0 record, and then applies the ECO to it
in `build/eco/top`. The RTL change is the patch `eco/cr1/rtl.patch`, which
make applies to a copy of `rtl/` in `build/eco/rtl`.

## Release 1.1

Release 1.1 is the tile of release 1.0, byte for byte, with the top after
the ECO of change request CR-1. The tile gives SIGNOFF PASS in its whole run
`tile-13` on its unchanged layout. The top's configuration `dbf_top_eco`
holds the same limits with a `[frozen]` table and targets of its own, and
gives SIGNOFF PASS (30 checks, `frozen`, `levels` and its goals among
them) in its whole run `top-20`. Release 1.1 is signed off at both levels.
Both runs are recorded with `--record` in `runs/signoff.csv`. `make signoff`
in a fresh clone of `d21392e` rebuilt both levels bit-identical to the runs'
layouts in 1 h 39 min and ended with SIGNOFF PASS at both levels, every
figure equal to `runs/signoff.csv`, and all of the project's own checks
passing (`runs/release-1.1.rst`). Later commits change documents, records
and the negative cases of the project's checks only. The figures below come from those runs,
on the layouts that the flows of commit `590249f` build.

| Work | State |
| --- | --- |
| CR-1 bench case `apply_traffic` | fails on the 1.0 RTL (3 of 13 applies late) and passes on 1.1 (`runs/cr1-apply-traffic.rst`) |
| CR-1 RTL change | the copy of the committed set no longer waits for a cycle without tile access; a tile transfer that meets it gets one wait state, at most one for each apply |
| ECO on the routed top of 1.0 | 27 of 3,821 register, gate and port inputs change function; 110 cells added, 65 removed, 0 resized, 0 moved, 280 nets rerouted (`runs/top-20.rst`) |
| Tile | unchanged: GDS, LEF, Liberty, netlist and SPEF of release 1.0; the `levels` check of the top judges the same GDS |
| Mutant survivors | each given a better test (`reset_pulse`, `handshake`, an idle-egress check in every run); four still stand, each with its reason (verification plan, "Mutants and coverage") |
| Flat timing across both levels, both modes, SS and FF | every path meets; every shift row now has a path; 702 of the 704 timed rows of the per-port table hold their budget (open: two, below) |
| Hand-off | rebuilt for 1.1 (`make handoff`); the integration notes say which views moved |

Open, each in `signoff/pending`:

- `top-route-overflow`: the top's global route before the detailed route
  leaves 21 tracks over the 25% reserve on 21 edges in release 1.0, and a full
  global route of the patched placement 16 on 16, none over full capacity.
  The detailed route closes with 0 violations.
- `flat-shift-fabric-scan-in`: the fabric chain's input into `u_tile_0` takes
  4,359.7 ps outside the tile at SS against its 4,000 ps shift budget, with
  5,493.2 ps of slack (`top-20`). The top's own input delay of the scan port is 4,000 ps
  of that, so the top cannot bring it under the budget (`runs/flat-shift.rst`).
- `apply-landing-window`: on an idle bus both releases land an `APPLY` whose
  address phase comes 8 to 11 cycles after a tick one tick later than the
  interface description's landing rule, which covers 12 cycles. The run
  `apply_window` fails on both and stays in as a listed miss. The window of
  the rule or the RTL of the handshake has to change; neither is done here
  (`runs/cr1-apply-traffic.rst`).

Not run over the whole die: the DRC deck of the sign-off command ran on the
windows that it drew (36 of the tile's 160, 310 of the top's 1,550). Both
SRAM models have typical-only timing views and no layout in the kit, so
their cells are empty in the GDS and every figure through them is an
estimate. The sign-off bench takes twelve runs at most, so `apply_traffic`
joins the top's sign-off as an extra bench, which counts for coverage and
mutants but not for the bench check, and `make signoff` runs it on the 1.1
RTL with the other twelve (`make eco-bench`).

## RTL freeze

The RTL in `rtl/` is frozen at release 1.0. An RTL change needs a reason from
a report, a review finding or a failing test, and comes as a patch in `eco/`
with an ECO on the routed database. Release 1.1 has one, change request CR-1,
whose reason is the failing run `apply_traffic` (run record
"cr1-apply-traffic").

| Item | Value |
| --- | --- |
| `HB_TAPS` | 31 |
| Tile cells at synthesis | 26,039 (estimate 26,000) |
| Top's own cells at synthesis | 5,617 in release 1.0, 5,540 for the ECO of 1.1 (estimate 12,000) |
| All cells at synthesis | 213,929 (8 x 26,039 + 5,617; estimate 220,000) |
| Placed cells | 32,063 in each tile; 11,798 in the top's own logic in 1.0 and 11,843 in 1.1; 268,347 (8 x 32,063 + 11,843) in all |
| Tile outline | core 146.88 x 92.88 um, die 151.20 x 97.20 um (14,696.6 um2); 51.5% utilization at routing |
| Top die | 617.76 x 243.00 um (150,115.7 um2): four tiles of 151.20 um and three channels of 4.32 um; two rows of 97.20 um and a spine of 48.60 um |
| Pin order | tile: the interface description, "Spine-edge pin order"; top: the floorplan document, "Pins" |

## Targets and results

Figures of the tile come from the sign-off command's whole run `tile-13`
and those of the top from the whole run `top-20` of `dbf_top_eco`, both
recorded in `runs/signoff.csv` with report excerpts in `runs/excerpts/`.
Flat timing is the project's script on the same layouts (`runs/flat/`). The
bench figures come from the same runs. Power, IR drop and timing through the
SRAMs rest on their typical-only views and are estimates.

| Target | Specification | Measured | Run |
| --- | --- | --- | --- |
| Tile `sample_clk` setup at SS, 5% OCV, 30 ps | slack >= 0 at 1.0 ns | +50.6 ps | `tile-13` sign-off |
| Tile hold at FF and SS, 10 ps | slack >= 0 | +8.2 ps | `tile-13` sign-off |
| Tile shift mode at 10 ns | slack >= 0 | +282.6 ps setup, +8.2 ps hold | `tile-13` sign-off |
| Tile clock | | 237 ps insertion at SS, 33 ps skew, 16 ps port skew | `tile-13` sign-off |
| Tile utilization | 52% | 51.5% | `tile-13` sign-off |
| Tile die area | at most 14,700 um2 | 14,696.6 um2 | `tile-13` sign-off |
| Tile static IR drop | at most 0.5% (its share of 3%) | 0.42% (estimate) | `tile-13` sign-off |
| Tile power, workload | | 24.1 mW (estimate) | `tile-13` sign-off |
| Tile DRC and LVS | clean | 0 router violations; DRC (36 of 160 windows, as the command draws them) and LVS pass | `tile-13` sign-off |
| SLVT share | at most 25% at each level | 0% tile, 0% top | flow reports of `tile-11` and `top-20` |
| Channels between tiles | at most 10 um | 4.32 um | floorplan |
| Ring egress | 250 beam samples/us | 250.00 | bench `workload` |
| Lowest element rate | 31.25 MS/s | 31.25 | bench `workload` |
| Top setup and hold, own paths with the tiles' views | slack >= 0 | +77.9 ps setup at SS, +13.0 ps hold at FF; shift +514.7 ps setup | `top-20` sign-off |
| Top clock | | 579 ps insertion at SS, 38 ps skew, 22 ps port skew | `top-20` sign-off |
| Top die area | at most 150,200 um2 | 150,115.7 um2 | `top-20` sign-off |
| Top static IR drop | at most 2.5% (its share of 3%) | 1.48% VDD, 1.37% VSS (estimate: tiles at 24.1 mW from their own run) | `top-20` sign-off |
| Top power, workload | | 199.1 mW (estimate) | `top-20` sign-off |
| Top DRC and LVS | clean | 0 router violations; DRC (310 of 1,550 windows, as the command draws them) and LVS pass | `top-20` sign-off |
| ECO of release 1.1 | no start cell moved; at most 236 cells added or removed and 650 nets rerouted (the configuration's own targets) | 0 moved; 110 added, 65 removed, 280 nets rerouted | `top-20` sign-off, `frozen` and `goals` |
| Flat timing across both levels, all eight tiles, both modes | slack >= 0 | +39.3 ps setup at SS; +6.7 ps hold at FF in both modes, inside a tile; worst boundary path +61.1 ps hold at FF, +324.4 ps setup at SS | flat timing of `top-20` |
| Tile port budgets in all eight places | hold in every place | 702 of 704 timed rows hold (least margin +12.6 ps); 2 shift rows miss, fabric scan in of `u_tile_0` by 359.7 ps (open); 64 functional scan rows have no path by design | `runs/flat/rebudget.csv`, `top-20` |
| Top global route before the detailed route | no overflow | 21 tracks on 21 edges over the 25% reserve in 1.0; 16 on 16 in a full global route of the 1.1 placement (open) | `top-19` and `top-20` flow |
| Hand-off constraints in a clean session | the flow's slacks | 0 figures more than 1 ps from the flow, both levels and modes | `make handoff` of `top-20` |
| Coverage | 90% lines and branches | 100% of lines (632 of 632) and branches (220 of 220) (tile); 99.8% of lines (1,050 of 1,052) and of branches (400 of 401) with the CR-1 bench, 98.6% and 98.8% by the twelve runs alone (top) | sign-off |
| Mutants | 26 of 30, 14 of 20 | 28 of 30 and 20 of 20 (tile); 29 of 30 and 19 of 20 (top) | sign-off |

## Layout of the repository

| Folder | Contents |
| --- | --- |
| `doc/` | specification, interface, integration notes, constraints and floorplan derivations, design review, verification plan, checks |
| `rtl/` | SystemVerilog of release 1.0, one module per file; `rtl/models/` holds simulation models of the macros and the clock-gate cell |
| `eco/` | the RTL change of each ECO after release 1.0 as a patch (`cr1/rtl.patch`, change request CR-1 of release 1.1) |
| `model/` | bit-exact reference model, case generator and table generator |
| `tb/`, `tests/cases/` | the self-checking testbench and its generated cases |
| `constraints/` | SDC of each level and mode |
| `flow/` | floorplan, grid, placement, clock, routing, ECO, view and hand-off scripts of each level, the tile's budget view and flat timing, the functional ECO of release 1.1 (`eco.mk`, `top/eco_patch.py`, `top/eco_functional.tcl`, `top/eco_frozen.py`), and their make includes |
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
and mutant checks on the tile and on the top of release 1.1 (`dbf_top_eco`,
on the patched copy of the RTL), the tile flow through placement with its
checks and the equivalence proof, the floorplan check, and the early
constraint runs of both levels. `make signoff` rebuilds both levels of
release 1.0 to GDS through their ECO stages, applies the ECO of release 1.1
to the released top, writes and checks the hand-off set, runs flat timing,
and then runs the sign-off command on the tile and on `dbf_top_eco` and the
project's own checks (scan shift simulation, targets check, scan exception
proof, the bench of release 1.1 with its CR-1 run) outside CI. `make handoff` collects the hand-off set in
`build/handoff`. `make checks-negative` runs the project's own checks on
inputs broken on purpose. `make sim-verilator` runs the bench alone, and
`make cases` regenerates its cases from the model.
