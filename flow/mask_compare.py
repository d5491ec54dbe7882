#!/usr/bin/env python3
"""Compare two merged GDS files of one block layer by layer.

    python3 flow/mask_compare.py --before OLD.gds --after NEW.gds --top chest --out masks.txt

A layer differs where the XOR of its merged shapes in the top cell, with
every via cell flattened into it, is not empty, or where the two top cells
place other cells or place them otherwise. Each differing layer is a mask
to make again.
"""
import argparse
import collections
import re
import sys

import klayout.db as db

parser = argparse.ArgumentParser()
parser.add_argument("--before", required=True)
parser.add_argument("--after", required=True)
parser.add_argument("--top", required=True)
parser.add_argument("--out", required=True)
parser.add_argument("--lyp", help="KLayout layer properties that name each layer and datatype")
args = parser.parse_args()


def load(path):
    layout = db.Layout()
    layout.read(path)
    top = layout.cell(args.top)
    if top is None:
        sys.exit(f"mask_compare: no cell {args.top} in {path}")
    return layout, top


def placements(layout, top):
    """Instances of cells other than via cells, as name and transformation."""
    found = collections.Counter()
    for instance in top.each_inst():
        cell = layout.cell(instance.cell_index)
        if is_via(cell):
            continue
        if instance.is_regular_array():
            found[(cell.name, str(instance.trans), instance.na, instance.nb, str(instance.a), str(instance.b))] += 1
        else:
            found[(cell.name, str(instance.cplx_trans))] += 1
    return found


def is_via(cell):
    return cell.name.upper().startswith("VIA") or "_VIA" in cell.name.upper()


def layer_region(layout, top, layer_index):
    """Shapes of the top cell and its via cells on one layer, merged."""
    iterator = db.RecursiveShapeIterator(layout, top, layer_index)
    iterator.unselect_all_cells()
    iterator.select_cells([cell.cell_index() for cell in layout.each_cell() if is_via(cell)] + [top.cell_index()])
    region = db.Region(iterator)
    region.merge()
    return region


names = {}
if args.lyp:
    with open(args.lyp) as handle:
        for layer, datatype, name in re.findall(r"<name>\s*(\d+)\s*/\s*(\d+)\s+([^<]*?)\s*</name>", handle.read()):
            names.setdefault((int(layer), int(datatype)), name)

before_layout, before_top = load(args.before)
after_layout, after_top = load(args.after)

keys = {}
for layout in (before_layout, after_layout):
    for index in layout.layer_indexes():
        info = layout.get_info(index)
        keys[(info.layer, info.datatype)] = info

rows = []
changed = []
for key in sorted(keys):
    info = keys[key]
    before_index = before_layout.find_layer(info)
    after_index = after_layout.find_layer(info)
    before = layer_region(before_layout, before_top, before_index) if before_index is not None else db.Region()
    after = layer_region(after_layout, after_top, after_index) if after_index is not None else db.Region()
    difference = before ^ after
    area = difference.area() * before_layout.dbu ** 2
    name = names.get(key, "")
    rows.append((key, name, before.count(), after.count(), difference.count(), area))
    if not difference.is_empty():
        changed.append(f"{key[0]}/{key[1]} {name}".strip())

cells_before = placements(before_layout, before_top)
cells_after = placements(after_layout, after_top)
placement_changes = sum(((cells_before - cells_after) + (cells_after - cells_before)).values())

with open(args.out, "w") as report:
    report.write(f"before {args.before}\nafter {args.after}\n")
    report.write(f"cell placements in {args.top}: {sum(cells_before.values())} before, {sum(cells_after.values())} after, "
                 f"{placement_changes} differ\n")
    report.write(f"{'layer':8s} {'name':16s} {'polygons before':>16s} {'after':>10s} {'xor polygons':>13s} {'xor um2':>10s}\n")
    for key, name, count_before, count_after, count_difference, area in rows:
        report.write(f"{key[0]:>3d}/{key[1]:<4d} {name:16s} {count_before:16d} {count_after:10d} {count_difference:13d} "
                     f"{area:10.4f}\n")
    report.write(f"masks to make again: {' '.join(changed) if changed else 'none'}\n")
    if placement_changes:
        report.write("FAIL the two top cells place cells differently, so base layers differ\n")
print(open(args.out).read().rstrip())
sys.exit(1 if placement_changes else 0)
