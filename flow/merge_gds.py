"""Stream the routed DEF to GDS with the cells' and macros' own layouts."""

import argparse
import sys

import klayout.db as db

parser = argparse.ArgumentParser()
parser.add_argument("--def", dest="def_file", required=True)
parser.add_argument("--lef", nargs="+", required=True, help="technology LEF first")
parser.add_argument("--gds", nargs="+", required=True, help="layouts of the cells and macros")
parser.add_argument("--map", required=True, help="LEF/DEF layer map of the kit")
parser.add_argument("--top", required=True)
parser.add_argument("--out", required=True)
arguments = parser.parse_args()

# Cell layouts, which take the place of the LEF views
libraries = []
for path in arguments.gds:
    library = db.Layout()
    library.read(path)
    libraries.append(library)

options = db.LoadLayoutOptions()
config = options.lefdef_config
config.map_file = arguments.map
config.lef_files = arguments.lef
config.read_lef_with_def = False
config.macro_resolution_mode = 2
config.macro_layouts = libraries
config.produce_cell_outlines = False

layout = db.Layout()
layout.read(arguments.def_file, options)
top = layout.cell(arguments.top)
if top is None:
    sys.exit(f"merge_gds: no top cell {arguments.top} in {arguments.def_file}")

# Every placed cell must have come with a layout
empty = sorted({layout.cell(index).name for index in top.each_child_cell()
                if layout.cell(index).is_empty()})
if empty:
    sys.exit(f"merge_gds: cells without a layout: {', '.join(empty[:10])}")

# Pin shapes of the design's own wires (datatype 2) must also stand on the drawing layer
# (datatype 0), or the top's wires could stop short of them.
copied = 0
for index in layout.layer_indexes():
    info = layout.get_info(index)
    if info.datatype != 2:
        continue
    drawing = layout.layer(info.layer, 0)
    pins = db.Region(top.shapes(index))
    missing = pins - db.Region(top.shapes(drawing))
    if not missing.is_empty():
        top.shapes(drawing).insert(missing)
        copied += missing.count()

layout.write(arguments.out)
print(f"merge_gds: {arguments.out} written, {len(list(top.each_child_cell()))} cells, "
      f"{copied} pin shapes copied to drawing layers")
