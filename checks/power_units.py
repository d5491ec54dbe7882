import argparse
import collections
import hashlib
import os
import re
import sys

from netlist import OUTPUT_PINS, clean, clock_path_cell, flop, spare, split_statements

parser = argparse.ArgumentParser()
parser.add_argument("folder")
parser.add_argument("run")
parser.add_argument("--tolerance", type=float, default=0.001, help="mW")
parser.add_argument("--groups", type=int, default=40)
parser.add_argument("--used", help="spares that a metal-only change took, booked to the units that it names")
parser.add_argument("--period-ns", type=float,
                    help="the simulated clk cycle of the activity, where it differs from the constraints' period")
args = parser.parse_args()

EMPTY = re.compile(r"(FILLER|TAPCELL|DECAP)")
UNITS = [
    ("u_ingest.u_classifier.", "classifier"),
    ("u_ingest.", "ingest"),
    ("u_solve.", "solve"),
    ("u_dispatch.u_coef_bank[", "coef_banks"),
    ("u_dispatch.", "dispatch"),
    ("u_output.", "output"),
    ("u_sequencer.", "sequencer"),
    ("u_csr_target.", "csr_target"),
    ("u_csr.", "csr"),
    ("g_dmrs_bank[", "dmrs_banks"),
    ("u_noise.", "noise_store"),
    ("u_basis.", "basis_table"),
    ("u_reset_sync.", "reset_gating"),
    ("u_reg_reset_sync.", "reset_gating"),
    ("u_west_reset_sync.", "reset_gating"),
    ("u_north_reset_sync.", "reset_gating"),
    ("u_east_reset_sync.", "reset_gating"),
    ("ingest_recent[", "reset_gating"),
    ("fit_recent[", "reset_gating"),
    ("output_recent[", "reset_gating"),
    ("basis_recent[", "reset_gating"),
]
UNIT_GATES = {
    "u_gate_ingest.u_cell": "ingest",
    "u_gate_solve.u_cell": "solve",
    "u_gate_dispatch.u_cell": "dispatch",
    "u_gate_output.u_cell": "output",
    "u_gate_dmrs.u_cell": "dmrs_banks",
    "u_gate_noise.u_cell": "noise_store",
    "u_gate_basis.u_cell": "basis_table",
}
LANE = re.compile(r"g_lane\[(\d+)\]\.u_lane/")
LANE_GATE = re.compile(r"g_lane\[(\d+)\]\.u_gate_lane\.u_cell$")
ORDER = ["ingest", "classifier", "solve", "dispatch", "output", "sequencer", "csr", "csr_target", "reset_gating"]
SRAM_GROUPS = ["dmrs_banks", "noise_store", "basis_table", "coef_banks"]
GROUPS = ("sequential", "combinational", "clock", "macro")

failures = []
report = []


def fail(text):
    failures.append(text)


def emit(text=""):
    report.append(text)


def need(path):
    if not os.path.exists(path):
        print(f"power_units: no {path}")
        raise SystemExit(1)
    return path


def digest(path):
    hash = hashlib.sha256()
    with open(path, "rb") as file:
        for block in iter(lambda: file.read(1 << 20), b""):
            hash.update(block)
    return hash.hexdigest()[:12]


# netlists, with the bus pins of the lanes and macros kept
def read_module(path, name):
    with open(path) as file:
        text = file.read()
    match = re.search(r"\bmodule\s+%s\s*\((.*?)\);(.*?)\bendmodule" % re.escape(name), text, re.S)
    if not match:
        print(f"power_units: {path} holds no module {name}")
        raise SystemExit(1)
    ports = {}
    instances = {}
    for statement in split_statements(match.group(2)):
        head = statement.split(None, 1)
        if not head or head[0] in ("wire", "reg", "supply0", "supply1", "tri"):
            continue
        if head[0] in ("input", "output", "inout"):
            bits = re.match(r"(input|output|inout)\s*(\[(\d+):(\d+)\])?\s*(.*)", statement, re.S)
            for port in (clean(item) for item in bits.group(5).split(",")):
                if bits.group(2):
                    high, low = int(bits.group(3)), int(bits.group(4))
                    for index in range(min(high, low), max(high, low) + 1):
                        ports[f"{port}[{index}]"] = head[0]
                else:
                    ports[port] = head[0]
            continue
        if head[0] == "assign":
            print(f"power_units: {path} has an assign, which this reader does not follow")
            raise SystemExit(1)
        connection = re.match(r"(\S+)\s+(\\\S+|\S+)\s*\((.*)\)\s*$", statement, re.S)
        if not connection:
            print(f"power_units: {path}: cannot read '{statement[:80]}'")
            raise SystemExit(1)
        master, instance, text = connection.groups()
        if EMPTY.match(master):
            continue
        instances[clean(instance)] = (master, read_pins(text))
    return ports, instances


