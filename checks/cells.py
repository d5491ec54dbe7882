import argparse
import os
import sys

from netlist import Netlist, OUTPUT_PINS, counted_cell, flop, clock_path_cell, spare
from verdict import line, missing

NAMES = ["slvt_share", "gated_flop_share", "spare_flops_ungated"]

parser = argparse.ArgumentParser()
parser.add_argument("top")
parser.add_argument("lane")
parser.add_argument("--slvt-limit", type=float, default=28.0)
parser.add_argument("--gated-limit", type=float, default=85.0)
args = parser.parse_args()

for path in (args.top, args.lane):
    if not os.path.exists(path):
        missing(NAMES, "-", f"cells: no netlist {path}")

lane_module = Netlist(args.lane).modules.get("chest_lane")
top_module = Netlist(args.top).modules.get("chest")
if lane_module is None or top_module is None:
    missing(NAMES, "-", "cells: the netlists hold no chest or chest_lane module")

lane_outputs = {port for port, direction in lane_module.ports.items() if direction == "output"}


def outputs_of(master):
    if master == "chest_lane":
        return {port.split("[")[0] for port in lane_outputs} | lane_outputs
    return OUTPUT_PINS


def clock_origin(module, net, driven):
    # Follow a clock pin's net back through buffers and inverters.
    seen = set()
    while net not in seen:
        seen.add(net)
        net = module.aliases.get(net, net)
        if net in module.ports:
            return "port", net
        if net not in driven:
            return "open", net
        instance, master, pin = driven[net]
        if master.startswith("ICG"):
            return "gate", instance
        if not clock_path_cell(master):
            return "logic", instance
        net = module.instances[instance][1].get("A")
        if net is None:
            return "open", instance
    return "loop", net


def survey(module):
    driven = module.drivers(outputs_of)
    cells = slvt = 0
    origins = {}
    for instance, (master, pins) in module.instances.items():
        if counted_cell(master):
            cells += 1
            if master.endswith("_SL"):
                slvt += 1
        if flop(master):
            kind, where = clock_origin(module, pins.get("CLK"), driven)
            origins[instance] = (kind, where)
    return cells, slvt, origins, driven


lane_cells, lane_slvt, lane_origins, _ = survey(lane_module)
top_cells, top_slvt, top_origins, top_driven = survey(top_module)
lanes = [(name, pins) for name, (master, pins) in top_module.instances.items() if master == "chest_lane"]
if not lanes:
    missing(NAMES, "-", "cells: the top places no chest_lane")

lane_gated = sum(kind == "gate" for kind, _ in lane_origins.values())
lane_root = sum(kind == "port" for kind, _ in lane_origins.values())
top_gated = sum(kind == "gate" for kind, _ in top_origins.values())
flops = len(top_origins) + len(lanes) * len(lane_origins)
gated = top_gated
for name, pins in lanes:
    kind, where = clock_origin(top_module, pins.get("clk"), top_driven)
    print(f"cells: {name}/clk comes from {kind} {where}")
    gated += lane_gated + (lane_root if kind == "gate" else 0)

cells = top_cells + len(lanes) * lane_cells
slvt = top_slvt + len(lanes) * lane_slvt
print(f"{'level':<12} {'cells':>8} {'SLVT':>7} {'flops':>7} {'gated':>7}")
print(f"{'chest':<12} {top_cells:>8} {top_slvt:>7} {len(top_origins):>7} {top_gated:>7}")
print(f"{'chest_lane':<12} {lane_cells:>8} {lane_slvt:>7} {len(lane_origins):>7} {lane_gated:>7}  x {len(lanes)}")
for kind in ("logic", "open", "loop"):
    for level, origins in (("chest", top_origins), ("chest_lane", lane_origins)):
        odd = [name for name, (found, _) in origins.items() if found == kind]
        for name in odd[:5]:
            print(f"cells: {level} flop {name} has its clock from {kind} {origins[name][1]}", file=sys.stderr)

# Spare cells are counted as cells, and spare flops as flops, since they
# are placed, powered and scanned as any other. A spare flop must hang on a
# gated leaf, never on the root, or it adds a root branch and its edges.
ungated = 0
levels = (("chest", top_module, top_origins, 1), ("chest_lane", lane_module, lane_origins, len(lanes)))
for level, module, origins, copies in levels:
    spares = [name for name, (master, _) in module.instances.items() if spare(name) and counted_cell(master)]
    spare_flops = [name for name in origins if spare(name)]
    spare_gated = [name for name in spare_flops if origins[name][0] == "gate"]
    print(f"cells: {level} spares: {len(spares)} cells and {len(spare_flops)} flops ({len(spare_gated)} gated)"
          f"{f' in each of {copies} instances' if level == 'chest_lane' else ''}, counted in the cells, the flops "
          f"and the gated flops, since the spare flops are real scan flops on gated leaves")
    for name in sorted(set(spare_flops) - set(spare_gated)):
        print(f"cells: {level} spare flop {name} has its clock from {origins[name][0]} {origins[name][1]}, not a gate")
    ungated += copies * (len(spare_flops) - len(spare_gated))

slvt_share = 100.0 * slvt / cells
gated_share = 100.0 * gated / flops
passed = all([
    line("slvt_share", f"{slvt_share:.1f}", f"{args.slvt_limit:.0f}", slvt_share <= args.slvt_limit),
    line("gated_flop_share", f"{gated_share:.1f}", f"{args.gated_limit:.0f}", gated_share >= args.gated_limit),
    line("spare_flops_ungated", ungated, 0, ungated == 0),
])
raise SystemExit(0 if passed else 1)
