import argparse
import os
import re

from verdict import line, missing

NAME = "xprop_controls"

parser = argparse.ArgumentParser()
parser.add_argument("log")
parser.add_argument("status")
args = parser.parse_args()

if not os.path.exists(args.log) or not os.path.exists(args.status):
    missing([NAME], "0", "xprop: no simulation log")
with open(args.log) as file:
    log = file.read()
status = open(args.status).read().strip()
for text in re.findall(r"^xprop: .*$", log, re.M):
    print(text)
result = re.search(r"XPROP samples (\d+) unknown_clk (\d+) unknown_reg (\d+) acknowledged (\d)", log)
if not result:
    missing([NAME], "0", f"xprop: the simulation printed no result (status {status})")
samples, unknown_clk, unknown_reg, acknowledged = map(int, result.groups())
unknown = unknown_clk + unknown_reg
print(f"xprop: {samples} clk samples, {unknown_clk} with an unknown clk-side output, "
      f"{unknown_reg} reg_clk samples with csr_ack unknown, register read acknowledged {acknowledged}")
passed = line(NAME, unknown, 0, unknown == 0 and acknowledged == 1 and status == "0")
raise SystemExit(0 if passed else 1)
