import argparse
import os
import re
import sys

import klayout.db as db
import klayout.lay as lay

parser = argparse.ArgumentParser()
parser.add_argument("design")
parser.add_argument("def_file")
parser.add_argument("gds_file")
parser.add_argument("--tech", required=True)
parser.add_argument("--lef", nargs="+", required=True)
parser.add_argument("--gds", nargs="+", required=True)
parser.add_argument("--empty", default="fakeram.*")
parser.add_argument("--picture")
args = parser.parse_args()

# the platform's layer map, with every LEF named by its full path, since the
# technology's relative paths count from the DEF's folder and the vias are lost otherwise
technology = db.Technology()
technology.load(args.tech)
options = technology.load_layout_options
options.lefdef_config.lef_files = [os.path.abspath(path) for path in args.lef]
options.lefdef_config.read_lef_with_def = False

layout = db.Layout()
layout.read(args.def_file, options)
top = layout.cell(args.design)

# cells keep only their names, and their layout comes from the GDS files
for cell in layout.each_cell():
    if cell.cell_index() != top.cell_index() and not cell.name.startswith("VIA"):
        cell.clear()

# a cell that is already drawn, such as a kit cell inside a block's GDS, is read once
for path in args.gds:
    gds_options = db.LoadLayoutOptions()
    gds_options.cell_conflict_resolution = db.LoadLayoutOptions.SkipNewCell
    layout.read(path, gds_options)

# the libraries' unused cells
for cell in layout.top_cells():
    if cell.cell_index() != top.cell_index():
        layout.prune_cell(cell.cell_index(), -1)

missing = [cell.name for cell in layout.each_cell() if cell.is_empty() and not re.match(args.empty, cell.name)]
if missing:
    print(f"gds: no layout for {' '.join(missing)}")
    sys.exit(1)

layout.write(args.gds_file)
print(f"gds: {args.gds_file} with {layout.cells()} cells")

if args.picture:
    view = lay.LayoutView()
    view.load_layout(args.gds_file)
    view.max_hier()
    # The names of the empty macro cells are drawn under the layers, so only their ends showed,
    # cut off beside the die's west and east edges. The picture leaves the names out.
    view.set_config("ghost-cells-visible", "false")
    view.zoom_fit()
    view.save_image(args.picture, 1600, int(1600 * top.bbox().height() / top.bbox().width()))
