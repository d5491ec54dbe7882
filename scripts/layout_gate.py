#!/usr/bin/env python3
"""Hold a routed level's facts to zero, or to what the pending list names."""
import re
import sys

LIMITS = {
    "unconstrained_endpoints": ("max", 0),
    "placement_errors": ("max", 0),
    "unconnected_supply_pins": ("max", 0),
    "unrouted_nets": ("max", 0),
    "router_violations": ("max", 0),
    "worst_slack_max": ("min", 0.0),
    "worst_slack_min": ("min", 0.0),
}


def pending_keys(path, level):
    keys = set()
    with open(path) as handle:
        for line in handle:
            words = line.split()
            if words and not line.startswith("#"):
                keys.add(words[0])
    prefix = f"gate/{level}/"
    return {key[len(prefix):] for key in keys if key.startswith(prefix)}


def main():
    report, drc, level, pending = sys.argv[1:5]
    facts = {}
    with open(report) as handle:
        for line in handle:
            words = line.split()
            if len(words) == 2:
                facts[words[0]] = float(words[1])
    with open(drc) as handle:
        facts["router_violations"] = len(re.findall(r"^\s*violation type", handle.read(), re.M | re.I))
    listed = pending_keys(pending, level)
    failed = False
    for name, (kind, bound) in LIMITS.items():
        if name not in facts:
            print(f"GATE {level} {name} missing FAIL")
            failed = True
            continue
        value = facts[name]
        good = value <= bound if kind == "max" else value >= bound
        verdict = "PASS" if good else ("PENDING" if name in listed else "FAIL")
        failed |= verdict == "FAIL"
        print(f"GATE {level} {name} {value:g} {verdict}")
    sys.exit(1 if failed else 0)


main()
