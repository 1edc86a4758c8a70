import os
import re
import pya

# SETTINGS
def_file = os.environ["CONGESTION_DEF"]
report_file = os.environ["CONGESTION_REPORT"]
lef_files = os.environ["CONGESTION_LEFS"].split()
png_file = os.environ["CONGESTION_PNG"]

# Tracks over capacity, each shade one more.
SHADES = ["#ffd000", "#ff8000", "#ff2000", "#c00060"]
MARKER_LAYER = 1000

# DIE AND MACROS
# The picture holds the die and the macros as frames, and no standard cell.
sizes = {}
for lef in lef_files:
    for name, body in re.findall(r"^MACRO (\S+)(.*?)^END \1", open(lef).read(), re.M | re.S):
        if re.search(r"CLASS BLOCK", body):
            width, height = re.search(r"SIZE ([\d.]+) BY ([\d.]+)", body).groups()
            sizes[name] = (float(width), float(height))
text = open(def_file).read()
units = float(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
die = [float(value) / units for value in re.search(r"DIEAREA \( (\S+) (\S+) \) \( (\S+) (\S+) \)", text).groups()]
macros = []
for master, x, y, orientation in re.findall(r"^\s*- \S+ (\S+) \+ (?:FIXED|PLACED|FIRM) \( (\S+) (\S+) \) (\S+)", text, re.M):
    if master in sizes:
        width, height = sizes[master] if orientation in ("N", "S", "FN", "FS") else sizes[master][::-1]
        macros.append((float(x) / units, float(y) / units, width, height))

OUTLINE_LAYER = 999
picture = pya.Layout()
picture.dbu = 0.001
frame = picture.create_cell(os.environ.get("CONGESTION_DESIGN", "design"))
outline = picture.layer(OUTLINE_LAYER, 0)
frame.shapes(outline).insert(pya.DBox(*die))
for x, y, width, height in macros:
    frame.shapes(outline).insert(pya.DBox(x, y, x + width, y + height))
print(f"macros: {len(macros)}")

# CONGESTED GCELLS
pattern = re.compile(r"congestion:(\d+)\s+bbox = \(([-\d.]+), ([-\d.]+)\) - \(([-\d.]+), ([-\d.]+)\)")
found = pattern.findall(open(report_file).read())
over = [0] * len(SHADES)
for congestion, *corners in found:
    shade = min(int(congestion), len(SHADES)) - 1
    layer = picture.layer(MARKER_LAYER + shade, 0)
    frame.shapes(layer).insert(pya.DBox(*map(float, corners)))
    over[shade] += 1
print(f"congestion: {len(found)} gcell edges over capacity, by tracks over 1 to {len(SHADES)}+: {over}")

# PICTURE
view = pya.LayoutView()
view.show_layout(picture, True)
view.max_hier_levels = 1
view.set_config("cell-box-visible", "false")
view.set_config("background-color", "#ffffff")
view.set_config("text-visible", "false")
view.set_config("grid-visible", "false")
shades = {MARKER_LAYER + shade: color for shade, color in enumerate(SHADES)} | {OUTLINE_LAYER: "#404040"}
layers = view.begin_layers()
while not layers.at_end():
    properties = layers.current()
    color = shades.get(properties.source_layer)
    properties.visible = color is not None
    if color is not None:
        properties.frame_color = properties.fill_color = int(color[1:], 16)
        properties.dither_pattern = 1 if properties.source_layer == OUTLINE_LAYER else 0
    view.set_layer_properties(layers, properties)
    layers.next()
view.zoom_fit()
view.save_image(png_file, 900, 1500)
print(f"wrote {png_file}")
