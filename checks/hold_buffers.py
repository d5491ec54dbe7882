import argparse
import re
import sys
from collections import Counter, defaultdict

from netlist import Netlist, OUTPUT_PINS, clean, flop, split_statements, standard_cell

CLASSES = ("sram", "scan", "flop", "port", "other")
SRAM_INPUTS = ("addr_in", "wd_in", "we_in", "ce_in")
BLOCK_CONTROL = ("clk", "scan_en", "scan_mode", "rst_n", "reset_n")
HOLD_BUFFER = re.compile(r"(^|\.|/)hold\d+$")


def base(pin):
    return pin.split("[", 1)[0]


def through(master):
    return re.match(r"(BUF|INV|HB\d)", master) is not None


def sink_class(master, pin, blocks):
    if master.startswith("fakeram"):
        return "sram" if base(pin) in SRAM_INPUTS else "other"
    if master in blocks:
        if base(pin).startswith("scan_in"):
            return "scan"
        return "other" if base(pin) in BLOCK_CONTROL else "flop"
    if flop(master):
        return {"SI": "scan", "D": "flop"}.get(pin, "other")
    return "other"


# Macro buses are connected by concatenation, which the netlist reader
# leaves out, so their bits are read here.
def bus_pins(path, module):
    with open(path) as file:
        text = file.read()
    found = re.search(rf"\bmodule\s+{re.escape(module.name)}\s*\(.*?\);(.*?)\bendmodule", text, re.S)
    for statement in split_statements(found.group(1)):
        if "{" not in statement:
            continue
        connection = re.match(r"(\S+)\s+(\\\S+|\S+)\s*\((.*)\)\s*$", statement, re.S)
        if not connection:
            continue
        instance = clean(connection.group(2))
        if instance not in module.instances:
            continue
        pins = module.instances[instance][1]
        for pin, nets in re.findall(r"\.(\w+)\s*\(\s*\{(.*?)\}\s*\)", connection.group(3), re.S):
            bits = [clean(net) for net in nets.split(",")]
            for index, net in enumerate(reversed(bits)):
                pins[f"{pin}[{index}]"] = net


def classify(module, blocks):
    sinks = defaultdict(list)
    for instance, (master, pins) in module.instances.items():
        for pin, net in pins.items():
            if not standard_cell(master) or pin not in OUTPUT_PINS:
                sinks[net].append((instance, master, pin))
    outputs = {name for name, direction in module.ports.items() if direction == "output"}
    aliased = defaultdict(set)
    for left, right in module.aliases.items():
        aliased[right].add(left)

    def reach(instance):
        pins = module.instances[instance][1]
        found = set()
        seen = {instance}
        waiting = [net for pin, net in pins.items() if pin in OUTPUT_PINS]
        while waiting:
            net = waiting.pop()
            if net in outputs or aliased[net] & outputs:
                found.add("port")
            for name, sink_master, pin in sinks[net]:
                if standard_cell(sink_master) and through(sink_master):
                    if name not in seen:
                        seen.add(name)
                        waiting.extend(n for p, n in module.instances[name][1].items() if p in OUTPUT_PINS)
                    continue
                found.add(sink_class(sink_master, pin, blocks))
        return found

    counts = Counter()
    mixed = Counter()
    combinations = Counter()
    for instance in module.instances:
        if not HOLD_BUFFER.search(instance):
            continue
        found = reach(instance) or {"other"}
        first = next(name for name in CLASSES if name in found)
        counts[first] += 1
        if len(found) > 1:
            mixed[first] += 1
            combinations["+".join(name for name in CLASSES if name in found)] += 1
    return counts, mixed, combinations


def main():
    parser = argparse.ArgumentParser(description="count hold buffers by the class of pin they reach")
    parser.add_argument("netlist")
    parser.add_argument("--top")
    arguments = parser.parse_args()

    design = Netlist(arguments.netlist)
    if not design.modules:
        sys.exit(f"{arguments.netlist}: no module read")
    used = {master for module in design.modules.values() for master, _ in module.instances.values()}
    top = arguments.top or next(name for name in design.modules if name not in used)
    if top not in design.modules:
        sys.exit(f"{arguments.netlist}: no module {top}")
    bus_pins(arguments.netlist, design.modules[top])
    blocks = {master for master, _ in design.modules[top].instances.values()
              if not standard_cell(master) and not master.startswith("fakeram")}
    counts, mixed, combinations = classify(design.modules[top], blocks)

    total = sum(counts.values())
    print(f"{'class':8s} {'buffers':>8s} {'of them mixed':>14s}")
    for name in CLASSES:
        print(f"{name:8s} {counts[name]:8d} {mixed[name]:14d}")
    print(f"{'total':8s} {total:8d} {sum(mixed.values()):14d}")
    for name, count in sorted(combinations.items()):
        print(f"mixed {name}: {count}")
    if total == 0:
        sys.exit(f"{arguments.netlist}: no hold buffer found")


if __name__ == "__main__":
    main()
