#!/usr/bin/env python3
import argparse
import re
import sys

parser = argparse.ArgumentParser()
parser.add_argument("netlist")
parser.add_argument("copy")
parser.add_argument("--gate", default="u_dir/g_way[0].u_sram/u_rgate/u_cell")
arguments = parser.parse_args()

# GATE INSTANCE
text = open(arguments.netlist).read()
instance = re.compile(r"\b(ICG\w+)\s+\\?" + re.escape(arguments.gate) + r"\s*\((.*?)\);", re.S)
found = list(instance.finditer(text))
if len(found) != 1:
    sys.exit(f"gate-enable-x: {len(found)} clock gates named {arguments.gate} in {arguments.netlist}")
match = found[0]

# ENA AND SE TO X
# Both pins go, because scan_en alone opens the latch in the shift.
body = match.group(2)
for pin in ("ENA", "SE"):
    body, count = re.subn(r"\." + pin + r"\([^()]*\)", f".{pin}(1'bx)", body)
    if count != 1:
        sys.exit(f"gate-enable-x: pin {pin} of {arguments.gate} not found")
open(arguments.copy, "w").write(text[:match.start(2)] + body + text[match.end(2):])
print(f"gate-enable-x: {match.group(1)} {arguments.gate}: ENA and SE tied to 1'bx")
