#!/usr/bin/env python3
"""Time a level's written hand-off SDC in a clean session of the place-and-route tool, and in OpenSTA,
against the flow's final session."""

import argparse
import subprocess
import sys
from pathlib import Path

CORNERS = ("SS", "FF")
KIT_TCL = Path(__file__).resolve().parent.parent / "flow" / "common"

# the same figures in every session; only the corner option differs
FIGURES_TCL = r"""
proc group_name {end} {
  if {[$end is_path_delay]} {
    return "path delay"
  }
  return [get_name [$end target_clk]]
}

proc write_figures {path corner scene_option} {
  set output [open $path w]
  foreach {check kind} {max setup min hold} {
    set worst {}
    foreach end [find_timing_paths -path_delay $check {*}$scene_option -group_path_count 1] {
      dict set worst [group_name $end] [expr {[$end slack] * 1e12}]
    }
    if {[dict size $worst]} {
      puts $output [format "%s\t%s worst\t%.3f" $corner $kind [tcl::mathfunc::min {*}[dict values $worst]]]
    }
    dict for {group slack} $worst {
      puts $output [format "%s\t%s %s\t%.3f" $corner $kind $group $slack]
    }

    set total 0.0
    foreach end [find_timing_paths -path_delay $check {*}$scene_option -slack_max 0 \
        -group_path_count 1000000 -endpoint_path_count 1] {
      set total [expr {$total + min(0.0, [$end slack] * 1e12)}]
    }
    puts $output [format "%s\t%s tns\t%.3f" $corner $kind $total]

    foreach {side ports} [list in [list -from [all_inputs -no_clocks]] out [list -to [all_outputs]]] {
      foreach end [find_timing_paths -path_delay $check {*}$scene_option {*}$ports -group_path_count 1] {
        puts $output [format "%s\t%s %s %s\t%.3f" $corner $kind $side [group_name $end] \
          [expr {[$end slack] * 1e12}]]
      }
    }
  }
  close $output
}
"""

# The final session's own order: the tile reads its constraints before the parasitics and the top
# after them. at_mean_arrival measures clock arrival when the constraints are read, so the order
# decides the reference registers.
FLOW_LOAD = {
    "tile": r"""
source {kit}/kit.tcl
source {kit}/load.tcl
read_kit_libs {{SS FF}} {{{vts}}}
read_db {database}
set ::clock_tree_built 1
read_sdc {sdc}
set_propagated_clock [all_clocks]
foreach corner {{SS FF}} {{
  read_spef -corner $corner {spef}
}}
""",
    "top": r"""
source {kit}/kit.tcl
source {kit}/load.tcl
read_kit_libs {{SS FF}} {{{vts}}}
foreach corner {{SS FF}} {{
  read_liberty -corner $corner {tile_views}/dbf_tile_$corner.lib
}}
read_kit_lefs {{{vts}}}
read_lef {tile_views}/dbf_tile.lef
read_db {database}
foreach corner {{SS FF}} {{
  read_spef -corner $corner {spef}
}}
set ::clock_tree_built 1
read_sdc {sdc}
set_propagated_clock [all_clocks]
""",
}

# a clean session for one corner: Liberty, the hand-off netlist and SPEF, and the written SDC
CLEAN_LOAD = r"""
source {kit}/kit.tcl
foreach lib [concat [kit_cell_libs {corner} {{{vts}}}] [kit_macro_libs]] {{
  read_liberty $lib
}}
{tile_liberty}
read_verilog {netlist}
link_design {design}
read_spef {spef}
read_sdc {handoff_sdc}
"""

# OpenSTA reads the same constraints in its own way, so its figures are shown but never fail the check
OPENSTA_CAUSES = (
    "output delays with -reference_pin take the late reference arrival for setup and the early one "
    "for hold in OpenSTA, without pessimism removal",
    "the place-and-route tool adds delay where several inputs of a cell switch together, which OpenSTA "
    "does not model",
)


def run(command, log, shell=False):
    with open(log, "w") as output:
        return subprocess.run(command, shell=shell, stdout=output, stderr=subprocess.STDOUT).returncode


def read_figures(path):
    figures = {}
    if path.exists():
        for line in path.read_text().splitlines():
            fields = line.split("\t")
            if len(fields) == 3:
                figures[(fields[0], fields[1])] = float(fields[2])
    return figures


def read_corners(prefix):
    figures = {}
    for corner in CORNERS:
        figures.update(read_figures(Path(f"{prefix}.{corner}")))
    return figures


def layout_run(name, script_text, args, work):
    script = work / f"{name}.tcl"
    script.write_text(script_text)
    log = work / f"{name}.log"
    command = args.layout_command.replace("{script}", str(script)).replace("{log}", str(log))
    status = run(command, work / f"{name}.out", shell=True)
    if status:
        print(f"{name} session failed with exit {status}, see {log}")


def flow_session(names, args, work):
    prefix = work / "flow.figures"
    for corner in CORNERS:
        Path(f"{prefix}.{corner}").unlink(missing_ok=True)
    layout_run("flow", FLOW_LOAD[args.level].format(sdc=names["source_sdc"], **names) + FIGURES_TCL
               + "".join(f"write_figures {prefix}.{corner} {corner} {{-scenes {corner}}}\n" for corner in CORNERS),
               args, work)
    return read_corners(prefix)


