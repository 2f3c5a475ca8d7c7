#!/usr/bin/env python3
"""Functional ECO patch: which registers of the routed top change function under the new RTL,
and the cells and connections that bring their new fan-in cones into the routed database.

Both netlists are flat. Registers, ports and macro pins are matched by name; gate and net names
of the two netlists are unrelated. Each register's fan-in cone is compared over its named
sources, first by bit-parallel random simulation and then, where that finds no difference, by
an SMT solver on the cones' exclusive or. Random simulation alone missed one state bit of the
AHB slave, whose next state differs only for a tile transfer in the cycle before a commit. The patch lists the new cone cells, the register
pins to reconnect and the old cells that no longer drive anything."""

import argparse
import fnmatch
import gzip
import hashlib
import random
import re
import subprocess
import sys
from collections import defaultdict

WORDS = 4096


def open_text(path):
    return gzip.open(path, "rt") if path.endswith(".gz") else open(path)


# liberty: pin directions, output functions, and which cells hold state
def read_liberty(paths):
    cells = {}
    for path in paths:
        with open_text(path) as handle:
            text = handle.read()
        text = re.sub(r"/\*.*?\*/", "", text, flags=re.S)
        text = text.replace("\\\n", " ")
        cell = pin = None
        depth = 0
        cell_depth = pin_depth = None
        for line in text.split("\n"):
            stripped = line.strip()
            match = re.match(r"cell\s*\(\s*\"?([^\")]+)\"?\s*\)", stripped)
            if match and cell is None:
                cell = {"dirs": {}, "funcs": {}, "state": False, "name": match.group(1)}
                cells[match.group(1)] = cell
                cell_depth = depth
            elif cell is not None:
                match = re.match(r"(?:pin|bus)\s*\(\s*\"?([^\")]+)\"?\s*\)", stripped)
                if match and pin is None:
                    pin = match.group(1)
                    pin_depth = depth
                elif re.match(r"(ff|latch|statetable|ff_bank|latch_bank)\s*\(", stripped):
                    cell["state"] = True
                elif pin is not None:
                    match = re.match(r"direction\s*:\s*\"?(\w+)\"?", stripped)
                    if match:
                        cell["dirs"][pin] = match.group(1)
                    match = re.match(r"function\s*:\s*\"([^\"]*)\"", stripped)
                    if match:
                        cell["funcs"][pin] = match.group(1)
                    if re.match(r"clock_gate_\w+_pin\s*:", stripped) or re.match(r"clock_gating_integrated_cell", stripped):
                        cell["state"] = True
                elif re.match(r"clock_gating_integrated_cell", stripped):
                    cell["state"] = True
            depth += stripped.count("{") - stripped.count("}")
            if pin is not None and depth <= pin_depth:
                pin = None
            if cell is not None and depth <= cell_depth:
                cell = None
    return cells


def compile_function(expression):
    text = expression.replace("!", " ~").replace("*", " & ").replace("+", " | ")
    text = re.sub(r"\b1\b", "MASK", text)
    text = re.sub(r"\b0\b", "0", text)
    # a space between operands is an AND in Liberty
    tokens = re.findall(r"[A-Za-z_][A-Za-z0-9_]*|[()~&|^]|MASK|0", text)
    joined = []
    for token in tokens:
        if joined and (token == "(" or token == "~" or re.match(r"\w", token)) and \
                (joined[-1] == ")" or re.match(r"\w", joined[-1])):
            joined.append("&")
        joined.append(token)
    source = " ".join(joined)
    names = sorted({token for token in tokens if re.match(r"[A-Za-z_]", token) and token != "MASK"})
    return names, compile(source, expression, "eval")


