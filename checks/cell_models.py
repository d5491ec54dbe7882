import argparse
import gzip
import re

parser = argparse.ArgumentParser()
parser.add_argument("output")
parser.add_argument("libs", nargs="+")
parser.add_argument("--lefs", nargs="*", default=[])
args = parser.parse_args()

physical = []
for path in args.lefs:
    with open(path) as file:
        physical += re.findall(r"^MACRO\s+((?:TAPCELL|FILLER|DECAP)\w*)", file.read(), re.M)

gates = []
for path in args.libs:
    opener = gzip.open if path.endswith(".gz") else open
    with opener(path, "rt") as file:
        gates += re.findall(r"cell\s*\(\s*(ICG\w+)\s*\)", file.read())

# The Liberty views describe clock gates by attribute only, with no function,
# so the simulation models of the gates are written here: a latch open while
# the clock is low, and an AND.
with open(args.output, "w") as file:
    for name in sorted(set(gates)):
        file.write(f"""module {name} (GCLK, ENA, SE, CLK);
  output GCLK;
  input ENA;
  input SE;
  input CLK;
  reg enable;
  always @(CLK or ENA or SE)
    if (!CLK)
      enable = ENA | SE;
  assign GCLK = CLK & enable;
endmodule

""")
    for name in sorted(set(physical)):
        file.write(f"module {name};\nendmodule\n\n")
