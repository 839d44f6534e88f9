# GDS of the routed block, merged from its DEF and the kit's cell layouts by KLayout

import argparse
import os
import re
import sys

import klayout.db as db

parser = argparse.ArgumentParser()
parser.add_argument("--tech", required=True, help="the kit's KLayout technology (.lyt)")
parser.add_argument("--lef", action="append", required=True)
parser.add_argument("--gds", action="append", required=True)
parser.add_argument("--def", dest="def_file", required=True)
parser.add_argument("--top", required=True)
parser.add_argument("--out", required=True)
# The SRAMs have no layout in the kit, so by default the macros of SRAM_MACROS may stay empty
sram_macros = "|".join(re.escape(name) for name in os.environ.get("SRAM_MACROS", "").split())
parser.add_argument("--allow-empty", default=sram_macros,
                    help="cells that may stay without a layout (black boxes)")
args = parser.parse_args()


def fail(message):
    print(f"GDS merge failed: {message}")
    sys.exit(1)


# DEF with the kit's layer map
# The LEF files go in by their full paths. The kit's .lyt names them relative to the DEF's
# folder, and a DEF read from elsewhere then loses its vias with only a warning.
technology = db.Technology()
technology.load(args.tech)
options = technology.load_layout_options
options.lefdef_config.lef_files = args.lef
options.lefdef_config.macro_resolution_mode = 0
options.lefdef_config.paths_relative_to_cwd = True

layout = db.Layout()
layout.dbu = technology.dbu
layout.read(args.def_file, options)
top = layout.cell(args.top)
if top is None:
    fail(f"the DEF holds no cell {args.top}")

# Cell layouts
# Each cell that the DEF places is still empty here. Reading the kit's GDS files into the same
# layout fills those cells by name.
for gds in args.gds:
    layout.read(gds)

allowed = re.compile(args.allow_empty)
empty = []
for index in top.called_cells():
    cell = layout.cell(index)
    if (cell.is_empty() or cell.is_ghost_cell()) and not allowed.fullmatch(cell.name):
        empty.append(cell.name)
if empty:
    fail(f"{len(empty)} cells have no layout, such as {', '.join(sorted(empty)[:5])}")

for cell in list(layout.top_cells()):
    if cell.cell_index() != top.cell_index():
        cell.prune_cell()

# Datatypes
# The DEF reader draws wires and vias on datatype 0 and pins on 251, the kit's pin datatype,
# which sign-off reads as metal. The DRC deck reads only datatype 0, so every pin of the block
# must also lie on drawn metal.
metal = {19, 20, 30, 40, 50, 60, 70, 80, 90}
for index in layout.layer_indexes():
    info = layout.get_info(index)
    if info.layer in metal and info.datatype not in (0, 2, 251):
        fail(f"unexpected shapes on {info.layer}/{info.datatype}")
    if info.layer in metal and info.datatype == 251 and not top.shapes(index).is_empty():
        drawn = layout.find_layer(info.layer, 0)
        bare = db.Region(top.shapes(index))
        if drawn is not None:
            bare -= db.Region(top.begin_shapes_rec(drawn))
        if not bare.is_empty():
            box = bare.bbox().to_dtype(layout.dbu)
            fail(f"{bare.count()} pin pieces on layer {info.layer} lie on no drawn metal, within {box}")

# No time stamps, so that the same layout gives the same file
save = db.SaveLayoutOptions()
save.gds2_write_timestamps = False
layout.write(args.out, save)
counts = {}
for instance in top.each_inst():
    counts[instance.cell.name] = counts.get(instance.cell.name, 0) + 1
black_boxes = sorted(name for name in counts if allowed.fullmatch(name))
print(f"GDS {args.out}: {sum(counts.values())} instances of {len(counts)} cells, "
      f"black boxes {', '.join(black_boxes) if black_boxes else 'none'}")
