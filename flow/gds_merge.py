import argparse
import fnmatch
import os
import sys

import klayout.db as db

parser = argparse.ArgumentParser()
parser.add_argument("--def", dest="def_file", required=True)
parser.add_argument("--top", required=True)
parser.add_argument("--tech", required=True, help="KLayout technology file")
parser.add_argument("--lef", nargs="+", required=True, help="technology LEF first")
parser.add_argument("--gds", nargs="+", required=True)
parser.add_argument("--empty", nargs="*", default=[],
                    help="cells that may stay without layout, as patterns")
parser.add_argument("--out", required=True)
args = parser.parse_args()

technology = db.Technology()
technology.load(args.tech)
options = technology.load_layout_options
lefdef = options.lefdef_config
# LEF paths count from the DEF's folder, and one that is not found there
# is passed over without an error, so every path is made absolute.
lefdef.lef_files = [os.path.abspath(path) for path in args.lef]
lefdef.read_lef_with_def = False
# Cells from the LEFs stay empty, to be filled from the GDS files below.
lefdef.macro_resolution_mode = 2

layout = db.Layout()
layout.read(args.def_file, options)
print(f"gds: read {args.def_file}, {layout.cells()} cells")

# Cells that are already drawn keep their shapes, so that a block's copy of
# a kit cell is not added a second time.
merge = db.LoadLayoutOptions()
merge.cell_conflict_resolution = db.LoadLayoutOptions.CellConflictResolution.SkipNewCell
for path in args.gds:
    layout.read(path, merge)
    print(f"gds: merged {path}")

top = layout.cell(args.top)
if top is None:
    sys.exit(f"gds: no cell {args.top} in {args.def_file}")

used = set(top.called_cells())
missing = []
empty = []
for index in used:
    cell = layout.cell(index)
    if not cell.is_empty() and not cell.is_ghost_cell():
        continue
    if any(fnmatch.fnmatch(cell.name, pattern) for pattern in args.empty):
        empty.append(cell.name)
        cell.ghost_cell = False
    else:
        missing.append(cell.name)
for name in sorted(empty):
    print(f"gds: {name} has no layout and stays empty")
if missing:
    sys.exit("gds: no layout for " + ", ".join(sorted(missing)))

# The kit's files bring every cell of the library, and those not used go.
for cell in list(layout.top_cells()):
    if cell.cell_index() != top.cell_index():
        cell.prune_cell()

# Without timestamps the same layout gives the same file.
options = db.SaveLayoutOptions()
options.gds2_write_timestamps = False
layout.write(args.out, options)
print(f"gds: wrote {args.out}, top {args.top}, {len(used)} cells below it")
