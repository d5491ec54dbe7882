#!/usr/bin/env python3
"""Registers that a patch changes, and the logic that the ECO copies.

    python3 scripts/eco_cones.py --old OLD.json --new NEW.json --netlist SYNTH.v \
        --top chest --tcl OUT.tcl --report OUT.txt

OLD.json and NEW.json are bit-level netlists of the 1.0 and the patched RTL
(yosys write_json after proc, flatten, memory and techmap). A register bit is
changed when the structure of its next-state logic differs, followed back to
registers, ports, macros and constants, or when it is new. The patched
design's synthesized netlist then gives each changed register's data cone,
which the ECO stage copies cell for cell into the routed database.
"""
import argparse
import hashlib
import json
import os
import re
import sys

sys.path.insert(0, os.path.join(os.path.dirname(__file__), "..", "checks"))
from netlist import Netlist, standard_cell  # noqa: E402

parser = argparse.ArgumentParser()
parser.add_argument("--old", required=True)
parser.add_argument("--new", required=True)
parser.add_argument("--netlist", required=True)
parser.add_argument("--old-netlist", required=True)
parser.add_argument("--top", default="chest")
parser.add_argument("--tcl", required=True)
parser.add_argument("--report", required=True)
args = parser.parse_args()

REGISTER = re.compile(r"^\$_(DFF|DFFE|SDFF|SDFFE|SDFFCE|ALDFF|ALDFFE|DFFSR|DFFSRE|DLATCH|SR)_")
CLOCK_PINS = {"C", "CLK", "E_CLK"}


# next-state signatures of the RTL's register bits
def register_signatures(path, top):
    with open(path) as handle:
        module = json.load(handle)["modules"][top]
    names = {}
    for name, net in module["netnames"].items():
        if name.startswith("$") or net.get("hide_name", 0):
            continue
        bits = net["bits"]
        offset = net.get("offset", 0)
        for index, bit in enumerate(bits):
            if isinstance(bit, str):
                continue
            label = name if len(bits) == 1 else f"{name}[{index + offset}]"
            names.setdefault(bit, set()).add(label)
    names = {bit: " ".join(sorted(labels)) for bit, labels in names.items()}

    drivers = {}
    for cell_name, cell in module["cells"].items():
        directions = cell.get("port_directions", {})
        for pin, bits in cell["connections"].items():
            if directions.get(pin) == "output":
                for index, bit in enumerate(bits):
                    if not isinstance(bit, str):
                        drivers[bit] = (cell_name, pin, index)

    memo = {}

    def leaf(bit):
        return ("net", names.get(bit, f"bit{bit}"))

    def signature(root):
        stack = [root]
        while stack:
            bit = stack[-1]
            if bit in memo:
                stack.pop()
                continue
            if isinstance(bit, str):
                memo[bit] = ("const", bit)
                stack.pop()
                continue
            driver = drivers.get(bit)
            if driver is None:
                memo[bit] = ("in",) + leaf(bit)
                stack.pop()
                continue
            cell_name, pin, index = driver
            cell = module["cells"][cell_name]
            kind = cell["type"]
            if REGISTER.match(kind):
                memo[bit] = ("reg",) + leaf(bit)
                stack.pop()
                continue
            if not kind.startswith("$_"):
                memo[bit] = ("macro", cell_name, pin, index)
                stack.pop()
                continue
            inputs = [b for p, bits in sorted(cell["connections"].items())
                      if cell["port_directions"].get(p) != "output" for b in bits]
            waiting = [b for b in inputs if b not in memo]
            if waiting:
                stack.extend(waiting)
                continue
            text = kind + "(" + ",".join(str(memo[b]) for b in inputs) + ")"
            memo[bit] = ("gate", hashlib.sha1(text.encode()).hexdigest())
            stack.pop()
        return memo[root]

    signatures = {}
    for cell_name, cell in module["cells"].items():
        if not REGISTER.match(cell["type"]):
            continue
        q = cell["connections"].get("Q", [])
        parts = []
        for pin, bits in sorted(cell["connections"].items()):
            if pin == "Q":
                continue
            parts.append(pin + "=" + ",".join(str(signature(b)) for b in bits))
        for bit in q:
            if isinstance(bit, str):
                continue
            label = names.get(bit, "$" + cell_name)
            signatures[label] = cell["type"] + ";" + ";".join(parts)
    return signatures


old = register_signatures(args.old, args.top)
new = register_signatures(args.new, args.top)
changed = sorted(name for name in new if old.get(name) != new[name])
removed = sorted(name for name in old if name not in new)
old_names = {alias_name for name in old for alias_name in name.split()}


# the synthesized netlist's registers and cones
netlist = Netlist(args.netlist).modules[args.top]
instances = netlist.instances
OUTPUTS = {"Y", "QN", "Q", "GCLK", "CON", "SN", "H", "L"}


