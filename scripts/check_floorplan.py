#!/usr/bin/env python3
"""Hold a placed level, its final database and the flow's settings to the floorplan, spare and scan targets.

Exits 1 on any miss.
"""
import argparse
import collections
import os
import pathlib
import re
import sys

TARGETS = {
    "chest": {
        "utilization": (0.62, 0.015),
        "ratio": (2.0, 0.02),
        "signal_layers": "M2-M7",
        "chains": 16,
        "chain_domains": {15: "reg_clk"},
    },
    "chest_lane": {
        "utilization": (0.70, 0.03),
        "ratio": None,
        "signal_layers": "M2-M5",
        "chains": 2,
        "chain_domains": {},
    },
}
SRAM_PREFIX = "fakeram"
CHANNEL_UM = 15.0
BLOCKED_STRIP_UM = 14.0
CHAIN_SPREAD = 0.05
LANE_PIN_EDGE = "east"
SPARE = re.compile(r"^spare_(\d+)_(\d+)_([a-z]+\d*)$")
SCAN_FLOP = "SDFH"


class Check:
    """A miss counts unless tb/pending lists floorplan/LEVEL/ITEM, with spaces as underscores."""

    def __init__(self, level):
        self.misses = 0
        self.listed = set()
        pending = pathlib.Path("tb/pending")
        if pending.exists():
            for line in pending.read_text().splitlines():
                words = line.split()
                if words and words[0].startswith(f"floorplan/{level}/"):
                    self.listed.add(words[0].split("/", 2)[2])

    def judge(self, passed, item, detail):
        listed = item.replace(" ", "_") in self.listed
        verdict = "pass" if passed else ("PENDING" if listed else "MISS")
        print(f"{verdict}  {item}: {detail}")
        if not passed and not listed:
            self.misses += 1


def settings(path):
    values = {}
    statement = ""
    for line in path.read_text().splitlines():
        statement = f"{statement} {line.strip()}" if statement else line.strip()
        if statement.startswith("set ") and statement.count("{") > statement.count("}"):
            continue
        line, statement = statement, ""
        match = re.match(r"^set (\w+) (.+)$", line)
        if match:
            values[match.group(1)] = match.group(2).strip("{}\" ")
    return values


def read_def(path):
    design = {"components": {}, "pins": {}, "blockages": [], "placement_blockages": [], "rows": [], "spare_pins": {}}
    section = None
    pin = None
    blockage = None
    connecting = False
    with open(path) as handle:
        for line in handle:
            words = line.split()
            if not words:
                continue
            if section == "NETS":
                # Only the spares' connections are kept. A net's pins come
                # before its first "+", and its wires after.
                if words[0] == "-":
                    net = words[1].replace("\\", "")
                    head = line.split(" + ", 1)
                    connecting = len(head) == 1
                    if "spare_" in head[0]:
                        connect_spares(design, net, head[0])
                elif connecting and words[0] == "(":
                    head = line.split(" + ", 1)
                    connecting = len(head) == 1
                    if "spare_" in head[0]:
                        connect_spares(design, net, head[0])
                elif words[0] == "END" and words[-1] == "NETS":
                    section = None
                else:
                    connecting = False
                continue
            if words[0] == "UNITS":
                design["unit"] = float(words[3])
            elif words[0] == "DIEAREA":
                numbers = [float(word) for word in re.findall(r"-?\d+", line)]
                design["die"] = (min(numbers[0::2]), min(numbers[1::2]), max(numbers[0::2]), max(numbers[1::2]))
            elif words[0] == "ROW":
                x, y, count, rows, step = (float(words[index]) for index in (3, 4, 7, 9, 11))
                if rows != 1:
                    raise SystemExit(f"{path}: ROW {words[1]} is not one site high")
                design["rows"].append((x, y, x + count * step))
            elif words[0] in ("COMPONENTS", "PINS", "BLOCKAGES", "NETS") and len(words) > 1:
                section = words[0]
            elif words[0] == "END" and len(words) > 1 and words[1] == section:
                section = None
            elif section == "COMPONENTS" and words[0] == "-":
                placed = re.search(r"\+ (PLACED|FIXED|FIRM|COVER) \( (-?\d+) (-?\d+) \) (\w+)", line)
                name = words[1].replace("\\", "")
                design["components"][name] = {
                    "master": words[2],
                    "at": (float(placed.group(2)), float(placed.group(3))) if placed else None,
                    "orient": placed.group(4) if placed else None,
                    "status": placed.group(1) if placed else "UNPLACED",
                }
            elif section == "PINS":
                if words[0] == "-":
                    pin = words[1].replace("\\", "")
                    design["pins"][pin] = {}
                layer = re.search(r"\+ LAYER (\w+)", line)
                if layer and pin:
                    design["pins"][pin]["layer"] = layer.group(1)
                placed = re.search(r"\+ (?:PLACED|FIXED) \( (-?\d+) (-?\d+) \)", line)
                if placed and pin:
                    design["pins"][pin]["at"] = (float(placed.group(1)), float(placed.group(2)))
            elif section == "BLOCKAGES":
                if words[0] == "-":
                    blockage = words[1]
                if "RECT" in words:
                    numbers = [float(word) for word in re.findall(r"-?\d+", line.split("RECT", 1)[1])]
                    design["blockages"].append(tuple(numbers[:4]))
                    if blockage == "PLACEMENT":
                        design["placement_blockages"].append(tuple(numbers[:4]))
    return design


