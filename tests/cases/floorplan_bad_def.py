#!/usr/bin/env python3
"""Write a copy of a placed tile DEF that breaks three floorplan targets.

The alignment SRAM loses its mirror (FN becomes N), ring_in_sum[0] moves to the
north edge on M4, and the placement blockages are dropped. scripts/check_floorplan.py
must fail on the result.
"""

import re
import sys


def main():
    source, target = sys.argv[1], sys.argv[2]
    with open(source) as handle:
        text = handle.read()

    text, count = re.subn(r"(- \S+ fakeram_256x128 \+ (?:FIXED|FIRM|PLACED) \( -?\d+ -?\d+ \)) FN", r"\1 N", text)
    if count != 1:
        sys.exit("no mirrored alignment SRAM in %s" % source)

    die_top = re.search(r"DIEAREA \( -?\d+ -?\d+ \) \( -?\d+ (-?\d+) \)", text).group(1)
    pin = re.compile(r"(- ring_in_sum\[0\] [^;]*?\+ LAYER )M[35]([^;]*?\+ (?:PLACED|FIXED) \( -?\d+ )-?\d+( \) )\w+")
    text, count = pin.subn(lambda match: "%sM4%s%d%sS" % (match.group(1), match.group(2), int(die_top) - 19, match.group(3)), text, count=1)
    if count != 1:
        sys.exit("no placed pin ring_in_sum[0] in %s" % source)

    text, count = re.subn(r"\nBLOCKAGES \d+ ;.*?END BLOCKAGES\n", "\n", text, flags=re.S)
    if count != 1:
        sys.exit("no blockages in %s" % source)

    with open(target, "w") as handle:
        handle.write(text)


if __name__ == "__main__":
    main()
