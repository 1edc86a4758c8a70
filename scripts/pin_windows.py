import re
import sys

# The abstract of a hardened block blocks each layer that the block uses over its
# whole outline, and so also the pins that lie inside it rather than on its edge. The
# top's router then finds no way onto such a pin. Each inner pin gets a window in the
# obstruction of its layer, as wide as the pin plus the clearance that the router
# needs for the via onto it from above. Supply pins need none, since the top's grid
# lands on them from above with its own vias.
CLEARANCE = 0.1

source, target = sys.argv[1:3]
text = open(source).read()
size = re.search(r"^\s*SIZE ([\d.]+) BY ([\d.]+) ;", text, re.M)
width, height = float(size.group(1)), float(size.group(2))


def inner(box):
    x0, y0, x1, y1 = box
    return x0 > 0 and y0 > 0 and x1 < width and y1 < height


pins = []
for name, body in re.findall(r"^  PIN (\S+)\n(.*?)^  END \1", text, re.M | re.S):
    if re.search(r"USE (POWER|GROUND) ;", body):
        continue
    for layer, rects in re.findall(r"LAYER (\S+) ;\s*((?:RECT[^;]*;\s*)+)", body):
        for rect in re.findall(r"RECT\s+([-\d.]+) ([-\d.]+) ([-\d.]+) ([-\d.]+)", rects):
            box = tuple(map(float, rect))
            if inner(box):
                pins.append((name, layer, box))

obstruction = re.search(r"^  OBS\n(.*?)^  END\n", text, re.M | re.S)
if obstruction is None:
    sys.exit(f"error: {source} has no obstructions")
lines = obstruction.group(1).splitlines()

# Each pin's window splits the obstruction rectangle that covers it into the four
# rectangles around the window.
def split(box, window):
    x0, y0, x1, y1 = box
    a0, b0, a1, b1 = window
    parts = [(x0, y0, x1, b0), (x0, b1, x1, y1), (x0, b0, a0, b1), (a1, b0, x1, b1)]
    return [part for part in parts if part[2] > part[0] and part[3] > part[1]]


opened = 0
for name, layer, (x0, y0, x1, y1) in pins:
    window = (x0 - CLEARANCE, y0 - CLEARANCE, x1 + CLEARANCE, y1 + CLEARANCE)
    current = None
    result = []
    for line in lines:
        found = re.match(r"\s*LAYER (\S+) ;", line)
        if found:
            current = found.group(1)
        rect = re.match(r"\s*RECT\s+([-\d.]+) ([-\d.]+) ([-\d.]+) ([-\d.]+) ;", line)
        if rect and current == layer:
            box = tuple(map(float, rect.groups()))
            if box[0] <= window[0] and box[1] <= window[1] and box[2] >= window[2] and box[3] >= window[3]:
                result += [f"     RECT  {a:.3f} {b:.3f} {c:.3f} {d:.3f} ;" for a, b, c, d in split(box, window)]
                opened += 1
                print(f"window: {name} on {layer} at {x0:.3f} {y0:.3f}")
                continue
        result.append(line)
    lines = result

text = text[:obstruction.start(1)] + "\n".join(lines) + "\n" + text[obstruction.end(1):]
open(target, "w").write(text)
print(f"windows: {opened} of {len(pins)} inner pin shapes")
