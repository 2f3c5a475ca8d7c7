#!/usr/bin/env python3
"""Write a copy of a placed tile DEF in which scan_in[1] no longer reaches a scan input.

The first scan input behind the port's buffer is moved to the flop's data pin.
scripts/check_floorplan.py must report two chains instead of three.
"""

import re
import sys


def main():
    source, target = sys.argv[1], sys.argv[2]
    with open(source) as handle:
        text = handle.read()

    buffer = re.search(r"- scan_in\[1\] \( PIN scan_in\[1\] \) \( (\S+) A \)", text)
    if not buffer:
        sys.exit("scan_in[1] drives no buffer in %s" % source)
    net = re.compile(r"(- \S+ \( %s Y \) [^;]*?\( \S+ )SI( \))" % re.escape(buffer.group(1)))
    text, count = net.subn(r"\1D\2", text, count=1)
    if count != 1:
        sys.exit("the buffer %s drives no scan input in %s" % (buffer.group(1), source))

    with open(target, "w") as handle:
        handle.write(text)


if __name__ == "__main__":
    main()
