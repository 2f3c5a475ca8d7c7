#!/usr/bin/env python3
"""Write copies of the final netlists that break the proof behind the scan-pin exceptions.

top:  the D pin of the first register of the top takes the net of u_tile_0's
      scan_out bus, so a tile's scan output reaches a functional input;
tile: the SE pin of the flop at scan_in[0] takes the flop's own D net in place of its
      enable, so that flop may store its scan input in the functional mode.

The scan exception check must fail on each of them.
"""
import argparse
import re
import sys


def first_scan_out_net(text):
    match = re.search(r"dbf_tile\s+u_tile_0\s*\(.*?\.scan_out\(\{\s*([^,\s}]+)", text, re.S)
    if not match:
        sys.exit("scan_exception_bad: no scan_out bus on u_tile_0")
    return match.group(1)


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--top", required=True)
    parser.add_argument("--tile", required=True)
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    text = open(args.top).read()
    net = first_scan_out_net(text)
    flop = re.compile(r"(\n\s*SDF\w+\s+\S+\s*\([^;]*?\.D\()([^)]*)(\))")
    text, count = flop.subn(lambda m: m.group(1) + net + m.group(3), text, count=1)
    if count != 1:
        sys.exit("scan_exception_bad: no register in the top netlist")
    open(f"{args.out}/bad_top.v", "w").write(text)

    text = open(args.tile).read()
    port = re.search(r"\b(\w+)\s*\(\s*\.A\(scan_in\[0\]\)", text)
    net = "scan_in[0]"
    if port:
        buffered = re.search(r"\b\w+\s+" + re.escape(port.group(1)) + r"\s*\(\s*\.A\(scan_in\[0\]\),\s*\.Y\(([^)]*)\)", text)
        net = buffered.group(1) if buffered else net
    scan = re.compile(r"(\n\s*SDF\w+\s+\S+\s*\(.*?\.D\()([^)]*)(\).*?\.SE\()([^)]*)(\),\s*\.SI\(" + re.escape(net) + r"\))",
                      re.S)
    text, count = scan.subn(lambda m: m.group(1) + m.group(2) + m.group(3) + m.group(2) + m.group(5), text, count=1)
    if count != 1:
        sys.exit(f"scan_exception_bad: no flop with SI on {net} in the tile netlist")
    open(f"{args.out}/bad_tile.v", "w").write(text)


if __name__ == "__main__":
    main()
