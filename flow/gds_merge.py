import argparse
import re
import sys

import klayout.db as db

parser = argparse.ArgumentParser()
parser.add_argument("technology")
parser.add_argument("def_file")
parser.add_argument("out")
parser.add_argument("--lef", nargs="+", default=[])
parser.add_argument("--gds", nargs="+", default=[])
parser.add_argument("--empty", nargs="*", default=[])
args = parser.parse_args()

# layer map and reader options of the platform, with the project's own LEF list
technology = db.Technology()
technology.load(args.technology)
options = technology.load_layout_options
lefdef = options.lefdef_config
lefdef.lef_files = args.lef
lefdef.read_lef_with_def = False

layout = db.Layout()
layout.read(args.def_file, options)
top = layout.top_cell()

# the cells' drawn layouts fill the empty cells that the DEF placed
placed = {layout.cell(index).name for index in top.each_child_cell()}
merge = db.LoadLayoutOptions()
merge.cell_conflict_resolution = db.LoadLayoutOptions.CellConflictResolution.AddToCell
for file in args.gds:
    layout.read(file, merge)

# every placed cell must now have shapes or instances of its own
empty = []
for name in sorted(placed):
    cell = layout.cell(name)
    if cell.is_empty() and not any(re.fullmatch(pattern, name) for pattern in args.empty):
        empty.append(name)
if empty:
    print("gds_merge: no layout for " + " ".join(empty), file=sys.stderr)
    sys.exit(1)

# cells that the design does not use are left out
keep = set(top.called_cells()) | {top.cell_index()}
for cell in list(layout.each_cell()):
    if cell.cell_index() not in keep and cell.parent_cells() == 0:
        cell.delete()

layout.write(args.out)
print(f"gds_merge: {args.out} with {len(placed)} cell types under {top.name}")
