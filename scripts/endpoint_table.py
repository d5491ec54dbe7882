#!/usr/bin/env python3
"""Group the failing setup endpoints of a timed layout.

    python3 scripts/endpoint_table.py LEVEL=JSON [LEVEL=JSON ...] [--top N]

Each JSON is the timer's path report of scripts/endpoint_table.tcl (the
worst path to each endpoint below a slack bound). For every path it takes
the slack, the logic depth (cells on the data path after the launching
register), the delay in cells and in wires, and the clock arrival at the
launching and at the capturing register, and it prints the endpoints grouped
by unit, by start and end register, by depth against wire share, and by the
clock arrival at each end. A level with no path in its report prints no
rows; a file that cannot be read fails.
"""
import argparse
import collections
import json
import re
import statistics
import sys

parser = argparse.ArgumentParser()
parser.add_argument("reports", nargs="+", help="LEVEL=JSON")
parser.add_argument("--top", type=int, default=15, help="rows of each grouping")
parser.add_argument("--deep", type=int, default=14, help="a path of at least this many cells is deep")
parser.add_argument("--wire-share", type=float, default=0.35, help="a path with this share of wire delay is long")
parser.add_argument("--skew", type=float, default=30.0,
                    help="capture minus launch (with CRPR) in ps below which the capture clock counts as early")
args = parser.parse_args()


def unit(name):
    """The unit of a pin or port: the instance path's first one or two
    levels (a lane macro's pin counts as its lane), or 'port'."""
    if "/" not in name:
        return "port"
    instance = name.rsplit("/", 1)[0]
    parts = re.split(r"\.(?![^\[]*\])", instance)
    if len(parts) == 1:
        return "top"
    if parts[0].startswith("g_lane"):
        return parts[0]
    return ".".join(parts[:2]) if len(parts) > 2 else parts[0]


def register(name):
    """A register group: the pin's instance without bit indices and the
    synthesis suffixes, or the port without its index."""
    instance = name.rsplit("/", 1)[0] if "/" in name else name
    instance = re.sub(r"\$_[A-Z0-9_]+_?$", "", instance)
    instance = re.sub(r"\\", "", instance)
    return re.sub(r"\[\d+\]", "[*]", instance)


def analyse(check):
    source = check["source_path"]
    clock = check.get("source_clock_path") or []
    target = check.get("target_clock_path") or []
    launch = clock[-1]["arrival"] if clock else 0.0
    capture = target[-1]["arrival"] if target else 0.0
    levels = 0
    cells = wires = 0.0
    previous = launch if clock else source[0]["arrival"]
    for index, point in enumerate(source):
        step = point["arrival"] - previous
        previous = point["arrival"]
        driver = "capacitance" in point and point.get("instance")
        if driver:
            cells += step
            if index > 0:
                levels += 1
        else:
            wires += step
    total = cells + wires
    return {
        "start": check["startpoint"], "end": check["endpoint"], "slack": check["slack"] * 1e12,
        "levels": levels, "cells": cells * 1e12, "wires": wires * 1e12,
        "share": wires / total if total > 0 else 0.0,
        "launch": launch * 1e12, "capture": capture * 1e12, "crpr": check.get("crpr", 0.0) * 1e12,
        "start_clock": check.get("source_clock", "-"), "end_clock": check.get("target_clock", "-"),
    }


def skew(path):
    """Capture minus launch clock arrival, with the common path's pessimism
    given back: the late launch and early capture derates stay in."""
    return path["capture"] - path["launch"] + path["crpr"]


def table(title, rows, header):
    print(f"\n{title}")
    print("  " + "  ".join(f"{h:>{w}}" if i else f"{h:<{w}}" for i, (h, w) in enumerate(header)))
    for row in rows:
        print("  " + "  ".join(f"{v:>{w}}" if i else f"{v:<{w}}" for i, (v, (_, w)) in enumerate(zip(row, header))))


def summary(paths, key):
    groups = collections.defaultdict(list)
    for path in paths:
        groups[key(path)].append(path)
    rows = []
    for name, members in sorted(groups.items(), key=lambda item: (min(p["slack"] for p in item[1]), item[0])):
        rows.append((name, len(members), f"{min(p['slack'] for p in members):.1f}",
                     f"{sum(p['slack'] for p in members):.0f}",
                     f"{statistics.median(p['levels'] for p in members):.0f}",
                     f"{statistics.median(p['share'] for p in members):.2f}",
                     f"{statistics.median(skew(p) for p in members):.1f}"))
    return rows


HEADER = [("group", 58), ("ends", 5), ("worst", 7), ("total", 7), ("depth", 5), ("wire", 5), ("skew", 6)]

for entry in args.reports:
    level, _, path = entry.partition("=")
    try:
        with open(path) as handle:
            text = handle.read()
        # the timer's warnings land in the redirected report ahead of it
        report = json.loads(text[text.index('{"checks"'):] if '{"checks"' in text else text)
    except (OSError, ValueError) as error:
        sys.exit(f"endpoint_table: {path}: {error}")
    checks = [c for c in report.get("checks", []) if c.get("source_path")]
    paths = [analyse(c) for c in checks]
    print(f"== {level}: {len(paths)} endpoints below the report's slack bound ({path})")
    if not paths:
        continue
    worst = min(p["slack"] for p in paths)
    failing = sum(p["slack"] < 0 for p in paths)
    print(f"{failing} of them with negative setup slack")
    print(f"worst {worst:.1f} ps, total {sum(p['slack'] for p in paths):.0f} ps")
    print("columns: endpoints, worst and total slack (ps), median cells on the data path, median wire share "
          "of the data path's delay, median capture minus launch clock arrival with CRPR (ps)")
    table("by unit of the endpoint", summary(paths, lambda p: unit(p["end"]))[:args.top], HEADER)
    table("by unit of the start and of the end", summary(paths, lambda p: f"{unit(p['start'])} -> {unit(p['end'])}")[:args.top],
          HEADER)
    table("by start and end register", summary(paths, lambda p: f"{register(p['start'])} -> {register(p['end'])}")[:args.top],
          [("group", 100)] + HEADER[1:])

    def kind(p):
        deep = p["levels"] >= args.deep
        wire = p["share"] >= args.wire_share
        late = skew(p) < -args.skew
        name = "deep and long" if deep and wire else "deep logic" if deep else "long wire" if wire else "neither"
        return name + (", capture clock early" if late else "")
    table(f"by depth (at least {args.deep} cells) against wire share (at least {args.wire_share:.0%}) and clock "
          f"(capture more than {args.skew:.0f} ps before launch)", summary(paths, kind), HEADER)

    bins = collections.Counter()
    for p in paths:
        bins[int(skew(p) // 20) * 20] += 1
    print("\ncapture minus launch clock arrival with CRPR (ps), endpoints per 20 ps")
    for low in sorted(bins):
        print(f"  {low:>5} to {low + 20:>5}: {bins[low]}")

    print(f"\nworst {min(10, len(paths))} endpoints")
    for p in sorted(paths, key=lambda p: p["slack"])[:10]:
        print(f"  {p['slack']:7.1f} ps  {unit(p['end']):<28} {p['levels']:3d} cells  wire {p['share']:.2f}  "
              f"launch {p['launch']:6.1f}  capture {p['capture']:6.1f}  crpr {p['crpr']:5.1f}  {p['start']} -> {p['end']}")
