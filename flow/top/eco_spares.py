#!/usr/bin/env python3
"""Metal-only ECO: maps a netlist patch onto the spare cells of the routed top.

The patch is a small Verilog module whose ports are bound to pins of the routed netlist. It is
synthesized with only the spare cells' kinds (and tie cells, whose constants the spares' own ties
give), and each of its gates takes the nearest free spare
of its kind. The output is a list of connections for the layout step and the ECO record."""

import argparse
import fnmatch
import gzip
import math
import os
import re
import subprocess
import sys
from collections import defaultdict

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import eco_patch  # noqa: E402


def open_text(path):
    return gzip.open(path, "rt") if path.endswith(".gz") else open(path)


# each view cut down to the wanted cells, under its own header
def spare_liberty(path, masters, out):
    text = open_text(path).read()
    starts = list(re.finditer(r"\n\s*cell\s*\(\s*\"?([^\")]+)\"?\s*\)\s*\{", text))
    kept = []
    position = 0
    pieces = []
    for match in starts:
        if match.start() < position:
            continue
        depth = 0
        index = match.end() - 1
        while True:
            if text[index] == "{":
                depth += 1
            elif text[index] == "}":
                depth -= 1
                if depth == 0:
                    break
            index += 1
        pieces.append(text[position:match.start()])
        if match.group(1) in masters:
            pieces.append(text[match.start():index + 1])
            kept.append(match.group(1))
        position = index + 1
    pieces.append(text[position:])
    if kept:
        with open(out, "w") as handle:
            handle.write("".join(pieces))
    return kept


def read_bindings(path):
    bindings = {"input": {}, "output": {}, "register": {}}
    for number, line in enumerate(open(path), 1):
        words = line.split("#", 1)[0].split()
        if not words:
            continue
        if words[0] == "input" and len(words) == 4 and words[2] in ("pin", "port", "net-of", "clock"):
            bindings["input"][words[1]] = (words[2], words[3])
        elif words[0] == "output" and len(words) == 3:
            bindings["output"][words[1]] = words[2]
        elif words[0] == "register" and len(words) == 3:
            bindings["register"][words[1]] = words[2]
        else:
            sys.exit(f"{path}:{number}: cannot read '{line.strip()}'")
    return bindings


def read_placement(def_path):
    places = {}
    scale = 1000.0
    in_components = False
    statement = []
    for line in open(def_path):
        if line.startswith("UNITS DISTANCE MICRONS"):
            scale = float(line.split()[3])
        if line.startswith("COMPONENTS"):
            in_components = True
            continue
        if line.startswith("END COMPONENTS"):
            break
        if not in_components:
            continue
        statement.append(line.strip())
        if not line.rstrip().endswith(";"):
            continue
        text = " ".join(statement)
        statement = []
        match = re.match(r"-\s+(\S+)\s+(\S+).*?\+\s+(?:PLACED|FIXED)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)", text)
        if match:
            name = match.group(1).replace("\\", "")
            places[name] = (int(match.group(3)) / scale, int(match.group(4)) / scale)
    return places


def read_mapped(path):
    """cells of a flat structural netlist: name -> (master, {pin: net}), and net aliases"""
    text = open(path).read()
    text = re.sub(r"/\*.*?\*/", "", text, flags=re.S)
    text = re.sub(r"//[^\n]*", "", text)
    cells = {}
    aliases = {}
    for statement in text.split(";"):
        statement = " ".join(statement.split())
        match = re.match(r"assign (\S+) = (\S+)$", statement)
        if match:
            aliases[match.group(1)] = match.group(2)
            continue
        match = re.match(r"(\S+) (\\\S+ |\S+) ?\((.*)\)$", statement)
        if not match or match.group(1) in ("module", "input", "output", "wire", "reg", "inout"):
            continue
        pins = dict(re.findall(r"\.(\w+)\(([^()]*)\)", match.group(3)))
        cells[match.group(2).strip().lstrip("\\")] = (match.group(1), {pin: net.strip() for pin, net in pins.items()})
    return cells, aliases


def distance(a, b):
    return abs(a[0] - b[0]) + abs(a[1] - b[1])


