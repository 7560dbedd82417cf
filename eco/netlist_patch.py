#!/usr/bin/env python3
"""Derives the logic patch that gives release 1.0's routed netlist the function of the patched RTL."""
import argparse
import gzip
import os
import random
import re
import subprocess
import sys
from collections import Counter, deque
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent
PARTITIONS = ("fse_front", "fse_lane")
CONSTANTS = ("1'b0", "1'b1")
PATTERNS = 8192
CHECK_PATTERNS = 16384
BLOCK = 1024
EXHAUSTIVE_LIMIT = 16
CONE_LIMIT = 400
PROOF_CANDIDATES = 3
MIN_EVENTS = 16
REPEAT = 16
JUSTIFY_BUDGET = 200


class PatchError(Exception):
    pass


# LIBERTY

class Master:
    def __init__(self, name):
        self.name = name
        self.inputs = []
        self.outputs = {}
        self.sequential = False
        self.clock_gate = False
        self.partition = False

    def compile(self):
        self.evaluators = {}
        if self.sequential:
            return
        for pin, text in self.outputs.items():
            if text is None:
                raise PatchError(f"{self.name}: output {pin} has no function")
            expression = FunctionParser(text, self.inputs).parse()
            self.evaluators[pin] = eval(f"lambda v, M: {expression}")


class FunctionParser:
    TOKEN = re.compile(r"\s*(?:([A-Za-z_]\w*)|([01])|([!'*&+|^()]))")

    def __init__(self, text, inputs):
        self.text = text
        self.inputs = inputs
        self.tokens = []
        position = 0
        while position < len(text.rstrip()):
            match = self.TOKEN.match(text, position)
            if not match:
                raise PatchError(f"cannot read function {text!r}")
            self.tokens.append(match.group(match.lastindex))
            position = match.end()
        self.position = 0

    def peek(self):
        return self.tokens[self.position] if self.position < len(self.tokens) else None

    def take(self):
        token = self.peek()
        self.position += 1
        return token

    def parse(self):
        expression = self.parse_or()
        if self.peek() is not None:
            raise PatchError(f"cannot read function {self.text!r}")
        return expression

    def parse_or(self):
        terms = [self.parse_and()]
        while self.peek() in ("+", "|"):
            self.take()
            terms.append(self.parse_and())
        return terms[0] if len(terms) == 1 else "(" + " | ".join(terms) + ")"

    def parse_and(self):
        factors = [self.parse_xor()]
        while self.peek() in ("*", "&") or (self.peek() not in (None, "+", "|", ")", "^", "'")):
            if self.peek() in ("*", "&"):
                self.take()
            factors.append(self.parse_xor())
        return factors[0] if len(factors) == 1 else "(" + " & ".join(factors) + ")"

    def parse_xor(self):
        terms = [self.parse_unary()]
        while self.peek() == "^":
            self.take()
            terms.append(self.parse_unary())
        return terms[0] if len(terms) == 1 else "(" + " ^ ".join(terms) + ")"

    def parse_unary(self):
        if self.peek() == "!":
            self.take()
            return f"(M ^ {self.parse_unary()})"
        expression = self.parse_primary()
        while self.peek() == "'":
            self.take()
            expression = f"(M ^ {expression})"
        return expression

    def parse_primary(self):
        token = self.take()
        if token == "(":
            expression = self.parse_or()
            if self.take() != ")":
                raise PatchError(f"unbalanced parentheses in {self.text!r}")
            return expression
        if token == "0":
            return "0"
        if token == "1":
            return "M"
        if token in self.inputs:
            return f"v[{self.inputs.index(token)}]"
        raise PatchError(f"function {self.text!r} names {token}, which is no input")


GROUP = re.compile(r"^\s*(\w+)\s*\(\s*\"?([^\")]*?)\"?\s*\)\s*\{")
ATTRIBUTE = re.compile(r"^\s*(\w+)\s*:\s*\"?(.*?)\"?\s*;")


def read_liberty(paths, partition=False):
    """Masters by name. The cells of a partition view only give their pin directions."""
    masters = {}
    for path in paths:
        opener = gzip.open if str(path).endswith(".gz") else open
        with opener(path, "rt") as handle:
            text = re.sub(r"/\*.*?\*/", "", handle.read(), flags=re.S)
        # One statement a line, so that a group written on a single line reads like any other.
        text = re.sub(r"([{;])", "\\1\n", text).replace("}", "\n}\n")
        stack = []
        types = {}
        for line in text.splitlines():
            group = GROUP.match(line)
            if group:
                stack.append({"kind": group.group(1), "name": group.group(2), "attrs": {}, "pins": []})
            else:
                attribute = ATTRIBUTE.match(line)
                if attribute and stack:
                    stack[-1]["attrs"][attribute.group(1)] = attribute.group(2)
            for _ in range(line.count("{") - (1 if group else 0)):
                stack.append({"kind": "", "name": "", "attrs": {}, "pins": []})
            for _ in range(line.count("}")):
                if not stack:
                    raise PatchError(f"{path}: unbalanced braces")
                closed = stack.pop()
                close_group(closed, stack[-1] if stack else None, types, masters, partition)
        if stack:
            raise PatchError(f"{path}: unbalanced braces")
    return masters


