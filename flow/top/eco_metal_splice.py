#!/usr/bin/env python3
"""Metal-only ECO: puts the wires of the scratch layout's routed nets into the patched DEF. A net
routed whole takes its new wires; a branch is added to its net's old wires."""

import argparse
import re
import sys


def statements(lines):
    """the NETS section's statements, each as (name, text), with the rest of the file around them"""
    head, nets, tail = [], [], []
    state = "head"
    current = []
    for line in lines:
        if state == "head":
            head.append(line)
            if re.match(r"NETS \d+ ;", line):
                state = "nets"
        elif state == "nets":
            if line.startswith("END NETS"):
                tail.append(line)
                state = "tail"
                continue
            current.append(line)
            if line.rstrip().endswith(";"):
                text = "".join(current)
                name = re.match(r"\s*-\s+(\S+)", text).group(1)
                nets.append((name, text))
                current = []
        else:
            tail.append(line)
    if state != "tail":
        sys.exit("no NETS section")
    return head, nets, tail


def routing(text):
    match = re.search(r"\n\s*\+ (ROUTED|FIXED|COVER|NOSHIELD) ", text)
    if match is None:
        return None
    return text[match.start():].rstrip().rstrip(";").rstrip()


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--patched", required=True)
    parser.add_argument("--routed", required=True)
    parser.add_argument("--nets", required=True)
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    whole, branches = set(), {}
    for line in open(args.nets):
        words = line.split()
        if words and words[0] == "whole":
            whole.add(words[1])
        elif words and words[0] == "branch":
            branches[words[1]] = words[2]

    _, routed, _ = statements(open(args.routed))
    routed = dict(routed)
    head, nets, tail = statements(open(args.patched))
    done = 0
    out = head[:]
    for name, text in nets:
        source = name if name in whole else branches.get(name)
        if source is not None:
            if source not in routed:
                sys.exit(f"the routed layout has no net {source}")
            wires = routing(routed[source])
            if wires is None:
                if name in whole and len(re.findall(r"\(\s*\S+\s+\S+\s*\)", text.split("+")[0])) > 1:
                    sys.exit(f"net {name} was not routed")
            else:
                body = text.rstrip().rstrip(";").rstrip()
                if name in whole:
                    if routing(text) is not None:
                        sys.exit(f"net {name} still has wires in the patched layout")
                    text = body + wires + " ;\n"
                else:
                    text = body + re.sub(r"\+ (ROUTED|FIXED)", "NEW", wires, count=1) + " ;\n"
                done += 1
        out.append(text)
    out += tail
    with open(args.out, "w") as handle:
        handle.writelines(out)
    print(f"eco splice: {done} nets take new wires")


if __name__ == "__main__":
    main()
