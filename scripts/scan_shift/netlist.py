import gzip
import re

TOKEN = re.compile(r"""
    (\\\S+)                                   # escaped identifier
  | (\d+'[sS]?[bBoOdDhH][0-9a-fA-FxXzZ_?]+)   # sized constant
  | ([A-Za-z_][A-Za-z0-9_$]*)                 # identifier
  | (\d+)                                     # number
  | ([()\[\]{},;.:=#])                        # punctuation
""", re.X)
COMMENTS = re.compile(r"//[^\n]*|/\*.*?\*/", re.S)


class Module:
    def __init__(self, name):
        self.name = name
        self.ports = []
        self.directions = {}
        self.ranges = {}
        self.instances = []
        self.assigns = []

    def bits(self, name):
        """Bit names of a declared net, most significant first."""
        if name not in self.ranges:
            return [name]
        high, low = self.ranges[name]
        step = -1 if high >= low else 1
        return ["%s[%d]" % (name, index) for index in range(high, low + step, step)]

    def port_bits(self, direction):
        return [bit for port in self.ports if self.directions.get(port) == direction for bit in self.bits(port)]


class Instance:
    def __init__(self, cell, name, pins):
        self.cell = cell
        self.name = name
        self.pins = pins


PINLESS = re.compile(r"^[ \t]*[A-Za-z_]\w*[ \t]+\S+[ \t]*\([ \t]*\)[ \t]*;[ \t]*$", re.M)


def tokens(text):
    text = PINLESS.sub("", COMMENTS.sub(" ", text))
    for match in TOKEN.finditer(text):
        yield next(group for group in match.groups() if group is not None)


def constant_bits(token):
    width, value = token.split("'")
    base = value.lstrip("sS")[0].lower()
    digits = value.lstrip("sS")[1:].replace("_", "")
    if base == "b":
        text = digits
    elif base == "h":
        text = "".join("x" if digit in "xX" else "z" if digit in "zZ" else format(int(digit, 16), "04b") for digit in digits)
    else:
        text = format(int(digits), "b")
    text = text.rjust(int(width), "0")[-int(width):]
    return ["'%s" % bit for bit in text]


def read_netlist(path):
    """Modules of a structural netlist, with every connection split into bits."""
    opener = gzip.open if path.endswith(".gz") else open
    with opener(path, "rt") as handle:
        words = list(tokens(handle.read()))
    modules = {}
    position = 0

    def expect(word):
        nonlocal position
        if words[position] != word:
            raise ValueError("%s: expected '%s' at token %d, found '%s'" % (path, word, position, words[position]))
        position += 1

    def expression(module):
        """Bits of one net expression, most significant first."""
        nonlocal position
        word = words[position]
        if word == "{":
            position += 1
            bits = []
            while words[position] != "}":
                bits += expression(module)
                if words[position] == ",":
                    position += 1
            position += 1
            return bits
        if "'" in word:
            position += 1
            return constant_bits(word)
        if word in (")", ","):
            return []
        position += 1
        if words[position] == "[":
            high = int(words[position + 1])
            if words[position + 2] == ":":
                low = int(words[position + 3])
                position += 5
                step = -1 if high >= low else 1
                return ["%s[%d]" % (word, index) for index in range(high, low + step, step)]
            position += 3
            return ["%s[%d]" % (word, high)]
        return module.bits(word)

    while position < len(words):
        if words[position] != "module":
            position += 1
            continue
        module = Module(words[position + 1])
        modules[module.name] = module
        position += 2
        if words[position] == "(":
            position += 1
            while words[position] != ")":
                if words[position] not in (",", "input", "output", "inout", "wire", "logic", "reg"):
                    module.ports.append(words[position])
                position += 1
            position += 1
        expect(";")
        while words[position] != "endmodule":
            word = words[position]
            if word in ("input", "output", "inout", "wire", "reg", "logic", "supply0", "supply1", "tri"):
                position += 1
                span = None
                while words[position] in ("wire", "reg", "logic", "signed"):
                    position += 1
                if words[position] == "[":
                    span = (int(words[position + 1]), int(words[position + 3]))
                    position += 5
                while words[position] != ";":
                    if words[position] != ",":
                        name = words[position]
                        if word in ("input", "output", "inout"):
                            module.directions[name] = word
                        if span:
                            module.ranges[name] = span
                    position += 1
                position += 1
            elif word == "assign":
                position += 1
                left = expression(module)
                expect("=")
                right = expression(module)
                expect(";")
                module.assigns += list(zip(left, right))
            else:
                cell = word
                position += 1
                if words[position] == "#":
                    depth = 0
                    position += 1
                    while True:
                        depth += {"(": 1, ")": -1}.get(words[position], 0)
                        position += 1
                        if depth == 0:
                            break
                name = words[position]
                position += 1
                expect("(")
                pins = {}
                while words[position] != ")":
                    if words[position] == ",":
                        position += 1
                        continue
                    expect(".")
                    pin = words[position]
                    position += 1
                    expect("(")
                    pins[pin] = expression(module)
                    expect(")")
                expect(")")
                expect(";")
                module.instances.append(Instance(cell, name, pins))
        position += 1
    return modules


def read_port_directions(paths):
    """Port directions of cell and macro models, from their module headers."""
    directions = {}
    header = re.compile(r"\bmodule\s+(\S+?)\s*[(;#](.*?)\bendmodule\b", re.S)
    declaration = re.compile(r"\b(input|output|inout)\b((?:\s+(?:wire|logic|reg|signed))*)\s*(\[[^\]]*\])?\s*((?:(?!\b(?:input|output|inout)\b)[^;)])*)")
    for path in paths:
        with open(path) as handle:
            text = COMMENTS.sub(" ", handle.read())
        for match in header.finditer(text):
            ports = {}
            for item in declaration.finditer(match.group(2)):
                for name in re.findall(r"[A-Za-z_]\w*", item.group(4)):
                    if name not in ("wire", "logic", "reg", "signed"):
                        ports[name] = item.group(1)
            directions[match.group(1)] = ports
    return directions