def close_group(closed, parent, types, masters, partition):
    kind = closed["kind"]
    parent_kind = parent["kind"] if parent else None
    if kind == "type":
        types[closed["name"]] = closed["attrs"]
    elif kind == "pin" and parent_kind in ("cell", "bus"):
        parent["pins"].append((closed["name"], closed["attrs"]))
    elif kind == "bus" and parent_kind == "cell":
        pins = closed["pins"]
        if not pins:
            shape = types.get(closed["attrs"].get("bus_type"))
            if shape is None:
                raise PatchError(f"bus {closed['name']} has no type")
            low, high = sorted((int(shape["bit_from"]), int(shape["bit_to"])))
            pins = [(f"{closed['name']}[{bit}]", {}) for bit in range(low, high + 1)]
        parent["pins"] += [(name, {**closed["attrs"], **attrs}) for name, attrs in pins]
    elif kind in ("ff", "latch", "statetable") and parent_kind == "cell":
        parent["attrs"]["sequential"] = "true"
    elif kind == "cell" and closed["name"] not in masters:
        master = Master(closed["name"])
        attrs = closed["attrs"]
        master.clock_gate = "clock_gating_integrated_cell" in attrs
        master.sequential = master.clock_gate or "sequential" in attrs
        master.partition = partition
        for name, pin in closed["pins"]:
            if pin.get("direction") == "input":
                master.inputs.append(name)
            elif pin.get("direction") == "output":
                master.outputs[name] = pin.get("function")
        if not partition:
            master.compile()
        masters[master.name] = master


def liberty_paths(given):
    if given:
        return given
    if os.environ.get("LIB_FILES"):
        return os.environ["LIB_FILES"].split()
    # Ask make for the library list so that it stays defined in one place.
    query = subprocess.run(
        ["make", "-s", "--no-print-directory", "-f", "tools/tools.mk",
         "--eval", "netlist-patch-libs: ; @echo $(LIB_FILES)", "netlist-patch-libs"],
        cwd=ROOT, capture_output=True, text=True)
    paths = query.stdout.split()
    if query.returncode or not paths:
        raise PatchError("no Liberty files: set LIB_FILES or give --liberty")
    return paths


# VERILOG

VERILOG_TOKEN = re.compile(
    r"(\\\S+)|([A-Za-z_][\w$]*)|(\d+'[bBhHdDoO][0-9a-fA-F_xXzZ]+|\d+)|([()\[\]{},;.:=#])|(\S)")


class Cell:
    def __init__(self, name, master, pins):
        self.name = name
        self.master = master
        self.pins = pins


class Netlist:
    def __init__(self, label):
        self.label = label
        self.top = None
        self.ports = {}
        self.port_nets = {}
        self.cells = {}

    def copy(self, label):
        other = Netlist(label)
        other.top = self.top
        other.ports = dict(self.ports)
        other.port_nets = dict(self.port_nets)
        other.cells = dict(self.cells)
        return other


