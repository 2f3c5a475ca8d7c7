#!/usr/bin/env python3
"""Hold a placed tile DEF to the floorplan and scan targets of the flow settings."""

import argparse
import glob
import os
import re
import sys


def read_settings(path):
    settings = {}
    with open(path) as handle:
        for line in handle:
            match = re.match(r"\s*set\s+(\w+)\s+(.*?)\s*$", line)
            if not match:
                continue
            value = match.group(2)
            if value.startswith("{") and value.endswith("}"):
                value = value[1:-1].split()
            elif value.startswith('"') and value.endswith('"'):
                value = value[1:-1]
            settings[match.group(1)] = value
    return settings


def read_lef_sizes(paths):
    sizes = {}
    classes = {}
    for path in paths:
        master = None
        with open(path) as handle:
            for line in handle:
                words = line.split()
                if not words:
                    continue
                if words[0] == "MACRO":
                    master = words[1]
                elif master and words[0] == "SIZE":
                    sizes[master] = (float(words[1]), float(words[3]))
                elif master and words[0] == "CLASS":
                    classes[master] = " ".join(words[1:]).rstrip(" ;")
                elif master and words[0] == "END" and len(words) > 1 and words[1] == master:
                    master = None
    return sizes, classes


def def_sections(path, handlers=None):
    """Statements of each section, as word lists, ended by ';'.

    A section named in handlers is passed to its handler statement by statement instead of
    being kept, which holds a routed DEF's wiring out of memory.
    """
    handlers = handlers or {}
    sections = {}
    header = []
    current = None
    statement = []
    with open(path) as handle:
        for line in handle:
            words = line.split()
            if not words or words[0].startswith("#"):
                continue
            if current is None:
                if words[0] in ("COMPONENTS", "PINS", "NETS", "SPECIALNETS", "BLOCKAGES", "SCANCHAINS", "ROWS"):
                    current = words[0]
                    sections.setdefault(current, [])
                    continue
                header.append(words)
                continue
            if words[0] == "END" and len(words) > 1 and words[1] == current:
                current = None
                continue
            for word in words:
                if word == ";":
                    if statement and current in handlers:
                        handlers[current](statement)
                    elif statement:
                        sections[current].append(statement)
                    statement = []
                else:
                    statement.append(word)
    return header, sections


def placement(words):
    for index, word in enumerate(words):
        if word in ("PLACED", "FIXED", "FIRM", "COVER") and words[index + 1] == "(":
            return int(words[index + 2]), int(words[index + 3]), words[index + 5]
    return None


