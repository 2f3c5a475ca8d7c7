#!/usr/bin/env python3
"""Write a copy of a gate netlist with the scan input of one flop left open.

The flop is the middle one of the given chain in the stitch report. The scan shift
simulation must fail on the result.
"""

import argparse
import re
import sys


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("source")
    parser.add_argument("target")
    parser.add_argument("--report", required=True)
    parser.add_argument("--chain", type=int, default=1)
    arguments = parser.parse_args()

    members = []
    current = None
    with open(arguments.report) as handle:
        for line in handle:
            words = line.split()
            if words and words[0] == "chain":
                current = int(words[1])
            elif words and current == arguments.chain and len(words) == 1:
                members.append(words[0].replace("\\", ""))
    if not members:
        sys.exit("chain %d has no flops in %s" % (arguments.chain, arguments.report))
    flop = members[len(members) // 2]

    with open(arguments.source) as handle:
        text = handle.read()
    instance = re.compile(r"(\s\\?%s\s*\([^;]*?\.SI\()[^)]*(\))" % re.escape(flop))
    text, count = instance.subn(r"\1\2", text, count=1)
    if count != 1:
        sys.exit("no scan flop %s in %s" % (flop, arguments.source))
    with open(arguments.target, "w") as handle:
        handle.write(text)
    print("scan input of %s (chain %d, flop %d of %d) left open" % (flop, arguments.chain, len(members) // 2 + 1, len(members)))


if __name__ == "__main__":
    main()
