#!/usr/bin/env python3
"""Tile port budgets from flat timing, and the table that compares them.

propose: reads the flat timing tables of the eight tile instances (one per mode,
as the flat timing script writes them) and prints the port budgets that the
rule below gives; check: fails unless both tile constraint sets give exactly
those budgets, one line per group and side. Each budget is the outside's share of the
path, counted from the tile's mean register arrival, as in the constraint sets:

  max   the worst delay that flat timing measured outside the tile over all eight
        instances and both corners, plus a guard of 50 ps, rounded up to 50 ps.
        In the shift mode a budget moves only where flat timing breaks it or
        leaves it less than the guard: the shift clock's period is 10 ns and the
        tile's own shift paths keep more than 5 ns.
  min   the least delay that flat timing measured outside the tile over all
        eight instances and both corners, less a guard of 10 ps, rounded down to
        5 ps (for an output, a negative value asks the tile to hold its output
        that much past its mean arrival).

A group that flat timing found no path for keeps its budget.

table: writes the per-port comparison of budgets and flat delays, before and
after the rebudget, for every group, instance, check and corner.

Every row must parse, every group must appear in the tables with all eight
instances, and every port delay of a constraint set must be one group's
budget (scan_en aside), or the script stops with an error. The table's exit status is 1 where
a row after the rebudget misses its budget or its slack.
"""
import argparse
import csv
import math
import re
import sys

# the budgets the tile was first hardened with: (mode, group) -> (min, max), ps
FIRST = {}
for group in ("ring_in", "samples", "tick_apply", "sample_scan_in", "ring_out", "sample_scan_out"):
    FIRST[("func", group)] = (0 if group in ("ring_out", "sample_scan_out") else 20, 600)
FIRST[("func", "sample_reset")] = (20, 500)
for group in ("configuration", "fabric_reset", "fabric_scan_in"):
    FIRST[("func", group)] = (20, 1500)
for group in ("read_data", "fabric_scan_out"):
    FIRST[("func", group)] = (0, 1500)
for (mode, group), (low, high) in list(FIRST.items()):
    FIRST[("shift", group)] = (low, 4000)

INSTANCES = [f"u_tile_{index}" for index in range(8)]
SETUP_GUARD, SETUP_STEP = 50.0, 50
HOLD_GUARD, HOLD_STEP = 10.0, 5
FIELDS = ["mode", "corner", "check", "group", "direction", "clock", "instance", "budget_ps",
          "measured_ps", "margin_ps", "slack_ps", "startpoint", "endpoint"]


def fail(message):
    sys.exit(f"rebudget: {message}")


def read_table(path, mode):
    """Rows of one flat timing table, checked: every group, check, corner and instance once."""
    try:
        handle = open(path, newline="")
    except OSError as error:
        fail(f"cannot read {path}: {error}")
    with handle:
        reader = csv.DictReader(handle)
        if reader.fieldnames != FIELDS:
            fail(f"{path}: unexpected header {reader.fieldnames}")
        rows = {}
        for number, row in enumerate(reader, start=2):
            if row["mode"] != mode:
                fail(f"{path}:{number}: mode {row['mode']!r}, expected {mode!r}")
            if (mode, row["group"]) not in FIRST:
                fail(f"{path}:{number}: unknown group {row['group']!r}")
            if row["check"] not in ("setup", "hold") or row["corner"] not in ("SS", "FF") \
                    or row["instance"] not in INSTANCES:
                fail(f"{path}:{number}: unparsed row {row}")
            if row["startpoint"] == "no path":
                row["measured"] = None
            else:
                try:
                    row["measured"] = float(row["measured_ps"])
                    float(row["slack_ps"])
                except ValueError:
                    fail(f"{path}:{number}: unparsed delay or slack in {row}")
            key = (row["group"], row["check"], row["corner"], row["instance"])
            if key in rows:
                fail(f"{path}:{number}: second row for {key}")
            rows[key] = row
    for (table_mode, group) in FIRST:
        if table_mode != mode:
            continue
        for check in ("setup", "hold"):
            for corner in ("SS", "FF"):
                for instance in INSTANCES:
                    if (group, check, corner, instance) not in rows:
                        fail(f"{path}: no row for {group} {check} {corner} {instance}")
    return rows


def new_budgets(tables):
    budgets = {}
    for (mode, group), (low, high) in sorted(FIRST.items()):
        rows = tables[mode]
        late = [rows[(group, "setup", c, i)]["measured"] for c in ("SS", "FF") for i in INSTANCES]
        early = [rows[(group, "hold", c, i)]["measured"] for c in ("SS", "FF") for i in INSTANCES]
        late = [value for value in late if value is not None]
        early = [value for value in early if value is not None]
        new_high, new_low = high, low
        if late:
            worst = max(late)
            proposed = int(math.ceil((worst + SETUP_GUARD) / SETUP_STEP) * SETUP_STEP)
            if mode == "func" or high - worst < SETUP_GUARD:
                new_high = proposed
        if early:
            least = min(early)
            new_low = int(math.floor((least - HOLD_GUARD) / HOLD_STEP) * HOLD_STEP)
        budgets[(mode, group)] = (new_low, new_high, min(early) if early else None,
                                  max(late) if late else None)
    return budgets


