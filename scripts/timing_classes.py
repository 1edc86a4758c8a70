#!/usr/bin/env python3
"""Failing setup endpoints grouped by cause, from scripts/timing_classes.tcl's report.

usage: timing_classes.py PATHS_JSON [--top N]

Each endpoint's worst path is put into one class by its launching and capturing units
(the first one or two levels of the instance names, a port counting as "port"), and the
class lists its count, its worst slack, and for its worst path the logic depth (cells on
the data path, buffers and inverters counted apart), the share of the data delay in wires,
the launch and capture clock latencies and the distance between start and end. A
report that holds no path list fails, and so does a path without slack.
"""
import argparse
import collections
import json
import re
import sys

BUFFER = re.compile(r"^(BUF|INV|HB)")


def unit(pin, block_units):
    """The unit of a pin: its first hierarchy level, or the first two inside a bank."""
    name = pin.split("/")
    if len(name) == 1:
        return "port"
    first = name[0]
    if first.startswith("u_bank_") and len(name) > 2:
        return f"{first}/{name[1]}" if not block_units else f"bank/{name[1]}"
    if first == "u_spine" and len(name) > 2:
        return f"u_spine/{name[1]}"
    return first if not first.startswith(("rebuffer", "split", "hold", "_")) else "glue"


def analyse(check, block_units):
    slack = check.get("slack")
    if slack is None:
        sys.exit(f"timing_classes: a path to {check.get('endpoint')} has no slack")
    data = check.get("source_path", [])
    # outputs carry their load; the first point is the launching register's own output
    cells = [p for p in data[1:] if p.get("capacitance") is not None and p.get("instance")]
    logic = [p for p in cells if not BUFFER.match(p.get("cell", ""))]
    buffers = [p for p in cells if BUFFER.match(p.get("cell", ""))]
    # wire delay: from a driver's output to the next input pin
    wire = 0.0
    for before, after in zip(data, data[1:]):
        if before.get("capacitance") is not None and after.get("capacitance") is None:
            wire += after["arrival"] - before["arrival"]
    start_arrival = data[0]["arrival"] if data else 0.0
    end_arrival = data[-1]["arrival"] if data else 0.0
    launch = check.get("source_clock_path", [])
    capture = check.get("target_clock_path", [])
    # both clock paths start at the clock port; the capture path's times hold the period
    launch_latency = launch[-1]["arrival"] if launch else 0.0
    capture_latency = capture[-1]["arrival"] - capture[0]["arrival"] + launch[0]["arrival"] if capture and launch else 0.0
    start_xy = (data[0].get("x", 0.0), data[0].get("y", 0.0)) if data else (0.0, 0.0)
    end_xy = (data[-1].get("x", 0.0), data[-1].get("y", 0.0)) if data else (0.0, 0.0)
    distance = abs(start_xy[0] - end_xy[0]) + abs(start_xy[1] - end_xy[1])
    return {
        "slack": slack * 1e12,
        "start": check["startpoint"],
        "end": check["endpoint"],
        "from": unit(check["startpoint"], block_units),
        "to": unit(check["endpoint"], block_units),
        "logic": len(logic),
        "buffers": len(buffers),
        "data_ps": (end_arrival - start_arrival) * 1e12,
        "clk_to_q_ps": (start_arrival - launch_latency) * 1e12 if launch else 0.0,
        "wire_ps": wire * 1e12,
        "launch_ps": launch_latency * 1e12,
        "capture_ps": capture_latency * 1e12,
        "distance_um": distance * 1e6,
        "crpr_ps": check.get("crpr", 0.0) * 1e12,
    }


def main():
    parser = argparse.ArgumentParser(description=__doc__, formatter_class=argparse.RawDescriptionHelpFormatter)
    parser.add_argument("paths")
    parser.add_argument("--top", type=int, default=30, help="classes to list")
    parser.add_argument("--bank-units", action="store_true", help="join the four banks' units into one class")
    args = parser.parse_args()
    with open(args.paths) as text:
        raw = text.read()
    start = raw.find("{")
    if start < 0:
        sys.exit(f"timing_classes: {args.paths} holds no report")
    report = json.loads(raw[start:])
    if "checks" not in report:
        sys.exit(f"timing_classes: {args.paths} has no list of checks")
    paths = [analyse(check, args.bank_units) for check in report["checks"]]
    classes = collections.defaultdict(list)
    for path in paths:
        classes[(path["from"], path["to"])].append(path)
    print(f"{len(paths)} failing endpoints in {len(classes)} classes (launching unit -> capturing unit); "
          "for each class its worst path: slack, logic cells + buffers, data delay and its wire part,"
          " launch and capture clock latency, start-to-end distance")
    ranked = sorted(classes.items(), key=lambda item: min(p["slack"] for p in item[1]))
    for (source, sink), members in ranked[:args.top]:
        worst = min(members, key=lambda p: p["slack"])
        print(f"{source} -> {sink}: {len(members)} endpoints, worst {worst['slack']:.1f} ps; "
              f"clock to output {worst['clk_to_q_ps']:.0f} ps, {worst['logic']} cells + {worst['buffers']} buffers, "
              f"data {worst['data_ps']:.0f} ps "
              f"(wires {worst['wire_ps']:.0f}), clock {worst['launch_ps']:.0f} -> {worst['capture_ps']:.0f} ps "
              f"(common path credit {worst['crpr_ps']:.0f}), "
              f"{worst['distance_um']:.0f} um; {worst['start']} -> {worst['end']}")
    if len(ranked) > args.top:
        rest = sum(len(members) for _, members in ranked[args.top:])
        print(f"... {len(ranked) - args.top} more classes with {rest} endpoints")


if __name__ == "__main__":
    main()