def register_name(instance):
    return instance.split("$_")[0] if "$_" in instance else instance


def flop_cell(master):
    return re.match(r"(DFF|SDF|ASYNC_DFF)", master) is not None


def clock_gate(master):
    return master.startswith("ICG")


driver_of = {}
for instance, (master, pins) in instances.items():
    if not standard_cell(master):
        continue
    for pin, net in pins.items():
        if pin in OUTPUTS:
            driver_of[net] = (instance, master, pin)
macro_pins = {}
for instance, (master, pins) in instances.items():
    if standard_cell(master):
        continue
    for pin, net in pins.items():
        macro_pins.setdefault(net, []).append((instance, pin))
inputs = {port for port, direction in netlist.ports.items() if direction == "input"}


def alias(net):
    seen = set()
    while net in netlist.aliases and net not in seen:
        seen.add(net)
        net = netlist.aliases[net]
    return net


by_register = {}
for instance, (master, _) in instances.items():
    if flop_cell(master):
        by_register.setdefault(register_name(instance), []).append(instance)

targets = []
missing = []
for name in changed:
    found = sorted({instance for alias_name in name.split() for instance in by_register.get(alias_name, [])})
    if len(found) == 1:
        targets.append(found[0])
    else:
        missing.append((name, len(found)))

clock_nets = {}
for instance, (master, pins) in instances.items():
    if flop_cell(master):
        clock_nets.setdefault(alias(pins.get("CLK", "")), []).append(instance)

cells = {}
leaves = {}
cone_nets = {}


def net_reference(net):
    net = alias(net)
    if net in ("1'b0", "1'h0"):
        return "const0"
    if net in ("1'b1", "1'h1"):
        return "const1"
    if net in cone_nets:
        return cone_nets[net]
    driver = driver_of.get(net)
    if driver is not None and driver[1].startswith("BUF"):
        # buffers in a cone are left to the layout's repair
        reference = net_reference(instances[driver[0]][1]["A"])
        cone_nets[net] = reference
        return reference
    if driver is not None:
        instance, master, pin = driver
        if flop_cell(master):
            reference = f"flop:{instance}:{pin}"
        elif clock_gate(master):
            raise SystemExit(f"eco_cones: a clock gate output {net} in a data cone")
        else:
            reference = f"n{len(cone_nets)}"
            cone_nets[net] = reference
            copy_cell(instance)
            return reference
    elif net in inputs:
        reference = f"port:{net}"
    elif net in macro_pins:
        instance, pin = macro_pins[net][0]
        reference = f"macro:{instance}:{pin}"
    else:
        raise SystemExit(f"eco_cones: no driver for {net}")
    leaves[reference] = net
    cone_nets[net] = reference
    return reference


def copy_cell(instance):
    if instance in cells:
        return
    master, pins = instances[instance]
    cells[instance] = None
    connections = []
    for pin, net in sorted(pins.items()):
        connections.append((pin, net_reference(net)))
    cells[instance] = (master, connections)


flops = []
for instance in targets:
    master, pins = instances[instance]
    data = net_reference(pins["D"])
    clock = alias(pins["CLK"])
    siblings = sorted(other for other in clock_nets.get(clock, []) if other != instance
                      and register_name(other) in old_names)
    output = pins.get("QN")
    flops.append((instance, master, data, siblings, register_name(instance) in old_names, output))

with open(args.tcl, "w") as out:
    out.write("# generated by scripts/eco_cones.py from the patched design's synthesized netlist\n")
    out.write("set eco_flops {\n")
    for instance, master, data, siblings, existing, output in flops:
        out.write(f"  {{{{{instance}}} {master} {data} {'changed' if existing else 'new'} "
                  f"{{{' '.join('{' + s + '}' for s in siblings)}}}}}\n")
    out.write("}\n")
    out.write("set eco_cells {\n")
    for instance, (master, connections) in cells.items():
        pins = " ".join(f"{pin} {reference}" for pin, reference in connections)
        out.write(f"  {{{{{instance}}} {master} {{{pins}}}}}\n")
    out.write("}\n")
    out.write("set eco_leaves {\n")
    for reference in sorted(leaves):
        out.write(f"  {{{reference}}}\n")
    out.write("}\n")

# loads of the new flops' outputs in the patched netlist, for the report
loads = {}
for instance, (master, pins) in instances.items():
    for pin, net in pins.items():
        if pin not in OUTPUTS:
            loads.setdefault(alias(net), []).append(f"{instance}/{pin}")