def corner_script(corner, names, args, prefix):
    Path(f"{prefix}.{corner}").unlink(missing_ok=True)
    tile_liberty = f"read_liberty {names['tile_views']}/dbf_tile_{corner}.lib" if args.level == "top" else ""
    return (CLEAN_LOAD.format(corner=corner, tile_liberty=tile_liberty, **names) + FIGURES_TCL
            + f"write_figures {prefix}.{corner} {corner} {{}}\n")


# the place-and-route tool without its database, one corner a session
def clean_session(names, args, work):
    prefix = work / "clean.figures"
    for corner in CORNERS:
        layout_run(f"clean_{corner}", corner_script(corner, names, args, prefix), args, work)
    return read_corners(prefix)


def opensta_session(names, args, work):
    prefix = work / "opensta.figures"
    for corner in CORNERS:
        script = work / f"opensta_{corner}.tcl"
        script.write_text(corner_script(corner, names, args, prefix))
        log = work / f"opensta_{corner}.log"
        status = run([args.sta, "-no_splash", "-threads", str(args.threads), "-exit", str(script)], log)
        if status:
            print(f"opensta session at {corner} failed with exit {status}, see {log}")
    return read_corners(prefix)


def cell(value):
    return f"{value:10.3f}" if value is not None else f"{'-':>10}"


def difference(value, reference):
    if value is None or reference is None:
        return None
    return value - reference


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--level", choices=("tile", "top"), required=True)
    parser.add_argument("--mode", choices=("func", "shift"), required=True)
    parser.add_argument("--database", required=True, help="routed database of the level")
    parser.add_argument("--source-sdc", required=True)
    parser.add_argument("--handoff-sdc", required=True)
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--spef", required=True)
    parser.add_argument("--tile-views", help="folder of the tile's LEF and Liberty views, for the top")
    parser.add_argument("--vts", default="RVT LVT")
    parser.add_argument("--layout-command", required=True,
                        help="runs a script in the place-and-route tool; {script} and {log} are replaced")
    parser.add_argument("--sta", default="sta")
    parser.add_argument("--threads", type=int, default=4)
    parser.add_argument("--tolerance", type=float, default=1.0, help="ps")
    parser.add_argument("--work", required=True, help="folder for the session scripts, figures and logs")
    args = parser.parse_args()
    if args.level == "top" and not args.tile_views:
        parser.error("the top needs --tile-views")

    work = Path(args.work)
    work.mkdir(parents=True, exist_ok=True)
    design = "dbf_tile" if args.level == "tile" else "dbf_top"
    names = dict(vts=args.vts, design=design, kit=KIT_TCL)
    for name in ("database", "source_sdc", "handoff_sdc", "netlist", "spef", "tile_views"):
        value = getattr(args, name)
        names[name] = Path(value).resolve() if value else None
        if value and not names[name].exists():
            print(f"{design} {args.mode}: FAIL, no {names[name]}")
            return 1

    flow = flow_session(names, args, work)
    clean = clean_session(names, args, work)
    opensta = opensta_session(names, args, work)

    # Only the clean session gates. A figure that either gating session lacks fails.
    failures = 0
    opensta_lines = []
    print(f"{design} {args.mode}: worst slack and total negative slack in ps")
    print(f"{'corner':6} {'figure':26} {'flow':>10} {'clean':>10} {'opensta':>10} {'clean-flow':>10}")
    order = {corner: index for index, corner in enumerate(CORNERS)}
    for key in sorted(set(flow) | set(clean) | set(opensta), key=lambda key: (order[key[0]], key[1])):
        values = [figures.get(key) for figures in (flow, clean, opensta)]
        clean_gap = difference(values[1], values[0])
        if clean_gap is None:
            verdict = "MISSING"
        else:
            verdict = "DIFFERS" if abs(clean_gap) > args.tolerance else ""
        failures += bool(verdict)
        gap = cell(clean_gap) if clean_gap is not None else f"{'':>10}"
        print(f"{key[0]:6} {key[1]:26} {' '.join(cell(value) for value in values)} {gap} {verdict}".rstrip())

        opensta_gap = difference(values[2], values[0])
        if opensta_gap is None:
            opensta_lines.append(f"  {key[0]} {key[1]}: {'missing in OpenSTA' if values[0] is not None else 'OpenSTA only'}")
        elif abs(opensta_gap) > args.tolerance:
            opensta_lines.append(f"  {key[0]} {key[1]}: OpenSTA {opensta_gap:+.3f} ps against the flow")
    for column, figures in (("flow", flow), ("clean", clean)):
        if not figures:
            failures += 1
            print(f"no figures from the {column} session")

    print(f"{design} {args.mode}: OpenSTA, shown only and not gating: {len(opensta_lines)} figures missing "
          f"or more than {args.tolerance:g} ps from the flow")
    for line in opensta_lines:
        print(line)
    if opensta_lines or not opensta:
        print("known causes of OpenSTA differences:")
        for cause in OPENSTA_CAUSES:
            print(f"  {cause}")
    print(f"{design} {args.mode}: {'FAIL' if failures else 'PASS'}, {failures} figures of the clean session "
          f"missing or more than {args.tolerance:g} ps from the flow")
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
