#!/usr/bin/env python3
"""Standard-cell area and flops by unit from synthesis's per-module report
(make chest-units), macros left out. Modules are booked to units by name."""
import collections
import re
import sys

UNITS = [
    ("solve", r"chest_(solve|recip)"),
    ("dispatch", r"chest_dispatch"),
    ("ingest", r"chest_(ingest|classifier|gold)"),
    ("output", r"chest_output"),
    ("srams", r"chest_sram"),
    ("csr", r"chest_csr"),
    ("sequencer", r"chest_sequencer"),
    ("top", r"chest$"),
    ("other", r"."),
]

if len(sys.argv) != 2:
    sys.exit("usage: unit_area.py synth_units.rpt")
area = collections.Counter()
flops = collections.Counter()
module = None
seen = 0
with open(sys.argv[1]) as handle:
    for line in handle:
        header = re.match(r"^=== (.+) ===$", line)
        if header:
            module = None if header.group(1) == "design hierarchy" else header.group(1).split("$")[0].split("__")[0]
            continue
        cell = re.match(r"^\s+(\d+)\s+([\d.]+)\s+(\S+)$", line)
        if not module or not cell or cell.group(3).startswith(("fakeram", "chest_")) or cell.group(3) == "cells":
            continue
        unit = next(name for name, pattern in UNITS if re.match(pattern, module))
        area[unit] += float(cell.group(2))
        if re.match(r"(S?DFF|SDF)", cell.group(3)):
            flops[unit] += int(cell.group(1))
        seen += 1
if not seen:
    sys.exit(f"unit_area: no cells read from {sys.argv[1]}")
for unit, value in sorted(area.items(), key=lambda item: -item[1]):
    print(f"{unit:<10} {value:9.1f} um2 {flops[unit]:6d} flops")
print(f"{'total':<10} {sum(area.values()):9.1f} um2 {sum(flops.values()):6d} flops")