def function_sexpr(expression, operand):
    """a Liberty function as an SMT-LIB Boolean term, with operand(pin) for each input"""
    tokens = re.findall(r"[A-Za-z_][A-Za-z0-9_]*|[()!&*|+^']|\b[01]\b", expression)
    position = 0

    def peek():
        return tokens[position] if position < len(tokens) else None

    def take():
        nonlocal position
        position += 1
        return tokens[position - 1]

    def primary():
        token = take()
        if token == "(":
            term = either()
            if take() != ")":
                raise ValueError(expression)
        elif token == "!":
            term = f"(not {primary()})"
        elif token == "1":
            term = "true"
        elif token == "0":
            term = "false"
        elif re.match(r"[A-Za-z_]", token):
            term = operand(token)
        else:
            raise ValueError(expression)
        while peek() == "'":
            take()
            term = f"(not {term})"
        return term

    def conjunction():
        terms = [primary()]
        while peek() is not None and peek() not in (")", "|", "+", "^"):
            if peek() in ("&", "*"):
                take()
            terms.append(primary())
        return terms[0] if len(terms) == 1 else "(and " + " ".join(terms) + ")"

    def exclusive():
        terms = [conjunction()]
        while peek() == "^":
            take()
            terms.append(conjunction())
        term = terms[0]
        for other in terms[1:]:
            term = f"(xor {term} {other})"
        return term

    def either():
        terms = [exclusive()]
        while peek() in ("|", "+"):
            take()
            terms.append(exclusive())
        return terms[0] if len(terms) == 1 else "(or " + " ".join(terms) + ")"

    term = either()
    if position != len(tokens):
        raise ValueError(expression)
    return term


# netlist: instances with master and pin connections, and the top ports
class Netlist:
    def __init__(self, path):
        self.insts = {}
        self.ports = {}
        self.vectors = {}
        text = open_text(path).read()
        text = re.sub(r"/\*.*?\*/", "", text, flags=re.S)
        text = re.sub(r"//[^\n]*", "", text)
        module = re.search(r"\bmodule\s+(\w+)\s*\((.*?)\);(.*?)\bendmodule", text, re.S)
        if not module:
            sys.exit(f"{path}: no module")
        body = module.group(3)
        for statement in self.statements(body):
            match = re.match(r"(input|output|inout)\s*(\[(\d+):(\d+)\])?\s*(.+)$", statement, re.S)
            if match:
                for name in match.group(5).split(","):
                    name = self.clean(name)
                    if match.group(2):
                        high, low = int(match.group(3)), int(match.group(4))
                        self.vectors[name] = (high, low)
                        for bit in range(min(high, low), max(high, low) + 1):
                            self.ports[f"{name}[{bit}]"] = match.group(1)
                    else:
                        self.ports[name] = match.group(1)
                continue
            match = re.match(r"wire\s*\[(\d+):(\d+)\]\s*(.+)$", statement, re.S)
            if match:
                for name in match.group(3).split(","):
                    self.vectors[self.clean(name)] = (int(match.group(1)), int(match.group(2)))
                continue
            if re.match(r"(wire|reg|assign|supply0|supply1)\b", statement):
                if statement.startswith("assign"):
                    sys.exit(f"{path}: assign statements are not handled: {statement[:80]}")
                continue
            match = re.match(r"(\S+)\s+(\\\S+|\S+)\s*\((.*)\)$", statement, re.S)
            if not match:
                sys.exit(f"{path}: unparsed statement: {statement[:120]}")
            master, name, pins = match.group(1), self.clean(match.group(2)), match.group(3)
            connections = {}
            for pin, expression in re.findall(r"\.(\w+)\s*\(\s*((?:\\\S+\s)|[^()]*?)\s*\)", pins):
                bits = self.expand(expression)
                if len(bits) == 1 and not expression.strip().startswith("{") and self.clean(expression) not in self.vectors:
                    connections[pin] = bits[0]
                else:
                    for index, net in enumerate(reversed(bits)):
                        connections[f"{pin}[{index}]"] = net
            self.insts[name] = (master, connections)

    def expand(self, expression):
        expression = expression.strip()
        if expression.startswith("{") and expression.endswith("}"):
            items = []
            for item in self.split_items(expression[1:-1]):
                items.extend(self.expand(item))
            return items
        match = re.match(r"(\d+)'([bhd])([0-9a-fA-FxXzZ_]+)$", expression)
        if match:
            width, base, digits = int(match.group(1)), match.group(2), match.group(3).replace("_", "")
            value = int(digits, {"b": 2, "h": 16, "d": 10}[base])
            return [f"1'b{(value >> bit) & 1}" for bit in reversed(range(width))]
        if expression.startswith("\\"):
            return [self.clean(expression)]
        match = re.match(r"(\S+?)\[(\d+):(\d+)\]$", expression)
        if match:
            high, low = int(match.group(2)), int(match.group(3))
            step = -1 if high >= low else 1
            return [f"{match.group(1)}[{bit}]" for bit in range(high, low + step, step)]
        if expression in self.vectors:
            high, low = self.vectors[expression]
            step = -1 if high >= low else 1
            return [f"{expression}[{bit}]" for bit in range(high, low + step, step)]
        return [expression] if expression else []

    @staticmethod
    def split_items(text):
        items, current, escaped = [], [], False
        for char in text:
            if escaped:
                current.append(char)
                if char.isspace():
                    escaped = False
                continue
            if char == "\\":
                escaped = True
                current.append(char)
            elif char == ",":
                items.append("".join(current).strip())
                current = []
            else:
                current.append(char)
        if "".join(current).strip():
            items.append("".join(current).strip())
        return items

    @staticmethod
    def clean(name):
        name = name.strip()
        if name.startswith("\\"):
            name = name[1:]
        return name.strip()

    @staticmethod
    def statements(body):
        current = []
        escaped = False
        for char in body:
            if escaped:
                current.append(char)
                if char.isspace():
                    escaped = False
                continue
            if char == "\\":
                escaped = True
                current.append(char)
            elif char == ";":
                statement = "".join(current).strip()
                if statement:
                    yield " ".join(statement.split())
                current = []
            else:
                current.append(char)


