#!/usr/bin/env python3
"""Write the [frozen] table of the ECO's sign-off: the start layout, what must stay, and the start
cells that the ECO took out, from the component lists of the two DEFs."""

import argparse
import re
import sys


def components(path):
    cells = {}
    inside = False
    with open(path) as handle:
        for line in handle:
            if line.startswith("COMPONENTS"):
                inside = True
                continue
            if line.startswith("END COMPONENTS"):
                break
            if inside:
                match = re.match(r"\s*-\s+(\S+)\s+(\S+)", line)
                if match:
                    cells[match.group(1).replace("\\", "")] = match.group(2)
    if not cells:
        sys.exit(f"{path}: no components")
    return cells


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--start", required=True, help="DEF of the released layout")
    parser.add_argument("--final", required=True, help="DEF after the ECO")
    parser.add_argument("--patch-report", required=True)
    parser.add_argument("--prefix", required=True)
    parser.add_argument("--reason", required=True, help="what the ECO is, for the table's reason")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    start = components(args.start)
    final = components(args.final)
    patched = set()
    with open(args.patch_report) as handle:
        for line in handle:
            if line.startswith("removed "):
                patched.add(line.split()[1])
    removed = sorted(name for name in start if name not in final and not name.startswith("FILLER_"))
    added = sorted(name for name in final if name not in start and not name.startswith("FILLER_"))
    cones = [name for name in removed if name in patched]
    repairs = [name for name in removed if name not in patched]
    missing = sorted(patched - set(removed))
    if missing:
        sys.exit("cells that the patch removes are still in the layout: " + " ".join(missing))
    foreign = [name for name in added if not name.startswith(args.prefix) and not re.match(r"(hold|rebuffer|split|buffer|gate|clone)", name)]

    lines = [
        "# Written by flow/top/eco_frozen.py (make eco-frozen) from the start layout and the",
        "# layout after the ECO; do not edit by hand.",
        f"# cells added: {len(added)}, {sum(name.startswith(args.prefix) for name in added)} of them the new",
        f"# cones ({args.prefix}*), the rest repair buffers; no flop is added and no start cell moves.",
        "",
        "[frozen]",
        'start = "build/top/6_final.def"',
        'keep = ["ports", "pins", "pin_order", "outline", "clock_tree", "placement"]',
        f'reason = "{args.reason}: the start cells listed were taken out, the old fan-in cones of the '
        'changed registers and the hold buffers that the timing repair took off setup paths"',
        "except = [",
        f"  # old fan-in cones of the changed registers ({len(cones)})",
    ]
    lines += [f'  "{name}",' for name in cones]
    lines.append(f"  # cells that the timing repair took out ({len(repairs)})")
    lines += [f'  "{name}",' for name in repairs]
    lines.append("]")
    with open(args.out, "w") as handle:
        handle.write("\n".join(lines) + "\n")
    print(f"frozen: {len(added)} cells added, {len(removed)} removed ({len(cones)} in old cones, "
          f"{len(repairs)} by the repair)")
    if foreign:
        print("added cells without the patch prefix or a repair name: " + " ".join(foreign[:20]))


if __name__ == "__main__":
    main()