def read_pins(text):
    pins = {}
    for match in re.finditer(r"\.(\w+)\s*\(\s*(\{[^}]*\}|\\\S+\s|[^()\s]*)\s*\)", text):
        pin, value = match.group(1), match.group(2).strip()
        if not value:
            continue
        if not value.startswith("{"):
            pins[pin] = clean(value)
            continue
        bits = []
        for item in re.findall(r"\\\S+\s|[^,\s{}]+", value):
            constant = re.match(r"(\d+)'[bhd]", item)
            bits.extend([None] * int(constant.group(1)) if constant else [clean(item)])
        for index, net in enumerate(reversed(bits)):
            if net is not None:
                pins[f"{pin}[{index}]"] = net
    return pins


folder = args.folder
top_ports, top_instances = read_module(need(os.path.join(folder, "chest", "final.v")), "chest")
lane_ports, lane_instances = read_module(need(os.path.join(folder, "chest_lane", "final.v")), "chest_lane")


def is_output(master, pin):
    if master.startswith("fakeram"):
        return pin.startswith("rd_out")
    return pin in OUTPUT_PINS


# the lanes flattened into the top, so that every wire has one name
cells = {}
lanes = []
for instance, (master, pins) in top_instances.items():
    if master != "chest_lane":
        cells[instance] = (master, pins)
        continue
    lanes.append(instance)
    for name, (lane_master, lane_pins) in lane_instances.items():
        cells[f"{instance}/{name}"] = (lane_master, {
            pin: (pins.get(net) if net in lane_ports else f"{instance}/{net}") for pin, net in lane_pins.items()})
if not lanes:
    print("power_units: the top places no chest_lane")
    raise SystemExit(1)

# spares that a metal-only change took: name, master, tile, role, unit
used = {}
if args.used:
    with open(need(args.used)) as file:
        for number, text in enumerate(file, 1):
            words = text.split()
            if not words or (number == 1 and words[0] == "name"):
                continue
            if len(words) != 5 or not spare(words[0]):
                print(f"power_units: {args.used} line {number} unread: {text.strip()}")
                raise SystemExit(1)
            name, master, _, role, path = words
            if name not in cells or cells[name][0] != master:
                fail(f"used spare {name} ({master}) is not a cell of that master in the netlist")
            used[name] = (role, path)


def idle_spare(name):
    return spare(name) and name not in used


driver = {}
loads = collections.defaultdict(list)
for port, direction in top_ports.items():
    if direction == "input":
        driver[port] = ("port", port)
for name, (master, pins) in cells.items():
    for pin, net in pins.items():
        if net is None:
            continue
        if is_output(master, pin):
            driver[net] = (name, pin)
        else:
            loads[net].append((name, pin))


def output_nets(name):
    master, pins = cells[name]
    return [net for pin, net in pins.items() if net is not None and is_output(master, pin)]


# per-instance power from the timer
base = os.path.join(folder, "power_units", args.run)
power = {}
with open(need(base + ".instances")) as file:
    for number, text in enumerate(file, 1):
        words = text.split()
        try:
            power[words[0]] = (words[1], words[2], float(words[3]), float(words[4]), float(words[5]))
        except (IndexError, ValueError):
            print(f"power_units: {base}.instances line {number} unread: {text.strip()}")
            raise SystemExit(1)
        if len(words) != 6 or words[2] not in GROUPS:
            print(f"power_units: {base}.instances line {number} unread: {text.strip()}")
            raise SystemExit(1)

missing_power = sorted(set(cells) - set(power))
extra_power = sorted(set(power) - set(cells))
if missing_power or extra_power:
    fail(f"the timer's cells and the netlists differ: {len(missing_power)} without power "
         f"({' '.join(missing_power[:3])}), {len(extra_power)} unknown ({' '.join(extra_power[:3])})")
for name, (master, *_rest) in power.items():
    if name in cells and cells[name][0] != master:
        fail(f"{name} is {master} to the timer and {cells[name][0]} in the netlist")
        break

with open(need(base + ".txt")) as file:
    words = file.read().split()
summary = dict(zip(words[::2], words[1::2]))
for key in ("total", "period_ns", "parasitics"):
    if key not in summary:
        print(f"power_units: {base}.txt has no {key}")
        raise SystemExit(1)
period = (args.period_ns or float(summary["period_ns"])) * 1e-9

check_path = need(os.path.join(folder, "power", args.run + ".txt"))
with open(check_path) as file:
    words = file.read().split()
check = dict(zip(words[::2], words[1::2]))
if "total" not in check:
    print(f"power_units: {check_path} has no total")
    raise SystemExit(1)

session_groups = {}
with open(need(base + ".rpt")) as file:
    for text in file:
        words = text.split()
        if len(words) >= 5 and words[0] in ("Sequential", "Combinational", "Clock", "Macro"):
            session_groups[words[0].lower()] = 1e3 * float(words[4])
if len(session_groups) != 4:
    print(f"power_units: {base}.rpt has no group table")
    raise SystemExit(1)