def pin_direction(cell, pin):
    if pin in cell["dirs"]:
        return cell["dirs"][pin]
    return cell["dirs"].get(re.sub(r"\[\d+\]$", "", pin))


def register_key(name):
    return re.sub(r"\$_[A-Z0-9_]+_$", "", name)


class Design:
    def __init__(self, netlist, cells, label):
        self.netlist = netlist
        self.cells = cells
        self.label = label
        self.driver = {}
        self.loads = defaultdict(list)
        self.kind = {}
        self.by_key = {}
        for name, (master, connections) in netlist.insts.items():
            cell = cells.get(master)
            if cell is None and not connections:
                self.kind[name] = "physical"
                continue
            if cell is None:
                sys.exit(f"{label}: no Liberty view of {master} ({name})")
            if cell["state"]:
                kind = "state"
            elif cell["funcs"]:
                kind = "logic"
            elif any(direction == "output" for direction in cell["dirs"].values()):
                kind = "macro"
            else:
                kind = "physical"
            self.kind[name] = kind
            if kind in ("state", "macro"):
                self.by_key[register_key(name)] = name
            for pin, net in connections.items():
                direction = pin_direction(cell, pin)
                if direction is None:
                    sys.exit(f"{label}: {master} has no pin {pin}")
                if direction == "output":
                    if net in self.driver:
                        sys.exit(f"{label}: net {net} has two drivers")
                    self.driver[net] = (name, pin)
                elif direction == "input":
                    self.loads[net].append((name, pin))
        for port, direction in netlist.ports.items():
            if direction == "input":
                self.driver[port] = ("port", port)
            else:
                self.loads[port].append(("port", port))

    def source_key(self, net):
        """the name under which a cone's leaf is matched in the other netlist, or None for logic"""
        if net in ("1'b0", "1'h0"):
            return "const:0"
        if net in ("1'b1", "1'h1"):
            return "const:1"
        driver = self.driver.get(net)
        if driver is None:
            return f"undriven:{net}"
        name, pin = driver
        if name == "port":
            return f"port:{pin}"
        kind = self.kind[name]
        if kind == "logic":
            master = self.netlist.insts[name][0]
            function = self.cells[master]["funcs"][pin]
            if function.strip() in ("0", "1"):
                return f"const:{function.strip()}"
            return None
        return f"{kind}:{register_key(name)}/{pin}"

    def cone(self, net, cells, leaves):
        """fan-in cone of a net: its logic cells and its leaves, by source key"""
        stack = [net]
        seen = set()
        while stack:
            net = stack.pop()
            if net in seen:
                continue
            seen.add(net)
            key = self.source_key(net)
            if key is not None:
                leaves[key] = net
                continue
            name, _ = self.driver[net]
            cells.add(name)
            for pin, input_net in self.netlist.insts[name][1].items():
                if pin_direction(self.cells[self.netlist.insts[name][0]], pin) == "input":
                    stack.append(input_net)

    def define(self, net, prefix, defined, lines):
        """SMT-LIB definitions of a net and of its fan-in, leaves as shared constants"""
        stack = [net]
        while stack:
            current = stack[-1]
            if current in defined:
                stack.pop()
                continue
            key = self.source_key(current)
            if key is not None:
                defined[current] = leaf_term(key, lines)
                stack.pop()
                continue
            name, pin = self.driver[current]
            master, connections = self.netlist.insts[name]
            function = self.cells[master]["funcs"][pin]
            inputs = sorted({token for token in re.findall(r"[A-Za-z_][A-Za-z0-9_]*", function)})
            pending = [connections[input_pin] for input_pin in inputs if connections[input_pin] not in defined]
            if pending:
                stack.extend(pending)
                continue
            symbol = f"{prefix}{len(defined)}"
            term = function_sexpr(function, lambda input_pin: defined[connections[input_pin]])
            lines.append(f"(define-fun {symbol} () Bool {term})")
            defined[current] = symbol
            stack.pop()
        return defined[net]

    def evaluate(self, net, values, compiled, memo):
        if net in memo:
            return memo[net]
        stack = [net]
        while stack:
            current = stack[-1]
            if current in memo:
                stack.pop()
                continue
            key = self.source_key(current)
            if key is not None:
                memo[current] = leaf_value(key, values)
                stack.pop()
                continue
            name, pin = self.driver[current]
            master, connections = self.netlist.insts[name]
            names, code = compiled[(master, pin)]
            pending = [connections[input_pin] for input_pin in names if connections[input_pin] not in memo]
            if pending:
                stack.extend(pending)
                continue
            environment = {input_pin: memo[connections[input_pin]] for input_pin in names}
            environment["MASK"] = MASK
            memo[current] = eval(code, {}, environment) & MASK
            stack.pop()
        return memo[net]


