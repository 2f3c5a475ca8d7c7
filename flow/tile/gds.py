import argparse
import fnmatch
import os
import sys

import klayout.db as db

parser = argparse.ArgumentParser(description="Stream a routed DEF to GDS with the cells' own layouts merged in.")
parser.add_argument("--def", dest="def_file", required=True)
parser.add_argument("--top", required=True)
parser.add_argument("--tech", required=True, help="the platform's KLayout technology file")
parser.add_argument("--lef", nargs="+", required=True, help="technology LEF first, then cell and macro LEFs")
parser.add_argument("--gds", nargs="+", required=True, help="cell libraries to merge")
parser.add_argument("--allow-empty", nargs="*", default=[], help="cells that may stay empty (glob patterns)")
parser.add_argument("--out", required=True)
args = parser.parse_args()

# The technology's reader settings hold the layer map. Its LEF paths are relative to where
# the DEF is read, so the LEFs are given here with absolute paths, or the vias go missing.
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

# The reader fills each cell with its LEF abstract. Empty them all, vias aside, so that only the
# libraries' layouts fill them.
for cell in layout.each_cell():
    if cell.cell_index() != top.cell_index() and not cell.name.startswith("VIA"):
        cell.clear()

for path in args.gds:
    layout.read(path)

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

# no time stamps, so that the same layout streams to the same bytes
options = db.SaveLayoutOptions()
options.gds2_write_timestamps = False
streamed.write(args.out, options)
print(f"wrote {args.out}: {sum(1 for _ in streamed.each_cell())} cells")