tool_pins = {}
with open(need(base + ".pins")) as file:
    for number, text in enumerate(file, 1):
        words = text.split()
        if len(words) != 4:
            print(f"power_units: {base}.pins line {number} unread: {text.strip()}")
            raise SystemExit(1)
        tool_pins[words[0]] = (float(words[1]), words[3])


# activity of the window
def unescape(name):
    return re.sub(r"\\(.)", r"\1", name)


registers = {name for name, (master, _) in cells.items() if flop(master)}
gates = {name for name, (master, _) in cells.items() if master.startswith("ICG")}
macros = {name for name, (master, _) in cells.items() if master.startswith("fakeram")}
wanted = registers | gates | macros
records = {}
top_nets = {}
saif_path = need(os.path.join(folder, "power", args.run + ".saif"))
duration = timescale = None
stack = []
with open(saif_path) as file:
    for text in file:
        text = text.strip()
        if not text:
            continue
        if text.startswith("(DURATION"):
            duration = float(text.split()[1].rstrip(")"))
        elif text.startswith("(TIMESCALE"):
            scale = re.match(r"\(TIMESCALE\s+(\d+)\s*(\w+)\)", text)
            timescale = int(scale.group(1)) * {"s": 1, "ms": 1e-3, "us": 1e-6, "ns": 1e-9, "ps": 1e-12, "fs": 1e-15}[
                scale.group(2)]
        opened = text.count("(") - text.count(")")
        if opened > 0:
            keyword = text[1:].split()
            stack.append((keyword[0], unescape(keyword[1]) if len(keyword) > 1 else None))
            continue
        if opened < 0:
            for _ in range(-opened):
                stack.pop()
            continue
        if len(stack) < 4 or stack[-1][0] != "NET" or [name for kind, name in stack[1:3]] != ["chest_tb", "dut"]:
            continue
        record = re.match(r"\((\S+)\s+\(T0 (\d+)\)\s*\(T1 (\d+)\)\s*\(TX (\d+)\)\s*\(TC (\d+)\)", text)
        if not record:
            print(f"power_units: {saif_path}: unread net '{text[:80]}'")
            raise SystemExit(1)
        path = "/".join(name for kind, name in stack[3:-1])
        values = tuple(int(record.group(index)) for index in range(2, 6))
        if not path:
            top_nets[unescape(record.group(1))] = values
        elif path in wanted:
            records.setdefault(path, {})[unescape(record.group(1))] = values
if duration is None or timescale is None or stack:
    print(f"power_units: {saif_path} has no duration or timescale, or is cut short")
    raise SystemExit(1)
window = duration * timescale
cycles = window / period

unrecorded = sorted(wanted - set(records))
if unrecorded:
    fail(f"{len(unrecorded)} registers, gates or SRAMs have no activity in the SAIF ({' '.join(unrecorded[:3])})")


lacking = [name for name in sorted(wanted) if name in records and not (
    {"clk", "ce_in", "we_in"} <= set(records[name]) if name in macros else
    "GCLK" in records[name] if name in gates else
    "CLK" in records[name] and ({"Q", "QN"} & set(records[name])))]
if lacking:
    fail(f"{len(lacking)} registers, gates or SRAMs lack a clock or output pin in the SAIF ({' '.join(lacking[:3])})")

# The timer read the same file, so its activity on every register output
# must match the count taken here.
disagree = []
for name in sorted(registers):
    for pin in ("QN", "Q"):
        if pin in records.get(name, {}):
            count = records[name][pin][3]
            density, origin = tool_pins.get(f"{name}/{pin}", (None, None))
            if density is None or abs(density * window - count) > 0.5 + 1e-5 * count:
                disagree.append(f"{name}/{pin}")
if disagree:
    fail(f"the timer's activity differs from the SAIF on {len(disagree)} register outputs ({' '.join(disagree[:3])})")


def toggles(name, pin):
    return records.get(name, {}).get(pin, (0, 0, 0, 0))[3]


def high(name, pin):
    return records.get(name, {}).get(pin, (0, 0, 0, 0))[1]


def output_toggles(name):
    record = records.get(name, {})
    for pin in ("QN", "Q"):
        if pin in record:
            return record[pin][3]
    return 0


# clock network from each root, with the gates above every cell
# A unit gate starts a unit's subtree; an inferred gate starts a register
# group and keeps the unit gate above it.
clock_cells = {}
sinks = {}
used_as_data = []
for root in ("clk", "reg_clk"):
    work = [(root, None, None)]
    while work:
        net, unit_gate, leaf_gate = work.pop()
        for name, pin in loads.get(net, []):
            master = cells[name][0]
            if master.startswith("ICG") and pin == "CLK":
                if name in UNIT_GATES or LANE_GATE.match(name):
                    inner = (name, None)
                else:
                    inner = (unit_gate, name)
                clock_cells[name] = (root, unit_gate, leaf_gate)
                work.append((cells[name][1]["GCLK"], *inner))
            elif clock_path_cell(master) and pin == "A":
                clock_cells[name] = (root, unit_gate, leaf_gate)
                for out in output_nets(name):
                    work.append((out, unit_gate, leaf_gate))
            elif (flop(master) and pin == "CLK") or (master.startswith("fakeram") and pin == "clk"):
                sinks[name] = (root, unit_gate, leaf_gate)
            else:
                used_as_data.append(f"{name}/{pin}")

