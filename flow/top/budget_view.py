#!/usr/bin/env python3
"""Budget view of the tile: its timing view with the budgeted ports' arcs set from the port budgets."""
import argparse
import re
import sys
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parents[2] / "scripts"))
import rebudget  # noqa: E402

GROUP_CLOCK = {
    "ring_in": "sample_clk", "samples": "sample_clk", "tick_apply": "sample_clk", "sample_reset": "sample_clk",
    "sample_scan_in": "sample_clk", "ring_out": "sample_clk", "sample_scan_out": "sample_clk",
    "configuration": "fabric_clk", "fabric_reset": "fabric_clk", "fabric_scan_in": "fabric_clk",
    "read_data": "fabric_clk", "fabric_scan_out": "fabric_clk",
}
# The top times setup through the tile scan pins in the shift mode alone (its functional mode
# has a false path there), so these groups take their late limits from the shift mode.
SHIFT_SETUP_GROUPS = {"sample_scan_in", "sample_scan_out"}
# The fabric chain runs from tile to tile with no register of the top between them, and no split
# of the period between two tiles' maximums describes such a link. These pins keep the measured
# late arcs; their minimums add up along a link and stay.
MEASURED_LATE_GROUPS = {"fabric_scan_in", "fabric_scan_out"}
OUTPUT_TRANSITION = 20.0


def fail(message):
    sys.exit(f"budget_view: {message}")


def periods(path):
    found = {}
    for line in Path(path).read_text().splitlines():
        match = re.match(r"\s*create_clock -name (\w+) -period (\d+(?:\.\d+)?) ", line)
        if match:
            found[match.group(1)] = float(match.group(2))
    for clock in set(GROUP_CLOCK.values()):
        if clock not in found:
            fail(f"{path} creates no clock {clock}")
    return found


def insertion(path, corner):
    """Mean insertion delay of each clock at the tile's flops, from the routed tile's clock report."""
    found = {}
    for line in Path(path).read_text().splitlines():
        fields = line.split()
        if len(fields) >= 5 and fields[1] == corner and fields[2] == "flops":
            found[fields[0]] = float(fields[4])
    for clock in set(GROUP_CLOCK.values()):
        if clock not in found:
            fail(f"{path} gives no flop insertion of {clock} at {corner}")
    return found


def group_of(port):
    for group, patterns in rebudget.GROUP_PORTS.items():
        for pattern in patterns.split():
            if pattern.endswith("*") and port.startswith(pattern[:-1]) or port == pattern:
                return group
    return None


def block_end(text, start):
    """Index just past the brace that closes the group opening at or after start."""
    depth = 0
    index = text.index("{", start)
    while True:
        char = text[index]
        if char == "{":
            depth += 1
        elif char == "}":
            depth -= 1
            if depth == 0:
                return index + 1
        index += 1


def scalar(name, value):
    return f'        {name}(scalar) {{\n          values("{value:.2f}");\n        }}\n'


def check_arc(clock, kind, value):
    return (f"      timing() {{\n        related_pin : \"{clock}\";\n        timing_type : {kind};\n"
            + scalar("rise_constraint", value) + scalar("fall_constraint", value) + "      }\n")


def output_arc(clock, value, early):
    condition = '        sdf_cond : "1\'b1";\n' if early else ""
    return (f"      timing() {{\n        related_pin : \"{clock}\";\n        timing_type : rising_edge;\n{condition}"
            + scalar("cell_rise", value) + scalar("rise_transition", OUTPUT_TRANSITION)
            + scalar("cell_fall", value) + scalar("fall_transition", OUTPUT_TRANSITION) + "      }\n")


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--view", required=True, help="the tile's timing view at this corner")
    parser.add_argument("--corner", required=True)
    parser.add_argument("--clock-report", required=True, help="the routed tile's clock tree report")
    parser.add_argument("--sdc", required=True, help="functional constraints: periods and budgets")
    parser.add_argument("--shift-sdc", required=True, help="shift constraints: their minimums count too")
    parser.add_argument("--derate-late", type=float, default=1.0)
    parser.add_argument("--derate-early", type=float, default=1.0)
    parser.add_argument("--uncertainty-setup", type=float, default=0.0)
    parser.add_argument("--uncertainty-hold", type=float, default=0.0)
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    budgets = rebudget.read_sdc(args.sdc, "func")
    budgets.update(rebudget.read_sdc(args.shift_sdc, "shift"))
    period = {"func": periods(args.sdc), "shift": periods(args.shift_sdc)}
    latency = insertion(args.clock_report, args.corner)
    text = Path(args.view).read_text()

    # The functional maximum sets the late limits, since the shift clocks are ten times slower,
    # but for the scan ports. The larger minimum of the two modes sets the early ones: both modes'
    # hold repair reads this view.
    pieces = []
    position = 0
    replaced = {}
    for match in re.finditer(r'^    +pin\("([^"]+)"\) \{\n', text, re.M):
        port = match.group(1)
        name = port.split("[")[0]
        group = group_of(port) or group_of(name)
        if group is None:
            continue
        end = block_end(text, match.start())
        body = text[match.end():end - 1]
        direction = re.search(r"direction : (\w+);", body).group(1)
        clock = GROUP_CLOCK[group]
        measured_late = group in MEASURED_LATE_GROUPS
        kept = []
        cursor = 0
        for arc in re.finditer(r"^      timing\(\) \{", body, re.M):
            kept.append(body[cursor:arc.start()])
            cursor = block_end(body, arc.start())
            text_of_arc = body[arc.start():cursor]
            if measured_late and ("setup_rising" in text_of_arc
                                  or "rising_edge" in text_of_arc and "sdf_cond" not in text_of_arc):
                kept.append(text_of_arc)
            if body[cursor:cursor + 1] == "\n":
                if measured_late and kept[-1] is text_of_arc:
                    kept.append("\n")
                cursor += 1
        kept.append(body[cursor:])
        kept = "".join(kept).rstrip(" ")
        setup_mode = "shift" if group in SHIFT_SETUP_GROUPS else "func"
        high = budgets[(setup_mode, group, "max")]
        low = max(budgets[("func", group, "min")], budgets[("shift", group, "min")])
        inside = latency[clock]
        late = period[setup_mode][clock] - args.uncertainty_setup
        # An input gets a setup and a hold check that hold its arrival between the budgets,
        # counted from the tile's mean register arrival. An output gets an early and a late
        # clock-to-output arc that leave the top exactly the outside's share.
        if direction == "input":
            arcs = check_arc(clock, "hold_rising", inside + low - args.uncertainty_hold)
            if not measured_late:
                arcs = check_arc(clock, "setup_rising", late - inside - high) + arcs
        elif direction == "output":
            arcs = output_arc(clock, (inside - low + args.uncertainty_hold) / args.derate_early, True)
            if not measured_late:
                arcs += output_arc(clock, (inside + late - high) / args.derate_late, False)
        else:
            fail(f"{port} is {direction}")
        pieces.append(text[position:match.end()])
        pieces.append(kept + arcs + "    ")
        position = end - 1
        replaced[group] = replaced.get(group, 0) + 1
    pieces.append(text[position:])
    missing = [group for group in rebudget.GROUP_PORTS if group not in replaced]
    if missing:
        fail(f"{args.view} has no pin of {', '.join(missing)}")
    result = "".join(pieces)
    result = re.sub(r"library \((\w+)\)", r"library (\1_budget)", result, count=1)
    Path(args.out).write_text(result)
    for group in rebudget.GROUP_PORTS:
        print(f"{group:16} {replaced[group]:3} pins")


if __name__ == "__main__":
    main()
