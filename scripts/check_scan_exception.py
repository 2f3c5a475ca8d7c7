#!/usr/bin/env python3
"""Structural proof behind the top's functional false paths through the tiles' scan pins.

The top's functional constraints take setup off every path through a tile's scan_in or
scan_out pin. That is sound when, with scan_en at 0, no value on those pins can reach a
register's next state or a functional output. This script shows it on the final netlists:

  tile: every load reached from a scan_in port, through buffers and inverters, is the SI
        pin of a scan flop;
  top:  every load reached from a tile's scan_out pin, through buffers and inverters, is
        the SI pin of a scan flop, the scan_in pin of a tile, or a top scan_out port;
  both: the SE pin of each of those flops, and the scan_en pin of each tile, are driven
        from the scan_en port through buffers alone, so that all of them are 0 whenever
        the port is.

A scan flop with SE at 0 takes D, so its SI value is never stored, and a top scan_out port
carries the chain in the shift mode alone (the interface's scan ports). Any other load, a
cell or pin that the script does not know, or a netlist that does not parse, fails.
"""
import argparse
import os
import sys

sys.path.insert(0, os.path.join(os.path.dirname(os.path.abspath(__file__)), "scan_shift"))
from netlist import read_netlist  # noqa: E402

OUTPUTS = {"Y", "QN", "Q", "GCLK", "CON", "SN", "H", "L"}
PASSING = ("BUF", "INV", "HB")   # one input A, one output Y, the value or its complement
PHYSICAL = ("TAPCELL", "FILLER", "DECAP")


class Failed(Exception):
    pass


def connections(module, directions):
    """Driver and loads of each net bit of a module."""
    drivers, loads = {}, {}
    for port in module.ports:
        for bit in module.bits(port):
            if module.directions.get(port) == "input":
                drivers[bit] = ("port", port, bit)
            elif module.directions.get(port) == "output":
                loads.setdefault(bit, []).append(("port", port, bit))
    for inst in module.instances:
        if inst.cell.startswith(PHYSICAL):
            continue
        for pin, bits in inst.pins.items():
            if inst.cell in directions:
                direction = directions[inst.cell].get(pin)
                if direction is None:
                    raise Failed(f"{inst.name}: pin {pin} is not a port of {inst.cell}")
                is_output = direction == "output"
            else:
                is_output = pin in OUTPUTS
            for index, bit in enumerate(bits):
                ref = (inst, pin, index)
                if is_output:
                    drivers[bit] = ref
                else:
                    loads.setdefault(bit, []).append(ref)
    return drivers, loads


def forward(net, loads, accept):
    """Walk the loads of a net through buffers and inverters; accept() judges every other load."""
    seen, stack, ends = set(), [net], []
    while stack:
        bit = stack.pop()
        if bit in seen:
            continue
        seen.add(bit)
        for load in loads.get(bit, []):
            if load[0] != "port" and load[0].cell.startswith(PASSING) and load[1] == "A":
                stack.append(load[0].pins["Y"][0])
            else:
                ends.append(accept(load))
    return ends


def from_port(bit, drivers, port):
    """True when the net is driven from the named port through buffers alone."""
    for _ in range(1000):
        driver = drivers.get(bit)
        if driver is None:
            return False
        if driver[0] == "port":
            return driver[1] == port
        inst = driver[0]
        if not inst.cell.startswith("BUF") or driver[1] != "Y":
            return False
        bit = inst.pins["A"][0]
    return False


def check_tile(module, report):
    drivers, loads = connections(module, {})
    flops = []

    def accept(load):
        if load[0] != "port" and load[0].cell.startswith("SDF") and load[1] == "SI":
            flops.append(load[0])
            return True
        report(False, f"tile: a scan input reaches {describe(load)}")
        return False

    inputs = module.bits("scan_in")
    for bit in inputs:
        ends = forward(bit, loads, accept)
        report(all(ends) and len(ends) > 0, f"tile: {bit} reaches {len(ends)} SI pin(s) and nothing else")
    bad = [flop.name for flop in flops if not from_port(flop.pins["SE"][0], drivers, "scan_en")]
    report(not bad, f"tile: SE of the {len(flops)} flop(s) behind the scan inputs comes from scan_en"
           + (f" (not: {bad[:5]})" if bad else ""))


def describe(load):
    if load[0] == "port":
        return f"port {load[2]}"
    return f"{load[0].name}/{load[1]} ({load[0].cell})"


def check_top(module, tile_name, tile_module, report):
    directions = {tile_name: tile_module.directions}
    drivers, loads = connections(module, directions)
    tiles = [inst for inst in module.instances if inst.cell == tile_name]
    report(len(tiles) == 8, f"top: {len(tiles)} instances of {tile_name}, 8 expected")
    flops = []

    def accept(load):
        if load[0] == "port":
            if load[1] == "scan_out":
                return True
        elif load[0].cell.startswith("SDF") and load[1] == "SI":
            flops.append(load[0])
            return True
        elif load[0].cell == tile_name and load[1] == "scan_in":
            return True
        report(False, f"top: a tile's scan output reaches {describe(load)}")
        return False

    for tile in tiles:
        outputs = tile.pins.get("scan_out", [])
        report(len(outputs) == 3, f"top: {tile.name} has {len(outputs)} scan_out bits, 3 expected")
        for index, bit in enumerate(outputs):
            ends = forward(bit, loads, accept)
            report(all(ends) and len(ends) > 0,
                   f"top: {tile.name} scan_out[{len(outputs) - 1 - index}] reaches {len(ends)} scan input(s)"
                   " or scan_out port(s) and nothing else")
        enable = tile.pins.get("scan_en", [None])[0]
        report(enable is not None and from_port(enable, drivers, "scan_en"),
               f"top: {tile.name} scan_en comes from the scan_en port through buffers")
    bad = [flop.name for flop in flops if not from_port(flop.pins["SE"][0], drivers, "scan_en")]
    report(not bad, f"top: SE of the {len(flops)} flop(s) behind the tiles' scan outputs comes from scan_en"
           + (f" (not: {bad[:5]})" if bad else ""))


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--tile", required=True, help="the tile's final netlist")
    parser.add_argument("--top", required=True, help="the top's final netlist")
    parser.add_argument("--tile-module", default="dbf_tile")
    parser.add_argument("--top-module", default="dbf_top")
    args = parser.parse_args()
    failures = []
    passes = []

    def report(ok, text):
        (passes if ok else failures).append(text)
        print(("ok   " if ok else "FAIL ") + text)

    try:
        tile_modules = read_netlist(args.tile)
        top_modules = read_netlist(args.top)
        if args.tile_module not in tile_modules or args.top_module not in top_modules:
            raise Failed("a netlist lacks its module")
        check_tile(tile_modules[args.tile_module], report)
        check_top(top_modules[args.top_module], args.tile_module, tile_modules[args.tile_module], report)
    except (Failed, ValueError, KeyError, IndexError, OSError) as error:
        report(False, f"cannot complete the check: {error}")
    print(f"{len(passes)} checks passed, {len(failures)} failed")
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
