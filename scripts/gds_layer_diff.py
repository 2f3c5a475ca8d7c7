#!/usr/bin/env python3
"""Compares two GDS files of one top layer by layer: the top cell's own shapes by an exclusive or
of each layer, its vias as sets of placements, its cell placements, and each other cell's shape
count and extent per layer. Exits 1 where anything differs outside the layers that --allow names."""

import argparse
import re
import sys
from collections import Counter, defaultdict

import klayout.db as kdb


def layer_names(path):
    names = {}
    if path:
        for match in re.finditer(r"<name>\s*(\d+)\s*/\s*(\d+)\s+(\S+)\s+(\w+)\s*</name>", open(path).read()):
            names[(int(match.group(1)), int(match.group(2)))] = f"{match.group(3)} {match.group(4)}"
    return names


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--old", required=True)
    parser.add_argument("--new", required=True)
    parser.add_argument("--top", required=True)
    parser.add_argument("--layer-names", help="a KLayout layer properties file")
    parser.add_argument("--via-prefix", default="VIA_", help="names of the via cells that the DEF's vias become")
    parser.add_argument("--allow", nargs="*", default=[], help="layer names (as M2 or V1) that may differ")
    args = parser.parse_args()

    old, new = kdb.Layout(), kdb.Layout()
    old.read(args.old)
    new.read(args.new)
    names = layer_names(args.layer_names)
    old_top, new_top = old.cell(args.top), new.cell(args.top)
    if old_top is None or new_top is None:
        sys.exit(f"no cell {args.top} in both files")

    # Vias are placements of via cells in the top cell. Each via cell's placements are compared
    # as a set, and a change marks the layers that the via cell draws on.
    def is_via(name):
        return name.startswith(args.via_prefix)

    def placements(layout, cell, vias):
        found = defaultdict(list)
        for inst in cell.each_inst():
            name = layout.cell(inst.cell_index).name
            if is_via(name) == vias:
                found[name].append(str(inst.trans) if inst.size() == 1 else f"{inst.trans} x{inst.size()}")
        return {name: sorted(items) for name, items in found.items()}

    def via_layers(layout, name):
        cell = layout.cell(name)
        return {(info.layer, info.datatype) for index, info in zip(layout.layer_indexes(), layout.layer_infos())
                if not cell.bbox_per_layer(index).empty()}

    old_vias, new_vias = placements(old, old_top, True), placements(new, new_top, True)
    via_changes = defaultdict(lambda: [0, 0])
    for name in sorted(set(old_vias) | set(new_vias)):
        before, after = Counter(old_vias.get(name, [])), Counter(new_vias.get(name, []))
        removed, added = sum((before - after).values()), sum((after - before).values())
        if removed or added:
            layout = old if name in old_vias else new
            for key in via_layers(layout, name):
                via_changes[key][0] += removed
                via_changes[key][1] += added

    changed_layers = set()
    rows = []
    keys = sorted({(info.layer, info.datatype) for info in old.layer_infos()} |
                  {(info.layer, info.datatype) for info in new.layer_infos()})
    for number, datatype in keys:
        old_region = kdb.Region(old_top.shapes(old.layer(number, datatype)))
        new_region = kdb.Region(new_top.shapes(new.layer(number, datatype)))
        removed = (old_region - new_region).area() * old.dbu ** 2
        added = (new_region - old_region).area() * new.dbu ** 2
        vias_removed, vias_added = via_changes.get((number, datatype), (0, 0))
        name = names.get((number, datatype), "")
        differs = not (old_region ^ new_region).is_empty() or vias_removed or vias_added
        if differs:
            changed_layers.add(name.split()[0] if name else f"{number}/{datatype}")
        rows.append(f"{number}/{datatype} {name or '-'}: {'differs' if differs else 'same'}, wires "
                    f"{removed:.3f} um2 removed and {added:.3f} um2 added, vias {vias_removed} removed and "
                    f"{vias_added} added")

    old_cells, new_cells = placements(old, old_top, False), placements(new, new_top, False)
    same_placements = old_cells == new_cells
    rows.append(f"placements of cells in {args.top}: {'same' if same_placements else 'differ'} "
                f"({sum(map(len, old_cells.values()))} -> {sum(map(len, new_cells.values()))})")

    other = 0
    for cell in old.each_cell():
        if cell.name == args.top or is_via(cell.name):
            continue
        twin = new.cell(cell.name)
        if twin is None:
            rows.append(f"cell {cell.name}: missing")
            other += 1
            continue
        for number, datatype in keys:
            a = cell.shapes(old.layer(number, datatype))
            b = twin.shapes(new.layer(number, datatype))
            if a.size() != b.size() or cell.bbox_per_layer(old.layer(number, datatype)) != \
                    twin.bbox_per_layer(new.layer(number, datatype)):
                rows.append(f"cell {cell.name}: layer {number}/{datatype} differs")
                other += 1
    rows.append(f"other cells: {other} differences")

    print("\n".join(rows))
    outside = sorted(layer for layer in changed_layers if layer not in args.allow)
    print(f"layers that differ: {' '.join(sorted(changed_layers)) or 'none'}")
    if outside or not same_placements or other:
        print(f"differences outside the allowed layers: {' '.join(outside) or 'placements or cells'}")
        sys.exit(1)


if __name__ == "__main__":
    main()
