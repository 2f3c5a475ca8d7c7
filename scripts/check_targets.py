#!/usr/bin/env python3
"""Hold the final layout of each level to the targets that sign-off does not measure."""

import argparse
import glob
import os
import re
import sys

from check_floorplan import def_sections, pin_faults, placement, read_lef_sizes, read_settings

TILE_UTILIZATION = 52.0
UTILIZATION_TOLERANCE = 2.0
SLVT_SHARE_LIMIT = 25.0
CHANNEL_LIMIT = 10.0
TILE_PIN_LAYERS = ["M3", "M5"]
TILE_LAYERS = ("M2", "M6")
TOP_LAYERS = ("M2", "M7")
TOP_POWER_LAYERS = ("M8", "M9")
UPPER_ROW = ["u_tile_0", "u_tile_1", "u_tile_2", "u_tile_3"]
LOWER_ROW = ["u_tile_7", "u_tile_6", "u_tile_5", "u_tile_4"]
METALS = ["M1", "M2", "M3", "M4", "M5", "M6", "M7", "M8", "M9", "Pad"]
SEGMENT_STARTS = ("ROUTED", "NEW", "FIXED", "COVER", "NOSHIELD")
SEGMENT_OPTIONS = ("SHAPE", "MASK", "STYLE")


class Report:
    def __init__(self):
        self.lines = []
        self.failures = 0

    def check(self, condition, text):
        self.lines.append(("ok   " if condition else "FAIL ") + text)
        self.failures += not condition

    def note(self, text):
        self.lines.append("note " + text)

    def fail(self, text):
        self.check(False, text)


def kit_lefs():
    folder = os.path.join(os.environ["FLOW_HOME"], "platforms", "asap7", "lef")
    cells = {}
    for path in sorted(glob.glob(os.path.join(folder, "asap7sc7p5t_28_*_1x_*.lef"))):
        cells[re.search(r"_28_([A-Z]+)_1x_", path).group(1)] = path
    return folder, cells


def via_layers(tech_lef, header):
    """Metal layers that each via joins, from the technology LEF and the DEF's own vias."""
    layers = {}
    name = None
    with open(tech_lef) as handle:
        for line in handle:
            words = line.split()
            if words[:1] == ["VIA"]:
                name = words[1]
                layers[name] = set()
            elif name and words[:1] == ["LAYER"] and words[1] in METALS:
                layers[name].add(words[1])
            elif name and words[:2] == ["END", name]:
                name = None
    inside = False
    for words in header:
        if words[:1] == ["VIAS"]:
            inside = True
        elif words[:2] == ["END", "VIAS"]:
            inside = False
        elif inside and words[:1] == ["-"]:
            layers[words[1]] = {word for word in words if word in METALS}
    return layers


class Wiring:
    """Layers of the wires and the vias of each net, gathered statement by statement."""

    def __init__(self):
        self.wires = {}
        self.via_names = {}
        self.via_metals = {}

    def handler(self, kind):
        def collect(words):
            wires = set()
            vias = set()
            index = 0
            while index < len(words):
                if words[index] in SEGMENT_STARTS and index + 1 < len(words) and words[index + 1] in METALS:
                    layer = words[index + 1]
                    points = 0
                    index += 2
                    while index < len(words) and words[index] not in SEGMENT_STARTS:
                        word = words[index]
                        if word == "+" and index + 1 < len(words) and words[index + 1] not in SEGMENT_OPTIONS:
                            break
                        if word == "(":
                            points += 1
                        elif word == "RECT":
                            points += 2
                        elif re.match(r"[A-Za-z]", word) and word not in SEGMENT_OPTIONS and word != "+":
                            vias.add(word)
                        index += 1
                    if points >= 2:
                        wires.add(layer)
                    continue
                index += 1
            self.wires.setdefault(kind, {})[words[1]] = wires
            self.via_names.setdefault(kind, {})[words[1]] = vias
        return collect

    def resolve(self, layers):
        for kind, nets in self.via_names.items():
            self.via_metals[kind] = {net: set().union(*(layers.get(name, set()) for name in names)) for net, names in nets.items()}


def read_layout(path, tech_lef):
    wiring = Wiring()
    header, sections = def_sections(path, handlers={"NETS": wiring.handler("NETS"),
                                                    "SPECIALNETS": wiring.handler("SPECIALNETS")})
    wiring.resolve(via_layers(tech_lef, header))
    units = 1000
    die = None
    for words in header:
        if words[:3] == ["UNITS", "DISTANCE", "MICRONS"]:
            units = int(words[3])
        if words[0] == "DIEAREA":
            numbers = [int(word) for word in words if re.fullmatch(r"-?\d+", word)]
            die = (min(numbers[0::2]), min(numbers[1::2]), max(numbers[0::2]), max(numbers[1::2]))
    if die is None or "COMPONENTS" not in sections or "PINS" not in sections:
        raise ValueError("%s has no die area, components or pins" % path)
    return units, die, sections, wiring


