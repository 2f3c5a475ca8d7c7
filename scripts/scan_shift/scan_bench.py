#!/usr/bin/env python3
"""Trace the scan chains of a gate netlist and write the shift bench's setup for it."""

import argparse
import os
import re
import subprocess
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))

from liberty import read_liberty, scan_role  # noqa: E402
from netlist import read_netlist, read_port_directions  # noqa: E402

LIBERTY_GROUPS = ("SIMPLE_{vt}_TT_nldm_211120.lib.gz", "AO_{vt}_TT_nldm_211120.lib.gz", "OA_{vt}_TT_nldm_211120.lib.gz",
                  "INVBUF_{vt}_TT_nldm_220122.lib.gz", "SEQ_{vt}_TT_nldm_220123.lib")
PATH_GROUPS = ("INVBUF", "SEQ")


class Broken(Exception):
    pass


def liberty_files(vts, groups=None):
    folder = os.path.join(os.environ["FLOW_HOME"], "platforms", "asap7", "lib", "NLDM")
    files = []
    for vt in vts:
        for group in LIBERTY_GROUPS:
            if groups is None or group.split("_")[0] in groups:
                files.append(os.path.join(folder, "asap7sc7p5t_" + group.format(vt=vt)))
    return files


def build_cell_models(vts, target):
    """Functional models of the kit's cells, written from their Liberty views."""
    files = liberty_files(vts)
    missing = [path for path in files if not os.path.exists(path)]
    if missing:
        raise SystemExit("FAIL Liberty file missing: %s" % missing[0])
    commands = " ".join("read_liberty -ignore_miss_func %s;" % path for path in files)
    subprocess.run(["yosys", "-q", "-p", commands + " write_verilog -noattr %s.tmp" % target], check=True,
                   env=dict(os.environ, TMPDIR="/tmp"))
    with open(target + ".tmp") as source, open(target, "w") as handle:
        handle.write("`timescale 1ns/1ps\n")
        handle.write(source.read())
    os.remove(target + ".tmp")


def read_chain_report(path):
    """Chains of a stitch report: {chain: (members, flops, count, order)}, members as (instance, chain)
    pairs, order as the members and flops in chain order from the scan input."""
    chains = {}
    current = None
    with open(path) as handle:
        for line in handle:
            words = line.split()
            if not words:
                continue
            if words[0] == "chain" and len(words) >= 6:
                current = int(words[1])
                chains[current] = ([], [], int(words[5]), [])
            elif current is not None and len(words) == 3 and words[1] == "chain":
                chains[current][0].append((words[0], int(words[2])))
                chains[current][3].append((words[0], int(words[2])))
            elif current is not None:
                chains[current][1].append(words[0].replace("\\", ""))
                chains[current][3].append(words[0].replace("\\", ""))
    return chains


class Design:
    def __init__(self, modules, directions, cells):
        self.modules = modules
        self.directions = directions
        self.cells = cells
        self.drivers = {}

    def driver_map(self, module):
        if module.name in self.drivers:
            return self.drivers[module.name]
        drivers = {}
        for instance in module.instances:
            if instance.cell in self.modules:
                child = self.modules[instance.cell]
                for pin, bits in instance.pins.items():
                    if child.directions.get(pin) == "output":
                        for index, bit in enumerate(bits):
                            drivers[bit] = (instance, pin, index)
                continue
            ports = self.directions.get(instance.cell, {})
            for pin, bits in instance.pins.items():
                if ports.get(pin) == "output":
                    for index, bit in enumerate(bits):
                        drivers[bit] = (instance, pin, index)
        for left, right in module.assigns:
            drivers[left] = (None, right, 0)
        self.drivers[module.name] = drivers
        return drivers

    def trace(self, module, net):
        """Walk back from a net to an input port of the module.

        Returns the port bit, the scan flops passed (instance paths, from the port on), the
        number of inversions, the parts that lie in child instances and the number of flops
        that capture on the falling edge.
        """
        drivers = self.driver_map(module)
        inputs = set(module.port_bits("input"))
        flops = []
        parts = []
        inversions = 0
        falling = 0
        while net not in inputs:
            if net.startswith("'"):
                raise Broken("%s: the scan path is tied to a constant" % module.name)
            if net not in drivers:
                raise Broken("%s: net %s has no driver" % (module.name, net))
            instance, pin, index = drivers[net]
            if instance is None:
                net = pin
                continue
            if instance.cell in self.modules:
                child = self.modules[instance.cell]
                start, inner, inner_inversions, inner_parts, inner_falling = self.trace(child, child.bits(pin)[index])
                name = start.split("[")[0]
                bit = child.bits(name).index(start)
                parts.insert(0, (instance.name.lstrip("\\"), start, len(inner)))
                flops[:0] = [instance.name.lstrip("\\") + "/" + flop for flop in inner]
                inversions += inner_inversions
                falling += inner_falling
                net = instance.pins[name][bit]
                continue
            cell = self.cells.get(instance.cell)
            role = scan_role(cell, pin) if cell else None
            if role is None:
                raise Broken("%s: the scan path passes %s (%s), which is neither a buffer, an inverter nor a scan flop"
                             % (module.name, instance.name, instance.cell))
            scan_pin, inverts = role
            if scan_pin == "SI":
                flops.insert(0, instance.name.lstrip("\\"))
                if cell.state.get("clocked_on", "").startswith("!"):
                    falling += 1
            inversions += int(inverts)
            bits = instance.pins.get(scan_pin, [])
            if len(bits) != 1:
                raise Broken("%s: pin %s of %s is not connected" % (module.name, scan_pin, instance.name))
            net = bits[0]
        return net, flops, inversions, parts, falling


