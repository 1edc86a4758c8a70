#!/usr/bin/env python3
import argparse
import os
import re
import sys

sys.path.insert(0, os.path.join(os.path.dirname(os.path.abspath(__file__)), ".."))
import scan_chains

parser = argparse.ArgumentParser()
parser.add_argument("netlist")
parser.add_argument("copy")
parser.add_argument("--models", nargs="+", required=True)
parser.add_argument("--chain", type=int, default=3)
arguments = parser.parse_args()

# CHAIN TO BREAK
module = next(iter(scan_chains.read_netlist(arguments.netlist).values()))
outputs = scan_chains.cell_outputs(arguments.models)
chains, problems, driver = scan_chains.trace(module, outputs, {}, "scan_in", "scan_out")
chain = [chain for chain in chains if chain["bit"] == arguments.chain and "flops" in chain]
if problems or not chain:
    sys.exit(f"scan-break: chain {arguments.chain} can't be traced in {arguments.netlist}")
flops = chain[0]["flops"]

# The flop taken is the first past the middle whose D comes from logic. Where D is a
# buffered copy of the SI net, the rewire would change nothing.
for position in range(len(flops) // 2, len(flops)):
    name, pins = flops[position]
    data, shift = pins["D"][0], pins["SI"][0]
    source = driver.get(data)
    if data != shift and source and not source[0].startswith(("BUF", "HB", "INV", "SDF")):
        break
else:
    sys.exit(f"scan-break: no flop of chain {arguments.chain} to break")

# SI ONTO THE D NET
def verilog_name(net):
    return net if re.fullmatch(r"[A-Za-z_][\w$]*(\[\d+\])?", net) else f"\\{net} "


text = open(arguments.netlist).read()
instance = re.compile(r"(\b\w+\s+\\?" + re.escape(name) + r"\s*\()(.*?)(\);)", re.S)
match = instance.search(text)
body = re.sub(r"\.SI\(\s*\\?" + re.escape(shift) + r"\s*\)", lambda found: f".SI({verilog_name(data)})", match.group(2))
if body == match.group(2):
    sys.exit(f"scan-break: SI of {name} not found")
open(arguments.copy, "w").write(text[:match.start(2)] + body + text[match.end(2):])
print(f"scan-break: chain {arguments.chain}, flop {position + 1} of {len(flops)} ({name}): SI from {shift} to {data}")
