"""Streams a routed DEF to GDS with the cells' and macros' own layouts."""
import argparse
import re
import sys

import klayout.db as db

parser = argparse.ArgumentParser()
parser.add_argument("--def", dest="def_file", required=True)
parser.add_argument("--top", required=True)
parser.add_argument("--tech", required=True, help="KLayout technology file with the layer map")
parser.add_argument("--lef", action="append", default=[], help="technology LEF first")
parser.add_argument("--gds", action="append", default=[])
parser.add_argument("--allow-empty", default="", help="cells that may stay empty (regex)")
parser.add_argument("--out", required=True)
args = parser.parse_args()

# DEF WITH ABSOLUTE LEF PATHS
# The technology file's LEF paths would count from the DEF's folder, and a missing LEF costs
# the vias with only a warning.
tech = db.Technology()
tech.load(args.tech)
options = tech.load_layout_options
options.lefdef_config.lef_files = args.lef
options.lefdef_config.read_lef_with_def = False
layout = db.Layout()
layout.read(args.def_file, options)
top_index = layout.cell(args.top).cell_index()

# CELL LAYOUTS
for cell in layout.each_cell():
    if cell.cell_index() != top_index and not cell.name.startswith("VIA_"):
        cell.clear()
for gds in args.gds:
    layout.read(gds)

merged = db.Layout()
merged.dbu = layout.dbu
top = merged.create_cell(args.top)
top.copy_tree(layout.cell(args.top))

# CHECKS
errors = 0
allowed = re.compile(args.allow_empty) if args.allow_empty else None
for cell in merged.each_cell():
    if cell.is_empty() and cell.name != args.top:
        if allowed and allowed.fullmatch(cell.name):
            print(f"gds_merge: {cell.name} has no layout and stays empty (allowed)")
        else:
            print(f"gds_merge: ERROR {cell.name} has no layout")
            errors += 1
for cell in merged.top_cells():
    if cell.name != args.top:
        print(f"gds_merge: ERROR orphan cell {cell.name}")
        errors += 1

# Without the writer's time stamps the same layout gives the same file byte for byte, so that a
# level merged again still matches the GDS that its sign-off run read.
options = db.SaveLayoutOptions()
options.gds2_write_timestamps = False
merged.write(args.out, options)
print(f"gds_merge: {args.out} with {merged.cells()} cells, {errors} errors")
sys.exit(1 if errors else 0)
