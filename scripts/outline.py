#!/usr/bin/env python3
"""Outline of the unit from the synthesized netlists of both levels, with every plain
flop counted as its scan twin, at a target utilization and aspect ratio."""
import argparse
import math
import re

SITE = 0.054
ROW = 0.27
TWINS = {"DFFHQNx1": "SDFHx1", "DFFHQNx2": "SDFHx2", "DFFHQNx3": "SDFHx3",
         "DFFLQNx1": "SDFLx1", "DFFLQNx2": "SDFLx2", "DFFLQNx3": "SDFLx3"}


def lef_sizes(paths):
    sizes = {}
    for path in paths:
        macro = None
        for line in open(path):
            words = line.split()
            if words[:1] == ["MACRO"]:
                macro = words[1]
            elif words[:1] == ["SIZE"] and macro:
                sizes[macro] = float(words[1]) * float(words[3])
    return sizes


def netlist_area(path, sizes, boxes):
    cells = 0
    area = 0.0
    macros = 0.0
    pattern = re.compile(r"^\s*(\w+)\s+(\\?\S+)\s*\($")
    for line in open(path):
        match = pattern.match(line)
        if not match or match.group(1) == "module" or match.group(1) not in sizes and match.group(1) not in boxes:
            continue
        master = match.group(1)
        if master in boxes:
            continue
        base, _, vt = master.partition("_ASAP7_75t_")
        if base in TWINS:
            master = f"{TWINS[base]}_ASAP7_75t_{vt}"
        if master.startswith("fakeregfile"):
            macros += sizes[master]
        else:
            cells += 1
            area += sizes[master]
    return cells, area, macros


def snap(value, step):
    return round(value / step) * step


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--bank", required=True)
    parser.add_argument("--top", required=True)
    parser.add_argument("--lef", nargs="+", required=True)
    parser.add_argument("--utilization", type=float, default=0.52)
    parser.add_argument("--aspect", type=float, default=2.0 / 3.0)
    parser.add_argument("--spine-sites", type=int, default=556)
    parser.add_argument("--channel-rows", type=int, default=23)
    args = parser.parse_args()

    sizes = lef_sizes(args.lef)
    bank_cells, bank_area, bank_macros = netlist_area(args.bank, sizes, set())
    top_cells, top_area, _ = netlist_area(args.top, sizes, {"hsr_bank"})
    if bank_cells == 0 or top_cells == 0:
        raise SystemExit("outline: FAIL no cells read")
    unit_cells = 4 * bank_cells + top_cells
    unit_area = 4 * (bank_area + bank_macros) + top_area
    die_area = unit_area / args.utilization
    width = math.sqrt(die_area * args.aspect)
    height = die_area / width
    spine = args.spine_sites * SITE
    channel = args.channel_rows * ROW
    bank_sites = round((width - spine) / 2 / SITE)
    bank_rows = round((height - channel) / 2 / ROW)
    bank_width = bank_sites * SITE
    bank_height = bank_rows * ROW
    die_width = 2 * bank_width + spine
    die_height = 2 * bank_height + channel
    print(f"outline: bank {bank_cells} cells, {bank_area:.1f} um2 of cells, {bank_macros:.1f} um2 of macros")
    print(f"outline: spine {top_cells} cells, {top_area:.1f} um2 of cells")
    print(f"outline: unit {unit_cells} cells, {unit_area:.1f} um2, {die_area:.0f} um2 at {100 * args.utilization:.0f}%,"
          f" {width:.2f} x {height:.2f} um")
    print(f"outline: bank {bank_width:.3f} x {bank_height:.3f} um ({bank_sites} sites, {bank_rows} rows)")
    print(f"outline: die {die_width:.3f} x {die_height:.3f} um, {die_width * die_height:.0f} um2,"
          f" width over height {die_width / die_height:.4f}, utilization {100 * unit_area / (die_width * die_height):.2f}%")


if __name__ == "__main__":
    main()
