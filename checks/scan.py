import argparse
import os
import re
import sys

from netlist import Netlist, flop, spare
from verdict import line, missing

NAME = "scan_chains"
BALANCE_PCT = 5.0

parser = argparse.ArgumentParser()
commands = parser.add_subparsers(dest="command", required=True)
bench = commands.add_parser("bench")
bench.add_argument("level")
bench.add_argument("netlist")
bench.add_argument("chains")
bench.add_argument("output")
bench.add_argument("--extra", type=int, default=200)
judge = commands.add_parser("judge")
judge.add_argument("log")
judge.add_argument("status")
judge.add_argument("chains")
judge.add_argument("--name", default=NAME)
args = parser.parse_args()


def read_chains(path):
    chains = []
    with open(path) as file:
        for text in file:
            words = text.split()
            if len(words) == 4 and words[0] == "chain":
                chains.append((int(words[1]), words[2], int(words[3])))
    return sorted(chains)


def write_bench():
    for path in (args.netlist, args.chains):
        if not os.path.exists(path):
            missing([f"{NAME}_{args.level}"], "0", f"scan: no input {path}")
    chains = read_chains(args.chains)
    module = Netlist(args.netlist).modules.get(args.level)
    if module is None or not chains:
        missing([f"{NAME}_{args.level}"], "0", f"scan: no {args.level} module or no chains")

    buses = {}
    for port, direction in module.ports.items():
        base = port.split("[")[0]
        index = int(re.search(r"\[(\d+)\]", port).group(1)) if "[" in port else -1
        width, _ = buses.get(base, (0, direction))
        buses[base] = (max(width, index + 1), direction)

    held = {"scan_en": "1'b1", "scan_mode": "1'b1", "rst_n": "1'b1", "reg_rst_n": "1'b1"}
    clocks = [name for name in ("clk", "reg_clk") if name in buses]
    spare_flops = sum(1 for name, (master, _) in module.instances.items() if spare(name) and flop(master))
    longest = max(length for _, _, length in chains)
    cycles = longest + args.extra
    count = max(index for index, _, _ in chains) + 1

    text = ["`timescale 1ns/1ps", "", "module scan_tb;", ""]
    for name, (width, direction) in sorted(buses.items()):
        kind = "wire" if direction == "output" else "logic"
        size = f" [{width - 1}:0]" if width else ""
        text.append(f"  {kind}{size} {name};")
    text.append("")
    for name, (width, direction) in sorted(buses.items()):
        if direction == "output" or name in clocks or name == "scan_in":
            continue
        text.append(f"  assign {name} = {held.get(name, '0')};")
    text.append("")
    text.append(f"  {args.level} dut (")
    text.append(",\n".join(f"    .{name}({name})" for name in sorted(buses)))
    text.append("  );")
    starts = "\n".join(f"    {clock} = 1'b0;" for clock in clocks)
    toggles = "\n".join(f"      {clock} = ~{clock};" for clock in clocks)
    text.append(f"""
  // shift clocks, 200 MHz
  initial begin
{starts}
    forever begin
      #2.5;
{toggles}
    end
  end

  localparam int CHAINS = {count};
  localparam int CYCLES = {cycles};
  int length [CHAINS];
  bit pattern [CHAINS][CYCLES];
  int errors [CHAINS];
  int compared [CHAINS];
  logic [31:0] state;

  initial begin""")
    for index, domain, length in chains:
        text.append(f"    length[{index}] = {length};")
    text.append(f"""    state = 32'h1d87_2b41;
    for (int chain = 0; chain < CHAINS; chain++) begin
      errors[chain] = 0;
      compared[chain] = 0;
      for (int cycle = 0; cycle < CYCLES; cycle++) begin
        state = {{state[30:0], state[31] ^ state[21] ^ state[1] ^ state[0]}};
        pattern[chain][cycle] = state[0];
      end
    end
    scan_in = '0;

    // The bit ahead of edge k leaves the chain after edge k + length - 1,
    // inverted when the chain holds an odd number of QN-only flops.
    for (int cycle = 0; cycle < CYCLES; cycle++) begin
      for (int chain = 0; chain < CHAINS; chain++) begin
        scan_in[chain] = pattern[chain][cycle];
      end
      @(posedge clk);
      #1.25;
      for (int chain = 0; chain < CHAINS; chain++) begin
        int first;
        logic expected;
        first = cycle - length[chain] + 1;
        if (first >= 0) begin
          expected = pattern[chain][first] ^ length[chain][0];
          compared[chain]++;
          if (scan_out[chain] !== expected) begin
            if (errors[chain] < 3) begin
              $display("scan: chain %0d cycle %0d out %b expected %b", chain, cycle, scan_out[chain], expected);
            end
            errors[chain]++;
          end
        end
      end
      #1.25;
    end

    for (int chain = 0; chain < CHAINS; chain++) begin
      $display("SCAN chain %0d length %0d compared %0d errors %0d", chain, length[chain], compared[chain], errors[chain]);
    end
    $display("SCAN spare flops {spare_flops}");
    $finish;
  end

endmodule""")
    os.makedirs(os.path.dirname(args.output) or ".", exist_ok=True)
    with open(args.output, "w") as file:
        file.write("\n".join(text) + "\n")


def judge_run():
    chains = read_chains(args.chains) if os.path.exists(args.chains) else []
    if not os.path.exists(args.log) or not chains:
        missing([args.name], f"{len(chains)}", "scan: no simulation log or no chains")
    with open(args.log) as file:
        log = file.read()
    status = open(args.status).read().strip() if os.path.exists(args.status) else "missing"
    results = {int(chain): (int(length), int(compared), int(errors)) for chain, length, compared, errors in
               re.findall(r"SCAN chain (\d+) length (\d+) compared (\d+) errors (\d+)", log)}
    spares = re.search(r"SCAN spare flops (\d+)", log)
    print(f"scan: the chain lengths include {spares.group(1) if spares else 'an unknown number of'} spare flops of "
          f"this level's own netlist, since spare flops are stitched into the chains like any scan flop"
          + (" (the lanes' spare flops are inside the lanes' chains)" if args.name.endswith("_chest") else ""))
    passing = 0
    print(f"{'chain':>5} {'domain':>8} {'length':>7} {'parity':>9} {'compared':>9} {'errors':>7}")
    for index, domain, length in chains:
        _, compared, errors = results.get(index, (length, 0, -1))
        parity = "inverted" if length % 2 else "true"
        print(f"{index:>5} {domain:>8} {length:>7} {parity:>9} {compared:>9} {errors:>7}")
        if compared > 0 and errors == 0:
            passing += 1
    if status != "0":
        print(f"scan: the simulation ended with status {status}", file=sys.stderr)
    passed = line(args.name, passing, len(chains), passing == len(chains) and status == "0")

    # The longest chain of a clock sets the shift time, so each clock's
    # chains must stay within BALANCE_PCT of their mean length.
    spread = 0.0
    for domain in sorted({domain for _, domain, _ in chains}):
        lengths = [length for _, name, length in chains if name == domain]
        mean = sum(lengths) / len(lengths)
        over = 100.0 * (max(lengths) - mean) / mean
        print(f"scan: {domain} chains {len(lengths)}, mean {mean:.1f}, longest {max(lengths)} ({over:+.1f}%)")
        spread = max(spread, over)
    balanced = line(args.name.replace("scan_chains", "scan_balance"), f"{spread:.1f}", BALANCE_PCT,
                    spread <= BALANCE_PCT)
    raise SystemExit(0 if passed and balanced else 1)


if args.command == "bench":
    write_bench()
else:
    judge_run()
