import gzip
import re


class Cell:
    def __init__(self, name):
        self.name = name
        self.directions = {}
        self.functions = {}
        self.state = None


def read_liberty(path, cells):
    """Pin directions, output functions and flop state of every cell in one Liberty file."""
    opener = gzip.open if path.endswith(".gz") else open
    group = re.compile(r"^\s*(cell|pin|ff|bus|pg_pin)\s*\(\s*\"?([^\")]*)\"?\s*\)\s*\{")
    attribute = re.compile(r"^\s*(direction|function|next_state|clocked_on)\s*:\s*\"?([^\";]*)\"?\s*;")
    stack = []
    cell = None
    with opener(path, "rt") as handle:
        for line in handle:
            match = group.match(line)
            if match:
                kind, name = match.groups()
                if kind == "cell":
                    cell = cells.setdefault(name, Cell(name))
                elif kind == "ff" and cell is not None:
                    cell.state = {"names": tuple(word.strip() for word in name.split(","))}
                stack.append((kind, name))
            else:
                match = attribute.match(line)
                if match and stack and cell is not None:
                    key, value = match.groups()
                    kind, name = stack[-1]
                    if kind == "pin" and key == "direction":
                        cell.directions[name] = value.strip()
                    elif kind == "pin" and key == "function":
                        cell.functions[name] = value.strip()
                    elif kind == "ff":
                        cell.state[key] = value.strip()
                stack += [("", "")] * line.count("{")
            for _ in range(line.count("}")):
                if stack and stack.pop()[0] == "cell":
                    cell = None
    return cells


def evaluate(text, values):
    """Three-valued value (0, 1 or None) of a Liberty boolean expression."""
    words = re.findall(r"[A-Za-z_][A-Za-z0-9_]*|[01]|[!'()*&+|^]", text)
    position = 0

    def peek():
        return words[position] if position < len(words) else None

    def invert(value):
        return None if value is None else 1 - value

    def primary():
        nonlocal position
        word = peek()
        position += 1
        if word == "!":
            return invert(primary())
        if word == "(":
            value = either()
            position += 1
        elif word in ("0", "1"):
            value = int(word)
        else:
            value = values.get(word)
        while peek() == "'":
            position += 1
            value = invert(value)
        return value

    def both():
        nonlocal position
        value = primary()
        while peek() is not None and peek() not in ("+", "|", "^", ")"):
            if peek() in ("*", "&"):
                position += 1
            other = primary()
            value = 0 if 0 in (value, other) else (None if None in (value, other) else 1)
        return value

    def exclusive():
        nonlocal position
        value = both()
        while peek() == "^":
            position += 1
            other = both()
            value = None if None in (value, other) else value ^ other
        return value

    def either():
        nonlocal position
        value = exclusive()
        while peek() in ("+", "|"):
            position += 1
            other = exclusive()
            value = 1 if 1 in (value, other) else (None if None in (value, other) else 0)
        return value

    return either()


def scan_role(cell, output):
    """How a cell passes a scan bit to one of its outputs.

    Returns (input pin, inverts) for a scan flop's SI with the scan enable set, or for a
    cell with a single input; otherwise None.
    """
    if cell.state and "SI" in cell.directions and "SE" in cell.directions:
        function = cell.functions.get(output)
        if function is None:
            return None
        state, inverse = cell.state["names"]
        results = []
        for bit in (0, 1):
            next_state = evaluate(cell.state.get("next_state", ""), {"SE": 1, "SI": bit})
            stored = {state: next_state, inverse: None if next_state is None else 1 - next_state}
            results.append(evaluate(function, stored))
        if results == [0, 1]:
            return "SI", False
        if results == [1, 0]:
            return "SI", True
        return None
    inputs = [pin for pin, direction in cell.directions.items() if direction == "input"]
    if len(inputs) != 1 or output not in cell.functions:
        return None
    results = [evaluate(cell.functions[output], {inputs[0]: bit}) for bit in (0, 1)]
    if results == [0, 1]:
        return inputs[0], False
    if results == [1, 0]:
        return inputs[0], True
    return None