class VerilogReader:
    def __init__(self, path, label):
        self.path = path
        text = Path(path).read_text()
        self.text = re.sub(r"/\*.*?\*/|//[^\n]*", lambda match: "\n" * match.group(0).count("\n"), text, flags=re.S)
        self.tokens = VERILOG_TOKEN.finditer(self.text)
        self.netlist = Netlist(label)
        self.declared = {}
        self.assigns = {}
        self.advance()

    def advance(self):
        match = next(self.tokens, None)
        if match is None:
            self.token = self.kind = None
            return
        self.kind = match.lastindex
        if self.kind == 5:
            self.fail(f"unexpected character {match.group(5)!r}", match.start())
        self.token = match.group(self.kind)
        self.where = match.start()

    def fail(self, message, where=None):
        where = self.where if where is None else where
        line = self.text.count("\n", 0, where) + 1
        raise PatchError(f"{self.path}:{line}: {message}")

    def take(self, expected=None):
        token = self.token
        if token is None:
            self.fail("unexpected end of file")
        if expected is not None and token != expected:
            self.fail(f"expected {expected!r}, found {token!r}")
        self.advance()
        return token

    def name(self):
        if self.kind not in (1, 2):
            self.fail(f"expected a name, found {self.token!r}")
        return self.take().lstrip("\\")

    def number(self):
        if self.kind != 3 or "'" in self.token:
            self.fail(f"expected a number, found {self.token!r}")
        return int(self.take())

    def read(self):
        self.take("module")
        self.netlist.top = self.name()
        self.take("(")
        while self.token != ")":
            self.name()
            if self.token == ",":
                self.take()
        self.take(")")
        self.take(";")
        while self.token != "endmodule":
            if self.token in ("input", "output", "inout", "wire"):
                self.declaration()
            elif self.token == "assign":
                self.assign()
            else:
                self.instance()
        self.take("endmodule")
        if self.token is not None:
            self.fail("text after endmodule")
        self.finish()
        return self.netlist

    def declaration(self):
        kind = self.take()
        if kind == "inout":
            self.fail("inout ports are not supported")
        bits = None
        if self.token == "[":
            self.take()
            msb = self.number()
            self.take(":")
            lsb = self.number()
            self.take("]")
            step = -1 if msb >= lsb else 1
            bits = list(range(msb, lsb + step, step))
        while True:
            name = self.name()
            nets = [name] if bits is None else [f"{name}[{bit}]" for bit in bits]
            if name in self.declared and self.declared[name] != nets:
                self.fail(f"{name} is declared twice with different widths")
            self.declared[name] = nets
            if kind != "wire":
                for net in nets:
                    self.netlist.ports[net] = kind
            if self.token != ",":
                break
            self.take()
        self.take(";")

    def expression(self):
        if self.token == "{":
            self.take()
            nets = []
            while True:
                nets += self.expression()
                if self.token != ",":
                    break
                self.take()
            self.take("}")
            return nets
        if self.kind == 3:
            return self.constant()
        name = self.name()
        if name not in self.declared:
            self.fail(f"{name} is not declared")
        nets = self.declared[name]
        if self.token != "[":
            return list(nets)
        self.take()
        high = self.number()
        low = high
        if self.token == ":":
            self.take()
            low = self.number()
        self.take("]")
        step = -1 if high >= low else 1
        picked = [f"{name}[{bit}]" for bit in range(high, low + step, step)]
        for net in picked:
            if net not in nets:
                self.fail(f"{net} is out of the declared range")
        return picked

    def constant(self):
        token = self.take()
        match = re.fullmatch(r"(\d+)'([bBhHdDoO])([0-9a-fA-F_]+)", token)
        if not match:
            self.fail(f"cannot read constant {token}")
        width = int(match.group(1))
        value = int(match.group(3).replace("_", ""), {"b": 2, "h": 16, "d": 10, "o": 8}[match.group(2).lower()])
        return [CONSTANTS[(value >> bit) & 1] for bit in range(width - 1, -1, -1)]

    def assign(self):
        self.take("assign")
        left = self.expression()
        self.take("=")
        right = self.expression()
        self.take(";")
        if len(left) != len(right):
            self.fail("assign with different widths")
        for target, source in zip(left, right):
            if target in CONSTANTS or target in self.assigns:
                self.fail(f"{target} is assigned twice")
            self.assigns[target] = source

    def instance(self):
        master = self.name()
        if self.token == "#":
            self.fail("parameters on instances are not supported")
        name = self.name()
        self.take("(")
        pins = {}
        while self.token != ")":
            if self.token != ".":
                self.fail("connections by position are not supported")
            self.take(".")
            pin = self.name()
            self.take("(")
            nets = [] if self.token == ")" else self.expression()
            self.take(")")
            if len(nets) == 1:
                pins[pin] = nets[0]
            else:
                for index, net in enumerate(nets):
                    pins[f"{pin}[{len(nets) - 1 - index}]"] = net
            if self.token == ",":
                self.take()
        self.take(")")
        self.take(";")
        if name in self.netlist.cells:
            self.fail(f"instance {name} appears twice")
        self.netlist.cells[name] = Cell(name, master, pins)

    def finish(self):
        def resolve(net):
            seen = set()
            while net in self.assigns:
                if net in seen:
                    raise PatchError(f"{self.path}: assign loop through {net}")
                seen.add(net)
                net = self.assigns[net]
            return net

        for port, direction in self.netlist.ports.items():
            if direction == "input" and port in self.assigns:
                raise PatchError(f"{self.path}: input port {port} is assigned")
            self.netlist.port_nets[port] = resolve(port)
        if self.assigns:
            for cell in self.netlist.cells.values():
                cell.pins = {pin: resolve(net) for pin, net in cell.pins.items()}


def read_verilog(path, label):
    return VerilogReader(path, label).read()


# CONNECTIVITY

class Design:
    """A netlist bound to the library: drivers, sources, sinks and the gates in evaluation order."""

    def __init__(self, netlist, masters):
        self.netlist = netlist
        self.label = netlist.label
        self.cells = netlist.cells
        self.masters = masters
        self.driver = {}
        self.sources = {}
        self.sinks = {}
        self.gates = []

        for port, direction in netlist.ports.items():
            net = netlist.port_nets[port]
            if direction == "input":
                self.drive(net, ("", port))
                self.sources[("", port)] = net
            else:
                self.sinks[("", port)] = net

        # Register, clock gate and partition outputs are sources, and their inputs are sinks.
        for cell in self.cells.values():
            master = masters.get(cell.master)
            if master is None:
                raise PatchError(f"{self.label}: {cell.name} is a {cell.master}, which no Liberty file defines")
            for pin in cell.pins:
                if pin not in master.outputs and pin not in master.inputs:
                    raise PatchError(f"{self.label}: {cell.name} ({cell.master}) has no pin {pin}")
            boundary = master.sequential or master.partition
            for pin in master.outputs:
                if pin in cell.pins:
                    self.drive(cell.pins[pin], (cell.name, pin))
                    if boundary:
                        self.sources[(cell.name, pin)] = cell.pins[pin]
            if boundary:
                for pin in master.inputs:
                    if pin in cell.pins:
                        self.sinks[(cell.name, pin)] = cell.pins[pin]
            else:
                for pin in master.inputs:
                    if pin not in cell.pins:
                        raise PatchError(f"{self.label}: input {pin} of {cell.name} is not connected")
                self.gates.append(cell)

        for net in self.sinks.values():
            if net not in CONSTANTS and net not in self.driver:
                raise PatchError(f"{self.label}: net {net} has no driver")
        self.order_gates()

    def drive(self, net, driver):
        if net in CONSTANTS:
            raise PatchError(f"{self.label}: {driver} drives a constant")
        if net in self.driver:
            raise PatchError(f"{self.label}: net {net} has two drivers, {self.driver[net]} and {driver}")
        self.driver[net] = driver

    def order_gates(self):
        names = {cell.name for cell in self.gates}
        waiting = {}
        users = {}
        ready = []
        for cell in self.gates:
            count = 0
            for net in self.gate_inputs(cell.name):
                if net in CONSTANTS:
                    continue
                driver = self.driver.get(net)
                if driver is None:
                    raise PatchError(f"{self.label}: net {net} at {cell.name} has no driver")
                if driver[0] in names:
                    count += 1
                    users.setdefault(driver[0], []).append(cell.name)
            waiting[cell.name] = count
            if count == 0:
                ready.append(cell.name)
        order = []
        while ready:
            name = ready.pop()
            order.append(self.cells[name])
            for user in users.get(name, []):
                waiting[user] -= 1
                if waiting[user] == 0:
                    ready.append(user)
        if len(order) != len(self.gates):
            looped = sorted(name for name, count in waiting.items() if count > 0)
            raise PatchError(f"{self.label}: combinational loop through {len(looped)} gates, such as {looped[0]}")
        self.gates = order
        self.position = {cell.name: index for index, cell in enumerate(order)}

    def is_gate(self, name):
        return name in self.position

    def gate_inputs(self, name):
        cell = self.cells[name]
        return [cell.pins[pin] for pin in self.masters[cell.master].inputs]


