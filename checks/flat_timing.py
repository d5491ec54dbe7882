import argparse
import os

from verdict import line, missing

NAMES = ["flat_setup_worst", "flat_hold_worst"]

parser = argparse.ArgumentParser()
parser.add_argument("results", nargs="+")
args = parser.parse_args()

rows = []
for path in args.results:
    if not os.path.exists(path):
        missing(NAMES, "0", f"flat timing: no result {path}")
    with open(path) as file:
        words = file.read().split()
    rows.append(dict(zip(words[0::2], words[1::2])))

print(f"{'mode':<6} {'corner':<6} {'lanes':>5} {'parasitics':>10} {'setup ps':>9} {'TNS ps':>11} {'hold ps':>9}")
for row in rows:
    print(f"{row['mode']:<6} {row['corner']:<6} {row['lanes']:>5} {row['parasitics']:>10} "
          f"{float(row['setup_worst']):>9.1f} {float(row['setup_tns']):>11.1f} {float(row['hold_worst']):>9.1f}")

# Without parasitics the figures are not the routed design's.
annotated = all(row["parasitics"] == "extracted" and int(row["lanes"]) > 0 for row in rows)
setup = min(float(row["setup_worst"]) for row in rows)
hold = min(float(row["hold_worst"]) for row in rows)
passed = all([
    line("flat_setup_worst", f"{setup:.1f}", 0, setup >= 0 and annotated),
    line("flat_hold_worst", f"{hold:.1f}", 0, hold >= 0 and annotated),
])
raise SystemExit(0 if passed else 1)
