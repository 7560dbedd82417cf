#!/usr/bin/env python3
import argparse
import json
import random
import re
import sys

TOKEN = re.compile(r"\\\S+|[A-Za-z_][\w$]*|\d+'[bhdoBHDO][0-9a-fA-FxzXZ_]+|\d+|[\[\]:{}(),.;=]")
BUFFER = re.compile(r"^(BUF|HB)\w*_ASAP7_75t_\w+$")
INVERTER = re.compile(r"^INV\w*_ASAP7_75t_\w+$")
SCAN_FLOP = re.compile(r"^SDF\w*_ASAP7_75t_\w+$")
PATTERN_BITS = 64


# NETLIST READER
class Module:
    def __init__(self, name):
        self.name = name
        self.ports = []
        self.directions = {}
        self.widths = {}
        self.instances = []
        self.assigns = []

    def bits(self, name):
        msb, lsb = self.widths.get(name, (None, None))
        if msb is None:
            return [name]
        step = -1 if msb >= lsb else 1
        return [f"{name}[{index}]" for index in range(msb, lsb + step, step)]


def read_netlist(path):
    with open(path) as handle:
        text = re.sub(r"//[^\n]*|/\*.*?\*/", " ", handle.read(), flags=re.S)
    modules = {}
    module = None
    for statement in text.split(";"):
        tokens = TOKEN.findall(statement)
        if not tokens:
            continue
        if tokens[0] == "endmodule":
            module = None
            tokens = tokens[1:]
            if not tokens:
                continue
        head = tokens[0]
        if head == "module":
            module = Module(tokens[1])
            module.ports = [token for token in tokens[2:] if token not in "(),"]
            modules[module.name] = module
        elif module is None:
            continue
        elif head in ("input", "output", "inout", "wire"):
            declare(module, tokens)
        elif head == "assign":
            equal = tokens.index("=")
            left = expression(module, tokens[1:equal])
            right = expression(module, tokens[equal + 1:])
            module.assigns.extend(zip(left, right))
        else:
            module.instances.append(instance(module, tokens))
    return modules


def declare(module, tokens):
    kind = tokens[0]
    position = 1
    width = (None, None)
    if tokens[position] == "[":
        width = (int(tokens[position + 1]), int(tokens[position + 3]))
        position += 5
    for name in tokens[position:]:
        if name == ",":
            continue
        module.widths[name] = width
        if kind != "wire":
            module.directions[name] = kind


def expression(module, tokens):
    bits = []
    position = 0
    while position < len(tokens):
        token = tokens[position]
        if token in "{},":
            position += 1
            continue
        if "'" in token:
            bits.extend(["const"] * int(token.split("'")[0]))
            position += 1
            continue
        name = token
        position += 1
        if position < len(tokens) and tokens[position] == "[":
            if tokens[position + 2] == ":":
                msb, lsb = int(tokens[position + 1]), int(tokens[position + 3])
                step = -1 if msb >= lsb else 1
                bits.extend(f"{name}[{index}]" for index in range(msb, lsb + step, step))
                position += 5
            else:
                bits.append(f"{name}[{tokens[position + 1]}]")
                position += 3
            continue
        bits.extend(module.bits(name))
    return bits


def instance(module, tokens):
    cell, name = tokens[0], tokens[1]
    pins = {}
    position = 3
    while position < len(tokens):
        if tokens[position] != ".":
            position += 1
            continue
        pin = tokens[position + 1]
        depth = 0
        end = position + 2
        while True:
            if tokens[end] == "(":
                depth += 1
            elif tokens[end] == ")":
                depth -= 1
                if depth == 0:
                    break
            end += 1
        pins[pin] = expression(module, tokens[position + 3:end])
        position = end + 1
    return cell, name, pins


# CHAIN TRACE
class ChainError(Exception):
    pass


