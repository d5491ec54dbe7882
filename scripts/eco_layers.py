#!/usr/bin/env python3
"""Layers that an ECO changed: cells, and the wiring of each routing layer.

    python3 scripts/eco_layers.py START.def ECO.def

Components are compared by name, master and place, fill left out, and each
net's wires and vias by layer. Special nets (the supply grid) are compared
as a whole.
"""
import re
import sys

FILL = re.compile(r"^(FILLER|DECAP|TAPCELL)")


def read(path):
    components = {}
    wiring = {}
    special = []
    section = None
    current = None
    with open(path) as handle:
        for text in handle:
            words = text.split()
            if not words:
                continue
            if words[0] in ("COMPONENTS", "NETS", "SPECIALNETS") and len(words) > 1:
                section = words[0]
                continue
            if words[0] == "END" and len(words) > 1 and words[1] == section:
                section = None
                continue
            if section == "COMPONENTS" and words[0] == "-":
                name, master = words[1], words[2]
                place = re.search(r"\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*(\S+)", text)
                if not FILL.match(master):
                    components[name] = (master, place.groups() if place else None)
            elif section == "NETS":
                if words[0] == "-":
                    current = words[1]
                    wiring[current] = {}
                for layer, rest in re.findall(r"(?:ROUTED|NEW)\s+(\S+)\s+([^;]*?)(?=\s+NEW\s|\s*;|$)", text):
                    wiring[current].setdefault(layer, []).append(rest.strip())
            elif section == "SPECIALNETS":
                special.append(text.strip())
    return components, wiring, special


start, eco = read(sys.argv[1]), read(sys.argv[2])
added = sorted(set(eco[0]) - set(start[0]))
removed = sorted(set(start[0]) - set(eco[0]))
changed = sorted(name for name in set(start[0]) & set(eco[0]) if start[0][name] != eco[0][name])
print(f"cells: {len(added)} added, {len(removed)} removed, {len(changed)} moved or resized (fill left out)")

layers = {}
nets = set(start[1]) | set(eco[1])
for net in nets:
    before = start[1].get(net, {})
    after = eco[1].get(net, {})
    for layer in set(before) | set(after):
        if sorted(before.get(layer, [])) != sorted(after.get(layer, [])):
            layers.setdefault(layer, set()).add(net)
rerouted = set().union(*layers.values()) if layers else set()
print(f"nets whose wiring changed: {len(rerouted)}")
for layer in sorted(layers, key=lambda name: (len(name), name)):
    print(f"  {layer}: {len(layers[layer])} nets")
print(f"supply grid: {'unchanged' if start[2] == eco[2] else 'changed'}")