def connect_spares(design, net, text):
    for instance, pin in re.findall(r"\( (\S+) (\S+) \)", text):
        if SPARE.match(instance):
            design["spare_pins"][(instance, pin)] = net


def macro_sizes(paths):
    sizes = {}
    for path in paths:
        name = None
        for line in pathlib.Path(path).read_text().splitlines():
            words = line.split()
            if len(words) >= 2 and words[0] == "MACRO":
                name = words[1]
            elif name and len(words) >= 4 and words[0] == "SIZE":
                sizes[name] = (float(words[1]), float(words[3]))
                name = None
    return sizes


def cell_views(paths):
    views = {}
    for path in paths:
        name = None
        for line in pathlib.Path(path).read_text().splitlines():
            words = line.split()
            if len(words) >= 2 and words[0] == "MACRO":
                name = words[1]
                views[name] = {"size": None, "inputs": [], "outputs": []}
            elif name and len(words) >= 4 and words[0] == "SIZE":
                views[name]["size"] = (float(words[1]), float(words[3]))
            elif name and len(words) >= 2 and words[0] == "PIN":
                pin = words[1]
            elif name and words[:2] == ["DIRECTION", "INPUT"]:
                views[name]["inputs"].append(pin)
            elif name and words[:2] == ["DIRECTION", "OUTPUT"]:
                views[name]["outputs"].append(pin)
            elif name and words[:2] == ["USE", "CLOCK"] and pin in views[name]["inputs"]:
                views[name]["inputs"].remove(pin)
    return views


def family(master):
    found = re.match(r"([A-Z0-9]+)x", master)
    return found.group(1) if found else master


# A master named by a variable in the spare script is the design's own scan
# flop, which the script picks.
def spare_families(path):
    text = path.read_text().replace("\\\n", " ")
    found = re.search(r"set spare_masters \[dict create ([^\]]*)\]", text)
    if not found:
        return None
    words = found.group(1).split()
    return {name: SCAN_FLOP if master.startswith("$") else family(master)
            for name, master in zip(words[::2], words[1::2])}


def kind(role):
    return re.sub(r"\d+$", "", role)


# spares that a metal-only change took, one a line after a header:
# name, master, tile, role, unit
def used_spares(path):
    if not path.exists():
        raise SystemExit(f"no used list {path}")
    used = {}
    for number, line in enumerate(path.read_text().splitlines(), 1):
        words = line.split()
        if not words or (number == 1 and words[0] == "name"):
            continue
        if len(words) != 5 or not SPARE.match(words[0]) or words[0] in used:
            raise SystemExit(f"{path} line {number} unread: {line.strip()}")
        used[words[0]] = dict(zip(("master", "tile", "role", "unit"), words[1:]))
    return used


