#!/usr/bin/env python3
"""Write dbf_tile's port list as an empty module that synthesis keeps as a black box."""
import argparse
import re
import sys


def header(text, module):
    text = re.sub(r"//[^\n]*", "", text)
    text = re.sub(r"/\*.*?\*/", "", text, flags=re.S)
    found = re.search(r"\bmodule\s+%s\b.*?\)\s*;" % re.escape(module), text, flags=re.S)
    if not found:
        sys.exit("no header of module %s found" % module)
    return found.group(0)


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--module", default="dbf_tile")
    parser.add_argument("source")
    parser.add_argument("output")
    args = parser.parse_args()
    with open(args.source) as source:
        text = header(source.read(), args.module)
    with open(args.output, "w") as output:
        output.write("(* blackbox *)\n%s\nendmodule\n" % text)


if __name__ == "__main__":
    main()