def expected_chains(top, chain_count, reports, tiles):
    """Expected make-up of each chain: its parts in child instances, its own flops, their count, and
    every flop in chain order."""
    own = read_chain_report(reports[top])
    child_reports = {module: read_chain_report(path) for module, path in reports.items() if module != top}
    expected = {}
    for chain in range(chain_count):
        if chain in own:
            members, flops, count, order = own[chain]
        elif tiles and chain < 2 * len(tiles):
            members, flops, count = [(tiles[chain // 2][0], chain % 2)], [], 0
            order = list(members)
        else:
            raise SystemExit("FAIL chain %d is in no stitch report" % chain)
        parts = []
        sequence = []
        for entry in order:
            if isinstance(entry, tuple):
                instance, child_chain = entry
                module = dict(tiles)[instance]
                child_members, child_flops, child_count, _order = child_reports[module][child_chain]
                parts.append((instance, "scan_in[%d]" % child_chain, child_count, child_flops))
                sequence += [instance + "/" + flop for flop in child_flops]
            else:
                sequence.append(entry)
        expected[chain] = (parts, flops, count, sequence)
    return expected


def write_setup(path, top, module, chains):
    """The package with the chain table and the wrapper that ties the netlist's other inputs."""
    lines = ["`timescale 1ns/1ps", "", "package scan_shift_setup;", ""]
    count = len(chains)
    lines.append("  localparam int CHAINS = %d;" % count)
    lines.append("  localparam int LENGTH [CHAINS] = '{%s};" % ", ".join(str(chain["length"]) for chain in chains))
    lines.append("  localparam bit INVERTED [CHAINS] = '{%s};" % ", ".join(str(int(chain["inverted"])) for chain in chains))
    lines += ["", "endpackage", "", "module scan_shift_dut (", "  input  logic sample_clk,", "  input  logic fabric_clk,",
              "  input  logic [%d:0] scan_in," % (count - 1), "  output logic [%d:0] scan_out" % (count - 1), ");", "",
              "  %s dut (" % top]
    connections = []
    for port in module.ports:
        direction = module.directions[port]
        if port in ("sample_clk", "fabric_clk", "scan_in", "scan_out"):
            connections.append(".%s(%s)" % (port, port))
        elif direction == "output":
            connections.append(".%s()" % port)
        elif port == "scan_en" or port.endswith("_rst_n"):
            connections.append(".%s('1)" % port)
        else:
            connections.append(".%s('0)" % port)
    lines.append(",\n".join("    " + connection for connection in connections))
    lines += ["  );", "", "endmodule", ""]
    with open(path, "w") as handle:
        handle.write("\n".join(lines))


def copy_netlist(source, target, skip_modules):
    """A copy without the physical-only cells and without modules that another netlist supplies."""
    pinless = re.compile(r"^\s*(FILLER|TAPCELL|DECAP)\S*\s+\S+\s*\(\s*\)\s*;\s*$")
    skipping = False
    with open(source) as handle, open(target, "w") as output:
        output.write("`timescale 1ns/1ps\n")
        for line in handle:
            words = line.split()
            if words[:1] == ["module"] and words[1].split("(")[0] in skip_modules:
                skipping = True
            if not skipping and not pinless.match(line):
                output.write(line)
            if skipping and words[:1] == ["endmodule"]:
                skipping = False


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--top", required=True, help="module of the level")
    parser.add_argument("--netlist", required=True, help="the level's routed netlist")
    parser.add_argument("--report", required=True, help="the level's stitch report")
    parser.add_argument("--block", nargs=3, action="append", default=[], metavar=("MODULE", "NETLIST", "REPORT"),
                        help="a hardened block inside the level, with its netlist and stitch report")
    parser.add_argument("--models", nargs="*", default=[], help="models of clock gates and macros")
    parser.add_argument("--vts", nargs="+", default=["RVT", "LVT", "SLVT"])
    parser.add_argument("--out", required=True)
    arguments = parser.parse_args()

    inputs = [arguments.netlist, arguments.report] + [path for block in arguments.block for path in block[1:]] + arguments.models
    missing = [path for path in inputs if not os.path.isfile(path)]
    if missing:
        print("FAIL missing input: %s" % " ".join(missing))
        return 1
    os.makedirs(arguments.out, exist_ok=True)

    # cell models and what the tracer needs of each cell
    cell_models = os.path.join(arguments.out, "cells.v")
    if not os.path.exists(cell_models):
        build_cell_models(arguments.vts, cell_models)
    directions = read_port_directions([cell_models] + arguments.models)
    cells = {}
    for path in liberty_files(arguments.vts, PATH_GROUPS):
        read_liberty(path, cells)

    # netlists, the blocks' own first so that the level's copy leaves out any stand-in of them
    modules = {}
    files = [cell_models] + arguments.models
    blocks = {}
    for module_name, netlist, report in arguments.block:
        block_modules = read_netlist(netlist)
        if module_name not in block_modules:
            print("FAIL %s does not define %s" % (netlist, module_name))
            return 1
        modules.update(block_modules)
        blocks[module_name] = report
        target = os.path.join(arguments.out, module_name + ".v")
        copy_netlist(netlist, target, set())
        files.append(target)
    level_modules = read_netlist(arguments.netlist)
    if arguments.top not in level_modules:
        print("FAIL %s does not define %s" % (arguments.netlist, arguments.top))
        return 1
    for name, module in level_modules.items():
        if name not in blocks:
            modules[name] = module
    target = os.path.join(arguments.out, arguments.top + ".v")
    copy_netlist(arguments.netlist, target, set(blocks))
    files.append(target)

    # every instantiated cell needs a model
    known = set(directions) | set(modules)
    unknown = sorted({instance.cell for module in modules.values() for instance in module.instances
                      if instance.cell not in known and instance.pins})
    if unknown:
        print("FAIL cells without a simulation model: %s" % " ".join(unknown))
        return 1

    design = Design(modules, directions, cells)
    top = modules[arguments.top]
    tiles = sorted(((instance.name.lstrip("\\"), instance.cell) for instance in top.instances if instance.cell in blocks),
                   key=lambda item: [int(text) if text.isdigit() else text for text in re.split(r"(\d+)", item[0])])
    scan_outputs = top.bits("scan_out")
    reports = dict(blocks)
    reports[arguments.top] = arguments.report
    expected = expected_chains(arguments.top, len(scan_outputs), reports, tiles)

    # trace each chain back from its output and hold it to the stitch reports
    chains = []
    failures = 0
    lines = []
    for chain in range(len(scan_outputs)):
        parts, own_flops, own_count, want = expected[chain]
        length = own_count + sum(part[2] for part in parts)
        port = "scan_out[%d]" % chain
        try:
            start, flops, inversions, traced_parts, falling = design.trace(top, port)
            problems = []
            if start != "scan_in[%d]" % chain:
                problems.append("starts at %s" % start)
            if [(name, pin, count) for name, pin, count, _flops in parts] != traced_parts:
                problems.append("passes %s, the reports give %s" % (traced_parts, [part[:3] for part in parts]))
            if flops != want:
                first = next((index for index, pair in enumerate(zip(flops, want)) if pair[0] != pair[1]), min(len(flops), len(want)))
                problems.append("%d flops against %d in the reports, first difference at position %d" % (len(flops), len(want), first))
            if falling:
                problems.append("%d flops capture on the falling edge" % falling)
            inverted = inversions % 2 == 1
            status = "FAIL " + ", ".join(problems) if problems else "ok"
            lines.append("chain %d: %d flops, %d inversions, %s at the output; %s"
                         % (chain, len(flops), inversions, "inverted" if inverted else "true", status))
        except Broken as error:
            problems = [str(error)]
            inverted = False
            lines.append("chain %d: FAIL %s" % (chain, error))
        failures += bool(problems)
        chains.append({"length": length, "inverted": inverted})

    write_setup(os.path.join(arguments.out, "scan_shift_setup.sv"), arguments.top, top, chains)
    files.append(os.path.join(arguments.out, "scan_shift_setup.sv"))
    files.append(os.path.join(os.path.dirname(os.path.abspath(__file__)), "scan_shift_tb.sv"))
    with open(os.path.join(arguments.out, "files.f"), "w") as handle:
        handle.write("\n".join(os.path.abspath(path) for path in files) + "\n")
    with open(os.path.join(arguments.out, "trace.txt"), "w") as handle:
        handle.write("\n".join(lines) + "\n")
    print("\n".join(lines))
    print("trace: %d chains, %d failed" % (len(chains), failures))
    return 2 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
