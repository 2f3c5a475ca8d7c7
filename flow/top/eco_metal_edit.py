"""Metal-only ECO, first step: the spares' new connections in the routed top, and a scratch
layout in which only the changed nets can be routed.

Run by the layout tool's Python. The routed DEF gets the connections; nets that lose a pin lose
their wires and are routed again whole, and new nets are routed. A net that only gains a load
and has wires above the ECO's top layer keeps them: its new loads are routed as a branch to its
nearest old pin. In the scratch layout every other net is special, so that the router keeps its
wires as they are and routes round them."""

import os
import re
import sys

import odb
from openroad import Design, Tech

lefs = os.environ["ECO_LEFS"].split()
base_def = os.environ["ECO_BASE_DEF"]
edits_path = os.environ["ECO_EDITS"]
top_layer = os.environ["ECO_TOP_LAYER"]
patched_def = os.environ["ECO_PATCHED_DEF"]
scratch_def = os.environ["ECO_SCRATCH_DEF"]
nets_path = os.environ["ECO_NETS"]

tech = Tech()
for lef in lefs:
    tech.readLef(lef)
design = Design(tech)
design.readDef(base_def)
block = design.getBlock()
tech_db = block.getDb().getTech()
top_level = tech_db.findLayer(top_layer).getRoutingLevel()

# the connections
lost = set()
gained = {}
created = set()
for number, line in enumerate(open(edits_path), 1):
    words = line.split()
    if not words:
        continue
    if words[0] == "net":
        if block.findNet(words[1]) is not None:
            sys.exit(f"{edits_path}:{number}: net {words[1]} exists")
        odb.dbNet_create(block, words[1])
        created.add(words[1])
        continue
    inst = block.findInst(words[1]) or block.findInst(words[1].replace("[", "\\[").replace("]", "\\]"))
    if inst is None:
        sys.exit(f"{edits_path}:{number}: no instance {words[1]}")
    iterm = inst.findITerm(words[2])
    if iterm is None:
        sys.exit(f"{edits_path}:{number}: {words[1]} has no pin {words[2]}")
    old = iterm.getNet()
    if old is not None:
        lost.add(old.getName())
        iterm.disconnect()
    if words[0] == "connect":
        net = block.findNet(words[3]) or block.findNet(words[3].replace("[", "\\[").replace("]", "\\]"))
        if net is None:
            sys.exit(f"{edits_path}:{number}: no net {words[3]}")
        iterm.connect(net)
        gained.setdefault(words[3], []).append(iterm)
    elif words[0] != "disconnect":
        sys.exit(f"{edits_path}:{number}: cannot read '{line.strip()}'")


def wire_levels(net):
    levels = set()
    wire = net.getWire()
    if wire is None:
        return levels
    iterator = odb.dbWirePathItr()
    iterator.begin(wire)
    path = odb.dbWirePath()
    shape = odb.dbWirePathShape()
    while iterator.getNextPath(path):
        while iterator.getNextShape(shape):
            box = shape.shape
            if box.isVia():
                via = box.getTechVia() or box.getVia()
                levels.update(layer.getRoutingLevel() for layer in (via.getBottomLayer(), via.getTopLayer()))
            else:
                levels.add(box.getTechLayer().getRoutingLevel())
    return levels


# nets routed whole, and nets that keep their wires and take a branch
whole = set(created) | {name for name in lost if block.findNet(name) is not None}
branches = {}
for name, iterms in gained.items():
    if name in whole:
        continue
    net = block.findNet(name)
    if max(wire_levels(net), default=0) > top_level:
        branches[name] = iterms
    else:
        whole.add(name)
for name in sorted(whole):
    net = block.findNet(name)
    if net.getWire() is not None:
        odb.dbWire_destroy(net.getWire())
design.writeDef(patched_def)


