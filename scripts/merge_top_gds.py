import os
import re
import sys

import pya

# SETTINGS
design = os.environ["STREAM_DESIGN"]
def_file = os.environ["STREAM_DEF"]
technology_file = os.environ["STREAM_TECHNOLOGY"]
lef_files = [os.path.abspath(name) for name in os.environ["STREAM_LEFS"].split()]
block_streams = os.environ["STREAM_BLOCKS"].split()
cell_streams = os.environ["STREAM_CELLS"].split()
allow_empty = re.compile(os.environ.get("STREAM_ALLOW_EMPTY", "^$"))
out_file = os.environ["STREAM_OUT"]

PIN_DATATYPE = 251
DRAWN_DATATYPE = 0

# DEF WITH THE PLATFORM'S LAYER MAP
# The technology file resolves a relative LEF path from the DEF's folder, and a block
# whose LEF is not found is placed as an empty cell, mirrored about its own origin.
# Every LEF is therefore given by its full path.
technology = pya.Technology()
technology.load(technology_file)
options = technology.load_layout_options
options.lefdef_config.lef_files = lef_files
options.lefdef_config.read_lef_with_def = True

layout = pya.Layout()
layout.read(def_file, options)
top = layout.cell(design)
if top is None:
    sys.exit(f"error: {def_file} has no cell {design}")
for cell in layout.each_cell():
    if cell.cell_index() != top.cell_index() and not cell.name.startswith("VIA"):
        cell.clear()


# A cell is taken from another layout only where the merged one has an empty cell of
# its name, or none where a block needs it, so that the kit's cells and the vias,
# which the blocks hold too, are drawn once.
def is_empty(cell):
    return cell.child_cells() == 0 and all(cell.shapes(index).is_empty() for index in layout.layer_indexes())


def drawing(owner, cell):
    found = {}
    for index in owner.layer_indexes():
        region = pya.Region(cell.shapes(index))
        if not region.is_empty():
            info = owner.get_info(index)
            found[(info.layer, info.datatype)] = (region.area(), str(region.bbox()))
    return found


def take(source, create):
    taken = 0
    for index in source.each_cell_bottom_up():
        cell = source.cell(index)
        target = layout.cell(cell.name)
        if target is None:
            if not create:
                continue
            target = layout.create_cell(cell.name)
        elif target.cell_index() == top.cell_index():
            sys.exit(f"error: {cell.name} in a block has the design's own name")
        elif not is_empty(target):
            if create and cell.child_cells() == 0 and drawing(source, cell) != drawing(layout, target):
                sys.exit(f"error: {cell.name} is drawn differently in a block and in the design")
            continue
        target.copy_shapes(cell)
        for instance in cell.each_inst():
            child = layout.cell(instance.cell.name).cell_index()
            array = instance.cell_inst
            trans = array.cplx_trans if array.is_complex() else array.trans
            if array.is_regular_array():
                target.insert(pya.CellInstArray(child, trans, array.a, array.b, array.na, array.nb))
            else:
                target.insert(pya.CellInstArray(child, trans))
        taken += 1
    return taken


# BLOCKS, THEN THE KIT'S CELLS
for stream in block_streams + cell_streams:
    source = pya.Layout()
    source.read(stream)
    if source.dbu != layout.dbu:
        sys.exit(f"error: {stream} has a database unit of {source.dbu}, the design {layout.dbu}")
    print(f"cells: {take(source, stream in block_streams)} from {stream}")

errors = 0
for cell in layout.each_cell():
    if cell.cell_index() == top.cell_index():
        continue
    if is_empty(cell):
        if allow_empty.match(cell.name):
            print(f"note: {cell.name} has no layout and stays a black box")
        else:
            print(f"error: {cell.name} has no layout in {' '.join(block_streams + cell_streams)}")
            errors += 1

# PIN SHAPES
# The DEF's pins come out on the pin datatype alone, which no mask and no deck reads as
# metal. Each is drawn on the metal datatype too, so that the wires end on real metal.
copied = 0
for index in layout.layer_indexes():
    info = layout.get_info(index)
    if info.datatype != PIN_DATATYPE:
        continue
    shapes = top.shapes(index)
    if shapes.is_empty():
        continue
    top.shapes(layout.layer(info.layer, DRAWN_DATATYPE)).insert(shapes)
    copied += shapes.size()
print(f"pins: {copied} shapes drawn as metal")

labels = sum(1 for index in layout.layer_indexes() for shape in top.shapes(index).each() if shape.is_text())
print(f"labels: {labels}")

if errors:
    sys.exit(f"error: {errors} faults, no stream written")
layout.write(out_file)
print(f"wrote {out_file}")
