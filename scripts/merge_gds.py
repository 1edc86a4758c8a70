import os
import re
import sys

import pya

# SETTINGS
design = os.environ["STREAM_DESIGN"]
def_file = os.environ["STREAM_DEF"]
technology_file = os.environ["STREAM_TECHNOLOGY"]
lef_files = os.environ["STREAM_LEFS"].split()
cell_streams = os.environ["STREAM_CELLS"].split()
allow_empty = re.compile(os.environ.get("STREAM_ALLOW_EMPTY", "^$"))
out_file = os.environ["STREAM_OUT"]

PIN_DATATYPE = 251
DRAWN_DATATYPE = 0

# DEF WITH THE PLATFORM'S LAYER MAP
# The technology file names its LEF relative to the DEF's folder, so the LEFs are
# given by full path here. Without them the vias of the DEF come out empty.
technology = pya.Technology()
technology.load(technology_file)
options = technology.load_layout_options
options.lefdef_config.lef_files = lef_files
options.lefdef_config.read_lef_with_def = True
options.lefdef_config.produce_placement_blockages = False
options.lefdef_config.produce_regions = False

layout = pya.Layout()
layout.read(def_file, options)
top = layout.cell(design)
if top is None:
    sys.exit(f"error: {def_file} has no cell {design}")

# CELLS FROM THE KIT
# The DEF reader draws each cell from its LEF. Those drawings are cleared, and the
# cells are filled from the kit's GDS by name. Vias stay as the DEF drew them.
for cell in layout.each_cell():
    if cell.cell_index() != top.cell_index() and not cell.name.startswith("VIA"):
        cell.clear()
for stream in cell_streams:
    layout.read(stream)

merged = pya.Layout()
merged.dbu = layout.dbu
merged_top = merged.create_cell(design)
merged_top.copy_tree(top)

errors = 0
for cell in merged.each_cell():
    if cell.is_empty() and cell.cell_index() != merged_top.cell_index():
        if allow_empty.match(cell.name):
            print(f"note: {cell.name} has no layout and stays a black box")
        else:
            print(f"error: {cell.name} has no layout in {' '.join(cell_streams)}")
            errors += 1
    if cell.name != design and cell.parent_cells() == 0:
        print(f"error: {cell.name} is placed nowhere in {design}")
        errors += 1

# PIN SHAPES
# The DEF's pins come out on the pin datatype alone, which no mask and no deck of the
# top reads as metal. Each is drawn on the metal datatype too, so that the top's wires
# end on real metal.
copied = 0
for index in merged.layer_indexes():
    info = merged.get_info(index)
    if info.datatype != PIN_DATATYPE:
        continue
    shapes = merged_top.shapes(index)
    if shapes.is_empty():
        continue
    drawn = merged.layer(info.layer, DRAWN_DATATYPE)
    merged_top.shapes(drawn).insert(shapes)
    copied += shapes.size()
print(f"pins: {copied} shapes drawn as metal")

labels = sum(1 for index in merged.layer_indexes() for shape in merged_top.shapes(index).each() if shape.is_text())
print(f"labels: {labels}")

if errors:
    sys.exit(f"error: {errors} faults, no stream written")
merged.write(out_file)
print(f"wrote {out_file}")