def pin_faults(pins, die, pin_layers, supply_layer):
    """Signal pins off the south edge or off the pin layers, and supply pins off the supply layer."""
    wrong_side = []
    wrong_layer = []
    signal_pins = 0
    for words in pins:
        name = words[1]
        use = words[words.index("USE") + 1] if "USE" in words else "SIGNAL"
        layers = [words[index + 1] for index, word in enumerate(words) if word == "LAYER"]
        place = placement(words)
        if use in ("POWER", "GROUND"):
            if any(layer != supply_layer for layer in layers):
                wrong_layer.append(name)
            continue
        signal_pins += 1
        if len(layers) != 1 or layers[0] not in pin_layers:
            wrong_layer.append(name)
        if place is None or not layers:
            wrong_side.append(name)
            continue
        shape = [int(word) for word in words[words.index("LAYER") + 2:words.index("LAYER") + 10] if re.fullmatch(r"-?\d+", word)]
        bottom = place[1] + min(shape[1], shape[3])
        if bottom != die[1]:
            wrong_side.append(name)
    return signal_pins, wrong_side, wrong_layer


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--settings", required=True)
    arguments = parser.parse_args()

    failures = []
    notes = []

    def check(condition, text):
        (notes if condition else failures).append(text)

    settings = read_settings(arguments.settings)
    platform = os.path.join(os.environ["FLOW_HOME"], "platforms", "asap7")
    lefs = sorted(glob.glob(os.path.join(platform, "lef", "asap7sc7p5t_28_*_1x_*.lef")))
    align_master = settings["tile_align_master"]
    weight_master = settings["tile_weight_master"]
    lefs += [os.path.join(platform, "lef", master + ".lef") for master in (align_master, weight_master)]
    sizes, classes = read_lef_sizes(lefs)

    header, sections = def_sections(arguments.def_file)
    units = 1000
    die = None
    for words in header:
        if words[:3] == ["UNITS", "DISTANCE", "MICRONS"]:
            units = int(words[3])
        if words[0] == "DIEAREA":
            numbers = [int(word) for word in words if re.fullmatch(r"-?\d+", word)]
            die = (min(numbers[0::2]), min(numbers[1::2]), max(numbers[0::2]), max(numbers[1::2]))
    if die is None or "COMPONENTS" not in sections or "PINS" not in sections:
        print("FAIL the DEF has no die area, components or pins")
        return 1

    def microns(value):
        return value / units

    margin = float(settings["tile_core_margin"])
    core = (microns(die[0]) + margin, microns(die[1]) + margin, microns(die[2]) - margin, microns(die[3]) - margin)
    core_area = (core[2] - core[0]) * (core[3] - core[1])

    # utilization, projected to routing by the growth still to come after placement
    cell_area = 0.0
    macro_area = 0.0
    macros = {}
    unplaced = 0
    for words in sections["COMPONENTS"]:
        name, master = words[1], words[2]
        if master not in sizes:
            failures.append("component %s has an unknown master %s" % (name, master))
            continue
        width, height = sizes[master]
        if placement(words) is None:
            unplaced += 1
        if classes.get(master, "").startswith("BLOCK"):
            macro_area += width * height
            macros.setdefault(master, []).append((name, placement(words), width, height))
        else:
            cell_area += width * height
    check(unplaced == 0, "components unplaced: %d" % unplaced)
    target = 100 * float(settings["tile_utilization"])
    growth = float(settings["tile_growth_after_place"])
    placed = 100 * (cell_area + macro_area) / core_area
    projected = 100 * (cell_area * growth + macro_area) / core_area
    check(abs(projected - target) <= 2.0,
          "utilization %.1f %% placed, %.1f %% projected to routing (x%.2f), target %.0f +- 2"
          % (placed, projected, growth, target))

    # macros: orientation and edge
    grid = float(settings["tile_macro_grid"])
    for master, orientation, edges in ((align_master, "FN", ("west", "north")), (weight_master, "N", ("north",))):
        found = macros.get(master, [])
        if len(found) != 1:
            failures.append("%s: %d instances, 1 expected" % (master, len(found)))
            continue
        name, place, width, height = found[0]
        if place is None:
            failures.append("%s is not placed" % name)
            continue
        x, y = microns(place[0]), microns(place[1])
        check(place[2] == orientation, "%s orientation %s, %s expected" % (name, place[2], orientation))
        distance = {"west": x - core[0], "north": core[3] - (y + height)}
        for edge in edges:
            check(0 <= distance[edge] < grid, "%s %.2f um from the %s edge of the core" % (name, distance[edge], edge))
    if all(len(macros.get(master, [])) == 1 and macros[master][0][1] for master in (align_master, weight_master)):
        align_east = microns(macros[align_master][0][1][0]) + macros[align_master][0][2]
        weight_west = microns(macros[weight_master][0][1][0])
        check(weight_west > align_east, "%s pins face west, towards the MAC, %.1f um east of the alignment SRAM"
              % (weight_master, weight_west - align_east))

    # keep-outs: a placement blockage over each macro and its halo
    blockages = []
    for words in sections.get("BLOCKAGES", []):
        if "PLACEMENT" not in words:
            continue
        numbers = [int(word) for word in words if re.fullmatch(r"-?\d+", word)]
        blockages.append(tuple(microns(value) for value in numbers[-4:]))
    halo_x = float(settings["tile_macro_halo_x"])
    halo_y = float(settings["tile_macro_halo_y"])
    for master, found in macros.items():
        for name, place, width, height in found:
            if place is None:
                continue
            x, y = microns(place[0]), microns(place[1])
            want = (max(x - halo_x, core[0]), max(y - halo_y, core[1]), min(x + width + halo_x, core[2]), min(y + height + halo_y, core[3]))
            covered = any(box[0] <= want[0] + 1e-3 and box[1] <= want[1] + 1e-3 and box[2] >= want[2] - 1e-3 and box[3] >= want[3] - 1e-3 for box in blockages)
            check(covered, "%s keep-out of %.1f x %.1f um" % (name, halo_x, halo_y))

    # pins: signals on the south edge on the pin layers, supplies on the top layer
    pin_layers = settings["tile_pin_layers"]
    top_layer = settings["tile_max_layer"]
    signal_pins, wrong_side, wrong_layer = pin_faults(sections["PINS"], die, pin_layers, top_layer)
    check(signal_pins == int(settings["tile_signal_pins"]), "signal pins: %d, %s expected" % (signal_pins, settings["tile_signal_pins"]))
    check(not wrong_side, "pins off the south edge: %d %s" % (len(wrong_side), " ".join(wrong_side[:5])))
    check(not wrong_layer, "pins on other layers than %s (signals) and %s (supplies): %d %s"
          % ("/".join(pin_layers), top_layer, len(wrong_layer), " ".join(wrong_layer[:5])))

    # routing layers
    order = ["M1", "M2", "M3", "M4", "M5", "M6", "M7", "M8", "M9", "Pad"]
    check(settings["tile_min_layer"] == "M2" and top_layer == "M6",
          "routing layers %s to %s" % (settings["tile_min_layer"], top_layer))
    high = set()
    for section in ("NETS", "SPECIALNETS"):
        for words in sections.get(section, []):
            for index, word in enumerate(words):
                if word in ("ROUTED", "FIXED", "COVER", "SHIELD", "NEW") and index + 1 < len(words) and words[index + 1] in order:
                    if order.index(words[index + 1]) > order.index(top_layer):
                        high.add(words[1])
    check(not high, "nets with wires above %s: %d %s" % (top_layer, len(high), " ".join(sorted(high)[:5])))

    # scan chains: each scan input starts one chain once the flow has stitched them; the
    # input may pass a port buffer first
    chains = int(settings["tile_scan_chains"])
    masters = {words[1]: words[2] for words in sections["COMPONENTS"]}
    loads = {}
    driven = {}
    for words in sections.get("NETS", []):
        pins = [(words[index + 1], words[index + 2]) for index, word in enumerate(words) if word == "(" and index + 2 < len(words)]
        loads[words[1]] = pins
        for instance, pin in pins:
            driven[(instance, pin)] = words[1]
    started = set()
    for net, pins in loads.items():
        ports = [pin for instance, pin in pins if instance == "PIN" and pin.startswith("scan_in")]
        for port in ports:
            frontier = [net]
            for _ in range(4):
                reached = [(instance, pin) for name in frontier for instance, pin in loads.get(name, []) if instance != "PIN"]
                if any(pin == "SI" for _instance, pin in reached):
                    started.add(port)
                    break
                frontier = [driven[(instance, "Y")] for instance, pin in reached
                            if pin == "A" and re.match(r"(BUF|HB)", masters.get(instance, "")) and (instance, "Y") in driven]
    if settings["tile_scan_stitched"] == "1":
        check(len(started) == chains, "scan chains: %d, %d expected" % (len(started), chains))
    else:
        check(not started, "scan chains: not stitched yet at this stage, %d expected later" % chains)

    for text in notes:
        print("ok   " + text)
    for text in failures:
        print("FAIL " + text)
    print("%d checks passed, %d failed" % (len(notes), len(failures)))
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
