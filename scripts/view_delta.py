#!/usr/bin/env python3
"""How far the timing views of one level moved between two releases: for each port group, the
largest change of a delay or constraint table's first entry (the smallest slew and load, whose
break points every view shares), and the pins whose arcs appear or go."""

import argparse
import os
import re
import tempfile
import sys
from collections import defaultdict


def read_view(path):
    text = open(path).read()
    tables = {}
    pin = related = kind = None
    depth = 0
    pin_depth = timing_depth = None
    index = {}
    for raw in text.split("\n"):
        line = raw.strip()
        match = re.match(r"pin\s*\(\s*\"?([^\")]+)\"?\s*\)", line)
        if match and pin is None:
            pin, pin_depth = match.group(1), depth
        elif pin is not None and re.match(r"timing\s*\(", line):
            timing_depth = depth
            related, kind = None, "combinational"
        elif timing_depth is not None:
            match = re.match(r"related_pin\s*:\s*\"?([^\";]+)\"?", line)
            if match:
                related = match.group(1)
            match = re.match(r"timing_type\s*:\s*\"?(\w+)\"?", line)
            if match:
                kind = match.group(1)
            match = re.match(r"(cell_rise|cell_fall|rise_transition|fall_transition|rise_constraint|"
                             r"fall_constraint)\s*\(", line)
            if match:
                table = match.group(1)
                index = {}
            match = re.match(r"(index_[12])\s*\(\s*\"([^\"]*)\"", line)
            if match:
                index[match.group(1)] = [float(value) for value in match.group(2).split(",")]
            match = re.match(r"values\s*\((.*)", line)
            if match:
                rows = re.findall(r"\"([^\"]*)\"", raw)
                tables.setdefault((pin, related, kind, table), []).append((dict(index), rows))
        depth += line.count("{") - line.count("}")
        if timing_depth is not None and depth <= timing_depth:
            timing_depth = None
        if pin is not None and depth <= pin_depth:
            pin = None
    return tables


def read_values(path):
    """values() groups span lines; join each before parsing"""
    text = open(path).read()
    text = re.sub(r"\\\n", " ", text)
    text = re.sub(r"values\s*\(([^)]*)\)", lambda match: "values(" + " ".join(match.group(1).split()) + ")", text)
    with tempfile.NamedTemporaryFile("w", suffix=".lib", delete=False) as handle:
        handle.write(text)
    try:
        return read_view(handle.name)
    finally:
        os.unlink(handle.name)


def group_of(pin):
    name = re.sub(r"\[\d+\]$", "", pin)
    for prefix in ("ahb_", "ring_in_", "ring_out_", "sample_", "scan_"):
        if name.startswith(prefix):
            return prefix + "*"
    return name


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--old", required=True)
    parser.add_argument("--new", required=True)
    args = parser.parse_args()
    old = read_values(args.old)
    new = read_values(args.new)
    worst = defaultdict(lambda: (0.0, "unchanged"))
    compared = 0
    for key in sorted(set(old) & set(new), key=str):
        for (_, old_rows), (_, new_rows) in zip(old[key], new[key]):
            before = float(old_rows[0].split(",")[0])
            after = float(new_rows[0].split(",")[0])
            compared += 1
            group = group_of(key[0])
            if abs(after - before) > abs(worst[group][0]):
                worst[group] = (after - before, f"{key[0]} from {key[1]} ({key[2]}, {key[3]}), "
                                                f"{before:.1f} to {after:.1f} ps")
    if compared == 0:
        sys.exit("no table entries in common")
    print(f"{compared} table entries compared")
    for group in sorted(worst):
        delta, where = worst[group]
        print(f"{group:14s} largest change {delta:+8.2f} ps  {where}")
    gone = sorted({key[0] for key in old} - {key[0] for key in new})
    came = sorted({key[0] for key in new} - {key[0] for key in old})
    print(f"pins with arcs only in the old view: {len(gone)} {' '.join(gone[:8])}")
    print(f"pins with arcs only in the new view: {len(came)} {' '.join(came[:8])}")


if __name__ == "__main__":
    main()
