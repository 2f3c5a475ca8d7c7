#!/usr/bin/env python3
"""Write a copy of the top's stitch report with the flops ahead of the tiles in chain 16 moved
behind them, as the chain ran before it had a head of the top's own flops. The trace must then
fail on chain 16."""

import argparse
import sys


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("source")
    parser.add_argument("target")
    parser.add_argument("--chain", type=int, default=16)
    arguments = parser.parse_args()

    before, head, rest, after = [], [], [], []
    current = None
    seen_tile = False
    with open(arguments.source) as handle:
        for line in handle:
            words = line.split()
            if words and words[0] == "chain":
                current = int(words[1])
                (before if current <= arguments.chain else after).append(line)
            elif current == arguments.chain:
                if len(words) == 3 and words[1] == "chain":
                    seen_tile = True
                    rest.append(line)
                elif seen_tile:
                    rest.append(line)
                else:
                    head.append(line)
            else:
                (before if current is None or current < arguments.chain else after).append(line)
    if not head or not seen_tile:
        sys.exit(f"chain {arguments.chain} of {arguments.source} has no flops ahead of a tile")
    tiles = [line for line in rest if len(line.split()) == 3 and line.split()[1] == "chain"]
    flops = [line for line in rest if line not in tiles]
    with open(arguments.target, "w") as handle:
        handle.writelines(before + tiles + head + flops + after)
    print(f"chain {arguments.chain}: {len(head)} head flops moved behind {len(tiles)} tiles")


if __name__ == "__main__":
    main()
