#!/usr/bin/env python3
import argparse
import re
import sys


def instance_span(text, name):
    escaped = re.escape(name)
    match = re.search(r"^\s*(\S+)\s+" + escaped + r"\s*\(", text, re.M)
    if not match:
        raise SystemExit(f"no instance {name}")
    end = text.index(");", match.end())
    return match, end


def swap_cell(text, name, cell):
    match, end = instance_span(text, name)
    return text[:match.start(1)] + cell + text[match.end(1):]


def set_pin(text, name, pin, net):
    match, end = instance_span(text, name)
    body = text[match.end():end]
    body, count = re.subn(r"\." + pin + r"\s*\([^)]*\)", f".{pin}({net})", body, count=1)
    if count != 1:
        raise SystemExit(f"{name} has no pin {pin}")
    return text[:match.end()] + body + text[end:]


def scan_flop(text, index):
    flops = re.findall(r"^\s*SDF\w+_ASAP7_75t_\w+\s+(\\\S+|\S+)\s*\(", text, re.M)
    if not flops:
        raise SystemExit("no scan flop in the netlist")
    return flops[index % len(flops)]


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("kind", choices=["cut-chain", "hold-flop", "swap-cell", "slvt"])
    parser.add_argument("netlist")
    parser.add_argument("output")
    parser.add_argument("--instance", help="instance for swap-cell")
    parser.add_argument("--cell", help="new cell for swap-cell")
    parser.add_argument("--flop", type=int, default=1000, help="which scan flop, in netlist order")
    arguments = parser.parse_args()
    with open(arguments.netlist) as handle:
        text = handle.read()

    # BAD INPUTS
    if arguments.kind == "cut-chain":
        name = scan_flop(text, arguments.flop)
        text = set_pin(text, name, "SI", "1'b0")
    elif arguments.kind == "hold-flop":
        name = scan_flop(text, arguments.flop)
        text = set_pin(text, name, "SE", "1'b0")
    elif arguments.kind == "swap-cell":
        name = arguments.instance
        text = swap_cell(text, name, arguments.cell)
    else:
        name = "every standard cell"
        text = re.sub(r"_ASAP7_75t_L(\s)", r"_ASAP7_75t_SL\1", text)

    with open(arguments.output, "w") as handle:
        handle.write(text)
    print(f"{arguments.kind}: {name}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