def trace_chains(module, partitions):
    loads = {}
    for index, (cell, name, pins) in enumerate(module.instances):
        for pin, nets in pins.items():
            for bit, net in enumerate(reversed(nets)):
                loads.setdefault(net, []).append((index, pin, bit))
    forward = {}
    for left, right in module.assigns:
        forward.setdefault(right, []).append(left)

    def endpoints(start):
        found = []
        queue = [(start, 0)]
        seen = {start}
        while queue:
            net, inversions = queue.pop()
            if net.startswith("scan_out["):
                found.append(("port", net, inversions))
            for target in forward.get(net, []):
                if target not in seen:
                    seen.add(target)
                    queue.append((target, inversions))
            for index, pin, bit in loads.get(net, []):
                cell = module.instances[index][0]
                if SCAN_FLOP.match(cell) and pin == "SI":
                    found.append(("flop", index, inversions))
                elif cell in partitions and pin == "scan_in":
                    found.append(("partition", (index, bit), inversions))
                elif (BUFFER.match(cell) or INVERTER.match(cell)) and pin == "A":
                    step = 1 if INVERTER.match(cell) else 0
                    for output in module.instances[index][2].get("Y", []):
                        if output not in seen:
                            seen.add(output)
                            queue.append((output, inversions + step))
        return found

    chains = {}
    on_chain = set()
    for input_net in module.bits("scan_in"):
        bit = int(input_net[input_net.index("[") + 1:-1])
        net = input_net
        flops = 0
        inversions = 0
        visited = set()
        try:
            while True:
                found = endpoints(net)
                if len(found) != 1:
                    where = "scan_in" if net == input_net else net
                    what = "no scan input or scan_out" if not found else f"{len(found)} scan inputs"
                    raise ChainError(f"chain from {input_net} ends after {flops} flops: {what} on {where}")
                kind, target, steps = found[0]
                inversions += steps
                if kind == "port":
                    if target != f"scan_out[{bit}]":
                        raise ChainError(f"chain from {input_net} reaches {target}")
                    break
                if kind == "flop":
                    if target in visited:
                        raise ChainError(f"chain from {input_net} loops at {module.instances[target][1]}")
                    visited.add(target)
                    cell, name, pins = module.instances[target]
                    flops += 1
                    if "QN" in pins:
                        inversions += 1
                        net = pins["QN"][0]
                    else:
                        net = pins["Q"][0]
                else:
                    index, pin_bit = target
                    cell, name, pins = module.instances[index]
                    inner = partitions[cell][str(pin_bit)]
                    flops += inner["length"]
                    inversions += inner["inverting"]
                    net = list(reversed(pins["scan_out"]))[pin_bit]
            chains[bit] = {"length": flops, "inverting": inversions % 2, "error": None}
            on_chain |= visited
        except ChainError as error:
            chains[bit] = {"length": flops, "inverting": inversions % 2, "error": str(error)}
    scan_flops = [index for index, (cell, name, pins) in enumerate(module.instances) if SCAN_FLOP.match(cell)]
    return chains, len(scan_flops), len(on_chain)


# TESTBENCH
def write_testbench(module, chains, path, seed):
    draw = random.Random(seed)
    width = len(module.bits("scan_in"))
    longest = max(chain["length"] for chain in chains.values())
    lines = [
        "`timescale 1ns/1ps",
        "module scan_shift_tb;",
        "  logic clk = 1'b0;",
        f"  logic [{width - 1}:0] scan_in = '0;",
        f"  wire [{width - 1}:0] scan_out;",
        "",
        "  always #5 clk = ~clk;",
        "",
    ]
    connections = []
    for port in module.ports:
        if port in ("scan_in", "scan_out", "clk"):
            connections.append(f".{port}({port})")
        elif port == "scan_en":
            connections.append(".scan_en(1'b1)")
        elif module.directions.get(port) == "input":
            value = "'1" if port == "rst_n" else "'0"
            connections.append(f".{port}({value})")
        else:
            connections.append(f".{port}()")
    lines.append(f"  {module.name} dut (")
    lines.append(",\n".join(f"    {connection}" for connection in connections))
    lines.append("  );")
    lines.append("")
    for bit, chain in sorted(chains.items()):
        pattern = draw.getrandbits(PATTERN_BITS)
        lines.append(f"  localparam logic [{PATTERN_BITS - 1}:0] PATTERN{bit} = {PATTERN_BITS}'h{pattern:x};")
        lines.append(f"  int matched{bit} = 0;")
        lines.append(f"  int first_miss{bit} = -1;")
    lines += ["", "  initial begin", f"    for (int cycle = 0; cycle < {longest + PATTERN_BITS}; cycle++) begin"]
    for bit in sorted(chains):
        lines.append(f"      scan_in[{bit}] = cycle < {PATTERN_BITS} ? PATTERN{bit}[cycle] : 1'b0;")
    lines += ["      @(posedge clk);", "      @(negedge clk);"]
    for bit, chain in sorted(chains.items()):
        start = chain["length"] - 1
        expect = f"PATTERN{bit}[cycle - {start}]" + (" ^ 1'b1" if chain["inverting"] else "")
        lines += [
            f"      if (cycle >= {start} && cycle < {start + PATTERN_BITS}) begin",
            f"        if (scan_out[{bit}] === ({expect}))",
            f"          matched{bit}++;",
            f"        else if (first_miss{bit} < 0)",
            f"          first_miss{bit} = cycle;",
            "      end",
        ]
    lines.append("    end")
    for bit in sorted(chains):
        lines.append(f"    $display(\"CHAIN %0d matched %0d first_miss %0d\", {bit}, matched{bit}, first_miss{bit});")
    lines += ["    $finish;", "  end", "endmodule", ""]
    with open(path, "w") as handle:
        handle.write("\n".join(lines))