unclocked = sorted((registers | macros) - set(sinks))
if unclocked:
    fail(f"{len(unclocked)} registers or SRAMs are not reached from a clock port ({' '.join(unclocked[:3])})")


# units by name
# Spares stand apart from the unit whose tile or lane holds them, unless a
# change took them, and then they go to the unit that the change names.
def unit_by_name(name):
    if name in used:
        return unit_by_name(used[name][1] + ".")
    if spare(name):
        return "spares"
    lane = LANE.match(name)
    if lane:
        return f"lane{lane.group(1)}"
    lane = LANE_GATE.match(name)
    if lane:
        return f"lane{lane.group(1)}"
    if name in UNIT_GATES:
        return UNIT_GATES[name]
    for prefix, unit in UNITS:
        if name.startswith(prefix):
            return unit
    return None


unit = {}
part = {}
how = {}
for name in cells:
    found = unit_by_name(name)
    if found:
        unit[name] = found
        how[name] = "name"
for name, (role, path) in used.items():
    if unit.get(name) in (None, "spares"):
        fail(f"used spare {name} names {path}, which is no unit of the report")

# inferred gates on the root take the unit of their registers
members = collections.defaultdict(list)
for name, (root, unit_gate, leaf_gate) in sinks.items():
    if leaf_gate:
        members[leaf_gate].append(name)
for gate in sorted(gates):
    if gate in unit or gate not in clock_cells:
        continue
    count = collections.Counter(unit.get(member) for member in members[gate] if not idle_spare(member))
    if count:
        unit[gate] = count.most_common(1)[0][0]
        how[gate] = "registers"

for name, (root, unit_gate, leaf_gate) in clock_cells.items():
    part[name] = "clock"
    if LANE.match(name) or name in UNIT_GATES or LANE_GATE.match(name):
        continue
    if unit_gate:
        unit[name] = unit[unit_gate]
        how[name] = "clock"
    elif leaf_gate and leaf_gate in unit:
        unit[name] = unit[leaf_gate]
        how[name] = "clock"
    elif not cells[name][0].startswith("ICG"):
        unit[name] = "root_" + root
        how[name] = "clock"


# the rest by the pins they drive, else by what drives them
# Wires into a lane are the driver's, so that a lane holds its own netlist
# alone. A cell that feeds a spare, or is fed by one, is not a spare.
sys.setrecursionlimit(100000)
MIXED = "mixed"
by_loads = {}


def load_unit(name, pin):
    if name in UNIT_GATES or LANE_GATE.match(name):
        return "reset_gating" if pin == "ENA" else unit[name]
    return unit.get(name) or resolve_loads(name)


def resolve_loads(name):
    if name in by_loads:
        return by_loads[name]
    by_loads[name] = None
    found = set()
    for net in output_nets(name):
        for load, pin in loads.get(net, []):
            if (LANE.match(load) and not LANE.match(name)) or idle_spare(load):
                continue
            value = load_unit(load, pin)
            if value:
                found.add(value)
    result = MIXED if MIXED in found or len(found) > 1 else (found.pop() if found else None)
    by_loads[name] = result
    return result


for name in cells:
    if name not in unit:
        value = resolve_loads(name)
        if value and value != MIXED:
            unit[name] = value
            how[name] = "loads"

by_drivers = {}


def resolve_drivers(name):
    if name in unit:
        return unit[name]
    if name in by_drivers:
        return by_drivers[name]
    by_drivers[name] = None
    master, pins = cells[name]
    found = set()
    for pin, net in pins.items():
        if net is None or is_output(master, pin) or net not in driver:
            continue
        source = driver[net][0]
        if source == "port" or idle_spare(source):
            continue
        value = resolve_drivers(source)
        if value:
            found.add(value)
    result = found.pop() if len(found) == 1 else None
    by_drivers[name] = result
    return result


for name in cells:
    if name not in unit:
        value = resolve_drivers(name)
        if value:
            unit[name] = value
            how[name] = "drivers"
for name in cells:
    if name not in unit:
        unit[name] = "unattributed"
        how[name] = "none"
    part.setdefault(name, "logic")


# tables
def milliwatts(names):
    sums = dict.fromkeys(GROUPS, 0.0)
    for name in names:
        if name in power:
            _, group, internal, switching, leakage = power[name]
            sums[group] += 1e3 * (internal + switching + leakage)
    return sums


