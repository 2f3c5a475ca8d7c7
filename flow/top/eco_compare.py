#!/usr/bin/env python3
"""Compares every register, clock-gate, macro and output-port input of a patched layout's netlist
with the netlist synthesized from the new RTL: random simulation first, then an SMT solver on the
rest. Registers that the patch built from spares are matched through --register."""

import argparse
import sys

import eco_patch


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--layout", required=True, help="netlist of the patched layout")
    parser.add_argument("--new", required=True, help="netlist synthesized from the new RTL")
    parser.add_argument("--liberty", nargs="+", required=True)
    parser.add_argument("--register", nargs="*", default=[], help="LAYOUT_NAME=NEW_NAME for renamed registers")
    parser.add_argument("--ignore", nargs="*", default=[])
    parser.add_argument("--solver", nargs="+", default=["z3", "-in", "-smt2"])
    parser.add_argument("--report", required=True)
    args = parser.parse_args()

    aliases = dict(item.split("=", 1) for item in args.register)
    plain_key = eco_patch.register_key
    eco_patch.register_key = lambda name: aliases.get(plain_key(name), plain_key(name))

    cells = eco_patch.read_liberty(args.liberty)
    layout = eco_patch.Design(eco_patch.Netlist(args.layout), cells, "layout")
    new = eco_patch.Design(eco_patch.Netlist(args.new), cells, "new")
    compiled = {(master, pin): eco_patch.compile_function(function)
                for master, cell in cells.items() for pin, function in cell["funcs"].items()}
    for name in aliases.values():
        if name not in layout.by_key:
            sys.exit(f"no register of the layout stands for {name}")

    sinks = []
    for name in sorted(new.netlist.insts):
        if new.kind[name] in ("state", "macro"):
            sinks += [(name, pin) for pin in sorted(eco_patch.data_pins(new, name))]
    sinks += [("port", port) for port, direction in sorted(new.netlist.ports.items()) if direction == "output"]
    sinks = [sink for sink in sinks if not any(eco_patch.fnmatch.fnmatchcase(f"{sink[0]}/{sink[1]}", pattern)
                                               for pattern in args.ignore)]

    values, layout_memo, new_memo = {}, {}, {}
    differ, alike, missing = [], [], []
    for name, pin in sinks:
        if name == "port":
            pair = (pin, pin)
        else:
            key = eco_patch.register_key(name)
            layout_name = layout.by_key.get(key)
            if layout_name is None or pin not in layout.netlist.insts[layout_name][1]:
                missing.append(f"{name}/{pin}")
                continue
            pair = (layout.netlist.insts[layout_name][1][pin], new.netlist.insts[name][1][pin])
        if layout.evaluate(pair[0], values, compiled, layout_memo) != new.evaluate(pair[1], values, compiled, new_memo):
            differ.append(f"{name}/{pin}")
        else:
            alike.append(((name, pin), pair))
    proofs = eco_patch.prove_equal([pair for _, pair in alike], layout, new, args.solver)
    differ += [f"{name}/{pin}" for ((name, pin), _), equal in zip(alike, proofs) if not equal]

    with open(args.report, "w") as handle:
        handle.write(f"sinks {len(sinks)}, proved alike {len(sinks) - len(differ) - len(missing)}, "
                     f"differ {len(differ)}, without a match {len(missing)}\n")
        handle.writelines(f"differs {item}\n" for item in differ)
        handle.writelines(f"no match {item}\n" for item in missing)
    print(f"eco compare: {len(sinks)} sinks, {len(differ)} differ, {len(missing)} without a match")
    sys.exit(1 if differ or missing else 0)


if __name__ == "__main__":
    main()
