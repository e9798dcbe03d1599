import argparse
import re
import sys

import klayout.db as db

parser = argparse.ArgumentParser()
parser.add_argument("--def", dest="def_file", required=True)
parser.add_argument("--tech", required=True)
parser.add_argument("--lef", nargs="+", required=True)
parser.add_argument("--gds", nargs="+", required=True)
parser.add_argument("--allow-empty", default="")
parser.add_argument("--out", required=True)
args = parser.parse_args()

# LAYOUT FROM THE DEF
# The technology's LEF paths are relative, so the LEF files are given here in full.
technology = db.Technology()
technology.load(args.tech)
options = technology.load_layout_options
options.lefdef_config.lef_files = args.lef
options.lefdef_config.read_lef_with_def = False
layout = db.Layout()
layout.read(args.def_file, options)
top = layout.top_cell()

# CELL LAYOUTS
cells = db.Layout()
for path in args.gds:
    cells.read(path)

# The DEF reader makes a cell of each via, whose shapes it draws itself.
missing = []
for cell in list(layout.each_cell()):
    if cell.cell_index() == top.cell_index() or cell.name.startswith("VIA_"):
        continue
    source = cells.cell(cell.name)
    if source is None:
        if not args.allow_empty or not re.fullmatch(args.allow_empty, cell.name):
            missing.append(cell.name)
        continue
    cell.clear()
    cell.copy_tree(source)

if missing:
    print("merge: no layout for " + " ".join(sorted(missing)))
    sys.exit(1)

# Cells that the design does not use came along with the libraries and are dropped.
for cell in list(layout.each_cell()):
    if cell.cell_index() != top.cell_index() and cell.is_top():
        cell.prune_cell()

layout.write(args.out)
print(f"merge: wrote {args.out} with {layout.cells()} cells")