def total_of(name):
    _, _, internal, switching, leakage = power.get(name, ("", "", 0.0, 0.0, 0.0))
    return 1e3 * (internal + switching + leakage)


run = args.run
instance_sum = sum(total_of(name) for name in power)
group_sums = milliwatts(power)
difference = instance_sum - float(check["total"])
emit(f"{run:<8} source   top netlist {digest(os.path.join(folder, 'chest', 'final.v'))}  lane netlist "
     f"{digest(os.path.join(folder, 'chest_lane', 'final.v'))}  activity {digest(saif_path)}  "
     f"parasitics {summary['parasitics']}")
emit(f"{run:<8} window   {window * 1e9:10.3f} ns  {cycles:9.1f} cycles of {period * 1e9:.4f} ns")
emit(f"{run:<8} total    sum {instance_sum:9.4f} mW  check {float(check['total']):9.4f} mW  "
     f"difference {difference:+8.4f} mW  tolerance {args.tolerance:.4f} mW")
if abs(difference) > args.tolerance or check.get("parasitics") != summary["parasitics"]:
    fail(f"the cells sum to {instance_sum:.4f} mW against the power check's {check['total']} mW "
         f"({check.get('parasitics')} parasitics there, {summary['parasitics']} here)")
for group in GROUPS:
    emit(f"{run:<8} group    {group:<14} sum {group_sums[group]:9.4f} mW  timer {session_groups[group]:9.4f} mW  "
         f"difference {group_sums[group] - session_groups[group]:+8.4f} mW")
    if abs(group_sums[group] - session_groups[group]) > args.tolerance:
        fail(f"the {group} cells sum to {group_sums[group]:.4f} mW against the timer's {session_groups[group]:.4f} mW")
cell_sum = group_sums["sequential"] + group_sums["combinational"] + group_sums["clock"]
emit(f"{run:<8} group    {'standard cells':<14} sum {cell_sum:9.4f} mW  timer "
     f"{session_groups['sequential'] + session_groups['combinational'] + session_groups['clock']:9.4f} mW")
emit()

lane_units = [f"lane{index}" for index in range(len(lanes))]
order = ORDER + lane_units + ["spares"] + SRAM_GROUPS + ["root_clk", "root_reg_clk", "unattributed"]
for name in set(unit.values()) - set(order):
    fail(f"unit {name} has no place in the table")
names_of = collections.defaultdict(list)
for name in cells:
    names_of[(unit[name], part[name])].append(name)
header = (f"{'run':<8} {'table':<8} {'unit':<13} {'part':<6} {'cells':>6} {'seq mW':>8} {'comb mW':>8} "
          f"{'clock mW':>8} {'macro mW':>8} {'total mW':>9} {'wired':>6}")
emit(header)
unit_total = 0.0
for name in order:
    for portion in ("logic", "clock"):
        members_here = names_of.get((name, portion), [])
        if not members_here:
            continue
        sums = milliwatts(members_here)
        total = sum(sums.values())
        unit_total += total
        wired = sum(total_of(member) for member in members_here if how[member] in ("loads", "drivers"))
        emit(f"{run:<8} unit     {name:<13} {portion:<6} {len(members_here):>6} {sums['sequential']:8.4f} "
             f"{sums['combinational']:8.4f} {sums['clock']:8.4f} {sums['macro']:8.4f} {total:9.4f} "
             f"{100 * wired / total if total else 0:5.1f}%")
emit(f"{run:<8} unit     {'sum':<13} {'':<6} {len(cells):>6} {'':>8} {'':>8} {'':>8} {'':>8} {unit_total:9.4f}")
if abs(unit_total - instance_sum) > 1e-6:
    fail("the unit table does not add up to the cells")
emit()

# spare cells
# Their gates and ties draw leakage alone, and the flops the internal power
# of their clock pins. The leaf that clocks them stays with its unit.
emit(f"{'run':<8} {'table':<8} {'level':<13} {'cells':>6} {'flops':>6} {'leakage mW':>10} {'flop int mW':>11} "
     f"{'other mW':>8} {'total mW':>9}")
spare_rows = (("top", [name for name in cells if idle_spare(name) and "/" not in name]),
              (f"lanes ({len(lanes)})", [name for name in cells if idle_spare(name) and "/" in name]))
spare_total = 0.0
for label, members_here in spare_rows:
    spare_flops = [name for name in members_here if name in registers]
    leakage = sum(1e3 * power[name][4] for name in members_here if name in power)
    flop_internal = sum(1e3 * power[name][2] for name in spare_flops if name in power)
    total = sum(total_of(name) for name in members_here)
    spare_total += total
    emit(f"{run:<8} spares   {label:<13} {len(members_here):>6} {len(spare_flops):>6} {leakage:10.4f} "
         f"{flop_internal:11.4f} {total - leakage - flop_internal:8.4f} {total:9.4f}")
    if total - leakage - flop_internal > args.tolerance:
        busy = max(members_here, key=lambda name: total_of(name) - 1e3 * power.get(name, (0, 0, 0, 0, 0))[4])
        fail(f"the {label} spares draw {total - leakage - flop_internal:.4f} mW beyond leakage and flop internal "
             f"power, most at {busy}, so a spare switches")