# SIMULATION

class Stimulus:
    """Source values, the same for a source of the same name in every netlist.

    The random patterns come first. Each cube then adds REPEAT patterns that hold its sources at the cube's values
    and leave the other sources random.
    """

    def __init__(self, seed, patterns, cubes=()):
        self.seed = seed
        self.patterns = patterns
        self.width = patterns + len(cubes) * REPEAT
        self.mask = (1 << self.width) - 1
        self.cache = {}
        self.held = {}
        for index, cube in enumerate(cubes):
            for key, value in dict(cube).items():
                self.held.setdefault(key, []).append((index, value))

    def vector(self, key):
        if key not in self.cache:
            generator = random.Random(f"{self.seed}/{key[0]}/{key[1]}")
            blocks = self.patterns // 2 // BLOCK
            value = generator.getrandbits(self.patterns - blocks * BLOCK)
            # The upper half holds each source towards 0 or 1 in some blocks, so that wide compares are hit.
            for block in range(blocks):
                bias = generator.choice(("even", "low", "high"))
                words = [generator.getrandbits(BLOCK) for _ in range(3)]
                if bias == "even":
                    bits = words[0]
                elif bias == "low":
                    bits = words[0] & words[1] & words[2]
                else:
                    bits = words[0] | words[1] | words[2]
                value |= bits << (self.patterns - (block + 1) * BLOCK)
            held = generator.getrandbits(self.width - self.patterns)
            for index, bit in self.held.get(key, ()):
                block = ((1 << REPEAT) - 1) << (index * REPEAT)
                held = held | block if bit else held & ~block
            self.cache[key] = value | (held << self.patterns)
        return self.cache[key]


# RARE CONDITIONS

class Justifier:
    """Finds source values that set a net to a value, by backtracing through prime implicants of the cells."""

    def __init__(self, design, generator):
        self.design = design
        self.generator = generator
        self.implicants = {}

    def cubes(self, master, pin, value):
        key = (master.name, pin, value)
        if key not in self.implicants:
            self.implicants[key] = prime_implicants(master, pin, value)
        return self.implicants[key]

    def find(self, net, value):
        self.assigned = {}
        self.budget = JUSTIFY_BUDGET
        if not self.justify(net, value):
            return None
        design = self.design
        return {design.driver[net]: bit for net, bit in self.assigned.items()
                if net in design.driver and not design.is_gate(design.driver[net][0])}

    def justify(self, net, value):
        if net in CONSTANTS:
            return (net == CONSTANTS[1]) == bool(value)
        if net in self.assigned:
            return self.assigned[net] == value
        driver = self.design.driver.get(net)
        if driver is None:
            return False
        self.assigned[net] = value
        if not self.design.is_gate(driver[0]):
            return True
        cell = self.design.cells[driver[0]]
        master = self.design.masters[cell.master]
        choices = self.cubes(master, driver[1], value)
        for cube in sorted(choices, key=lambda cube: len(cube) + 2 * self.generator.random())[:3]:
            self.budget -= 1
            if self.budget < 0:
                break
            kept = dict(self.assigned)
            if all(self.justify(cell.pins[master.inputs[index]], bit) for index, bit in cube):
                return True
            self.assigned = kept
        del self.assigned[net]
        return False


def prime_implicants(master, pin, value):
    """Cubes, as (input index, value) pairs, that set the output pin to value, with no literal to spare."""
    count = len(master.inputs)
    full = (1 << (1 << count)) - 1
    variables = exhaustive_vectors(count)
    table = master.evaluators[pin](variables, full)
    onset = table if value else full ^ table
    valid = {}

    def cover(cube):
        mask = full
        for index, bit in cube:
            mask &= variables[index] if bit else full ^ variables[index]
        return mask

    def walk(index, cube):
        if index == count:
            valid[cube] = cover(cube) & ~onset == 0
            return
        walk(index + 1, cube)
        walk(index + 1, cube + ((index, 0),))
        walk(index + 1, cube + ((index, 1),))

    walk(0, ())
    primes = []
    for cube, ok in valid.items():
        if ok and not any(valid[cube[:position] + cube[position + 1:]] for position in range(len(cube))):
            primes.append(cube)
    return primes


