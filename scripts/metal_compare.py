#!/usr/bin/env python3
"""Compare the routed DEF of a metal-only change with its start.

    python3 scripts/metal_compare.py START.def CHANGED.def --spares SPARES.txt --used USED.txt --out REPORT

The report lists every net whose connections or wires differ, with its
routed length and layers before and after, the components that differ (none
may), and the spares left unused in each tile. It fails if a component
differs, or if a changed net has a wire or via on a layer named by --keep
before or after the change.
"""
import argparse
import collections
import re
import sys

parser = argparse.ArgumentParser()
parser.add_argument("start")
parser.add_argument("changed")
parser.add_argument("--spares", required=True, help="the spare list of the scan stage")
parser.add_argument("--used", required=True, help="the spares that the change took")
parser.add_argument("--keep", default="M6,M7,M8,M9", help="layers whose wires must not change")
parser.add_argument("--out", required=True)
args = parser.parse_args()

POINT = re.compile(r"\(\s*(-?\d+|\*)\s+(-?\d+|\*)(?:\s+-?\d+)?\s*\)")


def section(text, name):
    found = re.search(rf"\n{name} \d+ ;(.*?)\nEND {name}", text, re.S)
    if found is None:
        sys.exit(f"metal_compare: no {name} section")
    return found.group(1)


def statements(body):
    return [chunk.strip() for chunk in body.split(";\n") if chunk.strip().startswith("-")]


def wire_length(routing):
    """Length of the wire segments in DEF units and the layers they lie on."""
    length = 0
    layers = collections.Counter()
    for segment in re.split(r"\b(?:ROUTED|NEW)\b", routing)[1:]:
        words = segment.split()
        if not words:
            continue
        layer = words[0]
        points = POINT.findall(segment)
        previous = None
        for x, y in points:
            if previous is not None:
                px, py = previous
                x = px if x == "*" else int(x)
                y = py if y == "*" else int(y)
                step = abs(x - px) + abs(y - py)
                length += step
                layers[layer] += step
            else:
                x, y = int(x), int(y)
            previous = (x, y)
        layers[layer] += 0
    return length, layers


def read(path):
    with open(path) as handle:
        text = handle.read()
    units = int(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
    components = {}
    for statement in statements(section(text, "COMPONENTS")):
        words = statement.split()
        components[words[1]] = " ".join(words[2:])
    nets = {}
    for statement in statements(section(text, "NETS")):
        words = statement.split()
        head, _, routing = statement.partition("+ ROUTED")
        connections = sorted(re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", head))
        nets[words[1]] = (connections, "+ ROUTED" + routing if routing else "")
    return units, components, nets


units, start_components, start_nets = read(args.start)
_, changed_components, changed_nets = read(args.changed)
keep = set(args.keep.split(","))
failures = []

components = sorted(set(start_components) ^ set(changed_components))
components += sorted(name for name in set(start_components) & set(changed_components)
                     if start_components[name] != changed_components[name])
if components:
    failures.append(f"{len(components)} components differ: {' '.join(components[:10])}")

rows = []
for name in sorted(set(start_nets) | set(changed_nets)):
    before = start_nets.get(name, ([], ""))
    after = changed_nets.get(name, ([], ""))
    if before == after:
        continue
    length_before, layers_before = wire_length(before[1])
    length_after, layers_after = wire_length(after[1])
    touched_kept = sorted(layer for layer in keep for routing in (before[1], after[1])
                          if re.search(rf"\b{layer}\b|\bVIA(?:{layer[1:]}\d|\d{layer[1:]})\w*", routing))
    touched_kept = sorted(set(touched_kept))
    if touched_kept:
        failures.append(f"net {name} changes wire on {' '.join(touched_kept)}")
    rows.append((name, len(before[0]), len(after[0]), length_before / units, length_after / units,
                 " ".join(sorted(layers_before)), " ".join(sorted(layers_after))))

# spares left per tile
spares = {}
with open(args.spares) as handle:
    next(handle)
    for line in handle:
        words = line.split()
        if words:
            spares[words[0]] = (words[1], words[4])
used = set()
with open(args.used) as handle:
    next(handle)
    for line in handle:
        if line.split():
            used.add(line.split()[0])
missing = sorted(used - set(spares))
if missing:
    failures.append(f"used spares not in the spare list: {' '.join(missing)}")
left = collections.defaultdict(collections.Counter)
for name, (master, tile) in spares.items():
    if name not in used and re.match(r"^spare_\d+_\d+_", name):
        left[tile][re.sub(r"\d*$", "", name.rsplit("_", 1)[1])] += 1

with open(args.out, "w") as report:
    report.write(f"start {args.start}\nchanged {args.changed}\n")
    report.write(f"components {len(start_components)} and {len(changed_components)}, {len(components)} differ\n")
    report.write(f"nets changed {len(rows)}\n")
    report.write(f"{'net':28s} {'pins':>9s} {'length um':>17s}  layers before -> after\n")
    for name, pins_before, pins_after, length_before, length_after, before, after in rows:
        report.write(f"{name:28s} {pins_before:4d} {pins_after:4d} {length_before:8.2f} {length_after:8.2f}  "
                     f"{before or '-'} -> {after or '-'}\n")
    report.write("spares left per tile, of the used tiles\n")
    used_tiles = sorted({spares[name][1] for name in used if name in spares})
    for tile in used_tiles:
        report.write(f"  {tile}: " + " ".join(f"{kind} {count}" for kind, count in sorted(left[tile].items())) + "\n")
    report.write(f"spares used {len(used)}, left {sum(sum(counter.values()) for counter in left.values())}\n")
    for failure in failures:
        report.write(f"FAIL {failure}\n")
    report.write("metal_compare: " + ("FAIL" if failures else "PASS") + "\n")
print(open(args.out).read().rstrip())
sys.exit(1 if failures else 0)