unit_spares = sum(total_of(name) for portion in ("logic", "clock") for name in names_of.get(("spares", portion), []))
if abs(spare_total - unit_spares) > 1e-6:
    fail("the spare table does not add up to the spares' unit line")
emit()

# spares that the change took, each in its unit's line above, in uW
# since a few gates draw too little to show in mW
if used:
    emit(f"{'run':<8} {'table':<8} {'spare':<24} {'master':<22} {'role':<14} {'unit':<13} {'leakage uW':>10} "
         f"{'total uW':>9}")
    for name, (role, path) in sorted(used.items()):
        leakage = 1e6 * power[name][4] if name in power else 0.0
        emit(f"{run:<8} used     {name:<24} {cells[name][0] if name in cells else '-':<22} {role:<14} "
             f"{unit.get(name, '-'):<13} {leakage:10.4f} {1e3 * total_of(name):9.4f}")
    emit()

# clock network by kind of cell
emit(f"{'run':<8} {'table':<8} {'unit':<13} {'unit gate mW':>12} {'leaf gates':>10} {'mW':>8} {'buffers':>7} "
     f"{'mW':>8} {'total mW':>9}")
kinds_total = [0.0, 0, 0.0, 0, 0.0]
for name in order:
    members_here = names_of.get((name, "clock"), [])
    if not members_here:
        continue
    unit_gates = [member for member in members_here if member in UNIT_GATES or LANE_GATE.match(member)]
    leaf_gates = [member for member in members_here if cells[member][0].startswith("ICG") and member not in unit_gates]
    buffers = [member for member in members_here if not cells[member][0].startswith("ICG")]
    values = (sum(map(total_of, unit_gates)), len(leaf_gates), sum(map(total_of, leaf_gates)), len(buffers),
              sum(map(total_of, buffers)))
    for index, value in enumerate(values):
        kinds_total[index] += value
    emit(f"{run:<8} clock    {name:<13} {values[0]:12.4f} {values[1]:10d} {values[2]:8.4f} {values[3]:7d} "
         f"{values[4]:8.4f} {values[0] + values[2] + values[4]:9.4f}")
emit(f"{run:<8} clock    {'sum':<13} {kinds_total[0]:12.4f} {kinds_total[1]:10d} {kinds_total[2]:8.4f} "
     f"{kinds_total[3]:7d} {kinds_total[4]:8.4f} {kinds_total[0] + kinds_total[2] + kinds_total[4]:9.4f}")
emit()

# SRAM clock edges against accesses
emit(f"{'run':<8} {'table':<8} {'sram':<40} {'group':<11} {'toggles':>7} {'cycles':>7} {'access':>6} "
     f"{'writes':>6} {'used':>6} {'pJ/edge':>7} {'int mW':>7} {'total mW':>8} {'unused mW':>9}")
sram_sums = collections.defaultdict(lambda: [0, 0.0, 0.0, 0.0, 0.0])
for name in sorted(macros, key=lambda item: (SRAM_GROUPS.index(unit[item]), item)):
    edges = toggles(name, "clk")
    clocked = edges / 2
    accesses = high(name, "ce_in") * timescale / period
    writes = high(name, "we_in") * timescale / period
    _, _, internal, switching, leakage = power[name]
    per_edge = internal * window / edges * 1e12 if edges else 0.0
    unused = 1e3 * internal * (1 - accesses / clocked) if clocked else 0.0
    emit(f"{run:<8} sram     {name:<40} {unit[name]:<11} {edges:7d} {clocked:7.0f} {accesses:6.0f} {writes:6.0f} "
         f"{100 * accesses / clocked if clocked else 0:5.1f}% {per_edge:7.4f} {1e3 * internal:7.4f} "
         f"{1e3 * (internal + switching + leakage):8.4f} {unused:9.4f}")
    density, origin = tool_pins.get(f"{name}/clk", (None, None))
    if density is None or origin != "saif" or abs(density * window - edges) > 0.5 + 1e-5 * edges:
        fail(f"the timer sees {density} toggles a second ({origin}) on {name}/clk against {edges} in the SAIF")
    sums = sram_sums[unit[name]]
    sums[0] += 1
    sums[1] += 1e3 * internal
    sums[2] += 1e3 * (internal + switching + leakage)
    sums[3] += unused
for group in SRAM_GROUPS:
    count, internal, total, unused, _ = sram_sums[group]
    emit(f"{run:<8} sram     {group + ' (' + str(count) + ')':<40} {'sum':<11} {'':>7} {'':>7} {'':>6} {'':>6} "
         f"{'':>6} {'':>7} {internal:7.4f} {total:8.4f} {unused:9.4f}")