def exhaustive_vectors(count):
    size = 1 << count
    mask = (1 << size) - 1
    vectors = []
    for index in range(count):
        period = 1 << (index + 1)
        block = ((1 << (1 << index)) - 1) << (1 << index)
        vectors.append(block * (mask // ((1 << period) - 1)))
    return vectors


def rare_cubes(designs, seed, patterns):
    """Cubes for the values that random patterns leave rare in each design given."""
    stimulus = Stimulus(seed, patterns)
    generator = random.Random(f"{seed}/cubes")
    cubes = {}
    for design in designs:
        values = simulate(design, stimulus)
        justifier = Justifier(design, generator)
        for net, value in sorted(values.items()):
            if net not in design.driver or not design.is_gate(design.driver[net][0]):
                continue
            ones = bin(value).count("1")
            if min(ones, stimulus.width - ones) >= MIN_EVENTS:
                continue
            cube = justifier.find(net, 1 if ones < MIN_EVENTS else 0)
            if cube:
                cubes.setdefault(frozenset(cube.items()), None)
    return [dict(cube) for cube in cubes]


def simulate(design, stimulus):
    mask = stimulus.mask
    values = {CONSTANTS[0]: 0, CONSTANTS[1]: mask}
    for key, net in design.sources.items():
        values[net] = stimulus.vector(key)
    for cell in design.gates:
        master = design.masters[cell.master]
        inputs = [values[cell.pins[pin]] for pin in master.inputs]
        for pin, evaluate in master.evaluators.items():
            if pin in cell.pins:
                values[cell.pins[pin]] = evaluate(inputs, mask)
    return values


def fanin_cone(design, root, stop):
    """Gates between root and the nets where stop gives a variable, and those variables by net.

    Returns None when the cone holds more than CONE_LIMIT gates.
    """
    gates = set()
    variables = {}
    stack = [root]
    seen = set()
    while stack:
        net = stack.pop()
        if net in seen or net in CONSTANTS:
            continue
        seen.add(net)
        variable = stop(net) if net != root or not design.is_gate(design.driver[net][0]) else None
        if variable is not None:
            variables[net] = variable
            continue
        gate = design.driver[net][0]
        gates.add(gate)
        if len(gates) > CONE_LIMIT:
            return None
        stack += design.gate_inputs(gate)
    return gates, variables


def cone_nets(design, root):
    """Nets of the fan-in cone of root, nearest first, up to CONE_LIMIT gates."""
    found = {root}
    queue = deque([root])
    gates = 0
    while queue and gates < CONE_LIMIT:
        driver = design.driver.get(queue.popleft())
        if driver is None or not design.is_gate(driver[0]):
            continue
        gates += 1
        for net in design.gate_inputs(driver[0]):
            if net not in found:
                found.add(net)
                queue.append(net)
    return found


def evaluate(design, root, gates, preset, mask):
    values = {CONSTANTS[0]: 0, CONSTANTS[1]: mask, **preset}
    for name in sorted(gates, key=design.position.get):
        cell = design.cells[name]
        master = design.masters[cell.master]
        inputs = [values[cell.pins[pin]] for pin in master.inputs]
        for pin, function in master.evaluators.items():
            if pin in cell.pins:
                values[cell.pins[pin]] = function(inputs, mask)
    return values[root]


def exhaustive_equal(first_cone, second_cone):
    """Compares two roots over every value of their variables. Each cone is (design, root, gates, variables)."""
    names = sorted(set(first_cone[3].values()) | set(second_cone[3].values()), key=str)
    if len(names) > EXHAUSTIVE_LIMIT:
        return None
    mask = (1 << (1 << len(names))) - 1
    vectors = dict(zip(names, exhaustive_vectors(len(names))))
    values = []
    for design, root, gates, variables in (first_cone, second_cone):
        preset = {net: vectors[variable] for net, variable in variables.items()}
        values.append(evaluate(design, root, gates, preset, mask))
    return values[0] == values[1]


def entropy_ok(signature, width):
    ones = bin(signature).count("1")
    return min(ones, width - ones) >= MIN_EVENTS


# PATCH

def eco_name(prefix, name):
    return prefix + name.replace("_", "")


def scan_master(master):
    match = re.fullmatch(r"DFFHQNx(\d+)_ASAP7_75t_(\w+)", master)
    if not match:
        raise PatchError(f"new register master {master} has no scan twin")
    return f"SDFHx{match.group(1)}_ASAP7_75t_{match.group(2)}"


class Matcher:
    """Finds, for a net of the patched netlist, a net of the frozen netlist with the same function."""

    def __init__(self, frozen, patched, routed, stimulus):
        self.frozen = frozen
        self.patched = patched
        self.routed = routed
        self.width = stimulus.width
        self.frozen_values = simulate(frozen, stimulus)
        self.patched_values = simulate(patched, stimulus)
        self.routed_values = simulate(routed, stimulus)
        self.index = {}
        for net, value in self.frozen_values.items():
            if net not in CONSTANTS and net in frozen.driver:
                self.index.setdefault(value, []).append(net)
        for nets in self.index.values():
            nets.sort()

        # Proved pairs serve as cut points in later proofs, so the patched gates are taken in order.
        self.proved = {}
        for cell in patched.gates:
            for pin in patched.masters[cell.master].evaluators:
                net = cell.pins.get(pin)
                if net is None:
                    continue
                for frozen_net in self.index.get(self.patched_values[net], [])[:PROOF_CANDIDATES]:
                    if self.prove(net, frozen_net):
                        self.proved[net] = frozen_net
                        break

    def source_variable(self, design, net):
        driver = design.driver.get(net)
        if driver is None or design.is_gate(driver[0]):
            return None
        return self.frozen.sources.get(driver, driver)

    def prove(self, patched_net, frozen_net):
        """True when the two nets are equal for every source value, False when they differ, None when unknown.

        The first attempt runs both cones down to their sources. The second stops the patched cone at nets
        already proved whose partners lie in the frozen cone, and the frozen cone at those partners. Its
        variables need not be independent, so a difference there proves nothing.
        """
        first = fanin_cone(self.patched, patched_net, lambda net: self.source_variable(self.patched, net))
        second = fanin_cone(self.frozen, frozen_net, lambda net: self.source_variable(self.frozen, net))
        if first and second:
            equal = exhaustive_equal((self.patched, patched_net) + first, (self.frozen, frozen_net) + second)
            if equal is not None:
                return equal
        near = cone_nets(self.frozen, frozen_net)
        first = fanin_cone(self.patched, patched_net, lambda net: self.source_variable(self.patched, net) or (
            self.proved[net] if self.proved.get(net) in near else None))
        if not first:
            return None
        anchors = set(first[1].values())
        second = fanin_cone(self.frozen, frozen_net,
                            lambda net: net if net in anchors else self.source_variable(self.frozen, net))
        if not second:
            return None
        equal = exhaustive_equal((self.patched, patched_net) + first, (self.frozen, frozen_net) + second)
        return True if equal else None

    def routed_net(self, frozen_net):
        """The routed netlist's net for a frozen net, through the frozen net's driver."""
        driver = self.frozen.driver[frozen_net]
        if driver[0] == "":
            return self.routed.netlist.port_nets.get(driver[1])
        cell = self.routed.cells.get(driver[0])
        if cell is None:
            return None
        return cell.pins.get(driver[1])

    def find(self, patched_net):
        value = self.patched_values[patched_net]
        if value in (0, (1 << self.width) - 1):
            return None
        rich = entropy_ok(value, self.width)
        driver = self.patched.driver.get(patched_net)
        candidates = self.index.get(value, [])
        source = driver is not None and not self.patched.is_gate(driver[0])
        same = [net for net in candidates if source and self.frozen.driver[net] == driver]
        proved = [self.proved[patched_net]] if patched_net in self.proved else []
        for frozen_net in same + proved + [net for net in candidates if net not in same + proved]:
            routed_net = self.routed_net(frozen_net)
            if routed_net is None or self.routed_values.get(routed_net) != value:
                continue
            if frozen_net in same:
                return frozen_net, routed_net, "name"
            proof = True if frozen_net in proved else self.prove(patched_net, frozen_net)
            if proof is False or (proof is None and not rich):
                continue
            return frozen_net, routed_net, "proved" if proof else "signature"
        return None


class Patch:
    def __init__(self):
        self.cells = {}
        self.nets = {}
        self.cuts = {}
        self.moves = {}
        self.changed = []
        self.unchanged_proved = 0
        self.unchanged_signature = 0
        self.dropped = []


def derive_patch(matcher):
    frozen, patched = matcher.frozen, matcher.patched
    patch = Patch()

    # SINKS TO PATCH
    for key, net in sorted(patched.sinks.items()):
        frozen_net = frozen.sinks.get(key)
        if frozen_net is not None and matcher.frozen_values[frozen_net] == matcher.patched_values[net]:
            proof = matcher.prove(net, frozen_net)
            if proof is False:
                patch.changed.append(key)
            elif proof:
                patch.unchanged_proved += 1
            else:
                patch.unchanged_signature += 1
        else:
            patch.changed.append(key)
    patch.dropped = sorted(key for key in frozen.sinks if key not in patched.sinks)

    # NEW LOGIC
    pending = []
    for key in patch.changed:
        if key[0] == "":
            raise PatchError(f"output port {key[1]} changes, which the patch format cannot express")
        if key[0] in frozen.cells:
            patch.moves[key] = patched.sinks[key]
        else:
            add_cell(patch, patched, key[0])
        pending.append(patched.sinks[key])
    while pending:
        net = pending.pop()
        if net in patch.nets or net in patch.cuts:
            continue
        if net in CONSTANTS:
            patch.nets[net] = "eco_net_tie" + ("hi" if net == CONSTANTS[1] else "lo")
            continue
        match = matcher.find(net)
        if match:
            patch.cuts[net] = match
            continue
        driver = patched.driver[net]
        if not driver[0]:
            raise PatchError(f"port net {net} has no match in the frozen netlist")
        if driver[0] in frozen.cells and not patched.is_gate(driver[0]):
            raise PatchError(f"{driver[0]} {driver[1]} has no match in the frozen netlist")
        pending += add_cell(patch, patched, driver[0])
    return patch


def add_cell(patch, patched, name):
    """Adds a cell of the patched netlist and returns the nets at its inputs."""
    if name in patch.cells:
        return []
    cell = patched.cells[name]
    master = patched.masters.get(cell.master)
    if master is None:
        raise PatchError(f"the patch would need a new partition instance {name}")
    patch.cells[name] = cell
    for pin in master.outputs:
        if pin in cell.pins:
            patch.nets[cell.pins[pin]] = eco_name("eco_net_", cell.pins[pin])
    return [cell.pins[pin] for pin in master.inputs if pin in cell.pins]


def realize(patch, patched, net_name):
    """The new cells and moves in the names that net_name gives each patched net."""
    cells = []
    for name, cell in patch.cells.items():
        master = patched.masters[cell.master]
        if master.sequential:
            cell_name = name
            cell_master = cell.master if master.clock_gate else scan_master(cell.master)
        else:
            cell_name = eco_name("eco_", name)
            cell_master = cell.master
        pins = {pin: net_name(net) for pin, net in cell.pins.items()}
        cells.append(Cell(cell_name, cell_master, pins))
    for constant in CONSTANTS:
        if constant in patch.nets:
            high = constant == CONSTANTS[1]
            cells.append(Cell("eco_tie" + ("hi" if high else "lo"),
                              "TIEHIx1_ASAP7_75t_L" if high else "TIELOx1_ASAP7_75t_L",
                              {"H" if high else "L": patch.nets[constant]}))
    cells.sort(key=lambda cell: (not patched.masters[cell.master].sequential, natural(cell.name)))
    moves = {key: net_name(net) for key, net in patch.moves.items()}
    return cells, moves


def natural(name):
    return [int(part) if part.isdigit() else part for part in re.split(r"(\d+)", name)]


def apply(base, cells, moves, label):
    netlist = base.copy(label)
    for (name, pin), net in moves.items():
        cell = netlist.cells[name]
        netlist.cells[name] = Cell(name, cell.master, {**cell.pins, pin: net})
    for cell in cells:
        if cell.name in netlist.cells:
            raise PatchError(f"new cell {cell.name} clashes with an existing instance")
        netlist.cells[cell.name] = cell
    return netlist


# CHECKS

def compare_sinks(design, reference, stimulus, skip=()):
    values = simulate(design, stimulus)
    reference_values = simulate(reference, stimulus)
    missing = [key for key in reference.sinks if key not in design.sinks and key not in skip]
    wrong = [key for key, net in reference.sinks.items()
             if key in design.sinks and key not in skip and values[design.sinks[key]] != reference_values[net]]
    return sorted(missing), sorted(wrong)


def show(key):
    return f"{key[0]} {key[1]}" if key[0] else f"port {key[1]}"


# OUTPUT

def tcl_list(name, rows):
    lines = [f"set {name} {{"]
    for row in rows:
        words = row if isinstance(row, tuple) else (row,)
        for word in words:
            if not word or re.search(r"[\s{}\\\"]", word):
                raise PatchError(f"{word!r} cannot stand in a Tcl list as it is")
        lines.append("  {" + " ".join(words) + "}" if isinstance(row, tuple) else "  " + row)
    return "\n".join(lines + ["}"]) + "\n"


def write_outputs(out, args, masters, cells, nets, moves, summary):
    sequential = [cell for cell in cells if masters[cell.master].sequential]
    registers = [cell.name for cell in sequential if not masters[cell.master].clock_gate]
    gates = [cell.name for cell in sequential if masters[cell.master].clock_gate]
    pins = [(cell.name, pin, net) for cell in cells for pin, net in sorted(cell.pins.items())]
    header = (f"# Generated by eco/netlist_patch.py from {args.frozen}, {args.patched} and {args.routed}.\n")
    text = header
    text += tcl_list("eco_cells", [(cell.name, cell.master) for cell in cells])
    text += tcl_list("eco_nets", sorted(nets, key=natural))
    text += tcl_list("eco_pins", pins)
    text += tcl_list("eco_moves", [(name, pin, net) for (name, pin), net in
                                   sorted(moves.items(), key=lambda move: natural(" ".join(move[0])))])
    text += tcl_list("eco_registers", registers)
    text += tcl_list("eco_clock_gates", gates)
    out.parent.mkdir(parents=True, exist_ok=True)
    out.write_text(text)
    out.with_suffix(".txt").write_text(header + "\n".join(summary) + "\n")


def summarize(patch, cells, nets, moves, checks):
    counts = Counter(cell.master for cell in cells)
    kinds = Counter(kind for _, _, kind in patch.cuts.values())
    lines = [
        f"sinks changed: {len(patch.changed)} "
        f"({sum(1 for key in patch.changed if key[0] in patch.cells)} on new cells, {len(moves)} moved)",
        f"sinks unchanged: {patch.unchanged_proved} proved, "
        f"{patch.unchanged_signature} on signatures only",
        f"new cells: {len(cells)}",
    ]
    lines += [f"  {master}: {count}" for master, count in sorted(counts.items())]
    lines += [
        f"new nets: {len(nets)}",
        f"reconnections: {len(moves)}",
        f"cut points: {len(patch.cuts)} ({kinds['name']} by name, {kinds['proved']} proved, "
        f"{kinds['signature']} on signatures only)",
        f"sinks of the frozen netlist that the patched one lacks: {len(patch.dropped)}",
    ]
    lines += checks
    return lines


def default_views(routed):
    views = Path(routed).resolve().parent.parent / "views"
    return [views / f"{name}.lib" for name in PARTITIONS]


def run(args):
    for path in (args.out, args.out.with_suffix(".txt")):
        path.unlink(missing_ok=True)
    masters = read_liberty(liberty_paths(args.liberty))
    masters.update(read_liberty(args.partition_view or default_views(args.routed), partition=True))
    frozen = Design(read_verilog(args.frozen, "frozen"), masters)
    patched = Design(read_verilog(args.patched, "patched"), masters)
    routed = Design(read_verilog(args.routed, "routed"), masters)

    # MATCH AND PATCH
    cubes = rare_cubes([frozen, patched], args.seed, args.patterns)
    matcher = Matcher(frozen, patched, routed, Stimulus(args.seed, args.patterns, cubes))
    patch = derive_patch(matcher)
    for key in patch.moves:
        if key[0] not in routed.cells or key not in routed.sinks:
            raise PatchError(f"{show(key)} has no counterpart in the routed netlist")

    frozen_cells, frozen_moves = realize(patch, patched, lambda net: patch.nets.get(net) or patch.cuts[net][0])
    routed_cells, routed_moves = realize(patch, patched, lambda net: patch.nets.get(net) or patch.cuts[net][1])
    for cell in routed_cells:
        if cell.name in routed.cells:
            raise PatchError(f"new cell {cell.name} clashes with a routed instance")
    routed_nets = {net for cell in routed.cells.values() for net in cell.pins.values()}
    new_nets = Counter(patch.nets.values())
    for net, count in new_nets.items():
        if count > 1 or net in routed_nets or net in routed.netlist.ports:
            raise PatchError(f"new net {net} clashes with another net")

    # CHECK AGAINST THE PATCHED NETLIST
    frozen_after = Design(apply(frozen.netlist, frozen_cells, frozen_moves, "frozen with the patch"), masters)
    check_cubes = rare_cubes([frozen_after, patched], args.seed + 1, args.check_patterns)
    stimulus = Stimulus(args.seed + 1, args.check_patterns, check_cubes)
    missing, wrong = compare_sinks(frozen_after, patched, stimulus)
    checks = [f"patterns: {matcher.width} to match ({len(cubes)} cubes), {stimulus.width} to check "
              f"({len(check_cubes)} cubes, seed {args.seed + 1})",
              f"frozen netlist with the patch against the patched netlist: {len(patched.sinks)} sinks, "
              f"{len(missing)} missing, {len(wrong)} different"]

    # Scan stitching drives the output ports that synthesis ties off, so those stay out of the routed check.
    # Any other sink where the routed netlist differs from the frozen one is an error.
    frozen_values = simulate(frozen, stimulus)
    routed_missing, before = compare_sinks(routed, frozen, stimulus)
    scan_ports = {key for key in before
                  if key[0] == "" and frozen_values[frozen.sinks[key]] in (0, stimulus.mask)}
    unexplained = sorted(set(before) - scan_ports)
    routed_after = Design(apply(routed.netlist, routed_cells, routed_moves, "routed with the patch"), masters)
    after_missing, routed_wrong = compare_sinks(routed_after, patched, stimulus, skip=scan_ports)
    routed_missing += after_missing
    checks.append(f"routed netlist against the frozen netlist before the patch: {len(frozen.sinks)} sinks, "
                  f"{len(unexplained)} different, {len(scan_ports)} tied-off output ports driven by scan")
    checks.append(f"routed netlist with the patch against the patched netlist: "
                  f"{len(patched.sinks) - len(scan_ports)} sinks, {len(routed_missing)} missing, "
                  f"{len(routed_wrong)} different")

    nets = sorted(patch.nets.values())
    summary = summarize(patch, routed_cells, nets, routed_moves, checks)
    print("\n".join(summary))
    failures = [("routed differs from frozen", key) for key in unexplained]
    failures += [("missing", key) for key in missing + routed_missing]
    failures += [("different", key) for key in wrong + routed_wrong]
    for kind, key in failures[:20]:
        print(f"FAIL {kind}: {show(key)}")
    if len(failures) > 20:
        print(f"FAIL and {len(failures) - 20} more")
    if failures:
        return 1
    write_outputs(args.out, args, masters, routed_cells, nets, routed_moves, summary)
    print(f"wrote {args.out}")
    return 0


def main(argv=None):
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--frozen", required=True, help="release netlist from synthesis")
    parser.add_argument("--patched", required=True, help="patched RTL's netlist from synthesis")
    parser.add_argument("--routed", required=True, help="netlist of the routed database")
    parser.add_argument("--out", type=Path, default=ROOT / "build/fse_tile_eco/patch.tcl")
    parser.add_argument("--liberty", action="append", default=[])
    parser.add_argument("--partition-view", action="append", default=[], help="Liberty view of a partition")
    parser.add_argument("--patterns", type=int, default=PATTERNS)
    parser.add_argument("--check-patterns", type=int, default=CHECK_PATTERNS)
    parser.add_argument("--seed", type=int, default=1)
    args = parser.parse_args(argv)
    # The backtrace for rare values follows a cone in recursion, and cones can be deep.
    sys.setrecursionlimit(20000)
    try:
        return run(args)
    except (OSError, PatchError) as error:
        print(f"netlist_patch: {error}", file=sys.stderr)
        return 1


if __name__ == "__main__":
    sys.exit(main())
