#!/usr/bin/env python3
"""Masks that an ECO changed: the routing of two DEFs compared layer by layer.

usage: eco_masks.py START_DEF ECO_DEF

Every wire segment and via of the NETS and SPECIALNETS sections is taken with its
layer (a via by its cut layer), and each layer's segments are compared net by net.
The output lists the nets whose routing changed and, for each layer, the segments
removed and added. A file without a NETS section is an error.
"""
import re
import sys
from collections import defaultdict

LAYER = re.compile(r"^(M\d+|V\d+)$")
NAMED_VIA = re.compile(r"^VIA(\d)(\d)")


def read_def(path):
    with open(path) as text:
        content = text.read()
    vias = {}
    section = re.search(r"^VIAS \d+ ;(.*?)^END VIAS", content, re.S | re.M)
    if section:
        for name, body in re.findall(r"^\s*- (\S+)(.*?);", section.group(1), re.S | re.M):
            layers = re.search(r"\+ LAYERS (\S+) (\S+) (\S+)", body)
            if layers:
                vias[name] = layers.group(2)
    routing = {}
    for kind in ("SPECIALNETS", "NETS"):
        section = re.search(rf"^{kind} \d+ ;(.*?)^END {kind}", content, re.S | re.M)
        if not section:
            if kind == "NETS":
                sys.exit(f"eco_masks: {path} has no NETS section")
            continue
        for entry in re.split(r"^\s*- ", section.group(1), flags=re.M)[1:]:
            name = entry.split(None, 1)[0]
            shapes = defaultdict(set)
            for statement in re.split(r"\+ ROUTED|\+ FIXED|\+ COVER|\+ SHIELD \S+|\bNEW\b", entry)[1:]:
                words = statement.replace(";", " ").split()
                if not words or not LAYER.match(words[0]):
                    continue
                layer = words[0]
                body = " ".join(words)
                via = next((word for word in words[1:] if word in vias or NAMED_VIA.match(word)), None)
                if via:
                    named = NAMED_VIA.match(via)
                    cut = vias.get(via) or f"V{named.group(1)}"
                    shapes[cut].add(body)
                    wire = body.split(via)[0].strip()
                    if wire.count("(") > 1:
                        shapes[layer].add(wire)
                else:
                    shapes[layer].add(body)
            routing[(kind, name)] = shapes
    return routing


def main():
    start, eco = read_def(sys.argv[1]), read_def(sys.argv[2])
    removed = defaultdict(int)
    added = defaultdict(int)
    nets_by_layer = defaultdict(set)
    changed = []
    for key in sorted(set(start) | set(eco)):
        before = start.get(key, {})
        after = eco.get(key, {})
        differs = False
        for layer in set(before) | set(after):
            old = before.get(layer, set())
            new = after.get(layer, set())
            if old != new:
                differs = True
                removed[layer] += len(old - new)
                added[layer] += len(new - old)
                nets_by_layer[layer].add(key[1])
        if differs:
            changed.append(f"{key[1]} ({'supply' if key[0] == 'SPECIALNETS' else 'signal'})")
    def order(layer):
        return (int(layer[1:]), layer[0] == "V")
    layers = sorted(nets_by_layer, key=order)
    print(f"masks: {len(changed)} nets with changed routing; layers changed: {' '.join(layers) or 'none'}")
    for layer in layers:
        print(f"masks: {layer} {removed[layer]} segments removed, {added[layer]} added, on {len(nets_by_layer[layer])} nets")
    for name in changed:
        print(f"net: {name}")


if __name__ == "__main__":
    main()
