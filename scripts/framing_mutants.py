#!/usr/bin/env python3
"""Mutants of the framing check against the bench.

    python3 scripts/framing_mutants.py --list checks/framing_mutants.tsv \
        --out build/framing_mutants --sim "SIMULATOR COMMAND" --models "FILES" --design design.json

Each mutant is one text change in a copy of one RTL file. The bench's runs
are taken in turn, and the mutant is caught by the first that fails. The
unchanged design runs first and must pass every run, or the check fails.
"""
import argparse
import json
import os
import shutil
import subprocess
import sys

sys.path.insert(0, os.path.join(os.path.dirname(__file__), "..", "checks"))
from verdict import line, missing  # noqa: E402

NAME = "framing_mutants"
parser = argparse.ArgumentParser()
parser.add_argument("--tree", default=".")
parser.add_argument("--list", required=True)
parser.add_argument("--out", required=True)
parser.add_argument("--sim", required=True)
parser.add_argument("--models", required=True)
parser.add_argument("--design", required=True)
args = parser.parse_args()

mutants = []
with open(args.list) as handle:
    for text in handle:
        if text.startswith("#") or not text.strip():
            continue
        fields = text.rstrip("\n").split("\t")
        if len(fields) != 4:
            missing([NAME], "0", f"framing_mutants: unreadable line: {text.strip()}")
        path, before, after, what = fields
        mutants.append((path, before.replace("\\n", "\n"), after.replace("\\n", "\n"), what))
if not mutants:
    missing([NAME], "0", "framing_mutants: no mutants listed")

with open(args.design) as handle:
    design = json.load(handle)
runs = design["bench"]["plusargs"]
rtl = design["files"]
bench = design["bench"]["files"]


def simulate(folder, files):
    """Index of the first failing run, or None when every run passes."""
    for index, plusargs in enumerate(runs):
        log = os.path.join(folder, f"run{index}.log")
        command = f"{args.sim} --top {design['bench']['top']} {args.models} {' '.join(files)} {' '.join(bench)} " \
                  f"{plusargs} +period_ns={design['clocks'][0]['period_ns']} > {log} 2>&1"
        status = subprocess.run(command, shell=True).returncode
        text = open(log).read()
        lines = [entry for entry in text.splitlines() if entry.startswith("BENCH ")]
        if status != 0 or not lines or lines[-1] != "BENCH PASS":
            return index
    return None


if os.path.exists(args.out):
    shutil.rmtree(args.out)
os.makedirs(args.out)

# the design as it is
control = os.path.join(args.out, "control")
os.makedirs(control)
failed = simulate(control, rtl)
if failed is not None:
    print(f"framing_mutants: run {runs[failed]} fails on the RTL without a mutant")
    line(NAME, 0, len(mutants), False)
    raise SystemExit(1)

caught = 0
for number, (path, before, after, what) in enumerate(mutants):
    folder = os.path.join(args.out, f"{number:02d}")
    source = os.path.join(args.tree, path)
    text = open(source).read()
    if text.count(before) != 1:
        print(f"framing_mutants: mutant {number} matches {text.count(before)} places in {path}")
        line(NAME, caught, len(mutants), False)
        raise SystemExit(1)
    os.makedirs(os.path.join(folder, os.path.dirname(path)))
    target = os.path.join(folder, path)
    with open(target, "w") as handle:
        handle.write(text.replace(before, after))
    files = [target if os.path.normpath(file) == os.path.normpath(source) else file for file in rtl]
    failed = simulate(folder, files)
    verdict = "survived" if failed is None else f"caught by {runs[failed]}"
    caught += failed is not None
    print(f"framing_mutants: {number:2d} {path}: {what}: {verdict}")

passed = line(NAME, caught, len(mutants), caught == len(mutants))
raise SystemExit(0 if passed else 1)
