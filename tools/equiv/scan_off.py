#!/usr/bin/env python3
import argparse
import re
import sys


def module_span(text, name):
    header = re.compile(r"\bmodule\s+" + re.escape(name) + r"\s*\((.*?)\)\s*;", re.S)
    match = header.search(text)
    if not match:
        sys.exit(f"module {name} not found")
    return match, text.index("endmodule", match.end())


def drop_outputs(text, top, ports):
    match, end = module_span(text, top)
    names = [name.strip() for name in match.group(1).split(",")]
    missing = [port for port in ports if port not in names]
    if missing:
        sys.exit(f"{top} has no port {' '.join(missing)}")
    kept = ",\n    ".join(name for name in names if name not in ports)
    body = text[match.end(1):end]
    for port in ports:
        declaration = re.compile(
            r"^(\s*)output(\s+(?:wire\s+)?(?:\[[^\]]+\]\s*)?)" + re.escape(port) + r"\s*;", re.M)
        body, count = declaration.subn(lambda found: found.group(1) + "wire" + found.group(2) + port + ";", body, count=1)
        if count != 1:
            sys.exit(f"no single output declaration of {port} in {top}")
    return text[:match.start(1)] + kept + body + text[end:]


def tie_pins(text, module, pin):
    instance = re.compile(r"^\s*" + re.escape(module) + r"\s+(\\\S+|\w+)\s*\(", re.M)
    connection = re.compile(r"\.\s*" + re.escape(pin) + r"\s*\(\s*(\{[^}]*\}|[^()]*?)\s*\)")
    pieces = []
    position = 0
    tied = 0
    for found in instance.finditer(text):
        end = text.index(");", found.end())
        block = text[found.end():end]
        match = connection.search(block)
        if not match:
            sys.exit(f"{found.group(1)} has no connection to {pin}")
        value = match.group(1)
        if value.startswith("{"):
            width = len([bit for bit in value[1:-1].split(",") if bit.strip()])
        elif re.fullmatch(r"\d+'[bhd][0-9a-fA-F_]+", value):
            continue
        else:
            width = 1
        block = block[:match.start()] + f".{pin}({width}'b{'0' * width})" + block[match.end():]
        pieces.append(text[position:found.end()] + block)
        position = end
        tied += 1
    pieces.append(text[position:])
    print(f"{module}.{pin}: {tied} instances tied low")
    return "".join(pieces)


def main():
    parser = argparse.ArgumentParser(description="Copy a netlist without the scan outputs of its top "
                                     "and with the scan inputs of its blocks tied low, as the RTL has them.")
    parser.add_argument("netlist")
    parser.add_argument("output")
    parser.add_argument("--top", required=True)
    parser.add_argument("--drop", action="append", default=[], metavar="PORT")
    parser.add_argument("--tie", action="append", default=[], metavar="MODULE.PIN")
    args = parser.parse_args()

    with open(args.netlist) as file:
        text = file.read()
    if args.drop:
        text = drop_outputs(text, args.top, args.drop)
    for entry in args.tie:
        module, pin = entry.split(".")
        text = tie_pins(text, module, pin)
    with open(args.output, "w") as file:
        file.write(text)


if __name__ == "__main__":
    main()