def pick(final, placed, report, level):
    if os.path.isfile(final):
        report.note("%s: %s" % (level, final))
        return final, True
    if os.path.isfile(placed):
        report.note("%s: no final DEF (%s), judged on the placed DEF %s, which has no routing yet" % (level, final, placed))
        return placed, False
    report.fail("%s: neither %s nor %s can be read" % (level, final, placed))
    return None, False


def cell_census(components, sizes, classes, vt_of):
    """Cell area (taps included, fill and decaps left out), macro area, and cells by Vt."""
    cell_area = 0.0
    macro_area = 0.0
    by_vt = {}
    unknown = []
    for words in components:
        master = words[2]
        if master not in sizes:
            unknown.append(master)
            continue
        kind = classes.get(master, "")
        width, height = sizes[master]
        if kind.startswith("BLOCK"):
            macro_area += width * height
        elif kind != "CORE SPACER":
            cell_area += width * height
            if kind != "CORE WELLTAP":
                by_vt[vt_of.get(master, "?")] = by_vt.get(vt_of.get(master, "?"), 0) + 1
    return cell_area, macro_area, by_vt, sorted(set(unknown))


def judge_vt(report, level, by_vt):
    total = sum(by_vt.values())
    slvt = by_vt.get("SL", 0)
    share = 100.0 * slvt / total if total else 0.0
    report.check(total > 0 and share <= SLVT_SHARE_LIMIT, "%s: SLVT %d of %d cells, %.1f %% (at most %.0f %%); %s"
                 % (level, slvt, total, share, SLVT_SHARE_LIMIT,
                    ", ".join("%s %d" % (vt, count) for vt, count in sorted(by_vt.items()))))


def judge_layers(report, level, wiring, low, high, power_layers=None):
    order = METALS.index
    low_wires = sorted(net for net, layers in wiring.wires.get("NETS", {}).items() if any(order(layer) < order(low) for layer in layers))
    high_nets = sorted(net for net, layers in wiring.wires.get("NETS", {}).items()
                       if any(order(layer) > order(high) for layer in layers | wiring.via_metals.get("NETS", {}).get(net, set())))
    routed = sum(1 for layers in wiring.wires.get("NETS", {}).values() if layers)
    report.check(routed > 0 and not low_wires and not high_nets,
                 "%s: signal wires of %d routed nets within %s to %s; nets below %s: %d, above %s: %d %s"
                 % (level, routed, low, high, low, len(low_wires), high, len(high_nets), " ".join((low_wires + high_nets)[:3])))
    supply = set()
    for net, layers in wiring.wires.get("SPECIALNETS", {}).items():
        supply |= layers
    if power_layers:
        missing = [layer for layer in power_layers if layer not in supply]
        report.check(not missing, "%s: supply wires on %s; %s carry power" % (level, " ".join(sorted(supply, key=order)),
                                                                            " and ".join(power_layers)))
    else:
        above = sorted(layer for layer in supply if order(layer) > order(high))
        report.check(not above, "%s: supply wires on %s, none above %s" % (level, " ".join(sorted(supply, key=order)), high))


def read_lef_pins(path, macro):
    """Signal pins of a macro in a LEF: name, layers and rectangles in um."""
    pins = {}
    inside = False
    pin = None
    layer = None
    with open(path) as handle:
        for line in handle:
            words = line.replace(";", " ").split()
            if not words:
                continue
            if words[:2] == ["MACRO", macro]:
                inside = True
            elif inside and words[:2] == ["END", macro]:
                break
            elif inside and words[0] == "PIN":
                pin = {"name": words[1], "use": "SIGNAL", "shapes": []}
                pins[words[1]] = pin
            elif inside and pin and words[0] == "USE":
                pin["use"] = words[1]
            elif inside and pin and words[0] == "LAYER":
                layer = words[1]
            elif inside and pin and words[0] == "RECT":
                pin["shapes"].append((layer, [float(word) for word in words[1:5]]))
            elif inside and pin and words[:2] == ["END", pin["name"]]:
                pin = None
    return {name: pin for name, pin in pins.items() if pin["use"] not in ("POWER", "GROUND")}


