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
parser.add_argument("--chain", type=int, default=5)
arguments = parser.parse_args()

# CHAIN AND SPARE
module = next(iter(scan_chains.read_netlist(arguments.netlist).values()))
outputs = scan_chains.cell_outputs(arguments.models)
chains, problems, driver = scan_chains.trace(module, outputs, {}, "scan_in", "scan_out")
chain = [chain for chain in chains if chain["bit"] == arguments.chain and "flops" in chain]
spares = sorted(name for cell, name, pins in module.instances if name.startswith("spare_") and "SI" in pins)
if problems or not chain or not spares:
    sys.exit(f"spare-on-chain: chain {arguments.chain} or a spare flop can't be found in {arguments.netlist}")
name, pins = chain[0]["flops"][-1]
shift = pins["SI"][0]
spare = spares[0]


# The spare takes the last flop's SI net, and its QN drives that flop's SI.
def rewrite(text, instance, change):
    pattern = re.compile(r"(\b\w+\s+\\?" + re.escape(instance) + r"\s*\()(.*?)(\);)", re.S)
    match = pattern.search(text)
    body = change(match.group(2))
    if body == match.group(2):
        sys.exit(f"spare-on-chain: {instance} not changed")
    return text[:match.start(2)] + body + text[match.end(2):]


net = shift if re.fullmatch(r"[A-Za-z_][\w$]*(\[\d+\])?", shift) else f"\\{shift} "
text = open(arguments.netlist).read()
text = rewrite(text, name, lambda body: re.sub(r"\.SI\([^)]*\)", ".SI(spare_on_chain)", body))
text = rewrite(text, spare, lambda body: re.sub(r"\.SI\([^)]*\)", f".SI({net}),\n    .QN(spare_on_chain)", body))
open(arguments.copy, "w").write(text)
print(f"spare-on-chain: {spare} ahead of {name}, the last flop of chain {arguments.chain}")
