import argparse
import re
import sys

import klayout.db as db

parser = argparse.ArgumentParser()
parser.add_argument("--def", dest="def_file", required=True)
parser.add_argument("--lyt", required=True)
parser.add_argument("--lef", action="append", default=[])
parser.add_argument("--gds", action="append", default=[])
parser.add_argument("--allow-empty", default="")
parser.add_argument("--top", required=True)
parser.add_argument("--out", required=True)
args = parser.parse_args()

# LAYOUT FROM THE DEF
# The kit's layer map, with the LEF files named in full, since the technology file's own paths
# count from wherever the DEF lies and would leave the vias out without an error.
technology = db.Technology()
technology.load(args.lyt)
options = technology.load_layout_options
options.lefdef_config.lef_files = args.lef
options.lefdef_config.read_lef_with_def = False
layout = db.Layout()
layout.read(args.def_file, options)
top = layout.cell(args.top)
if top is None:
    sys.exit(f"merge_gds: {args.def_file} has no cell {args.top}")

# CELL LAYOUTS
# The cells drawn from LEF are emptied and take their drawn layout from the kit's GDS; the
# DEF's own via cells keep their shapes.
for cell in layout.each_cell():
    if cell.cell_index() != top.cell_index() and not cell.name.startswith("VIA"):
        cell.clear()
for gds in args.gds:
    layout.read(gds)

# EMPTY CELLS
# Only the memory macros, which the kit ships without a layout, may stay empty.
allowed = re.compile(args.allow_empty) if args.allow_empty else None
empty = sorted({instance.cell.name for instance in top.each_inst() if instance.cell.is_empty()})
refused = [name for name in empty if not (allowed and allowed.fullmatch(name))]
if refused:
    sys.exit(f"merge_gds: no layout for {', '.join(refused)}")

# TOP CELL ALONE
# Cells of the kit's GDS that the design doesn't place are left out.
for index in [cell.cell_index() for cell in layout.top_cells() if cell.cell_index() != top.cell_index()]:
    layout.prune_cell(index, -1)
layout.write(args.out)
print(f"merge_gds: wrote {args.out}, {len(empty)} cells without layout: {', '.join(empty)}")