with open(args.report, "w") as out:
    out.write(f"registers compared: {len(old)} in 1.0, {len(new)} patched\n")
    out.write(f"changed or new: {len(changed)}\n")
    for name in changed:
        out.write(f"  {name} ({'changed' if name in old else 'new'})\n")
    out.write(f"removed: {len(removed)}\n")
    for name in removed:
        out.write(f"  {name}\n")
    out.write(f"not found in the netlist: {len(missing)}\n")
    for name, count in missing:
        out.write(f"  {name} ({count} matches)\n")
    out.write(f"cone cells to copy: {len(cells)}\n")
    masters = {}
    for master, _ in cells.values():
        masters[master] = masters.get(master, 0) + 1
    for master in sorted(masters):
        out.write(f"  {masters[master]:4d} {master}\n")
    out.write(f"cone leaves: {len(leaves)}\n")
    for instance, master, data, siblings, existing, output in flops:
        out.write(f"flop {instance} {master} clock siblings {len(siblings)}: {' '.join(siblings[:4])}\n")
        out.write(f"  output loads: {' '.join(loads.get(alias(output), [])[:6])}\n")
# bounds on the ECO's frozen figures, from the patch alone
# Every new or rewired data or scan endpoint may take up to HOLD_PER_END hold
# buffers, every leaf a tap buffer, and every unloaded input port a port
# buffer. The old cones of the changed registers are the most that can lose
# every load, with up to HOLD_PER_END layout buffers on each old data input.
HOLD_PER_END = 4
before = Netlist(args.old_netlist).modules[args.top]
before_drivers = {}
for instance, (master, pins) in before.instances.items():
    if standard_cell(master):
        for pin, net in pins.items():
            if pin in OUTPUTS:
                before_drivers[net] = (instance, master)
before_by_register = {}
for instance, (master, _) in before.instances.items():
    if flop_cell(master):
        before_by_register.setdefault(register_name(instance), instance)
old_cone = set()
for instance, master, data, siblings, existing, output in flops:
    if not existing:
        continue
    stack = [before.instances[before_by_register[register_name(instance)]][1]["D"]]
    while stack:
        net = stack.pop()
        driver = before_drivers.get(net)
        if driver is None or flop_cell(driver[1]) or driver[0] in old_cone:
            continue
        old_cone.add(driver[0])
        stack.extend(net for pin, net in before.instances[driver[0]][1].items() if pin not in OUTPUTS)
loaded = {net for _, (master, pins) in before.instances.items() for pin, net in pins.items() if pin not in OUTPUTS}
unloaded_ports = sorted(reference for reference in leaves if reference.startswith("port:")
                        and reference[5:] not in loaded)
new_flops = sum(1 for flop in flops if not flop[4])
changed_flops = len(flops) - new_flops
ends = 3 * new_flops + changed_flops


def signal_pins(master, pins):
    return sum(1 for pin in pins if pin not in ("VDD", "VSS"))


cone_pins = sum(len(connections) + 1 for master, connections in cells.values())
old_pins = sum(signal_pins(*before.instances[name]) for name in old_cone)
added_bound = len(cells) + new_flops + len(unloaded_ports) + len(leaves) + HOLD_PER_END * ends
removed_bound = len(old_cone) + HOLD_PER_END * changed_flops
rerouted_bound = cone_pins + 5 * new_flops + 2 * (len(unloaded_ports) + len(leaves) + HOLD_PER_END * ends) \
    + old_pins + 2 * HOLD_PER_END * changed_flops
with open(args.report, "a") as out:
    out.write(f"old cone cells of the changed registers: {len(old_cone)}\n")
    out.write(f"unloaded input ports: {' '.join(unloaded_ports) or 'none'}\n")
    out.write(f"endpoints added or rewired: {ends} ({new_flops} new flops with data, scan and successor, "
              f"{changed_flops} changed data inputs)\n")
    out.write(f"bound cells_added {added_bound} = {len(cells)} cone cells + {new_flops} flops + "
              f"{len(unloaded_ports)} port buffers + {len(leaves)} tap buffers + {HOLD_PER_END} x {ends} hold buffers\n")
    out.write(f"bound cells_removed {removed_bound} = {len(old_cone)} old cone cells + "
              f"{HOLD_PER_END} x {changed_flops} layout buffers\n")
    out.write(f"bound nets_rerouted {rerouted_bound} = {cone_pins} cone pins + 5 x {new_flops} flop pins + "
              f"2 x {len(unloaded_ports) + len(leaves) + HOLD_PER_END * ends} buffer pins + {old_pins} old cone pins + "
              f"2 x {HOLD_PER_END * changed_flops} layout buffer pins\n")

if missing:
    raise SystemExit(f"eco_cones: {len(missing)} changed registers not found in {args.netlist}")
print(f"eco_cones: {len(changed)} registers changed or new, {len(cells)} cells to copy, {len(leaves)} leaves")