def check_tile(report, arguments, settings):
    path, final = pick(arguments.tile_def, arguments.tile_placed_def, report, "tile")
    if path is None:
        return None
    folder, cell_lefs = kit_lefs()
    macro_lefs = [os.path.join(folder, settings[key] + ".lef") for key in ("tile_align_master", "tile_weight_master")]
    sizes, classes = read_lef_sizes(list(cell_lefs.values()) + macro_lefs)
    vt_of = {master: vt for vt, lef in cell_lefs.items() for master in read_lef_sizes([lef])[0]}
    units, die, sections, wiring = read_layout(path, os.path.join(folder, "asap7_tech_1x_201209.lef"))

    # utilization over the core, which keeps the margin of the settings from the die
    margin = float(settings["tile_core_margin"])
    width = (die[2] - die[0]) / units
    height = (die[3] - die[1]) / units
    core_area = (width - 2 * margin) * (height - 2 * margin)
    cell_area, macro_area, by_vt, unknown = cell_census(sections["COMPONENTS"], sizes, classes, vt_of)
    if unknown:
        report.fail("tile: masters without a LEF: %s" % " ".join(unknown[:5]))
    utilization = 100.0 * (cell_area + macro_area) / core_area
    if final:
        report.check(abs(utilization - TILE_UTILIZATION) <= UTILIZATION_TOLERANCE,
                     "tile: utilization %.1f %% (%.0f um2 of cells and taps, %.0f um2 of macros, core %.2f x %.2f um), target %.0f +- %.0f"
                     % (utilization, cell_area, macro_area, width - 2 * margin, height - 2 * margin, TILE_UTILIZATION, UTILIZATION_TOLERANCE))
    else:
        growth = float(settings["tile_growth_after_place"])
        projected = 100.0 * (cell_area * growth + macro_area) / core_area
        report.check(abs(projected - TILE_UTILIZATION) <= UTILIZATION_TOLERANCE,
                     "tile: utilization %.1f %% placed, %.1f %% projected to routing (x%.2f), target %.0f +- %.0f"
                     % (utilization, projected, growth, TILE_UTILIZATION, UTILIZATION_TOLERANCE))
    judge_vt(report, "tile", by_vt)

    # signal pins on the spine edge, which is the south edge in the tile's own frame
    signal_pins, wrong_side, wrong_layer = pin_faults(sections["PINS"], die, TILE_PIN_LAYERS, TILE_LAYERS[1])
    report.check(signal_pins > 0 and not wrong_side and not wrong_layer,
                 "tile: %d signal pins on the south edge on %s; %d off the edge, %d on other layers %s"
                 % (signal_pins, "/".join(TILE_PIN_LAYERS), len(wrong_side), len(wrong_layer), " ".join((wrong_side + wrong_layer)[:3])))

    if final:
        judge_layers(report, "tile", wiring, *TILE_LAYERS)
    else:
        report.note("tile: routing layers not judged before routing")
    return (width, height)


