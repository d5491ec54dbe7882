import argparse
import os
import re

from verdict import line, missing

NAMES = ["power_full_cells_mw", "power_idle_ratio", "power_partial_ratio"]
RUNS = ("workload", "partial", "idle")

parser = argparse.ArgumentParser()
commands = parser.add_subparsers(dest="command", required=True)
window = commands.add_parser("window")
window.add_argument("log")
window.add_argument("output")
judge = commands.add_parser("judge")
judge.add_argument("folder")
judge.add_argument("--idle-limit", type=float, default=0.15)
judge.add_argument("--partial-limit", type=float, default=0.40)
judge.add_argument("--full-limit", type=float, default=31.7)
judge.add_argument("--period-ns", type=float, required=True,
                   help="the simulated clk cycle, in ns, in which the windows are counted")
judge.add_argument("--clock-ns", type=float,
                   help="the design's clk period, to which the power is scaled (default: the simulated cycle)")
args = parser.parse_args()


def figures(path):
    with open(path) as file:
        text = file.read()
    found = dict(re.findall(r"^FIGURE (power_from_ns|power_to_ns) (\S+)", text, re.M))
    return text, found


def write_window():
    if not os.path.exists(args.log):
        missing(NAMES, "-", f"power: no run log {args.log}")
    text, found = figures(args.log)
    if "BENCH PASS" not in text or len(found) != 2:
        missing(NAMES, "-", f"power: {args.log} has no passing run with a power window")
    start, end = float(found["power_from_ns"]), float(found["power_to_ns"])
    with open(args.output, "w") as file:
        file.write(f"{start:.3f} {end:.3f} {round(start * 1000)}\n")


def cell_power(summary, path):
    # Standard cells only: the SRAMs are the macro group, which the limits
    # leave out. The timer's own figures are read, not the rounded report.
    if "cells" not in summary or "macro" not in summary:
        missing(NAMES, "-", f"power: {path} has no standard-cell or macro figure")
    return float(summary["cells"]), float(summary["macro"])


def judge_runs():
    rows = {}
    trusted = True
    for run in RUNS:
        paths = {kind: os.path.join(args.folder, f"{run}.{kind}") for kind in ("window", "log", "txt", "rpt")}
        for path in paths.values():
            if not os.path.exists(path):
                missing(NAMES, "-", f"power: no {path}")
        start, end, _ = open(paths["window"]).read().split()
        text, found = figures(paths["log"])
        closed = re.search(r"^POWER window closed at (\S+)", text, re.M)
        # The netlist run must open its window where the window was taken from.
        if found.get("power_from_ns") is None or abs(float(found["power_from_ns"]) - float(start)) > 0.01 \
                or not closed or abs(float(closed.group(1)) - float(end)) > 0.01:
            print(f"power: the {run} run on the netlist opened its window at {found.get('power_from_ns')} ns "
                  f"and closed it at {closed.group(1) if closed else None} ns, against {start} to {end} ns")
            trusted = False
        summary = dict(zip(*[iter(open(paths["txt"]).read().split())] * 2))
        if summary.get("parasitics") != "extracted":
            trusted = False
        cells, macros = cell_power(summary, paths["txt"])
        rows[run] = (float(start), float(end), cells, macros, summary.get("parasitics"))

    # The activity was taken at the simulated cycle; the same energy a cycle
    # at the design's period gives the power that the limit is for.
    scale = args.period_ns / (args.clock_ns or args.period_ns)
    rows = {run: (start, end, cells * scale, macros * scale, parasitics)
            for run, (start, end, cells, macros, parasitics) in rows.items()}
    full = rows["workload"][2]
    if full <= 0:
        missing(NAMES, "-", "power: no full-load power")
    print(f"{'run':<9} {'from ns':>10} {'to ns':>10} {'cells mW':>9} {'SRAM mW':>8} {'of full':>8} parasitics")
    for run in RUNS:
        start, end, cells, macros, parasitics = rows[run]
        print(f"{run:<9} {start:>10.1f} {end:>10.1f} {cells:>9.3f} {macros:>8.3f} {cells / full:>8.3f} {parasitics}")
    # The testbench counts the idle window in clock edges and the others in
    # time, so the windows are compared in simulated cycles: each must be a
    # whole number of them, and all the same number.
    cycles = {}
    for run in RUNS:
        start, end = rows[run][0], rows[run][1]
        count = (end - start) / args.period_ns
        if abs(count - round(count)) > 0.01:
            print(f"power: the {run} window, {end - start:.3f} ns, is no whole number of {args.period_ns:.3f} ns cycles")
            trusted = False
        cycles[run] = round(count)
    print("simulated cycle " + f"{args.period_ns * 1000:.0f} ps; windows in cycles: "
          + ", ".join(f"{run} {cycles[run]}" for run in RUNS))
    if len(set(cycles.values())) != 1:
        print(f"power: the windows differ in cycles: {min(cycles.values())} to {max(cycles.values())}")
        trusted = False
    print(f"power scaled by {scale:.5f} to the {(args.clock_ns or args.period_ns) * 1000:.1f} ps clock; "
          f"energy a cycle: standard cells {full * (args.clock_ns or args.period_ns):.2f} pJ at full load")

    idle = rows["idle"][2] / full
    partial = rows["partial"][2] / full
    passed = all([
        line("power_full_cells_mw", f"{full:.2f}", args.full_limit, full <= args.full_limit and trusted),
        line("power_idle_ratio", f"{idle:.3f}", args.idle_limit, idle <= args.idle_limit and trusted),
        line("power_partial_ratio", f"{partial:.3f}", args.partial_limit, partial <= args.partial_limit and trusted),
    ])
    raise SystemExit(0 if passed else 1)


if args.command == "window":
    write_window()
else:
    judge_runs()
