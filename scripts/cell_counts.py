#!/usr/bin/env python3
"""Count standard cells by unit and by Vt in a netlist or a DEF, and with
--lefs their area and flops by unit."""
import argparse
import collections
import re
import sys

CELL = re.compile(r"^\s*([A-Za-z0-9_]+_ASAP7_75t_(L|R|SL))\s+(\\?\S+)")
DEF_COMPONENT = re.compile(r"^\s*-\s+(\S+)\s+([A-Za-z0-9_]+_ASAP7_75t_(L|R|SL))\b")
PHYSICAL = ("TAPCELL", "FILLER", "DECAP")
SPARE = re.compile(r"^(.*/)?spare_\d+_\d+_[a-z]+\d*$")


def cells(path):
    pattern = DEF_COMPONENT if path.endswith(".def") else CELL
    with open(path) as handle:
        for line in handle:
            match = pattern.match(line)
            if not match:
                continue
            if pattern is CELL:
                master, vt, name = match.group(1), match.group(2), match.group(3)
            else:
                name, master, vt = match.group(1), match.group(2), match.group(3)
            if master.startswith(PHYSICAL):
                continue
            yield name.lstrip("\\").replace("\\", ""), master, vt


def unit(name):
    head = re.split(r"[./]", name, maxsplit=1)
    return head[0] if len(head) > 1 and head[0].startswith("u_") else "(top)"


def lef_areas(paths):
    areas = {}
    for path in paths:
        master = None
        with open(path) as handle:
            for line in handle:
                words = line.split()
                if words[:1] == ["MACRO"]:
                    master = words[1]
                elif master and words[:1] == ["SIZE"]:
                    areas[master] = float(words[1]) * float(words[3])
    return areas


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("netlist")
    parser.add_argument("--units", action="store_true", help="count by unit too")
    parser.add_argument("--lefs", nargs="+", help="cell LEFs, for area and flops by unit")
    arguments = parser.parse_args()

    by_unit = collections.Counter()
    area_unit = collections.Counter()
    flops_unit = collections.Counter()
    areas = lef_areas(arguments.lefs) if arguments.lefs else {}
    by_vt = collections.Counter()
    flops = 0
    gates = 0
    spares = 0
    spare_flops = 0
    for name, master, vt in cells(arguments.netlist):
        by_unit[unit(name)] += 1
        if areas:
            if master not in areas:
                sys.exit(f"no LEF size for {master}")
            area_unit[unit(name)] += areas[master]
            flops_unit[unit(name)] += master.startswith(("DFF", "SDF"))
        by_vt[vt] += 1
        if master.startswith(("DFF", "SDF")):
            flops += 1
        if SPARE.match(name):
            spares += 1
            spare_flops += master.startswith(("DFF", "SDF"))
        if master.startswith("ICG"):
            gates += 1
    total = sum(by_vt.values())
    if total == 0:
        sys.exit("no standard cells in " + arguments.netlist)

    print(f"cells {total}")
    print(f"flops {flops}")
    print(f"clock_gates {gates}")
    print(f"spares {spares} cells and {spare_flops} flops, counted in the cells and flops above")
    for vt in ("L", "R", "SL"):
        print(f"vt_{vt} {by_vt[vt]} {100.0 * by_vt[vt] / total:.1f}%")
    if arguments.units:
        for name, count in sorted(by_unit.items(), key=lambda item: -item[1]):
            extra = f" {area_unit[name]:.1f} um2 {flops_unit[name]} flops" if areas else ""
            print(f"unit {name} {count}{extra}")
    if areas:
        print(f"area {sum(area_unit.values()):.1f} um2")


if __name__ == "__main__":
    main()