def centroid(points):
    return (sum(p[0] for p in points) / len(points), sum(p[1] for p in points) / len(points))


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--base-netlist", required=True)
    parser.add_argument("--base-def", required=True)
    parser.add_argument("--liberty", nargs="+", required=True, help="views of every cell of the routed netlist")
    parser.add_argument("--spare-liberty", nargs="+", required=True, help="views that hold the spares' kinds")
    parser.add_argument("--patch", required=True, help="the patch module")
    parser.add_argument("--top", required=True, help="its name")
    parser.add_argument("--bind", required=True)
    parser.add_argument("--spares", default="spare_*")
    parser.add_argument("--prefix", default="eco_")
    parser.add_argument("--buffer-beyond", type=float, default=60.0,
                        help="a gate's net longer than this (um, half perimeter) takes a spare buffer")
    parser.add_argument("--avoid", help="a file of spares that the router found shut in, one a line")
    parser.add_argument("--synthesize", required=True,
                        help="command that takes the top's name, the source, the netlist and the views")
    parser.add_argument("--work", required=True)
    parser.add_argument("--edits", required=True)
    parser.add_argument("--record", required=True)
    args = parser.parse_args()
    os.makedirs(args.work, exist_ok=True)

    cells = eco_patch.read_liberty(args.liberty)
    base = eco_patch.Design(eco_patch.Netlist(args.base_netlist), cells, "base")
    places = read_placement(args.base_def)
    bindings = read_bindings(args.bind)

    # free spares by kind, less those that the held wires shut in
    avoid = set(open(args.avoid).read().split()) if args.avoid else set()
    spares = defaultdict(list)
    for name, (master, connections) in base.netlist.insts.items():
        if not fnmatch.fnmatchcase(name, args.spares) or name in avoid:
            continue
        outputs = [pin for pin in connections if eco_patch.pin_direction(cells[master], pin) == "output"]
        if outputs:
            sys.exit(f"spare {name} already drives {outputs[0]}")
        spares[master].append(name)
    if not spares:
        sys.exit(f"no free cell matches {args.spares}")

    # the patch in the spares' kinds alone, with tie cells for its constants
    ties = set()
    for names in spares.values():
        for spare in names:
            for net in base.netlist.insts[spare][1].values():
                driver = base.driver.get(net)
                if driver is not None and driver[0] != "port":
                    ties.add(base.netlist.insts[driver[0]][0])
    libraries = []
    found = set()
    for index, path in enumerate(args.spare_liberty):
        out = os.path.join(args.work, f"spares_{index}.lib")
        kept = spare_liberty(path, set(spares) | ties, out)
        if kept:
            libraries.append(out)
            found.update(kept)
    if set(spares) - found:
        sys.exit("no view of " + " ".join(sorted(set(spares) - found)))
    mapped_path = os.path.join(args.work, "patch_mapped.v")
    command = args.synthesize.split() + [args.top, args.patch, mapped_path] + libraries
    result = subprocess.run(command, capture_output=True, text=True)
    with open(os.path.join(args.work, "synthesis.log"), "w") as handle:
        handle.write(result.stdout + result.stderr)
    if result.returncode != 0 or not os.path.exists(mapped_path):
        sys.exit(f"synthesis of the patch failed: {(result.stdout + result.stderr).strip()[-400:]}")
    gates, aliases = read_mapped(mapped_path)
    for name, (master, connections) in list(gates.items()):
        if master in ties:
            value = "1" if master.startswith("TIEHI") else "0"
            for net in connections.values():
                aliases[net] = f"1'b{value}"
            del gates[name]
    for name, (master, _) in gates.items():
        if master not in spares:
            sys.exit(f"the patch maps {name} to {master}, which no spare provides")

    def resolve(net):
        while net in aliases:
            net = aliases[net]
        return net

    ports = set(bindings["input"]) | set(bindings["output"])
    # a constant stays on the spare's own tie, which must hold that value already
    constants = {}
    for name, (master, connections) in gates.items():
        for pin, net in list(connections.items()):
            net = resolve(net)
            connections[pin] = net
            match = re.match(r"\d+'[bh]([01])$", net)
            if match:
                constants[(name, pin)] = match.group(1)
                del connections[pin]
    gates = {eco_patch.register_key(name): cell for name, cell in gates.items()}
    constants = {(eco_patch.register_key(name), pin): value for (name, pin), value in constants.items()}

    # the routed netlist's pins and their places
    def inst_place(name):
        if name == "port":
            return None
        if name not in places:
            sys.exit(f"{name} has no place in the routed layout")
        return places[name]

    def net_points(net):
        points = []
        members = [base.driver[net]] if net in base.driver else []
        members += base.loads.get(net, [])
        for name, _ in members:
            place = inst_place(name)
            if place is not None:
                points.append(place)
        return points

    def copies(net):
        """the net and every net that buffers repeat it into"""
        found = [net]
        index = 0
        while index < len(found):
            for name, pin in base.loads.get(found[index], []):
                if name == "port":
                    continue
                master, connections = base.netlist.insts[name]
                if base.kind.get(name) == "logic" and master.startswith("BUF"):
                    output = [n for p, n in connections.items()
                              if eco_patch.pin_direction(cells[master], p) == "output"][0]
                    if output not in found:
                        found.append(output)
            index += 1
        return found

    def pin_net(reference):
        name, pin = reference.rsplit("/", 1)
        if name not in base.netlist.insts:
            sys.exit(f"no instance {name} in the routed netlist")
        net = base.netlist.insts[name][1].get(pin)
        if net is None:
            sys.exit(f"{name} has no connection on {pin}")
        return net

    # candidate nets for each bound input
    candidates = {}
    moved_pins = {}
    for port, (kind, reference) in bindings["input"].items():
        if kind == "pin":
            candidates[port] = copies(pin_net(reference))
        elif kind == "port":
            candidates[port] = copies(eco_patch.base_leaf_net(base, f"port:{reference}"))
        elif kind == "net-of":
            candidates[port] = [pin_net(reference)]
        else:
            leaves = [net for net in base.loads if fnmatch.fnmatchcase(net, reference)]
            leaves += [net for net in base.driver if fnmatch.fnmatchcase(net, reference) and net not in leaves]
            if not leaves:
                sys.exit(f"no net matches {reference}")
            candidates[port] = sorted(leaves)
    for port, reference in bindings["output"].items():
        name, pin = reference.rsplit("/", 1)
        moved_pins[port] = (name, pin)
        pin_net(reference)

    # gate places: anchored by the routed cells they join, the rest between their neighbours
    net_gates = defaultdict(list)
    for name, (master, connections) in gates.items():
        for pin, net in connections.items():
            net_gates[net].append((name, pin))
    anchors = defaultdict(list)
    for name, (master, connections) in gates.items():
        for pin, net in connections.items():
            if net in bindings["input"]:
                points = [p for candidate in candidates[net] for p in net_points(candidate)]
                anchors[name].append(centroid(points))
            elif net in bindings["output"]:
                anchors[name].append(inst_place(moved_pins[net][0]))
    everything = [p for points in anchors.values() for p in points]
    middle = centroid(everything)
    position = {name: centroid(anchors[name]) if anchors[name] else middle for name in gates}
    # a gate that drives a pin of the routed netlist stays beside that pin
    drivers = {}
    for name, (master, connections) in gates.items():
        for pin, net in connections.items():
            if net in bindings["output"] and eco_patch.pin_direction(cells[master], pin) == "output":
                drivers[name] = inst_place(moved_pins[net][0])
    position.update(drivers)
    for _ in range(8):
        updated = {}
        for name, (master, connections) in gates.items():
            if name in drivers:
                updated[name] = drivers[name]
                continue
            points = list(anchors[name])
            for net in connections.values():
                points += [position[other] for other, _ in net_gates[net] if other != name]
            updated[name] = centroid(points) if points else middle
        position = updated

    def tie_value(spare, pin):
        net = base.netlist.insts[spare][1].get(pin)
        driver = base.driver.get(net)
        if driver is None or driver[0] == "port":
            return None
        master = base.netlist.insts[driver[0]][0]
        return "1" if master.startswith("TIEHI") else "0" if master.startswith("TIELO") else None

    # the nearest free spare of each gate's kind, anchored gates first
    order = sorted(gates, key=lambda name: (name not in drivers, -len(anchors[name]), name))
    used = {}
    taken = set()
    for name in order:
        master = gates[name][0]
        free = [spare for spare in spares[master] if spare not in taken]
        if not free:
            sys.exit(f"no free {master} left for {name}")
        free = [spare for spare in free if all(tie_value(spare, pin) == value
                                               for (gate, pin), value in constants.items() if gate == name)]
        if not free:
            sys.exit(f"no free {master} has the ties that {name} needs")
        best = min(free, key=lambda spare: (distance(places[spare], position[name]), spare))
        used[name] = best
        taken.add(best)
        position[name] = places[best]

    # A long net of a gate other than a buffer or inverter gets the nearest free spare buffer
    # beside that gate, since the spares' gates are of the weakest drive.
    buffer_kind = next((master for master in spares if master.startswith("BUF")), None)
    buffers = {}
    for name in sorted(gates):
        master, connections = gates[name]
        if master.startswith(("BUF", "INV")):
            continue
        for pin, net in list(connections.items()):
            if eco_patch.pin_direction(cells[master], pin) != "output":
                continue
            points = [position[name]]
            points += [position[other] for other, other_pin in net_gates[net] if other != name]
            if net in bindings["output"]:
                points.append(inst_place(moved_pins[net][0]))
            span = (max(p[0] for p in points) - min(p[0] for p in points)
                    + max(p[1] for p in points) - min(p[1] for p in points))
            if span <= args.buffer_beyond:
                continue
            free = [spare for spare in spares.get(buffer_kind, []) if spare not in taken]
            if not free:
                sys.exit(f"no free spare buffer left for {net} ({span:.1f} um)")
            spare = min(free, key=lambda candidate: (distance(places[candidate], position[name]), candidate))
            drive = f"{net}_drive"
            connections[pin] = drive
            net_gates[drive] = [(name, pin)]
            buffer = f"{name}_buffer"
            pins = {"A": drive, "Y": net}
            buffers[buffer] = (buffer_kind, pins)
            used[buffer] = spare
            taken.add(spare)
            position[buffer] = places[spare]
            anchors[buffer] = []
            net_gates[net] = [(other, other_pin) for other, other_pin in net_gates[net] if other != name]
            net_gates[net].append((buffer, "Y"))
            net_gates[drive].append((buffer, "A"))
    gates.update(buffers)

    # the tapped copy of each input nearest to each gate that reads it
    net_names = {}
    edits = []
    taps = defaultdict(set)

    def patch_net(net, reader=None):
        if net in bindings["input"]:
            options = candidates[net]
            if reader is None or len(options) == 1:
                chosen = options[0]
            else:
                chosen = min(options, key=lambda candidate: (min(
                    (distance(position[reader], p) for p in net_points(candidate)), default=math.inf), candidate))
            taps[net].add(chosen)
            return chosen
        if net not in net_names:
            net_names[net] = args.prefix + re.sub(r"[^A-Za-z0-9_]", "_", net).strip("_")
        return net_names[net]

    output_nets = {}
    for name in sorted(gates):
        master, connections = gates[name]
        for pin, net in sorted(connections.items()):
            direction = eco_patch.pin_direction(cells[master], pin)
            if direction == "output":
                if net in bindings["input"]:
                    sys.exit(f"{name} drives the bound input {net}")
                output_nets[net] = name
                edits.append(f"connect {used[name]} {pin} {patch_net(net)}")
            else:
                edits.append(f"connect {used[name]} {pin} {patch_net(net, name)}")
    for port, (name, pin) in sorted(moved_pins.items()):
        if port not in output_nets:
            sys.exit(f"the patch does not drive {port}")
        edits.insert(0, f"disconnect {name} {pin}")
        edits.append(f"connect {name} {pin} {patch_net(port)}")
    new_nets = sorted(set(net_names.values()))
    edits = [f"net {net}" for net in new_nets] + edits

    with open(args.edits, "w") as handle:
        handle.write("\n".join(edits) + "\n")

    # the record: each spare, its cluster, what it does and how far its loads are
    loads_of = defaultdict(list)
    for name, (master, connections) in gates.items():
        for pin, net in connections.items():
            if eco_patch.pin_direction(cells[master], pin) == "input":
                loads_of[net].append(position[name])
    for port, (name, pin) in moved_pins.items():
        loads_of[port].append(places[name])
    registers = {gate: bindings["register"].get(gate) for gate in gates}
    rows = []
    for name in sorted(gates, key=lambda gate: used[gate]):
        master, connections = gates[name]
        output = [net for pin, net in connections.items()
                  if eco_patch.pin_direction(cells[master], pin) == "output"][0]
        spare = used[name]
        cluster = spare.split("_")[1] if spare.count("_") >= 3 else "-"
        reach = max((distance(places[spare], p) for p in loads_of[output]), default=0.0)
        function = registers.get(name) or (f"buffer of {output}" if name in buffers else output)
        inputs = ",".join(f"{pin}={connections[pin]}" for pin in sorted(connections)
                          if eco_patch.pin_direction(cells[master], pin) == "input")
        rows.append(f"{spare} {cluster} {master} {function} {reach:.1f} {inputs}")
    with open(args.record, "w") as handle:
        handle.write(f"spares used {len(used)} of {sum(len(v) for v in spares.values())}\n")
        handle.write("spare cluster cell function farthest_load_um inputs\n")
        handle.write("\n".join(rows) + "\n")
        for port in sorted(taps):
            handle.write(f"tap {port} " + " ".join(sorted(taps[port])) + "\n")
        left = defaultdict(lambda: defaultdict(int))
        for master, names in spares.items():
            for spare in names:
                if spare not in taken:
                    left[spare.split("_")[1]][master.split("_")[0]] += 1
        for cluster in sorted(left):
            handle.write(f"left {cluster} " + " ".join(f"{kind}={count}" for kind, count in sorted(left[cluster].items()))
                         + "\n")
        for name, register in sorted(bindings["register"].items()):
            if name not in used:
                sys.exit(f"the patch has no register {name}")
            handle.write(f"register {used[name]} {register}\n")
    print(f"eco spares: {len(used)} spares used, {len(new_nets)} new nets, "
          f"{sum(len(v) for v in taps.values())} nets tapped")


if __name__ == "__main__":
    main()
