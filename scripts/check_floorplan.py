#!/usr/bin/env python3
"""Hold a placed level and the flow's settings to the floorplan and scan targets.

Exits 1 on any miss.
"""
import argparse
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
CHAIN_SPREAD = 0.25
LANE_PIN_EDGE = "east"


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
    for line in path.read_text().splitlines():
        match = re.match(r"^set (\w+) (.+)$", line.strip())
        if match:
            values[match.group(1)] = match.group(2).strip("{}\" ")
    return values


def read_def(path):
    design = {"components": {}, "pins": {}, "blockages": []}
    section = None
    pin = None
    for line in path.read_text().splitlines():
        words = line.split()
        if not words:
            continue
        if words[0] == "UNITS":
            design["unit"] = float(words[3])
        elif words[0] == "DIEAREA":
            numbers = [float(word) for word in re.findall(r"-?\d+", line)]
            design["die"] = (min(numbers[0::2]), min(numbers[1::2]), max(numbers[0::2]), max(numbers[1::2]))
        elif words[0] in ("COMPONENTS", "PINS", "BLOCKAGES") and len(words) > 1:
            section = words[0]
        elif words[0] == "END" and len(words) > 1 and words[1] == section:
            section = None
        elif section == "COMPONENTS" and words[0] == "-":
            placed = re.search(r"\+ (?:PLACED|FIXED|FIRM|COVER) \( (-?\d+) (-?\d+) \) (\w+)", line)
            name = words[1].replace("\\", "")
            design["components"][name] = {
                "master": words[2],
                "at": (float(placed.group(1)), float(placed.group(2))) if placed else None,
                "orient": placed.group(3) if placed else None,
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
        elif section == "BLOCKAGES" and "RECT" in words:
            numbers = [float(word) for word in re.findall(r"-?\d+", line.split("RECT", 1)[1])]
            design["blockages"].append(tuple(numbers[:4]))
    return design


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
    parser.add_argument("--build", default="build")
    parser.add_argument("--def", dest="def_file", help="placed DEF; default the level's 6_place.def")
    parser.add_argument("--chains", help="stitching report; default the level's")
    arguments = parser.parse_args()

    root = pathlib.Path(__file__).resolve().parent.parent
    build = pathlib.Path(arguments.build)
    level_build = build / arguments.level
    target = TARGETS[arguments.level]
    flow = settings(root / "flow" / f"{arguments.level}.tcl")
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

    # scan chains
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
                    f"{min(main_chains)} to {max(main_chains)} flops, {100 * spread:.0f}% from the mean")

    print(f"{check.misses} misses")
    sys.exit(1 if check.misses else 0)


if __name__ == "__main__":
    main()