MASK = (1 << WORDS) - 1


LEAVES = {}


def leaf_term(key, lines):
    if key == "const:0":
        return "false"
    if key == "const:1":
        return "true"
    if key not in LEAVES:
        LEAVES[key] = f"leaf{len(LEAVES)}"
        lines.append(f"(declare-const {LEAVES[key]} Bool)")
    return LEAVES[key]


def prove_equal(pairs, base, new, solver):
    """for each (base net, new net) pair: True where no input tells them apart, by SMT"""
    lines = ["(set-logic QF_UF)"]
    base_defined, new_defined = {}, {}
    queries = []
    for base_net, new_net in pairs:
        base_term = base.define(base_net, "b", base_defined, lines)
        new_term = new.define(new_net, "n", new_defined, lines)
        queries.append((base_term, new_term))
    for base_term, new_term in queries:
        lines.append("(push 1)")
        lines.append(f"(assert (xor {base_term} {new_term}))")
        lines.append("(check-sat)")
        lines.append("(pop 1)")
    result = subprocess.run(solver, input="\n".join(lines) + "\n", capture_output=True, text=True)
    answers = result.stdout.split()
    if result.returncode not in (0, 1) or len(answers) != len(pairs) or any(a not in ("sat", "unsat") for a in answers):
        sys.exit(f"solver failed ({result.returncode}): {result.stderr.strip()[:400]} {result.stdout.strip()[:400]}")
    return [answer == "unsat" for answer in answers]