def row_share(design, tile):
    x0, y0, x1, y1 = tile
    height = design["row_height"]
    covered = 0.0
    for row_x0, row_y, row_x1 in design["rows"]:
        overlap = min(row_y + height, y1) - max(row_y, y0)
        start, end = max(row_x0, x0), min(row_x1, x1)
        if overlap <= 0 or end <= start:
            continue
        spans = [(start, end)]
        for box in design["placement_blockages"]:
            if box[1] >= row_y + height or box[3] <= row_y:
                continue
            spans = [piece for low, high in spans
                     for piece in ((low, min(high, box[0])), (max(low, box[2]), high)) if piece[1] > piece[0]]
        covered += overlap * sum(high - low for low, high in spans)
    return covered / ((x1 - x0) * (y1 - y0))


def check_spares(check, stage, design, core, flow, views, used, changed):
    item = f"spare groups {stage}"
    roles = flow.get("spare_roles", "").split()
    tiles = flow.get("spare_tiles", "").split()
    if not roles or len(tiles) != 2 or "spare_min_rows" not in flow or not flow.get("spare_families"):
        check.judge(False, item, "no spare_roles, spare_tiles or spare_min_rows in the settings, "
                                 "or no spare_masters in flow/spares.tcl")
        return
    columns, rows = int(tiles[0]), int(tiles[1])
    minimum = float(flow["spare_min_rows"])
    kinds = flow["spare_families"]
    expected = collections.Counter(kinds.get(kind(role), "?") for role in roles)
    unit = design["unit"]
    width = (core[2] - core[0]) / columns
    height = (core[3] - core[1]) / rows

    groups = collections.defaultdict(dict)
    for name, component in design["components"].items():
        found = SPARE.match(name)
        if found:
            groups[(int(found.group(1)), int(found.group(2)))][found.group(3)] = component

    faults = []
    needed = 0
    order = "".join(f"{kind} {count} " for kind, count in sorted(expected.items()))
    for column in range(columns):
        for row in range(rows):
            tile = (core[0] + column * width, core[1] + row * height,
                    core[0] + (column + 1) * width, core[1] + (row + 1) * height)
            share = row_share(design, tile)
            needs = share >= minimum
            needed += needs
            group = groups.pop((column, row), None)
            label = f"{column}_{row}"
            where = (f"tile {label} x {tile[0] / unit:.2f}-{tile[2] / unit:.2f} "
                     f"y {tile[1] / unit:.2f}-{tile[3] / unit:.2f} um, rows {100 * share:.0f}%")
            if group is None:
                if needs:
                    faults.append(f"{where} needs a group and holds none")
                continue
            counts = collections.Counter(family(component["master"]) for component in group.values())
            print(f"spares {stage}: {where}: " + " ".join(f"{kind} {counts[kind]}" for kind in sorted(counts)) +
                  f", {sum(counts.values())} cells")
            missing_roles = [role for role in roles if role not in group]
            extra_roles = sorted(role for role in group if role not in roles)
            wrong = [f"{role} is {family(group[role]['master'])}" for role in roles if role in group
                     and family(group[role]["master"]) != kinds.get(kind(role))]
            if missing_roles or extra_roles or wrong:
                faults.append(f"group {label} lacks {' '.join(missing_roles) or 'nothing'}, has extra "
                              f"{' '.join(extra_roles) or 'nothing'}" + (f", {', '.join(wrong)}" if wrong else ""))
            if not needs:
                print(f"spares {stage}: note: group {label} stands in a tile under the rows share")
            prefix = f"spare_{label}_"
            for role, component in sorted(group.items()):
                name = prefix + role
                master = component["master"]
                if component["status"] != "FIXED":
                    faults.append(f"{name} is {component['status']}, not FIXED")
                size = views.get(master, {}).get("size")
                if size is None or component["at"] is None:
                    faults.append(f"{name} ({master}) has no size or no location")
                    continue
                x, y = component["at"]
                if component["orient"] in ("E", "W", "FE", "FW"):
                    size = size[::-1]
                box = (x, y, x + size[0] * unit, y + size[1] * unit)
                if box[0] < tile[0] - 1 or box[1] < tile[1] - 1 or box[2] > tile[2] + 1 or box[3] > tile[3] + 1:
                    faults.append(f"{name} at {x / unit:.3f} {y / unit:.3f} um lies outside tile {label}")

                # inputs on the group's own tie cells
                # A spare that the change took leaves its ties and drives logic.
                if changed and name in used:
                    continue
                if family(master) == SCAN_FLOP:
                    net = design["spare_pins"].get((name, "D"))
                    if net is None or design["spare_pins"].get((prefix + "tielo", "L")) != net:
                        faults.append(f"{name} has D on {net or 'no net'}, not on {prefix}tielo")
                elif role not in ("tielo", "tiehi"):
                    ties = {design["spare_pins"].get((prefix + "tielo", "L")),
                            design["spare_pins"].get((prefix + "tiehi", "H"))} - {None}
                    for pin in views.get(master, {}).get("inputs", []):
                        net = design["spare_pins"].get((name, pin))
                        if net is None or net not in ties:
                            faults.append(f"{name} has {pin} on {net or 'no net'}, not on a tie cell of its group")
    for (column, row), group in sorted(groups.items()):
        faults.append(f"group {column}_{row} ({len(group)} cells) names a tile outside the {columns} x {rows} tiles")

    # spares that the change took
    for name, entry in sorted(used.items()):
        component = design["components"].get(name)
        tile = "_".join(SPARE.match(name).group(1, 2))
        if component is None:
            faults.append(f"{name} of the used list is missing")
            continue
        if component["master"] != entry["master"]:
            faults.append(f"{name} is {component['master']}, the used list gives {entry['master']}")
        if entry["tile"] != tile:
            faults.append(f"{name} stands in tile {tile}, the used list gives {entry['tile']}")
        if not changed:
            continue
        prefix = f"spare_{tile}_"
        ties = {design["spare_pins"].get((prefix + "tielo", "L")),
                design["spare_pins"].get((prefix + "tiehi", "H"))} - {None}
        view = views.get(component["master"], {})
        inputs = {pin: design["spare_pins"].get((name, pin)) for pin in view.get("inputs", [])}
        outputs = {pin: design["spare_pins"].get((name, pin)) for pin in view.get("outputs", [])}
        print(f"spares {stage}: used {name} ({component['master']}) as {entry['role']} in {entry['unit']}: " +
              " ".join(f"{pin} {net or '-'}" for pin, net in {**inputs, **outputs}.items()))
        if inputs and all(net in ties for net in inputs.values()):
            faults.append(f"{name} of the used list has every input on a tie cell of its group")
        if not outputs or any(net is None for net in outputs.values()):
            faults.append(f"{name} of the used list has an output on no net")
    for text in faults[:40]:
        print(f"spares {stage}: {text}")
    if len(faults) > 40:
        print(f"spares {stage}: {len(faults) - 40} more faults")
    spares = sum(1 for name in design["components"] if SPARE.match(name))
    taken = ""
    if used and changed:
        taken = f", {len(used)} used by the change"
    elif used:
        taken = f", {len(used)} of the used list held to the tie rule here"
    check.judge(not faults, item,
                f"{spares} spare cells{taken}, {needed} of {columns * rows} tiles have rows over {100 * minimum:.0f}% "
                f"and need a group of {len(roles)} ({order.strip()}), {len(faults)} faults")


