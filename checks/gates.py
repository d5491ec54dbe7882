import argparse
import json
import os
import re

from verdict import line, missing

NAME = "gates_open_when_idle"

parser = argparse.ArgumentParser()
commands = parser.add_subparsers(dest="command", required=True)
runs = commands.add_parser("runs")
runs.add_argument("design")
judge = commands.add_parser("judge")
judge.add_argument("runs")
args = parser.parse_args()


def list_runs():
    with open(args.design) as file:
        plusargs = json.load(file)["bench"]["plusargs"]
    for entry in plusargs:
        print(entry.replace("+", "").replace(" ", ","), entry)


def idle_window(name, text):
    # every unit must have been checked through the whole idle window
    window = re.search(r"idle window of (\d+) cycles", text)
    closed = re.findall(r"^gate check: (.+) closed through (\d+) idle cycles", text, re.M)
    if not window or not closed:
        return [f"{name}: no idle window or no idle cycle counts"]
    return [f"{name}: the {unit} was checked for {cycles} idle cycles, fewer than the window's {window.group(1)}"
            for unit, cycles in closed if int(cycles) < int(window.group(1))]


def judge_runs():
    if not os.path.exists(args.runs):
        missing([NAME], "0", f"gates: no run list {args.runs}")
    folder = os.path.dirname(args.runs)
    with open(args.runs) as file:
        names = [text.split()[0] for text in file if text.strip()]
    if not names:
        missing([NAME], "0", "gates: the run list is empty")
    opened = 0
    faults = []
    for name in names:
        log = os.path.join(folder, f"{name}.log")
        status = os.path.join(folder, f"{name}.status")
        if not os.path.exists(log) or not os.path.exists(status):
            faults.append(f"{name}: no log or status")
            continue
        with open(log) as file:
            text = file.read()
        code = open(status).read().strip()
        watched = re.search(r"^gate check: (\d+) clock gates watched", text, re.M)
        failure = re.search(r"^BENCH FAIL (.*)$", text, re.M)
        if failure and "open while its unit is idle" in failure.group(1):
            opened += 1
            print(f"gates: {name}: {failure.group(1)}")
            continue
        if code != "0" or "BENCH PASS" not in text or failure:
            faults.append(f"{name}: the run failed (status {code}): {failure.group(1) if failure else 'no BENCH PASS'}")
            continue
        if not watched or int(watched.group(1)) == 0:
            faults.append(f"{name}: no clock gate was watched")
            continue
        print(f"gates: {name}: {watched.group(1)} clock gates watched, none open while idle")
        if name.startswith("test=idle"):
            faults += idle_window(name, text)
    for fault in faults:
        print(f"gates: {fault}")
    print("gates: 0 spare cells watched, since the runs simulate the RTL, which holds none "
          "(the cell check counts the spare flops among the gated flops)")
    passed = line(NAME, opened, 0, opened == 0 and not faults)
    raise SystemExit(0 if passed else 1)


if args.command == "runs":
    list_runs()
else:
    judge_runs()
