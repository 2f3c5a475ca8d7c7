#!/usr/bin/env python3
"""Write copies of the tile's and the top's DEF that miss each target of scripts/check_targets.py.

Tile: the die is 30 um wider (utilization), half the logic cells become SLVT,
ring_in_sum[0] moves to the north edge on M4, one M6 wire moves to M7 and one M2 wire
to M1. Top: its cells become SLVT, u_tile_2 moves 8 um east (channels), u_tile_5
loses its mirror (orientation and pin side), one net gets a wire on M8 and the M9
supply straps move to M7. The top's copy is judged as a routed DEF.
"""

import argparse
import itertools
import re
import sys

SLVT_PATTERN = re.compile(r"^(    - \S+ (?:INV|BUF|AND|OR|NAND|NOR|XOR|XNOR|AO|OA|SDF)\w*_ASAP7_75t_)([RL])( )", re.M)


def replace(pattern, replacement, text, what, count=1, flags=0):
    text, done = re.subn(pattern, replacement, text, count=count, flags=flags)
    if done == 0:
        sys.exit("no %s found" % what)
    return text


def half_to_slvt(text):
    count = itertools.count()
    return SLVT_PATTERN.sub(lambda match: match.group(1) + ("SL" if next(count) % 2 == 0 else match.group(2)) + match.group(3), text)


def bad_tile(text):
    die = re.search(r"DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", text)
    text = text.replace(die.group(0), "DIEAREA ( %s %s ) ( %d %s )" % (die.group(1), die.group(2), int(die.group(3)) + 30000, die.group(4)), 1)
    text = half_to_slvt(text)
    pin = r"(- ring_in_sum\[0\] [^;]*?\+ LAYER )M[35]([^;]*?\+ (?:PLACED|FIXED) \( -?\d+ )-?\d+( \) )\w+"
    text = replace(pin, lambda match: "%sM4%s%d%sS" % (match.group(1), match.group(2), int(die.group(4)) - 19, match.group(3)),
                   text, "placed pin ring_in_sum[0]", flags=re.S)
    text = replace(r"NEW M6 (\( \d+ \d+ \) \()", r"NEW M7 \1", text, "M6 wire")
    text = replace(r"NEW M2 (\( \d+ \d+ \) \()", r"NEW M1 \1", text, "M2 wire")
    return text


def bad_top(text):
    text = re.sub(r"^(    - \S+ \w+_ASAP7_75t_)[RL]( )", r"\1SL\2", text, flags=re.M)
    text = replace(r"(- u_tile_2 \S+ \+ (?:FIXED|PLACED) \( )(-?\d+)", lambda match: "%s%d" % (match.group(1), int(match.group(2)) + 8000),
                   text, "tile u_tile_2")
    text = replace(r"(- u_tile_5 \S+ \+ (?:FIXED|PLACED) \( -?\d+ -?\d+ \) )FS", r"\1N", text, "mirrored tile u_tile_5")
    text = replace(r"(\nNETS \d+ ;\n    - \S+ [^;]*?)( ;)", r"\1 + ROUTED M8 ( 1000 1000 ) ( 5000 * )\2", text, "first net")
    text = replace(r"(NEW|ROUTED) M9 (\d+)", r"\1 M7 \2", text, "M9 strap", count=0)
    return text


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--tile-def", required=True)
    parser.add_argument("--top-def", required=True)
    parser.add_argument("--out", required=True, help="folder for bad_tile.def and bad_top.def")
    arguments = parser.parse_args()

    for source, target, change in ((arguments.tile_def, "bad_tile.def", bad_tile), (arguments.top_def, "bad_top.def", bad_top)):
        with open(source) as handle:
            text = handle.read()
        with open("%s/%s" % (arguments.out, target), "w") as handle:
            handle.write(change(text))


if __name__ == "__main__":
    main()