def interface_edges(path):
    text = path.read_text()
    text = text[text.index("\nPorts\n"):text.index("\nPort timing\n")]
    edges = {}
    row = []
    for line in text.splitlines():
        start = re.match(r"^\s+\* - ``(\w+)``", line)
        cell = re.match(r"^\s+- ?(.*)$", line)
        if start:
            row = [start.group(1)]
        elif row and cell:
            row.append(cell.group(1).strip())
            if len(row) == 5:
                edges[row[0]] = row[4]
    return edges


def side_of(point, die):
    x, y = point
    distances = {"west": x - die[0], "east": die[2] - x, "south": y - die[1], "north": die[3] - y}
    return min(distances, key=distances.get)


def summary(path):
    values = {}
    for line in path.read_text().splitlines():
        words = line.split()
        if len(words) == 2:
            values[words[0]] = float(words[1])
    return values


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("level", choices=sorted(TARGETS))
    parser.add_argument("--build", default=os.environ.get("BUILD_DIR", "build"), help="default BUILD_DIR, else build")
    parser.add_argument("--def", dest="def_file", help="placed DEF; default the level's 6_place.def")
    parser.add_argument("--final-def", help="final DEF; default the level's FINAL_STAGE DEF, else 10_eco.def")
    parser.add_argument("--chains", help="stitching report; default the level's")
    parser.add_argument("--used", help="spares that a metal-only change took; on the final DEF they leave the tie rule")
    arguments = parser.parse_args()

    root = pathlib.Path(__file__).resolve().parent.parent
    build = pathlib.Path(arguments.build)
    level_build = build / arguments.level
    target = TARGETS[arguments.level]
    flow = settings(root / "flow" / f"{arguments.level}.tcl")
    if (root / "flow" / "spares.tcl").exists():
        flow["spare_families"] = spare_families(root / "flow" / "spares.tcl")
    design = read_def(pathlib.Path(arguments.def_file or level_build / "6_place.def"))
    unit = design["unit"]
    check = Check(arguments.level)

    kit = pathlib.Path("/opt/orfs/flow/platforms/asap7/lef")
    sizes = macro_sizes(sorted(kit.glob("fakeram*.lef")) + [build / "chest_lane" / "chest_lane.lef"])

    # outline and utilization
    area = summary(level_build / "cell_area.txt")
    width, height = area["core_width_um"], area["core_height_um"]
    cells = area["cell_area_um2"]
    sram = 0.0
    lanes = 0
    for component in design["components"].values():
        if component["master"].startswith(SRAM_PREFIX):
            sram += sizes[component["master"]][0] * sizes[component["master"]][1]
        elif component["master"] == "chest_lane":
            lanes += 1
    if lanes:
        cells += lanes * summary(build / "chest_lane" / "cell_area.txt")["cell_area_um2"]
    utilization = (cells + sram) / (width * height)
    goal, slack = target["utilization"]
    check.judge(abs(utilization - goal) <= slack, "utilization",
                f"{100 * utilization:.1f}% of the core (cells of both levels and SRAMs), target {100 * goal:.0f}%")
    if target["ratio"]:
        goal, slack = target["ratio"]
        check.judge(abs(width / height - goal) <= slack, "outline", f"{width:.2f} x {height:.2f} um, {width / height:.3f}:1")

    # pins
    die = design["die"]
    if arguments.level == "chest":
        edges = interface_edges(root / "doc" / "interface.rst")
    else:
        edges = {}
    wrong = []
    for name, pin in sorted(design["pins"].items()):
        if name in ("VDD", "VSS") or "at" not in pin:
            continue
        base = name.split("[")[0]
        expected = edges.get(base, LANE_PIN_EDGE if arguments.level == "chest_lane" else None)
        if expected is None:
            wrong.append(f"{name} (not in the port table)")
            continue
        found = side_of(pin["at"], die)
        if found != expected:
            wrong.append(f"{name} on the {found}, not the {expected}")
    check.judge(not wrong, "pin sides", f"{len(design['pins'])} pins" if not wrong else "; ".join(wrong[:8]))
    if arguments.level == "chest":
        clock = design["pins"]["clk"]["at"][0]
        centre = (die[0] + die[2]) / 2
        check.judge(side_of(design["pins"]["clk"]["at"], die) == "north" and abs(clock - centre) / unit < 5.0,
                    "clock pin", f"clk {abs(clock - centre) / unit:.2f} um from the north edge's centre")

    # macros
    srams = [(name, c) for name, c in design["components"].items() if c["master"].startswith(SRAM_PREFIX)]
    core = (die[0] + float(flow.get("core_margin", 0)) * unit, die[1] + float(flow.get("core_margin", 0)) * unit)
    core = (core[0], core[1], core[0] + width * unit, core[1] + height * unit)
    boxes = {}
    for name, component in design["components"].items():
        master = component["master"]
        if component["at"] and (master.startswith(SRAM_PREFIX) or master == "chest_lane"):
            size = sizes[master]
            x, y = component["at"]
            boxes[name] = (x, y, x + size[0] * unit, y + size[1] * unit)
    faults = []
    for name, component in srams:
        if component["orient"] not in ("N", "FN"):
            faults.append(f"{name} turned {component['orient']}")
            continue
        x0, y0, x1, y1 = boxes[name]
        if abs(y0 - core[1]) > 1 and abs(y1 - core[3]) > 1:
            faults.append(f"{name} flush with neither the north nor the south core edge")
        facing_west = component["orient"] == "N"
        edge = x0 if facing_west else x1
        clear = None
        for other, box in boxes.items():
            if other == name or box[3] <= y0 or box[1] >= y1:
                continue
            gap = edge - box[2] if facing_west else box[0] - edge
            if gap >= 0 and (clear is None or gap < clear):
                clear = gap
        if clear is not None and clear / unit < CHANNEL_UM - 0.01:
            faults.append(f"{name} has {clear / unit:.1f} um before its pins")
    for name, box in boxes.items():
        for other, below in boxes.items():
            if other == name or not design["components"][name]["master"].startswith(SRAM_PREFIX):
                continue
            if below[0] == box[0] and below[3] <= box[1]:
                strip = (box[1] - below[3]) / unit
                if 0 < strip < BLOCKED_STRIP_UM:
                    covered = any(b[0] <= box[0] and b[2] >= box[2] and b[1] <= below[3] and b[3] >= box[1]
                                  for b in design["blockages"])
                    if not covered:
                        faults.append(f"{strip:.1f} um strip under {name} not blocked")
    check.judge(not faults, "macros", f"{len(srams)} SRAMs upright, flush and facing channels"
                if not faults else "; ".join(faults[:8]))

    # routing layers
    check.judge(flow.get("signal_layers") == target["signal_layers"], "routing layers",
                f"signals on {flow.get('signal_layers')}, target {target['signal_layers']}")

    # spare groups, placed and final
    # Tiles are numbered from the core's south-west corner, columns first,
    # as the names of the spares give them.
    kit_lefs = os.environ.get("KIT_CELL_LEFS", "").split() or sorted(kit.glob("asap7sc7p5t_28_*_1x_*.lef"))
    views = cell_views(kit_lefs)
    core_box = tuple(round(value) for value in core)
    final = pathlib.Path(arguments.final_def or level_build / f"{os.environ.get('FINAL_STAGE') or '10_eco'}.def")
    placed = pathlib.Path(arguments.def_file or level_build / "6_place.def")
    used = used_spares(pathlib.Path(arguments.used)) if arguments.used else {}
    for path, database in ((placed, design), (final, None)):
        stage = path.name.removesuffix(".def")
        if database is None:
            if not path.exists():
                check.judge(False, f"spare groups {stage}", f"no {path}")
                continue
            database = read_def(path)
        heights = sorted({y for _, y, _ in database["rows"]})
        database["row_height"] = min(upper - lower for lower, upper in zip(heights, heights[1:]))
        check_spares(check, stage, database, core_box, flow, views, used, path is final)
    spare_flops = sum(1 for name, component in design["components"].items()
                      if SPARE.match(name) and family(component["master"]) == SCAN_FLOP)

    # scan chains
    # The stitching report counts the spare flops as members of their chains.
    report = pathlib.Path(arguments.chains or level_build / "5_scan_stitch.scan_chains.txt")
    chains = {}
    if report.exists():
        for line in report.read_text().splitlines():
            words = line.split()
            if words and words[0] == "chain":
                chains[int(words[1])] = (words[2], int(words[3]))
    check.judge(len(chains) == target["chains"], "scan chains", f"{len(chains)} stitched, target {target['chains']}")
    for chain, domain in target["chain_domains"].items():
        check.judge(chains.get(chain, ("",))[0] == domain, f"chain {chain}", f"clock {chains.get(chain, ('none',))[0]}")
    main_chains = [length for chain, (domain, length) in chains.items() if chain not in target["chain_domains"]]
    if main_chains:
        mean = sum(main_chains) / len(main_chains)
        spread = max(abs(length - mean) for length in main_chains) / mean
        check.judge(spread <= CHAIN_SPREAD, "chain lengths",
                    f"{min(main_chains)} to {max(main_chains)} flops, {100 * spread:.1f}% from the mean, limit {100 * CHAIN_SPREAD:.0f}%, "
                    f"{spare_flops} spare flops of this level counted in, since they are stitched scan flops")

    print(f"{check.misses} misses")
    sys.exit(1 if check.misses else 0)


if __name__ == "__main__":
    main()