def center(iterm):
    box = iterm.getBBox()
    return ((box.xMin() + box.xMax()) // 2, (box.yMin() + box.yMax()) // 2)


# Patches (RECT) of the routed DEF are not among the wire's path shapes, so they are read from
# the DEF's text. A held net with a non-default rule keeps its wider spacing in the scratch
# layout as shapes grown by the difference.
patches = {}
current = None
for line in open(base_def):
    match = re.match(r"\s*-\s+(\S+)", line)
    if match:
        current = match.group(1).replace("\\", "")
    for layer, x, y, x1, y1, x2, y2 in re.findall(
            r"(?:ROUTED|NEW)\s+(\w+)\s+(?:TAPER\s+)?\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+RECT\s+"
            r"\(\s*(-?\d+)\s+(-?\d+)\s+(-?\d+)\s+(-?\d+)\s*\)", line):
        x, y = int(x), int(y)
        patches.setdefault(current, []).append((layer, x + int(x1), y + int(y1), x + int(x2), y + int(y2)))
    if line.startswith("END NETS"):
        break


def growth(net, layer):
    rule = net.getNonDefaultRule()
    if rule is None:
        return 0
    layer_rule = rule.getLayerRule(layer)
    if layer_rule is None:
        return 0
    return max(0, layer_rule.getSpacing() - layer.getSpacing())


# the scratch layout: held wires become special shapes
held = 0
for net in block.getNets():
    name = net.getName()
    if net.isSpecial() or name in whole or net.getWire() is None:
        continue
    wire = net.getWire()
    swire = odb.dbSWire_create(net, "ROUTED")
    iterator = odb.dbWirePathItr()
    iterator.begin(wire)
    path = odb.dbWirePath()
    shape = odb.dbWirePathShape()
    while iterator.getNextPath(path):
        while iterator.getNextShape(shape):
            box = shape.shape
            if box.isVia():
                via = box.getTechVia() or box.getVia()
                x, y = box.getViaXY()
                odb.dbSBox_create(swire, via, x, y, "NONE")
            else:
                layer = box.getTechLayer()
                grow = growth(net, layer)
                odb.dbSBox_create(swire, layer, box.xMin() - grow, box.yMin() - grow, box.xMax() + grow,
                                  box.yMax() + grow, "NONE")
    for layer_name, x1, y1, x2, y2 in patches.get(name.replace("\\", ""), []):
        layer = tech_db.findLayer(layer_name)
        grow = growth(net, layer)
        odb.dbSBox_create(swire, layer, x1 - grow, y1 - grow, x2 + grow, y2 + grow, "NONE")
    odb.dbWire_destroy(wire)
    net.setSpecial()
    held += 1

lines = [f"whole {name}" for name in sorted(whole)]
for name, iterms in sorted(branches.items()):
    net = block.findNet(name)
    points = [center(iterm) for iterm in iterms]
    middle = (sum(p[0] for p in points) // len(points), sum(p[1] for p in points) // len(points))
    old = [iterm for iterm in net.getITerms() if iterm not in iterms and iterm.isInputSignal()]
    if not old:
        old = [iterm for iterm in net.getITerms() if iterm not in iterms]
    # Every old pin carries a via of the held wires, so the branch needs a pin long enough to
    # have another access point: the tallest of the pins near the nearest one.
    def reach(iterm):
        return abs(center(iterm)[0] - middle[0]) + abs(center(iterm)[1] - middle[1])

    nearest = min(reach(iterm) for iterm in old)
    near = [iterm for iterm in old if reach(iterm) <= nearest + 5 * block.getDbUnitsPerMicron()]
    anchor = max(near, key=lambda iterm: (iterm.getBBox().dy(), -reach(iterm)))
    branch = odb.dbNet_create(block, name + "__branch")
    for iterm in iterms + [anchor]:
        iterm.disconnect()
        iterm.connect(branch)
    lines.append(f"branch {name} {branch.getName()} {anchor.getInst().getName()}/{anchor.getMTerm().getName()}")
design.writeDef(scratch_def)
with open(nets_path, "w") as handle:
    handle.write("\n".join(lines) + "\n")
print(f"eco metal edit: {len(whole)} nets routed whole, {len(branches)} branches, {held} nets held")