# COMMANDS
def trace_command(arguments):
    modules = read_netlist(arguments.netlist)
    if arguments.top not in modules:
        raise SystemExit(f"no module {arguments.top} in {arguments.netlist}")
    module = modules[arguments.top]
    partitions = {}
    for item in arguments.partition:
        name, path = item.split("=", 1)
        with open(path) as handle:
            partitions[name] = json.load(handle)["chains"]
    chains, flops, on_chain = trace_chains(module, partitions)
    summary = {"top": arguments.top, "chains": chains, "scan_flops": flops, "on_chain": on_chain}
    with open(arguments.json, "w") as handle:
        json.dump(summary, handle, indent=1)
    good = {bit: chain for bit, chain in chains.items() if chain["error"] is None}
    if arguments.testbench and good:
        write_testbench(module, good, arguments.testbench, arguments.seed)


def judge_command(arguments):
    with open(arguments.json) as handle:
        summary = json.load(handle)
    results = {}
    try:
        with open(arguments.log) as handle:
            for line in handle:
                match = re.match(r"CHAIN (\d+) matched (\d+) first_miss (-?\d+)", line.strip())
                if match:
                    results[match.group(1)] = (int(match.group(2)), int(match.group(3)))
    except OSError:
        pass
    level = summary["top"]
    passed = failed = 0
    for bit, chain in sorted(summary["chains"].items(), key=lambda item: int(item[0])):
        name = f"{level} scan_in[{bit}] -> scan_out[{bit}]"
        polarity = "inverting" if chain["inverting"] else "not inverting"
        if chain["error"]:
            print(f"FAIL {name}: {chain['error']}")
            failed += 1
        elif bit not in results:
            print(f"FAIL {name}: {chain['length']} flops, no result from the simulation")
            failed += 1
        elif results[bit][0] != PATTERN_BITS:
            matched, miss = results[bit]
            print(f"FAIL {name}: {chain['length']} flops, {polarity}, {matched} of {PATTERN_BITS} pattern bits "
                  f"at scan_out, first miss after shift {miss + 1}")
            failed += 1
        else:
            print(f"PASS {name}: {chain['length']} flops, {polarity}, {PATTERN_BITS} pattern bits at scan_out "
                  f"after {chain['length']} shifts")
            passed += 1
    flops, on_chain = summary["scan_flops"], summary["on_chain"]
    own = sum(1 for chain in summary["chains"].values() if not chain["error"])
    if flops == 0 or on_chain != flops:
        print(f"FAIL {level} scan flops: {on_chain} of {flops} on a chain")
        failed += 1
    else:
        print(f"PASS {level} scan flops: {on_chain} of {flops} on the {own} chains")
        passed += 1
    if arguments.summary:
        print(f"{passed} passed, {failed} failed")
    return 1 if failed else 0


def main():
    parser = argparse.ArgumentParser()
    commands = parser.add_subparsers(dest="command", required=True)
    trace = commands.add_parser("trace")
    trace.add_argument("netlist")
    trace.add_argument("top")
    trace.add_argument("--json", required=True)
    trace.add_argument("--testbench")
    trace.add_argument("--partition", action="append", default=[], help="MODULE=CHAINS.json of a partition")
    trace.add_argument("--seed", type=int, default=1)
    judge = commands.add_parser("judge")
    judge.add_argument("json")
    judge.add_argument("log")
    judge.add_argument("--summary", action="store_true")
    arguments = parser.parse_args()
    if arguments.command == "trace":
        trace_command(arguments)
        return 0
    return judge_command(arguments)


if __name__ == "__main__":
    sys.exit(main())