def leaf_value(key, values):
    if key == "const:0":
        return 0
    if key == "const:1":
        return MASK
    if key not in values:
        seed = int.from_bytes(hashlib.sha256(key.encode()).digest()[:8], "big")
        values[key] = random.Random(seed).getrandbits(WORDS)
    return values[key]


def data_pins(design, name):
    master, connections = design.netlist.insts[name]
    cell = design.cells[master]
    kind = design.kind[name]
    pins = []
    for pin, net in connections.items():
        if pin_direction(cell, pin) != "input":
            continue
        if kind == "state" and pin in ("CLK",):
            continue
        pins.append(pin)
    return pins


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--base", required=True, help="netlist of the routed database")
    parser.add_argument("--new", required=True, help="netlist synthesized from the new RTL")
    parser.add_argument("--liberty", nargs="+", required=True)
    parser.add_argument("--prefix", default="eco_")
    parser.add_argument("--ignore", nargs="*", default=[],
                        help="sinks that only the routed database drives, as port/NAME or INSTANCE/PIN patterns")
    parser.add_argument("--solver", nargs="+", default=["z3", "-in", "-smt2"])
    parser.add_argument("--patch", required=True)
    parser.add_argument("--report", required=True)
    args = parser.parse_args()

    cells = read_liberty(args.liberty)
    base = Design(Netlist(args.base), cells, "base")
    new = Design(Netlist(args.new), cells, "new")
    compiled = {}
    for master, cell in cells.items():
        for pin, function in cell["funcs"].items():
            compiled[(master, pin)] = compile_function(function)

    # every input of a register, clock gate, macro or output port of the new netlist is a sink
    sinks = []
    for name in sorted(new.netlist.insts):
        if new.kind[name] in ("state", "macro"):
            for pin in sorted(data_pins(new, name)):
                sinks.append((name, pin))
    for port, direction in sorted(new.netlist.ports.items()):
        if direction == "output":
            sinks.append(("port", port))

    ignored = [sink for sink in sinks if any(fnmatch.fnmatchcase(f"{sink[0]}/{sink[1]}", pattern)
                                             for pattern in args.ignore)]
    sinks = [sink for sink in sinks if sink not in ignored]

    values = {}
    base_memo, new_memo = {}, {}
    changed = []
    alike = []
    added = []
    for name, pin in sinks:
        if name == "port":
            new_net = port_net(new, pin)
            base_sink = ("port", pin)
            base_net = port_net(base, pin)
        else:
            key = register_key(name)
            base_name = base.by_key.get(key)
            if base_name is None:
                added.append(name)
                continue
            new_net = new.netlist.insts[name][1].get(pin)
            base_net = base.netlist.insts[base_name][1].get(pin)
            base_sink = (base_name, pin)
            if base_net is None:
                sys.exit(f"base: {base_name} has no connection on {pin}")
        if new_net is None:
            continue
        new_value = new.evaluate(new_net, values, compiled, new_memo)
        base_value = base.evaluate(base_net, values, compiled, base_memo)
        if new_value != base_value:
            changed.append(((name, pin), base_sink, new_net, base_net))
        else:
            alike.append(((name, pin), base_sink, new_net, base_net))

    # simulation shows a difference only where it is likely; the solver decides the rest
    proofs = prove_equal([(item[3], item[2]) for item in alike], base, new, args.solver)
    proved_changed = [item for item, equal in zip(alike, proofs) if not equal]
    changed += proved_changed

    if added:
        sys.exit("registers without a match in the routed database: " + " ".join(added))

    # the new cones, and the leaves they share with the routed database
    cone_cells = set()
    leaves = {}
    for _, _, new_net, _ in changed:
        new.cone(new_net, cone_cells, leaves)
    leaf_nets = {}
    for key in leaves:
        if key.startswith("const:"):
            continue
        leaf_nets[key] = base_leaf_net(base, key)

    lines = []
    new_names = {}
    for name in sorted(cone_cells):
        new_names[name] = args.prefix + re.sub(r"[^A-Za-z0-9_]", "_", name).strip("_")
    net_names = {}

    def mapped(net):
        key = new.source_key(net)
        if key is None:
            if net not in net_names:
                net_names[net] = args.prefix + "net_" + re.sub(r"[^A-Za-z0-9_]", "_", net).strip("_")
            return net_names[net]
        if key.startswith("const:"):
            return key
        return leaf_nets[key]

    for name in sorted(cone_cells):
        master, connections = new.netlist.insts[name]
        pins = []
        for pin, net in sorted(connections.items()):
            direction = pin_direction(cells[master], pin)
            if direction == "output" and not any(load[0] in cone_cells for load in new.loads[net]) \
                    and not any(net == item[2] for item in changed):
                continue
            pins.append(f"{pin}={mapped(net)}")
        lines.append(f"add {new_names[name]} {master} " + " ".join(pins))
    for (name, pin), base_sink, new_net, base_net in changed:
        lines.append(f"connect {base_sink[0]} {base_sink[1]} {mapped(new_net)}")

    # old cells that drive nothing once the changed pins are reconnected
    load_count = defaultdict(int)
    for net, loads in base.loads.items():
        load_count[net] = len(loads)
    for _, base_sink, _, base_net in changed:
        load_count[base_net] -= 1
    for line in lines:
        if line.startswith("add "):
            for item in line.split()[3:]:
                net = item.split("=", 1)[1]
                if net in base.driver or net in base.loads:
                    load_count[net] += 1
    removed = []
    queue = [net for _, _, _, net in changed]
    while queue:
        net = queue.pop()
        if load_count[net] > 0 or net not in base.driver:
            continue
        name, _ = base.driver[net]
        if name == "port" or base.kind[name] != "logic" or name in removed:
            continue
        master, connections = base.netlist.insts[name]
        outputs = [connections[pin] for pin in connections if pin_direction(cells[master], pin) == "output"]
        if any(load_count[output] > 0 for output in outputs):
            continue
        removed.append(name)
        for pin, input_net in connections.items():
            if pin_direction(cells[master], pin) == "input":
                load_count[input_net] -= 1
                queue.append(input_net)
    for name in sorted(removed):
        lines.append(f"remove {name}")

    with open(args.patch, "w") as handle:
        handle.write("\n".join(lines) + "\n")
    with open(args.report, "w") as handle:
        handle.write(f"sinks compared {len(sinks)}, changed {len(changed)} ({len(proved_changed)} of them found by "
                     f"the solver, {len(alike) - len(proved_changed)} proved alike), ignored {len(ignored)}\n")
        for name, pin in ignored:
            handle.write(f"ignored {name}/{pin}\n")
        for (name, pin), base_sink, _, _ in changed:
            handle.write(f"changed {name}/{pin}\n")
        handle.write(f"cells added {len(cone_cells)}, cells removed {len(removed)}\n")
        for name in sorted(removed):
            handle.write(f"removed {name} {base.netlist.insts[name][0]}\n")
    print(f"eco patch: {len(changed)} of {len(sinks)} sinks change, {len(cone_cells)} cells in, {len(removed)} out")


def port_net(design, port):
    return port


def base_leaf_net(design, key):
    kind, rest = key.split(":", 1)
    if kind == "port":
        # an input port's own buffer keeps the port's load; the new cone hangs on its output
        loads = design.loads.get(rest, [])
        if len(loads) == 1 and loads[0][0] != "port" and design.kind[loads[0][0]] == "logic":
            master, connections = design.netlist.insts[loads[0][0]]
            outputs = [net for pin, net in connections.items()
                       if pin_direction(design.cells[master], pin) == "output"]
            if master.startswith("BUF") and len(outputs) == 1:
                return outputs[0]
        return rest
    if kind == "undriven":
        sys.exit(f"new netlist: undriven leaf {rest}")
    name, pin = rest.rsplit("/", 1)
    base_name = design.by_key.get(name)
    if base_name is None:
        sys.exit(f"base: no instance for leaf {key}")
    net = design.netlist.insts[base_name][1].get(pin)
    if net is None:
        sys.exit(f"base: {base_name} has no connection on {pin}")
    return net


if __name__ == "__main__":
    main()
