import argparse
import fnmatch
import re
import sys

INTERFACES = [
    ("clocks", ["clk", "axi_clk"]),
    ("resets", ["rst_n", "axi_rst_n"]),
    ("hit records", ["hit_*"]),
    ("warps", ["warp_*"]),
    ("L1 fill bus in", ["l1_in_*"]),
    ("L1 fill bus out", ["l1_out_*"]),
    ("AXI4-Lite", ["s_axi_*"]),
    ("scan", ["scan_*"]),
    ("VDD", ["VDD"]),
    ("VSS", ["VSS"]),
]
EDGES = ["south", "west", "north", "east", "inside"]

# DEF orientations as maps of a pin's shape about its placement point
ORIENT = {
    "N": lambda x, y: (x, y), "S": lambda x, y: (-x, -y),
    "W": lambda x, y: (-y, x), "E": lambda x, y: (y, -x),
    "FN": lambda x, y: (-x, y), "FS": lambda x, y: (x, -y),
    "FW": lambda x, y: (-y, -x), "FE": lambda x, y: (y, x),
}


def read_pins(path):
    text = open(path).read()
    units = int(re.search(r"^UNITS DISTANCE MICRONS (\d+) ;", text, re.M).group(1))
    die = [int(value) for value in re.search(r"^DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \) ;", text, re.M).groups()]
    section = re.search(r"^PINS \d+ ;\n(.*?)^END PINS", text, re.M | re.S)
    if section is None:
        sys.exit(f"error: {path} has no PINS section")
    pins = []
    for entry in re.split(r"\n\s*(?=- )", section.group(1)):
        name = re.match(r"\s*- (\S+)", entry)
        if name is None:
            continue
        direction = re.search(r"\+ DIRECTION (\S+)", entry)
        layers = re.findall(r"\+ LAYER (\S+) \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", entry)
        places = re.findall(r"\+ (?:FIXED|PLACED|COVER) \( (-?\d+) (-?\d+) \) (\S+)", entry)
        if len(layers) != len(places):
            sys.exit(f"error: pin {name.group(1)} has {len(layers)} shapes and {len(places)} placements")
        for (layer, *corners), (x, y, orient) in zip(layers, places):
            x0, y0, x1, y1 = map(int, corners)
            turn = ORIENT[orient]
            points = [turn(x0, y0), turn(x1, y1)]
            xs = [int(x) + px for px, _ in points]
            ys = [int(y) + py for _, py in points]
            box = (min(xs), min(ys), max(xs), max(ys))
            pins.append((name.group(1), direction.group(1) if direction else "", layer, box))
    return units, die, pins


def edge_of(box, die):
    x0, y0, x1, y1 = box
    if y0 <= die[1]:
        return "south"
    if y1 >= die[3]:
        return "north"
    if x0 <= die[0]:
        return "west"
    if x1 >= die[2]:
        return "east"
    return "inside"


def interface_of(name):
    port = re.sub(r"\[\d+\]$", "", name)
    for label, patterns in INTERFACES:
        if any(fnmatch.fnmatchcase(port, pattern) for pattern in patterns):
            return label
    return "other"


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("def_file")
    args = parser.parse_args()
    units, die, pins = read_pins(args.def_file)

    rows = {}
    for name, direction, layer, box in pins:
        edge = edge_of(box, die)
        along = (box[0] + box[2]) / 2 if edge in ("south", "north", "inside") else (box[1] + box[3]) / 2
        key = (interface_of(name), edge, layer)
        rows.setdefault(key, {"names": set(), "directions": set(), "along": []})
        rows[key]["names"].add(name)
        rows[key]["directions"].add(direction.lower())
        rows[key]["along"].append(along / units)

    order = [label for label, _ in INTERFACES] + ["other"]
    table = []
    for key in sorted(rows, key=lambda key: (order.index(key[0]), EDGES.index(key[1]), key[2])):
        label, edge, layer = key
        row = rows[key]
        along = sorted(row["along"])
        # The pitch is the most common step between neighbours, the closest the smallest.
        steps = [round(b - a, 3) for a, b in zip(along, along[1:])]
        pitch = f"{max(sorted(set(steps)), key=steps.count):.3f}" if steps else ""
        closest = f"{min(steps):.3f}" if steps else ""
        direction = "/".join(sorted(row["directions"]))
        table.append([label, direction, edge, layer, str(len(along)), f"{along[0]:.3f}", f"{along[-1]:.3f}", pitch, closest])

    header = ["interface", "direction", "edge", "layer", "pins", "from (um)", "to (um)", "pitch (um)", "closest (um)"]
    widths = [max(len(row[column]) for row in table + [header]) for column in range(len(header))]
    rule = "  ".join("=" * width for width in widths)
    print(rule)
    print("  ".join(cell.ljust(width) for cell, width in zip(header, widths)).rstrip())
    print(rule)
    for row in table:
        print("  ".join(cell.ljust(width) for cell, width in zip(row, widths)).rstrip())
    print(rule)


if __name__ == "__main__":
    main()