GROUP_PORTS = {
    "ring_in": "ring_in_*", "samples": "sample_data* sample_valid", "tick_apply": "sync_tick sync_apply",
    "sample_reset": "sample_rst_n", "sample_scan_in": "scan_in[0] scan_in[1]", "ring_out": "ring_out_*",
    "sample_scan_out": "scan_out[0] scan_out[1]", "configuration": "cfg_sel cfg_write cfg_addr* cfg_wdata*",
    "fabric_reset": "fabric_rst_n", "fabric_scan_in": "scan_in[2]", "read_data": "cfg_rdata*",
    "fabric_scan_out": "scan_out[2]",
}
# scan_en selects the mode and holds its value while the chains shift, so it has no budget
STATIC_DELAY = re.compile(r"^set_input_delay \{\*\}\$(sample|fabric)_outside -(max|min) \d+ \[get_ports \{scan_en\}\]"
                          r"( -add_delay)?$")
DELAY = re.compile(r"^set_(input|output)_delay \{\*\}\$(sample|fabric)_outside -(max|min) (-?\d+) "
                   r"\[get_ports \{([^}]*)\}\]$")


def read_sdc(path, mode):
    """The port budgets that a tile constraint set gives: one line a group and side."""
    budgets = {}
    try:
        lines = open(path).read().splitlines()
    except OSError as error:
        fail(f"cannot read {path}: {error}")
    groups = {ports: group for group, ports in GROUP_PORTS.items()}
    for number, line in enumerate(lines, start=1):
        line = line.strip()
        if not line.startswith(("set_input_delay", "set_output_delay")):
            continue
        if STATIC_DELAY.match(line):
            continue
        match = DELAY.match(line)
        if not match or match.group(5) not in groups:
            fail(f"{path}:{number}: unparsed port delay: {line}")
        group = groups[match.group(5)]
        key = (mode, group, match.group(3))
        if key in budgets:
            fail(f"{path}:{number}: second {match.group(3)} budget for {group}")
        budgets[key] = int(match.group(4))
    for (table_mode, group) in FIRST:
        for side in ("min", "max"):
            if table_mode == mode and (mode, group, side) not in budgets:
                fail(f"{path}: no {side} budget for {group}")
    return budgets


def describe(budgets):
    lines = []
    for (mode, group), (low, high, least, worst) in sorted(budgets.items()):
        first_low, first_high = FIRST[(mode, group)]
        lines.append(f"{mode:5} {group:16} max {first_high:>5} -> {high:>5}   min {first_low:>4} -> {low:>4}   "
                     f"flat max {'-' if worst is None else f'{worst:.1f}':>7}, min {'-' if least is None else f'{least:.1f}':>6}")
    return "\n".join(lines)


def write_table(before, after, budgets, path):
    """One row for each mode, group, check, corner and instance."""
    with open(path, "w", newline="") as handle:
        writer = csv.writer(handle, lineterminator="\n")
        writer.writerow(["mode", "group", "direction", "check", "corner", "instance",
                         "budget_before_ps", "flat_before_ps", "margin_before_ps", "slack_before_ps",
                         "budget_after_ps", "flat_after_ps", "margin_after_ps", "slack_after_ps"])
        misses = 0
        for mode in ("func", "shift"):
            for (table_mode, group) in sorted(FIRST):
                if table_mode != mode:
                    continue
                for check in ("setup", "hold"):
                    side = "max" if check == "setup" else "min"
                    first = FIRST[(mode, group)][1 if side == "max" else 0]
                    revised = budgets[(mode, group, side)]
                    for corner in ("SS", "FF"):
                        for instance in INSTANCES:
                            old = before[mode][(group, check, corner, instance)]
                            new = after[mode][(group, check, corner, instance)]
                            cells = []
                            for row, budget in ((old, first), (new, revised)):
                                if row["measured"] is None:
                                    cells += [f"{budget:g}", "no path", "", ""]
                                    continue
                                margin = budget - row["measured"] if side == "max" else row["measured"] - budget
                                cells += [f"{budget:g}", f"{row['measured']:.1f}", f"{margin:.1f}", row["slack_ps"]]
                                if row is new and (margin < 0 or float(row["slack_ps"]) < 0):
                                    misses += 1
                            writer.writerow([mode, group, old["direction"], check, corner, instance] + cells)
    return misses


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    sub = parser.add_subparsers(dest="command", required=True)
    for name in ("propose", "check", "table"):
        command = sub.add_parser(name)
        command.add_argument("--before", nargs=2, required=True, metavar=("FUNC", "SHIFT"),
                             help="flat timing tables of the layout before the rebudget")
        if name != "propose":
            command.add_argument("--sdc", nargs=2, required=True, metavar=("FUNC", "SHIFT"),
                                 help="the tile's constraint sets")
        if name == "table":
            command.add_argument("--after", nargs=2, required=True, metavar=("FUNC", "SHIFT"))
            command.add_argument("--out", required=True)
    args = parser.parse_args()
    before = {"func": read_table(args.before[0], "func"), "shift": read_table(args.before[1], "shift")}
    proposed = new_budgets(before)
    if args.command == "propose":
        print(describe(proposed))
        return 0
    given = {**read_sdc(args.sdc[0], "func"), **read_sdc(args.sdc[1], "shift")}
    if args.command == "check":
        wrong = 0
        for (mode, group), (low, high, _, _) in sorted(proposed.items()):
            for side, value in (("min", low), ("max", high)):
                if given[(mode, group, side)] != value:
                    print(f"rebudget: {mode} {group} {side} is {given[(mode, group, side)]} in the constraints,"
                          f" the rule gives {value}")
                    wrong += 1
        print(f"rebudget: {wrong} of {2 * len(proposed)} budgets differ from the rule")
        return 1 if wrong else 0
    after = {"func": read_table(args.after[0], "func"), "shift": read_table(args.after[1], "shift")}
    misses = write_table(before, after, given, args.out)
    print(f"rebudget: {misses} rows after the rebudget miss their budget or their slack")
    return 1 if misses else 0


if __name__ == "__main__":
    sys.exit(main())