emit(f"{run:<8} sram     {'all (' + str(len(macros)) + ')':<40} {'sum':<11} {'':>7} {'':>7} {'':>6} {'':>6} {'':>6} "
     f"{'':>7} {sum(item[1] for item in sram_sums.values()):7.4f} {sum(item[2] for item in sram_sums.values()):8.4f} "
     f"{sum(item[3] for item in sram_sums.values()):9.4f}")
emit()


# register groups: the registers below each gate, and those on ungated clocks by unit
def register_name(name):
    return re.sub(r"\$.*$", "", name)


def register_base(name):
    return re.sub(r"\[\d+\]$", "", register_name(name))


def names_text(flops):
    count = collections.Counter(register_base(name) for name in flops)
    if len(count) == 1:
        indices = sorted(int(re.search(r"\[(\d+)\]$", register_name(name)).group(1))
                         for name in flops if re.search(r"\[\d+\]$", register_name(name)))
        base = next(iter(count))
        if len(indices) == len(flops) and indices:
            return base + (f"[{indices[-1]}:{indices[0]}]" if len(indices) > 1 else f"[{indices[0]}]")
        return base
    listed = [f"{base}({number})" for base, number in count.most_common(3)]
    more = len(count) - len(listed)
    prefix = re.sub(r"[^./]*$", "", os.path.commonprefix([register_name(name) for name in flops]))
    return f"{prefix}* " + " ".join(listed) + (f" +{more}" if more > 0 else "")


owner_members = collections.defaultdict(list)
for name in sorted(registers):
    if name not in sinks:
        continue
    root, unit_gate, leaf_gate = sinks[name]
    owner = leaf_gate or unit_gate or f"{root}:{unit[name]}"
    owner_members[owner].append(name)

below = collections.defaultdict(list)
for name, (root, unit_gate, leaf_gate) in clock_cells.items():
    below[leaf_gate or unit_gate or root].append(name)

rows = []
for owner, flops in owner_members.items():
    if owner in cells:
        edges = toggles(owner, "GCLK") / 2
        group_unit = unit[owner]
        clock_power = total_of(owner) + sum(total_of(name) for name in below[owner] if name not in gates)
        density, origin = tool_pins.get(f"{owner}/GCLK", (None, None))
        if density is None or abs(density * window / 2 - edges) > 0.5 + 1e-5 * edges:
            fail(f"the timer sees {density} toggles a second ({origin}) on {owner}/GCLK against {2 * edges:.0f}")
    else:
        root = owner.split(":")[0]
        edges = top_nets.get(root, (0, 0, 0, 0))[3] / 2
        group_unit = owner.split(":")[1]
        clock_power = 0.0
    flop_edges = sum(toggles(name, "CLK") / 2 for name in flops)
    if abs(flop_edges - edges * len(flops)) > 0.5 * len(flops) + 1e-4 * flop_edges:
        fail(f"the registers below {owner} take {flop_edges:.0f} edges, not {len(flops)} x {edges:.0f}")
    changes = sum(output_toggles(name) for name in flops)
    flop_power = sum(total_of(name) for name in flops)
    rows.append((flop_edges - changes, owner, group_unit, len(flops), edges, flop_edges, changes, flop_power,
                 clock_power, names_text(flops)))
rows.sort(key=lambda row: (-row[0], row[1]))

group_header = (f"{'run':<8} {'table':<8} {'rank':>4} {'gate':<40} {'unit':<12} {'flops':>5} {'edges':>6} "
                f"{'flop-edges':>10} {'changes':>8} {'ratio':>6} {'wasted':>10} {'flop mW':>7} {'clock mW':>8} names")


def group_line(rank, row):
    wasted, owner, group_unit, count, edges, flop_edges, changes, flop_power, clock_power, names = row
    ratio = changes / flop_edges if flop_edges else 0.0
    return (f"{run:<8} group    {rank:4d} {owner:<40} {group_unit:<12} {count:5d} {edges:6.0f} {flop_edges:10.0f} "
            f"{changes:8d} {ratio:6.3f} {wasted:10.0f} {flop_power:7.4f} {clock_power:8.4f} {names}")


emit(group_header)
for rank, row in enumerate(rows[:args.groups], 1):
    emit(group_line(rank, row))
emit(f"{run:<8} group    {'sum':>4} {str(len(rows)) + ' groups':<40} {'':<12} "
     f"{sum(row[3] for row in rows):5d} {'':>6} {sum(row[5] for row in rows):10.0f} "
     f"{sum(row[6] for row in rows):8d} {'':>6} {sum(row[0] for row in rows):10.0f} "
     f"{sum(row[7] for row in rows):7.4f} {sum(row[8] for row in rows):8.4f}")
emit()
with open(base + ".groups", "w") as file:
    file.write(group_header + "\n")
    for rank, row in enumerate(rows, 1):
        file.write(group_line(rank, row) + "\n")