def check_top(report, arguments, settings, tile_size):
    path, final = pick(arguments.top_def, arguments.top_placed_def, report, "top")
    if path is None:
        return
    folder, cell_lefs = kit_lefs()
    master = settings["top_tile_master"]
    if not os.path.isfile(arguments.tile_lef):
        report.fail("top: the tile abstract %s can't be read" % arguments.tile_lef)
        return
    sizes, classes = read_lef_sizes(list(cell_lefs.values()) + [arguments.tile_lef])
    vt_of = {cell: vt for vt, lef in cell_lefs.items() for cell in read_lef_sizes([lef])[0]}
    units, die, sections, wiring = read_layout(path, os.path.join(folder, "asap7_tech_1x_201209.lef"))
    if master not in sizes:
        report.fail("top: %s has no macro %s" % (arguments.tile_lef, master))
        return
    tile_width, tile_height = sizes[master]
    if tile_size:
        report.check(abs(tile_width - tile_size[0]) < 1e-3 and abs(tile_height - tile_size[1]) < 1e-3,
                     "top: tile abstract %.3f x %.3f um, tile layout %.3f x %.3f um" % (tile_width, tile_height, *tile_size))

    cell_area, macro_area, by_vt, unknown = cell_census(sections["COMPONENTS"], sizes, classes, vt_of)
    if unknown:
        report.fail("top: masters without a LEF: %s" % " ".join(unknown[:5]))
    die_area = (die[2] - die[0]) * (die[3] - die[1]) / units ** 2
    report.note("top: %.0f um2 of cells and taps and %.0f um2 of tiles on a die of %.1f x %.1f um (%.1f %% of it)"
                % (cell_area, macro_area, (die[2] - die[0]) / units, (die[3] - die[1]) / units,
                   100.0 * (cell_area + macro_area) / die_area))
    judge_vt(report, "top", by_vt)

    # tiles: rows, orientation and the channels between them
    tiles = {}
    for words in sections["COMPONENTS"]:
        if words[2] == master:
            place = placement(words)
            tiles[words[1]] = None if place is None else (place[0] / units, place[1] / units, place[2])
    expected = UPPER_ROW + LOWER_ROW
    report.check(sorted(tiles) == sorted(expected), "top: %d tiles placed (%s)" % (len(tiles), " ".join(sorted(tiles))))
    if sorted(tiles) != sorted(expected) or None in tiles.values():
        return
    upper_bottom = min(tiles[name][1] for name in UPPER_ROW)
    lower_top = max(tiles[name][1] + tile_height for name in LOWER_ROW)
    spine = upper_bottom - lower_top
    for row, orientation, label in ((UPPER_ROW, "N", "R0 above the spine"), (LOWER_ROW, "FS", "MX below the spine")):
        faults = []
        wrong = [name for name in row if tiles[name][2] != orientation]
        if wrong:
            faults.append("orientation of " + " ".join(wrong))
        if len({tiles[name][1] for name in row}) != 1:
            faults.append("not in one row")
        if not all(tiles[row[index]][0] < tiles[row[index + 1]][0] for index in range(len(row) - 1)):
            faults.append("out of order")
        if spine <= 0:
            faults.append("the rows overlap")
        report.check(not faults, "top: %s in %s, in one row from west to east; %s"
                     % (", ".join(row), label, ", ".join(faults) if faults else "spine %.2f um" % spine))
    columns = all(abs(tiles[upper][0] - tiles[lower][0]) < 1e-3 for upper, lower in zip(UPPER_ROW, LOWER_ROW))
    report.check(columns, "top: each lower tile stands below its upper neighbour (%s)"
                 % ", ".join("%s/%s" % (upper[-1], lower[-1]) for upper, lower in zip(UPPER_ROW, LOWER_ROW)))
    for row in (UPPER_ROW, LOWER_ROW):
        gaps = [tiles[row[index + 1]][0] - tiles[row[index]][0] - tile_width for index in range(len(row) - 1)]
        report.check(all(0 <= gap <= CHANNEL_LIMIT for gap in gaps),
                     "top: channels between %s: %s um (at most %.0f um)"
                     % (" ".join(name[-1] for name in row), " ".join("%.2f" % gap for gap in gaps), CHANNEL_LIMIT))

    # every signal pin of every tile on the edge that faces the spine
    pins = read_lef_pins(arguments.tile_lef, master)
    away = []
    for name, (x, y, orientation) in tiles.items():
        facing = y if name in UPPER_ROW else y + tile_height
        for pin in pins.values():
            for layer, (left, bottom, right, top) in pin["shapes"]:
                low, high = (y + bottom, y + top) if orientation == "N" else (y + tile_height - top, y + tile_height - bottom)
                if layer not in TILE_PIN_LAYERS or not (low - 1e-3 <= facing <= high + 1e-3):
                    away.append("%s/%s" % (name, pin["name"]))
                    break
    report.check(pins and not away, "top: %d signal pins of each tile on %s at the spine; %d elsewhere %s"
                 % (len(pins), "/".join(TILE_PIN_LAYERS), len(away), " ".join(away[:3])))

    if final:
        judge_layers(report, "top", wiring, *TOP_LAYERS, power_layers=TOP_POWER_LAYERS)
    else:
        report.note("top: routing layers not judged before routing")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--tile-def", default="build/tile/6_final.def")
    parser.add_argument("--tile-placed-def", default="build/tile/3_place.def")
    parser.add_argument("--tile-settings", default="flow/tile/settings.tcl")
    parser.add_argument("--top-def", default="build/top/6_final.def")
    parser.add_argument("--top-placed-def", default="build/top/3_place.def")
    parser.add_argument("--top-settings", default="flow/top/settings.tcl")
    parser.add_argument("--tile-lef", default="build/tile/views/dbf_tile.lef")
    arguments = parser.parse_args()

    report = Report()
    tile_size = None
    try:
        tile_size = check_tile(report, arguments, read_settings(arguments.tile_settings))
    except (OSError, ValueError, KeyError, IndexError) as error:
        report.fail("tile: can't be judged: %s" % error)
    try:
        check_top(report, arguments, read_settings(arguments.top_settings), tile_size)
    except (OSError, ValueError, KeyError, IndexError) as error:
        report.fail("top: can't be judged: %s" % error)
    print("\n".join(report.lines))
    passed = sum(line.startswith("ok") for line in report.lines)
    print("%d passed, %d failed" % (passed, report.failures))
    return 1 if report.failures else 0


if __name__ == "__main__":
    sys.exit(main())
