import argparse
import os

from verdict import line, missing

NAMES = ["insertion_flat", "insertion_lane_pins", "insertion_in_lane"]

parser = argparse.ArgumentParser()
parser.add_argument("top")
parser.add_argument("lane")
parser.add_argument("--limit-flat", type=float, default=380.0)
parser.add_argument("--limit-lane-pins", type=float, default=240.0)
parser.add_argument("--limit-in-lane", type=float, default=120.0)
args = parser.parse_args()


def read(path):
    rows = []
    header = ""
    with open(path) as file:
        for text in file:
            if text.startswith("#"):
                header = text[1:].strip()
                continue
            pin, kind, late, early = text.split()
            rows.append((pin, kind, late, early))
    return header, rows


for path in (args.top, args.lane):
    if not os.path.exists(path):
        missing(NAMES, "-", f"insertion: no arrival table {path}")

top_header, top_rows = read(args.top)
lane_header, lane_rows = read(args.lane)
print(f"insertion: {top_header}")
print(f"insertion: {lane_header}")

unclocked = [pin for pin, _, late, _ in top_rows + lane_rows if late == "none"]
for pin in unclocked[:10]:
    print(f"insertion: no clock arrival at {pin}")

top_sinks = [(pin, float(late), float(early)) for pin, kind, late, early in top_rows
             if kind != "lane" and late != "none"]
lane_pins = [(pin, float(late), float(early)) for pin, kind, late, early in top_rows
             if kind == "lane" and late != "none"]
inside = [(pin, float(late), float(early)) for pin, _, late, early in lane_rows if late != "none"]
if not top_sinks or not lane_pins or not inside:
    missing(NAMES, "-", "insertion: a level has no clocked sinks")


def spread(sinks):
    latest = max(sinks, key=lambda sink: sink[1])
    earliest = min(sinks, key=lambda sink: sink[2])
    return latest, earliest


inside_latest, inside_earliest = spread(inside)
flat = list(top_sinks)
for pin, late, early in lane_pins:
    instance = pin.rsplit("/", 1)[0]
    flat.append((f"{instance}/{inside_latest[0]}", late + inside_latest[1], early + inside_latest[2]))
    flat.append((f"{instance}/{inside_earliest[0]}", late + inside_earliest[1], early + inside_earliest[2]))

print(f"{'level':<24} {'sinks':>6} {'max ps':>8} {'min ps':>8}  latest sink")
for label, sinks, count in (("top flops and SRAMs", top_sinks, len(top_sinks)),
                            ("top to lane clk pins", lane_pins, len(lane_pins)),
                            ("inside a lane", inside, len(inside)),
                            ("flat", flat, len(top_sinks) + len(lane_pins) * len(inside))):
    latest, earliest = spread(sinks)
    print(f"{label:<24} {count:>6} {latest[1]:>8.1f} {earliest[2]:>8.1f}  {latest[0]}")

# Spare flops are sinks of gated leaves and count against every limit.
for label, rows in (("top", top_rows), ("lane", lane_rows)):
    spares = [(pin, float(late)) for pin, kind, late, _ in rows if kind == "spare" and late != "none"]
    latest = max(spares, key=lambda sink: sink[1]) if spares else None
    print(f"insertion: {len(spares)} spare flops of the {label} included, since they are clocked sinks"
          + (f", latest {latest[1]:.1f} ps at {latest[0]}" if latest else ""))

flat_latest, _ = spread(flat)
passed = all([
    line("insertion_flat", f"{flat_latest[1]:.1f}", f"{args.limit_flat:.0f}",
         flat_latest[1] <= args.limit_flat and not unclocked),
    line("insertion_lane_pins", f"{spread(lane_pins)[0][1]:.1f}", f"{args.limit_lane_pins:.0f}",
         spread(lane_pins)[0][1] <= args.limit_lane_pins),
    line("insertion_in_lane", f"{inside_latest[1]:.1f}", f"{args.limit_in_lane:.0f}",
         inside_latest[1] <= args.limit_in_lane),
])
raise SystemExit(0 if passed else 1)