# registers by name, over the groups that hold their flops
def leaf(owner):
    return owner in gates and owner not in UNIT_GATES and not LANE_GATE.match(owner)


owner_of = {name: owner for owner, flops in owner_members.items() for name in flops}
group_clock = {row[1]: row[8] / row[3] for row in rows}
by_register = collections.defaultdict(list)
for name in owner_of:
    by_register[register_base(name)].append(name)
register_rows = []
for register, flops in by_register.items():
    owners = {owner_of[name] for name in flops}
    kinds = {"leaf" if leaf(owner) else "unit" if owner in cells else "root" for owner in owners}
    flop_edges = sum(toggles(name, "CLK") / 2 for name in flops)
    changes = sum(output_toggles(name) for name in flops)
    clock_power = sum(group_clock[owner_of[name]] for name in flops if leaf(owner_of[name]))
    enable = all("DFFE" in name for name in flops)
    register_rows.append((flop_edges - changes, register, unit[flops[0]], len(flops), len(owners),
                          "+".join(sorted(kinds)) + ("" if enable else "/d"), flop_edges, changes,
                          sum(total_of(name) for name in flops), clock_power))
register_rows.sort(key=lambda row: (-row[0], row[1]))

register_header = (f"{'run':<8} {'table':<8} {'rank':>4} {'register':<48} {'unit':<12} {'flops':>5} {'gates':>5} "
                   f"{'clock':<9} {'flop-edges':>10} {'changes':>8} {'ratio':>6} {'wasted':>10} {'flop mW':>7} "
                   f"{'leaf mW':>7}")


def register_line(rank, row):
    wasted, register, register_unit, count, owners, kind, flop_edges, changes, flop_power, clock_power = row
    ratio = changes / flop_edges if flop_edges else 0.0
    return (f"{run:<8} register {rank:4d} {register:<48} {register_unit:<12} {count:5d} {owners:5d} {kind:<9} "
            f"{flop_edges:10.0f} {changes:8d} {ratio:6.3f} {wasted:10.0f} {flop_power:7.4f} {clock_power:7.4f}")


emit(register_header)
for rank, row in enumerate(register_rows[:args.groups], 1):
    emit(register_line(rank, row))
emit()
with open(base + ".registers", "w") as file:
    file.write(register_header + "\n")
    for rank, row in enumerate(register_rows, 1):
        file.write(register_line(rank, row) + "\n")

# enabled registers that no inferred gate holds, which keep a hold mux
emit(f"{'run':<8} {'table':<8} {'unit':<13} {'clock':<24} {'size':<6} {'regs':>5} {'flops':>5} {'flop-edges':>10} "
     f"{'changes':>8} {'wasted':>10} {'flop mW':>7}")
small = collections.defaultdict(lambda: [0, 0, 0.0, 0, 0.0])
ungated = []
for row in register_rows:
    wasted, register, register_unit, count, owners, kind, flop_edges, changes, flop_power, clock_power = row
    if "leaf" in kind or kind.endswith("/d"):
        continue
    flops = by_register[register]
    clock = " ".join(sorted({owner_of[name].split(":")[0] for name in flops}))
    size = "<8" if count < 8 else ">=8"
    ungated.append(row)
    for key in ((register_unit, clock, size), ("sum", "", size)):
        sums = small[key]
        sums[0] += 1
        sums[1] += count
        sums[2] += flop_edges
        sums[3] += changes
        sums[4] += flop_power
for (register_unit, clock, size), (count, flops, flop_edges, changes, flop_power) in sorted(
        small.items(), key=lambda item: (item[0][0] == "sum", item[0])):
    emit(f"{run:<8} enabled  {register_unit:<13} {clock:<24} {size:<6} {count:5d} {flops:5d} {flop_edges:10.0f} "
         f"{changes:8d} {flop_edges - changes:10.0f} {flop_power:7.4f}")
for rank, row in enumerate(ungated[:15], 1):
    emit(register_line(rank, row).replace(" register ", " enabled  ", 1))
emit()

# attribution
for method in ("name", "registers", "clock", "loads", "drivers", "none"):
    chosen = [name for name in cells if how[name] == method]
    emit(f"{run:<8} attrib   {method:<10} {len(chosen):6d} cells {sum(total_of(name) for name in chosen):9.4f} mW")
loose = sorted((name for name in cells if how[name] == "none"), key=total_of, reverse=True)
for name in loose[:5]:
    emit(f"{run:<8} attrib   unattributed {name} {cells[name][0]} {total_of(name):.4f} mW")
emit(f"{run:<8} attrib   clock pins used as data: {len(used_as_data)}" +
     (f" ({' '.join(used_as_data[:3])})" if used_as_data else ""))

with open(base + ".report", "w") as file:
    file.write("\n".join(report) + "\n")
print("\n".join(report))
for text in failures:
    print(f"power_units: {text}")
raise SystemExit(1 if failures else 0)
