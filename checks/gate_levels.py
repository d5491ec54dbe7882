import argparse
import collections
import os
import re
import sys

from netlist import Netlist, OUTPUT_PINS, flop, clock_path_cell, spare
from verdict import line, missing

NAME = "clock_gate_levels"

parser = argparse.ArgumentParser()
parser.add_argument("top")
parser.add_argument("lane")
parser.add_argument("--limit", type=int, default=2)
args = parser.parse_args()

for path in (args.top, args.lane):
    if not os.path.exists(path):
        missing([NAME], args.limit, f"gate levels: no netlist {path}")

lane_module = Netlist(args.lane).modules.get("chest_lane")
top_module = Netlist(args.top).modules.get("chest")
if lane_module is None or top_module is None:
    missing([NAME], args.limit, "gate levels: the netlists hold no chest or chest_lane module")


def latch(master):
    return re.match(r"(DHL|DLL)", master) is not None


def clock_pin(master):
    # the pin that takes the clock at a sink, none for any other cell
    if flop(master) or latch(master):
        return "CLK"
    if master.startswith("fakeram") or master == "chest_lane":
        return "clk"
    return None


class Tracer:
    def __init__(self, module):
        self.module = module
        self.driven = module.drivers(lambda master: OUTPUT_PINS)
        self.known = {}

    def trace(self, net, seen=()):
        # Follow a clock net back to a port through buffers, inverters and
        # clock gates, and give the gates from the port down.
        if net is None:
            return "open", None, ()
        net = self.module.aliases.get(net, net)
        if net in self.known:
            return self.known[net]
        if net in seen:
            return "loop", net, ()
        if net in self.module.ports:
            result = ("port", net, ())
        elif net not in self.driven:
            result = ("open", net, ())
        else:
            instance, master, _ = self.driven[net]
            pins = self.module.instances[instance][1]
            if master.startswith("ICG"):
                kind, root, gates = self.trace(pins.get("CLK"), seen + (net,))
                result = (kind, root, gates + ((instance, master),))
            elif clock_path_cell(master):
                result = self.trace(pins.get("A"), seen + (net,))
            else:
                result = ("logic", instance, ())
        self.known[net] = result
        return result


def sinks(module):
    tracer = Tracer(module)
    found = []
    for instance, (master, pins) in module.instances.items():
        pin = clock_pin(master)
        if pin:
            found.append((instance, master, tracer.trace(pins.get(pin))))
    return found


def chain(root, gates):
    return " -> ".join([root] + [f"{name} ({master})" for name, master in gates])


top_sinks = sinks(top_module)
lane_sinks = sinks(lane_module)
lanes = [(name, trace) for name, master, trace in top_sinks if master == "chest_lane"]
if not lanes:
    missing([NAME], args.limit, "gate levels: the top places no chest_lane")
if not lane_sinks:
    missing([NAME], args.limit, "gate levels: the lane has no clocked cell")

# every flat clock path, each lane's sinks once for each lane instance
paths = []
faults = []
for name, master, (kind, root, gates) in top_sinks:
    if master == "chest_lane":
        continue
    group = "SRAM" if master.startswith("fakeram") else "top"
    if kind != "port":
        faults.append(f"{name} ({master}) has its clock from {kind} {root}")
        continue
    paths.append((group, len(gates), chain(root, gates) + f" -> {name}"))
for lane_name, (kind, root, gates) in lanes:
    if kind != "port":
        faults.append(f"{lane_name}/clk has its clock from {kind} {root}")
        continue
    for name, master, (lane_kind, lane_root, lane_gates) in lane_sinks:
        if lane_kind != "port" or lane_root != "clk":
            faults.append(f"{lane_name}/{name} ({master}) has its clock from {lane_kind} {lane_root}")
            continue
        text = chain(root, gates) + f" -> {lane_name}/clk" + "".join(
            f" -> {lane_name}/{gate} ({gate_master})" for gate, gate_master in lane_gates) + f" -> {lane_name}/{name}"
        paths.append(("lane", len(gates) + len(lane_gates), text))

roots = collections.Counter(text.split(" ")[0] for _, _, text in paths)
print("gate levels: clock pins by root: " + ", ".join(f"{root} {count}" for root, count in sorted(roots.items())))
levels = sorted({level for _, level, _ in paths})
print(f"{'levels':>6} {'top':>8} {'SRAM':>8} {'lane':>8}")
for level in levels:
    counts = collections.Counter(group for group, found, _ in paths if found == level)
    print(f"{level:>6} {counts['top']:>8} {counts['SRAM']:>8} {counts['lane']:>8}")

# spare flops are clocked sinks like any other
spare_levels = [level for _, level, text in paths if spare(text.rsplit(" -> ", 1)[1])]
print(f"gate levels: {len(spare_levels)} spare flop clock pins included "
      f"({sum(1 for name, _, _ in top_sinks if spare(name))} at the top, "
      f"{sum(1 for name, _, _ in lane_sinks if spare(name))} in each lane), since they are scan flops on gated leaves"
      + (f", at {min(spare_levels)} to {max(spare_levels)} levels" if spare_levels else ""))

worst = max((level for _, level, _ in paths), default=None)
if worst is not None:
    deepest = sorted(text for _, level, text in paths if level == worst)
    print(f"gate levels: worst {worst} levels on {len(deepest)} clock pins, first: {deepest[0]}")
    over = [text for _, level, text in paths if level > args.limit]
    for text in sorted(over)[:10]:
        print(f"gate levels: over the limit: {text}")
for fault in faults[:20]:
    print(f"gate levels: {fault}", file=sys.stderr)
if faults:
    print(f"gate levels: {len(faults)} clock pins not traced to a port", file=sys.stderr)
if not paths:
    missing([NAME], args.limit, "gate levels: no clock path found")

passed = line(NAME, worst, args.limit, worst <= args.limit and not faults)
raise SystemExit(0 if passed else 1)
