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

# The shift-mode session times the same layout, so it reports constraints
# and slack alone.
SHIFT_FACTS = ("unconstrained_endpoints", "worst_slack_max", "worst_slack_min")


def pending_keys(path, prefix):
    keys = set()
    with open(path) as handle:
        for line in handle:
            words = line.split()
            if words and not line.startswith("#"):
                keys.add(words[0])
    return {key[len(prefix):] for key in keys if key.startswith(prefix)}


def main():
    report, drc, level, mode, pending = sys.argv[1:6]
    name_prefix = f"gate/{level}/" if mode == "func" else f"gate/{level}/{mode}/"
    limits = LIMITS if mode == "func" else {name: LIMITS[name] for name in SHIFT_FACTS}
    facts = {}
    with open(report) as handle:
        for line in handle:
            words = line.split()
            if len(words) == 2:
                facts[words[0]] = float(words[1])
    if mode == "func":
        with open(drc) as handle:
            facts["router_violations"] = len(re.findall(r"^\s*violation type", handle.read(), re.M | re.I))
    listed = pending_keys(pending, name_prefix)
    failed = False
    for name, (kind, bound) in limits.items():
        if name not in facts:
            print(f"GATE {level} {mode} {name} missing FAIL")
            failed = True
            continue
        value = facts[name]
        good = value <= bound if kind == "max" else value >= bound
        verdict = "PASS" if good else ("PENDING" if name in listed else "FAIL")
        failed |= verdict == "FAIL"
        print(f"GATE {level} {mode} {name} {value:g} {verdict}")
    sys.exit(1 if failed else 0)


main()
