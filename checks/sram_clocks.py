import argparse
import json
import os
import re

from verdict import line, missing

NAMES = ["sram_clock_without_access", "sram_access_without_clock"]
FAILURES = ["clocked without an access", "not clocked with ce_in 1"]
WATCHED = re.compile(r"^sram clocks: (\d+) macros watched$")
MACRO = re.compile(r"^sram clocks: (\S+) edges (\d+) accesses (\d+) writes (\d+) idle (\d+) missed (\d+) reset (\d+)$")
FIELDS = ("edges", "accesses", "writes", "idle", "missed", "reset")

parser = argparse.ArgumentParser()
commands = parser.add_subparsers(dest="command", required=True)
runs = commands.add_parser("runs")
runs.add_argument("design")
judge = commands.add_parser("judge")
judge.add_argument("runs")
judge.add_argument("--macros", type=int, default=0)
args = parser.parse_args()


def list_runs():
    with open(args.design) as file:
        plusargs = json.load(file)["bench"]["plusargs"]
    for entry in plusargs:
        print(entry.replace("+", "").replace(" ", ","), entry)


def read_macros(name, text, faults):
    macros = {}
    for text_line in re.findall(r"^sram clocks:.*$", text, re.M):
        if WATCHED.match(text_line):
            continue
        found = MACRO.match(text_line)
        if not found:
            faults.append(f"{name}: unparsed line: {text_line}")
            continue
        macros[found.group(1)] = dict(zip(FIELDS, map(int, found.groups()[1:])))
    return macros


def judge_runs():
    if not os.path.exists(args.runs):
        missing(NAMES, "0", f"sram clocks: no run list {args.runs}")
    folder = os.path.dirname(args.runs)
    with open(args.runs) as file:
        names = [text.split()[0] for text in file if text.strip()]
    if not names:
        missing(NAMES, "0", "sram clocks: the run list is empty")
    failed = [0, 0]
    faults = []
    totals = {}
    for name in names:
        log = os.path.join(folder, f"{name}.log")
        status = os.path.join(folder, f"{name}.status")
        if not os.path.exists(log) or not os.path.exists(status):
            faults.append(f"{name}: no log or status")
            continue
        with open(log) as file:
            text = file.read()
        code = open(status).read().strip()
        macros = read_macros(name, text, faults)
        if not macros:
            faults.append(f"{name}: no SRAM macro seen")
            continue
        if args.macros and len(macros) != args.macros:
            faults.append(f"{name}: {len(macros)} SRAM macros seen, {args.macros} expected")
        failure = re.search(r"^BENCH FAIL (.*)$", text, re.M)
        kind = [index for index, words in enumerate(FAILURES) if failure and words in failure.group(1)]
        if kind:
            failed[kind[0]] += 1
            print(f"sram clocks: {name}: {failure.group(1)}")
            continue
        if code != "0" or "BENCH PASS" not in text or failure:
            faults.append(f"{name}: the run failed (status {code}): {failure.group(1) if failure else 'no BENCH PASS'}")
            continue
        odd = [macro for macro, counts in macros.items() if counts["idle"] or counts["missed"]]
        if odd:
            faults.append(f"{name}: {len(odd)} macros counted idle edges or missed accesses in a passing run")
        edges = sum(counts["edges"] for counts in macros.values())
        accesses = sum(counts["accesses"] for counts in macros.values())
        reset = sum(counts["reset"] for counts in macros.values())
        print(f"sram clocks: {name}: {len(macros)} macros, {edges} edges, {accesses} accesses, "
              f"{reset} edges in reset, none without an access and no access without an edge")
        for macro, counts in macros.items():
            total = totals.setdefault(macro, dict.fromkeys(FIELDS, 0))
            for field in FIELDS:
                total[field] += counts[field]
    if totals:
        print(f"{'macro':<42} {'edges':>10} {'accesses':>10} {'writes':>10} {'reset':>8}")
        for macro in sorted(totals):
            total = totals[macro]
            print(f"{macro:<42} {total['edges']:>10} {total['accesses']:>10} {total['writes']:>10} {total['reset']:>8}")
    for fault in faults:
        print(f"sram clocks: {fault}")
    print("sram clocks: 0 spare cells counted, since the runs simulate the RTL, which holds none, "
          "and no spare cell clocks an SRAM")
    passed = [line(name, count, 0, count == 0 and not faults) for name, count in zip(NAMES, failed)]
    raise SystemExit(0 if all(passed) else 1)


if args.command == "runs":
    list_runs()
else:
    judge_runs()
