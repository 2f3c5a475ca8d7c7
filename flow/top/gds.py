#!/usr/bin/env python3
"""Stream the routed top to GDS with the kit's cells and the tile's own layout merged in."""
import argparse
import fnmatch
import os
import sys

import klayout.db as db


def top_cells(path):
    library = db.Layout()
    library.read(path)
    return {cell.name for cell in library.top_cells()}


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--top", required=True)
    parser.add_argument("--tech", required=True, help="the platform's KLayout technology file")
    parser.add_argument("--lef", nargs="+", required=True, help="technology LEF first, then cell and block LEFs")
    parser.add_argument("--gds", nargs="+", required=True, help="cell libraries, then the blocks' layouts")
    parser.add_argument("--allow-empty", nargs="*", default=[], help="cells that may stay empty (glob patterns)")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    # The technology's reader settings hold the layer map. Its LEF paths count from where the
    # DEF is read, so the LEFs are given with absolute paths, or the vias go missing.
    technology = db.Technology()
    technology.load(args.tech)
    options = technology.load_layout_options
    lefdef = options.lefdef_config
    lefdef.lef_files = [os.path.abspath(path) for path in args.lef]
    options.lefdef_config = lefdef

    layout = db.Layout()
    layout.read(args.def_file, options)
    top = layout.cell(args.top)
    if top is None:
        sys.exit(f"{args.def_file} has no cell {args.top}")

    # Cells that a library lays out lose their LEF abstracts and become ghosts, which the
    # libraries then fill. Vias and the top keep what the DEF gave them.
    library_names = {path: top_cells(path) for path in args.gds}
    library_cells = set().union(*library_names.values())
    for cell in layout.each_cell():
        if cell.name in library_cells and cell.cell_index() != top.cell_index():
            cell.clear()
            cell.ghost_cell = True

    # A block's layout brings its own copies of the kit's cells, which are skipped, since the
    # kit's own are read first and are the same.
    merge = db.LoadLayoutOptions()
    merge.cell_conflict_resolution = db.LoadLayoutOptions.CellConflictResolution.SkipNewCell
    for path in args.gds:
        layout.read(path, merge)

    # only the design's own tree goes out, not the libraries' other cells
    streamed = db.Layout()
    streamed.dbu = layout.dbu
    streamed.create_cell(args.top).copy_tree(top)

    missing = []
    allowed = []
    for cell in streamed.each_cell():
        if cell.is_empty() and cell.name != args.top:
            if any(fnmatch.fnmatch(cell.name, pattern) for pattern in args.allow_empty):
                allowed.append(cell.name)
            else:
                missing.append(cell.name)
    for name in allowed:
        print(f"cell {name} has no layout and stays empty")
    if missing:
        sys.exit(f"no layout for {len(missing)} cells: {' '.join(sorted(missing)[:10])}")

    placements = {}
    for instance in streamed.cell(args.top).each_inst():
        name = instance.cell.name
        placements[name] = placements.get(name, 0) + 1
    # no time stamps, so that the same layout streams to the same bytes
    options = db.SaveLayoutOptions()
    options.gds2_write_timestamps = False
    streamed.write(args.out, options)
    print(f"wrote {args.out}: {sum(1 for _ in streamed.each_cell())} cells")
    for path in args.gds:
        count = sum(placements.get(name, 0) for name in library_names[path])
        print(f"{count} placements from {path}")


if __name__ == "__main__":
    main()
