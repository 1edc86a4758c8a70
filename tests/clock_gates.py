#!/usr/bin/env python3
import argparse
import os
import sys

from scan_chains import read_netlist


# GATE PATHS
# Paths start below the top module's scope, with a dot between levels. An instance
# name keeps its slashes and dots, because the simulator prints an escaped name
# without its backslash and closing space.
def gate_paths(modules, name, prefix=""):
    paths = []
    for cell, instance, pins in modules[name].instances:
        if cell.startswith("ICG"):
            paths.append(prefix + instance)
        elif cell in modules:
            paths.extend(gate_paths(modules, cell, f"{prefix}{instance}."))
    return paths


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--netlist", nargs="+", required=True, help="top netlist first, then its blocks")
    parser.add_argument("--out", required=True)
    arguments = parser.parse_args()

    modules = {}
    top = None
    for path in arguments.netlist:
        if not os.path.isfile(path):
            sys.exit(f"clock-gates: FAIL {path} is missing")
        try:
            netlist = read_netlist(path)
        except (SyntaxError, IndexError, ValueError) as error:
            sys.exit(f"clock-gates: FAIL netlist not read: {error}")
        if top is None:
            if len(netlist) != 1:
                sys.exit(f"clock-gates: FAIL {path} holds {len(netlist)} modules, not one")
            top = next(iter(netlist))
        modules.update(netlist)

    paths = gate_paths(modules, top)
    if not paths:
        sys.exit(f"clock-gates: FAIL no clock gate in {top}")
    with open(arguments.out, "w") as writer:
        writer.writelines(f"{path}\n" for path in paths)

    # REPORT
    blocks = {}
    for cell, instance, pins in modules[top].instances:
        if cell in modules:
            blocks.setdefault(cell, []).append(instance)
    own = len(paths) - sum(len(gate_paths(modules, cell)) * len(instances) for cell, instances in blocks.items())
    print(f"clock-gates: {top}, {len(paths)} clock gates, {own} of them in its own netlist")
    for cell, instances in blocks.items():
        print(f"clock-gates: {len(gate_paths(modules, cell))} in each of {len(instances)} {cell} instances")


if __name__ == "__main__":
    main()
