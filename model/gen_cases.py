#!/usr/bin/env python3
import argparse
import os
import random
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))

from fse_model import (  # noqa: E402
    CTRL_DRAIN, CTRL_END, CTRL_EVENT, CTRL_IDLE, CTRL_RESET, FANINS, GATES, HALF_WORDS, LANES, MERGE_WIDTH, REG_CONTROL,
    REG_DETECTED, REG_ID, REG_SIM_CYCLE, REG_STATUS, TT_AND2, TT_AND4, TT_COPY0, TT_MUX, TT_ONE, TT_OR2, TT_OR4,
    TT_XOR2, TT_XOR4, TT_ZERO, Tile,
    cfg_read_word, cfg_write_word, cycle_word, decode_result, gate_word, lfsr_step, locator_fields, result_line, run,
    site, stimulus_line,
)

TT_XOR3 = 0x9696
XOR_TABLES = {1: TT_COPY0, 2: TT_XOR2, 3: TT_XOR3, 4: TT_XOR4}
GENERATOR = "model/gen_cases.py"
SETTLED = 20


class Case:
    """Stimulus items of one case, run through the model as they are made so the generator can look at its state."""

    def __init__(self, name, seed=1):
        self.name = name
        self.random = random.Random(seed)
        self.tile = Tile()
        self.items = []
        self.results = []
        self.observe = [0] * 32
        self.gate_merged = {}
        self.gate_blocks = {}
        self.phases = []
        self.events = 0
        self.taken = {}

    # STIMULUS
    def event(self, word):
        self.items.append((CTRL_EVENT, word))
        self.events += 1
        words = self.tile.event(word)
        self.results.extend(words)
        return words

    def gate(self, gate, fanins=(), truth=TT_ZERO, sites=(), used=None, site_count=None, reserved=0):
        if used is None:
            used = (1 << len(fanins)) - 1
        before = [lane.merged for lane in self.tile.lanes]
        words = self.event(gate_word(gate, fanins, truth, used, sites, site_count, reserved))
        self.taken[gate] = self.events
        result = decode_result(words[-1])
        result["merged"] = [lane.merged - count for lane, count in zip(self.tile.lanes, before)]
        self.gate_merged[len(self.items) - 1] = sum(result["merged"])
        self.gate_blocks[len(self.items) - 1] = max(1, max(-(-count // MERGE_WIDTH) for count in result["merged"]))
        return result

    def cycle(self):
        self.event(cycle_word())

    def write(self, address, data):
        self.event(cfg_write_word(address, data))
        if address < 0x20:
            self.observe[address] = data

    def read(self, address, data=0):
        return decode_result(self.event(cfg_read_word(address, data))[0])["data"]

    def clear(self):
        self.write(REG_CONTROL, 1)

    def idle(self, cycles):
        self.items.append((CTRL_IDLE, cycles))

    def drain(self):
        self.items.append((CTRL_DRAIN, 0))

    def reset(self, cycles):
        self.items.append((CTRL_RESET, cycles))
        self.tile.reset()
        self.results.append((1 << 256) - 1)
        self.observe = [0] * 32

    def set_observe(self, gates, value=True):
        touched = set()
        for gate in gates:
            register = gate >> 6
            if value:
                self.observe[register] |= 1 << (gate & 63)
            else:
                self.observe[register] &= ~(1 << (gate & 63))
            touched.add(register)
        for register in sorted(touched):
            self.write(register, self.observe[register])

    # STATE
    def lengths(self, gate):
        return [locator_fields(self.tile.locators[gate][l])[2] for l in range(LANES)]

    def merged(self):
        return sum(lane.merged for lane in self.tile.lanes)

    def index(self):
        return len(self.items)

    def phase(self, name, first, last):
        """Record lines first to last as a phase.

        Besides its lines, a phase carries its merged entries, those of every gate but the first, and the cycles that
        the events after the first gate take at the lanes' root rate: a gate takes as many cycles as its fullest lane
        has blocks, and at least one, and every other event takes one.
        """
        lines = [line for line in sorted(self.gate_merged) if first <= line <= last]
        total = sum(self.gate_merged[line] for line in lines)
        later = total - (self.gate_merged[lines[0]] if lines else 0)
        start = lines[0] + 1 if lines else last + 1
        cycles = sum(self.gate_blocks.get(line, 1) for line in range(start, last + 1)
                     if self.items[line][0] == CTRL_EVENT)
        self.phases.append((name, first, last, total, later, cycles))

    # FILES
    def finish(self, folder):
        self.items.append((CTRL_END, 0))
        expected = run(self.items)
        if expected != self.results + [expected[-1]]:
            raise RuntimeError(f"{self.name}: replay differs from the live run")
        with open(os.path.join(folder, f"{self.name}.ev.hex"), "w") as handle:
            handle.writelines(stimulus_line(control, word) + "\n" for control, word in self.items)
        with open(os.path.join(folder, f"{self.name}.res.hex"), "w") as handle:
            handle.writelines(result_line(word) + "\n" for word in expected)
        return expected


def check(condition, message):
    if not condition:
        raise RuntimeError(message)


def lane_faults(lane, numbers):
    return [number << 2 | lane for number in numbers]


def xor_gate(case, gate, fanins, sites=()):
    return case.gate(gate, fanins, XOR_TABLES[len(fanins)], sites)


def leaf(case, gate, faults):
    """Constant 0 with a stuck-at-1 site on its output for each fault, so each fault leaves one entry of value 1."""
    return case.gate(gate, truth=TT_ZERO, sites=[site(fault, 0, 1) for fault in faults])


def x_leaf(case, gate, unknown, zero, faults):
    """AND of an unknown and a constant 0: a stuck-at-1 on the 0 input gives an entry of value X."""
    return case.gate(gate, (unknown, zero), TT_AND2, [site(fault, 2, 1) for fault in faults])


def xor_tree(case, gates, faults, root):
    """Leaves of eight faults joined by XOR gates of four fanins, the last one numbered root."""
    level = []
    for start in range(0, len(faults), 8):
        gate = next(gates)
        leaf(case, gate, faults[start:start + 8])
        level.append(gate)
    while len(level) > 4:
        upper = []
        for start in range(0, len(level), 4):
            gate = next(gates)
            xor_gate(case, gate, level[start:start + 4])
            upper.append(gate)
        level = upper
    return xor_gate(case, root, level)


def clear_between_detections(case, gates, before, after, root, observed):
    """A clear right behind an observe gate with detections and right ahead of two observe gates with detections.

    DETECTED must show only the 16 detections after the clear, although the words of both sides can be in flight at
    once. after holds 32 faults.
    """
    case.set_observe([root] + observed)
    case.read(REG_DETECTED)
    result = xor_tree(case, gates, before, root)
    check(all(lane["detected"] for lane in result["lanes"]), "detections in every lane ahead of the clear")
    case.clear()
    for gate, start in zip(observed, (0, 8)):
        result = leaf(case, gate, after[start:start + 8])
        check(all(lane["detected"] for lane in result["lanes"]), "detections behind the clear")
    check(case.read(REG_DETECTED) == 16, "only the detections behind the clear")

    # the same with reads on both sides, and CLEAR written with every data bit set
    leaf(case, observed[0], after[16:24])
    check(case.read(REG_DETECTED) == 24, "counting on")
    case.write(REG_CONTROL, (1 << 64) - 1)
    check(case.read(REG_DETECTED) == 0, "cleared")
    leaf(case, observed[1], after[24:32])
    check(case.read(REG_DETECTED) == 8, "counting again")


# DIRECTED
def case_directed():
    case = Case("directed", 11)
    zero, one, unknown = 0, 1, 2

    # registers after reset
    for address in (REG_ID, REG_STATUS, REG_SIM_CYCLE, REG_CONTROL, 0x00, 0x1F, REG_DETECTED, 0x25, 0x7F, 0xFF):
        case.read(address)
    case.read(REG_ID, data=0x1234)
    case.write(REG_ID, 0)
    case.write(REG_SIM_CYCLE, 0x55)
    case.write(REG_DETECTED, (1 << 64) - 1)
    case.write(0xFF, 0xFF)
    case.write(REG_CONTROL, 0xFFFE)
    for address in (REG_ID, REG_SIM_CYCLE, REG_DETECTED, 0xFF, REG_CONTROL, REG_STATUS):
        case.read(address)

    # observe table
    for register in range(32):
        case.write(register, case.random.getrandbits(64))
    for register in range(32):
        case.read(register)
    for register in range(32):
        case.write(register, 0)
    case.set_observe(range(64, 1024))
    case.read(1)
    case.read(15)
    case.read(16)

    # cycle counter
    for _ in range(3):
        case.cycle()
    case.read(REG_SIM_CYCLE)

    # constants and gate kinds over 0, 1 and X
    case.gate(zero, truth=TT_ZERO)
    case.gate(one, truth=TT_ONE)
    kinds = [(TT_AND2, 2), (TT_OR2, 2), (TT_XOR2, 2), (TT_MUX, 3), (TT_COPY0, 1), (TT_AND4, 4), (TT_OR4, 4),
             (TT_XOR4, 4)]
    sources = [zero, one, unknown]
    fault = 0
    gate = 64
    swept = []
    for truth, inputs in kinds:
        combinations = [[]]
        for _ in range(inputs):
            combinations = [c + [s] for c in combinations for s in sources]
        if inputs == 4:
            combinations = case.random.sample(combinations, 12)
        for fanins in combinations:
            pins = list(range(inputs + 1))
            sites = []
            for pin in pins:
                for stuck in (0, 1):
                    if len(sites) < 8:
                        sites.append(site(fault, pin, stuck))
                        fault += 1
            case.random.shuffle(sites)
            case.gate(gate, fanins, truth, sites)
            swept.append(gate)
            gate += 1
    case.read(REG_STATUS)

    # DETECTED keeps its count through writes to it, to CONTROL without CLEAR and to SIM_CYCLE
    count = case.read(REG_DETECTED)
    check(count > 0, "the sweep reports detections")
    for address, data in ((REG_DETECTED, 0), (REG_DETECTED, (1 << 64) - 1), (REG_DETECTED, 0x5A5A),
                          (REG_CONTROL, 0xFFFE), (REG_SIM_CYCLE, 0)):
        case.write(address, data)
        check(case.read(REG_DETECTED) == count, "DETECTED is read-only")
    case.read(REG_DETECTED, data=(1 << 64) - 1)
    case.read(0x25)

    # copies of every swept gate, outside the observe range, drop the detected entries
    for number, source in enumerate(swept):
        case.gate(1024 + number, (source,), TT_COPY0)

    # unused fanins point at gates with lists and are not read
    carrier = 1200
    case.gate(carrier, truth=TT_ZERO, sites=[site(4000 + j, 0, 1) for j in range(8)])
    case.gate(1201, (carrier, zero, carrier, one), TT_AND2, used=0b0010)
    case.gate(1202, (carrier, unknown, carrier, one), 0xCC00, used=0b1010)
    case.gate(1203, (unknown, carrier, unknown, carrier), TT_OR2, used=0b0000)
    case.gate(1204, (carrier, one, zero, unknown), TT_MUX, used=0b0111, sites=[site(4100, 1, 1), site(4101, 4, 0)])
    case.gate(1205, (one, carrier), TT_AND2, used=0b0001, sites=[site(4102, 1, 0), site(4103, 2, 1)])
    case.read(REG_STATUS)

    # site errors and duplicates
    case.gate(300, (one, one), TT_AND2, [site(5000, 5, 0), site(5001, 6, 1), site(5002, 7, 0), site(5003, 0, 0)])
    case.read(REG_STATUS)
    case.write(REG_STATUS, 1 << 2)
    case.read(REG_STATUS)
    case.gate(301, (one, zero), TT_OR2, [site(5010, 0, 0), site(5010, 1, 0), site(5011, 2, 0), site(5011, 0, 1)])
    case.read(REG_STATUS)
    case.gate(302, (zero,), TT_COPY0, [site(5020 + j, 0, 1) for j in range(8)], site_count=9)
    case.gate(303, (zero,), TT_COPY0, [site(5030 + j, 0, 1) for j in range(8)], site_count=15)
    case.read(REG_STATUS)
    case.write(REG_STATUS, 0b1111)
    case.read(REG_STATUS)
    case.gate(304, (one,), TT_COPY0, [site(5040, 6, 0), site(5040, 0, 0), site(5040, 0, 1)])
    case.gate(305, (one,), TT_COPY0, [site(5050 + j, 0, 0) for j in range(8)], site_count=3)
    case.gate(306, (one,), TT_COPY0, [site(5060, 0, 0), site(5061, 7, 0)], site_count=1)
    case.read(REG_STATUS)
    case.write(REG_STATUS, 1 << 3)
    case.read(REG_STATUS)
    case.write(REG_STATUS, 1 << 2)
    case.read(REG_STATUS)
    sites = [site(5100 + 4 * j, j % 5, j & 1) for j in range(8)]
    case.gate(307, (one, zero, one, unknown), TT_XOR4, sites)
    case.gate(308, (zero, one), TT_AND2, [site(5200, 0, 1)] * 8)
    case.read(REG_STATUS)
    case.write(REG_STATUS, 0b1111)
    case.write(REG_STATUS, (1 << 64) - 1)
    check(case.read(REG_DETECTED) > count, "a STATUS write leaves DETECTED")

    # reserved bits and an observe gate with good value X
    case.gate(309, (one, zero), TT_OR2, [site(5300, 1, 0)], reserved=0x7FFF)
    case.gate(310, (unknown, zero), TT_OR2, [site(5301, 2, 1), site(5302, 0, 0)])
    case.gate(311, (310, 309), TT_AND2, [site(5303, 0, 1)])

    # one pin a gate, then gates that read them
    for pin in range(5):
        case.gate(320 + pin, (one, zero, one, zero), TT_XOR4, [site(6000 + pin, pin, 1), site(6100 + pin, pin, 0)])
    case.gate(330, (320, 321, 322, 323), TT_OR4)
    case.gate(331, (324, 320), TT_AND2)
    case.read(REG_STATUS)
    case.read(REG_SIM_CYCLE)

    # lists of five blocks that interleave by fault number on either pair of fanins, so a merger holds a part-sent
    # block with the next one behind it
    case.cycle()
    gate = 1400
    halves = []
    for parity in range(2):
        numbers = [number for number in range(0x2000, 0x2050) if number % 2 == parity]
        parts = []
        for start in range(0, len(numbers), 2):
            leaf(case, gate, [number << 2 | lane for number in numbers[start:start + 2] for lane in range(LANES)])
            parts.append(gate)
            gate += 1
        while len(parts) > 1:
            xor_gate(case, gate, parts[:4])
            parts = parts[4:] + [gate]
            gate += 1
        halves.append(parts[0])
    even, odd = halves
    check(case.lengths(even) == [40] * 4 and case.lengths(odd) == [40] * 4, "forty entries a lane")
    sites = [site((0x2001 + 10 * j) << 2 | j % 4, 0, 1) for j in range(8)]
    shapes = [(even, odd, zero, zero), (zero, zero, even, odd), (zero, zero, odd, even), (even, zero, odd, zero),
              (even, odd, odd, even)]
    for fanins in shapes:
        case.gate(gate, fanins, TT_OR4, sites)
        check(case.lengths(gate) == [80] * 4, "eighty machines a lane")
        gate += 1

    # A fault with entries from one, two or four fanin lists and an output site that makes it converge, ending at
    # every position of a block, behind other entries of the first or the last fanin
    case.cycle()
    target = 0x2420
    for lane in range(LANES):
        carriers = []
        for count in range(8):
            leaf(case, gate, lane_faults(lane, list(range(0x2400, 0x2400 + count)) + [target]))
            carriers.append(gate)
            gate += 1
        others = []
        for _ in range(3):
            leaf(case, gate, lane_faults(lane, [target]))
            others.append(gate)
            gate += 1
        b, c, d = others
        for count, a in enumerate(carriers):
            for fanins in ((a, zero, zero, zero), (zero, zero, zero, a), (a, b, zero, zero), (zero, zero, b, a),
                           (a, b, c, d), (b, c, d, a)):
                case.gate(gate, fanins, TT_OR4, [site(target << 2 | lane, 0, 0)])
                check(case.lengths(gate)[lane] == count, "the site reaches its machine")
                gate += 1

    # Gates whose site leaves the site merger in slot 5 ahead of a fanin entry of its fault in slot 6, as the site
    # merger's order bench prints them (tb/unit/run_merger_order.sh, seed 7). The fanin entries come from the first
    # three fanins. Each pattern runs with output sites at 0 under an OR, which make their faults converge, and with
    # sites at 1 on the last input under a copy of that input, which keep theirs.
    case.cycle()
    for lane in range(LANES):
        for fanin_numbers, site_numbers in SITE_AHEAD:
            lists = [[] for _ in range(FANINS - 1)]
            for number in fanin_numbers:
                next(numbers for numbers in lists if number not in numbers).append(number)
            fanins = []
            for numbers in lists:
                leaf(case, gate, lane_faults(lane, [0x2500 + number for number in numbers]))
                fanins.append(gate)
                gate += 1
            faults = lane_faults(lane, [0x2500 + number for number in site_numbers])
            case.gate(gate, fanins + [zero], TT_OR4, [site(fault, 0, 0) for fault in faults])
            check(case.lengths(gate)[lane] == len(set(fanin_numbers) - set(site_numbers)), "output sites applied")
            gate += 1
            case.gate(gate, fanins + [zero], 0xFF00, [site(fault, 4, 1) for fault in faults])
            check(case.lengths(gate)[lane] == len(site_numbers), "input sites applied")
            gate += 1
    check(gate <= GATES, "gate numbers")
    case.read(REG_DETECTED)
    case.read(REG_ID)
    return case


# Fanin entries and sites of one lane, as offsets of fault numbers
SITE_AHEAD = [
    ([2, 3, 3, 5, 7, 8, 9, 11], [1, 3, 5, 6, 8, 10]),
    ([1, 1, 3, 4, 6, 6], [1, 3, 4]),
    ([2, 4, 5, 5, 6, 6, 6], [3, 4, 5, 6, 9, 11, 12]),
    ([2, 2, 3, 5, 6, 8], [3, 4, 5, 8, 9]),
    ([1, 3, 4, 6, 8], [2, 3, 6, 8, 11]),
    ([2, 4, 6, 6, 6, 8, 10], [1, 3, 6, 8, 9, 12, 15]),
    ([2, 4, 5, 6, 8, 8, 9, 10, 12], [1, 4, 6, 8]),
    ([2, 4, 5, 5, 7, 7, 8, 8, 10, 12, 13], [1, 3, 5]),
]


# RANDOM NETLISTS
TRUTH_CHOICES = [TT_AND2, TT_OR2, TT_XOR2, TT_MUX, TT_AND4, TT_OR4, TT_XOR4, 0x7777, 0x1111, 0x9999, TT_XOR3]


class Netlist:
    """Random levelized netlist: inputs as constants, flops as copy gates ahead of the logic, logic in level order."""

    def __init__(self, rng, size, inputs, flops, faults, observe_share, numbers=None, fault_base=0, reserved=()):
        self.rng = rng
        numbers = numbers or rng.sample([n for n in range(GATES) if n not in reserved], size)
        self.inputs = numbers[:inputs]
        self.flops = numbers[inputs:inputs + flops]
        self.logic = numbers[inputs + flops:]
        self.fanins = {}
        self.truth = {}
        self.used = {}
        placed = list(self.inputs) + list(self.flops)
        for gate in self.logic:
            truth = rng.choice(TRUTH_CHOICES + [rng.getrandbits(16)])
            count = 4
            fanins = [rng.choice(placed[-64:] if rng.random() < 0.7 else placed) for _ in range(count)]
            used = rng.choice([0b1111, 0b1111, 0b0111, 0b0011, 0b1011, 0b0101])
            self.fanins[gate] = fanins
            self.truth[gate] = truth
            self.used[gate] = used
            placed.append(gate)
        self.data = {flop: rng.choice(self.logic) for flop in self.flops}
        self.sites = {gate: [] for gate in numbers}
        candidates = list(numbers)
        for number in rng.sample(range(fault_base, fault_base + 4 * faults), faults):
            gate = rng.choice(candidates)
            if gate in self.inputs:
                pin = 0
            elif gate in self.flops:
                pin = rng.choice([0, 1])
            else:
                pin = rng.choice([0] + [k + 1 for k in range(4) if (self.used[gate] >> k) & 1])
            self.sites[gate].append(site(number & 0xFFFF, pin, rng.getrandbits(1)))
            if len(self.sites[gate]) == 8:
                candidates.remove(gate)
        self.observed = [gate for gate in self.logic + self.flops if rng.random() < observe_share]
        self.initialized = [flop for flop in self.flops if rng.random() < 0.9]

    def simulate(self, case, cycles, reads=0.01, detected_every=0):
        logic = 0
        for cycle in range(cycles):
            if cycle:
                case.cycle()
            for flop in self.flops:
                if cycle == 0 and flop in self.initialized:
                    case.gate(flop, truth=self.rng.choice([TT_ZERO, TT_ONE]), sites=self.sites[flop])
                else:
                    case.gate(flop, (self.data[flop],), TT_COPY0, self.sites[flop])
            for gate in self.inputs:
                case.gate(gate, truth=self.rng.choice([TT_ZERO, TT_ONE]), sites=self.sites[gate])
            for gate in self.logic:
                case.gate(gate, self.fanins[gate], self.truth[gate], self.sites[gate], used=self.used[gate])
                if self.rng.random() < reads:
                    case.read(self.rng.choice([REG_STATUS, REG_SIM_CYCLE, REG_ID, self.rng.randrange(32)]))
                logic += 1
                if detected_every and logic % detected_every == 0:
                    case.read(REG_DETECTED)


def case_random():
    case = Case("random", 22)
    rng = case.random
    small = Netlist(rng, 300, 24, 30, 600, 0.05)
    case.set_observe(small.observed)
    small.simulate(case, 4)
    case.read(REG_STATUS)
    case.write(REG_STATUS, 0xF)
    case.clear()
    case.set_observe(small.observed, False)
    large = Netlist(rng, 1000, 60, 100, 1000, 0.04, numbers=rng.sample(range(GATES), 1000), fault_base=0x3000)
    case.set_observe(large.observed)
    large.simulate(case, 2)
    case.read(REG_STATUS)
    case.read(REG_SIM_CYCLE)
    return case


# OBSERVE AND DETECTION
def case_observe_detect():
    case = Case("observe_detect", 33)
    gates = iter(range(4, GATES))
    zero, unknown = 0, 1
    case.set_observe(range(1024, 1100))

    # many detections in every lane
    case.gate(zero, truth=TT_ZERO)
    faults = iter(range(0, 4096))
    leaves = [next(gates) for _ in range(16)]
    for gate in leaves:
        leaf(case, gate, [next(faults) for _ in range(8)])
    middles = []
    for start in range(0, 16, 4):
        gate = next(gates)
        xor_gate(case, gate, leaves[start:start + 4], [site(next(faults), 0, 1) for _ in range(8)])
        middles.append(gate)
    result = xor_gate(case, 1024, middles, [site(next(faults), 0, 1) for _ in range(8)])
    check(all(lane["detected"] for lane in result["lanes"]), "observe gate detects in every lane")
    result = xor_gate(case, 1025, middles[:2])
    check(sum(lane["length"] for lane in result["lanes"]) == 0, "detected faults are dropped")
    xor_gate(case, 1026, [leaves[0], leaves[5], 1024])
    check(case.read(REG_DETECTED) == 168, "every fault of the tree reported once")

    # 1024 detections in lane 0 while lane 1 carries 1024 X entries
    case.cycle()
    case.gate(zero, truth=TT_ZERO)
    numbers = iter(range(0x1000, 0x1400))
    unknown_numbers = iter(range(0x2000, 0x2400))
    makers = []
    for _ in range(128):
        group = lane_faults(0, [next(numbers) for _ in range(8)])
        makers.append(lambda gate, group=group: leaf(case, gate, group))
        group = lane_faults(1, [next(unknown_numbers) for _ in range(8)])
        makers.append(lambda gate, group=group: x_leaf(case, gate, unknown, zero, group))
    makers = makers[0::2] + makers[1::2]
    level = []
    for make in makers:
        gate = next(gates)
        make(gate)
        level.append(gate)
    while len(level) > 4:
        case.cycle()
        upper = []
        for start in range(0, len(level), 4):
            gate = next(gates)
            xor_gate(case, gate, level[start:start + 4])
            upper.append(gate)
        level = upper
    case.cycle()
    result = xor_gate(case, 1030, [level[0], level[2], level[1], level[3]])
    check(result["lanes"][0]["length"] == 1024 and result["lanes"][1]["length"] == 1024, "two full lists")
    check(result["lanes"][0]["detected"] and not result["lanes"][1]["detected"], "lane 0 detects only")
    check(case.read(REG_DETECTED) == 168 + 1024, "1024 more in lane 0")
    case.cycle()
    result = case.gate(next(gates), (1030,), TT_COPY0)
    check(result["lanes"][0]["length"] == 0 and result["lanes"][1]["length"] == 1024, "all 1024 dropped")

    # two detections in one bank with different words, then a gate that drops both
    case.cycle()
    case.gate(zero, truth=TT_ZERO)
    first, second = 0x3005, 0x3105
    pair = case.gate(1040, truth=TT_ZERO, sites=[site(f, 0, 1) for f in lane_faults(2, [first, second])])
    check(pair["lanes"][2]["detected"], "pair detected")
    between = lane_faults(2, [0x3008, 0x3010, 0x3022, 0x3043, 0x3080, 0x30A2, 0x30FF])
    case.gate(200, truth=TT_ZERO, sites=[site(f, 0, 1) for f in between])
    result = xor_gate(case, 201, [1040, 200])
    check(result["lanes"][2]["length"] == 7, "both dropped in separate blocks")
    result = case.gate(202, (1040,), TT_COPY0)
    check(result["lanes"][2]["length"] == 1, "one block checks one word of the bank")
    result = case.gate(203, (202,), TT_COPY0)
    check(result["lanes"][2]["length"] == 0, "the other one alone")

    # later gates that each hold one of the pair, since a site makes the other converge
    for number, fault in enumerate(lane_faults(2, [second, first])):
        result = xor_gate(case, 204 + number, [1040, zero], [site(fault, 2, 1)])
        check(result["lanes"][2]["length"] == 0, "held alone and dropped")

    # a detected fault whose word loses against a later machine of its bank is still dropped
    case.cycle()
    case.gate(zero, truth=TT_ZERO)
    target = 0x0F1
    rival = 0x109
    padding = [0x100, 0x102, 0x103, 0x104, 0x106, 0x107]
    case.gate(1050, truth=TT_ZERO, sites=[site(target << 2 | 3, 0, 1)])
    case.gate(210, truth=TT_ZERO, sites=[site(f, 0, 1) for f in lane_faults(3, padding + [rival])])

    # one-block gates move the lane's LFSR to where the target loses at least four times
    def wins_after(value):
        count = 0
        while (value >> 3) & 7:
            value = lfsr_step(value)
            count += 1
        return count

    while wins_after(case.tile.lanes[3].lfsr) < 4:
        case.gate(209, truth=TT_ZERO, sites=[site(0x3FFF << 2 | 3, 0, 1)])
    result = xor_gate(case, 211, [1050, 210])
    previous = 211
    losses = 0
    for gate in range(212, 300):
        if result["lanes"][3]["length"] == 7:
            break
        losses += 1
        result = case.gate(gate, (previous,), TT_COPY0)
        previous = gate
    check(result["lanes"][3]["length"] == 7 and losses >= 3, "target lost a few times, then dropped")
    case.gate(300, (previous,), TT_COPY0)
    case.read(REG_STATUS)
    case.read(REG_DETECTED)

    # two words in every bank in each of two blocks in a row, then a gate whose blocks check one word a bank
    case.cycle()
    case.gate(zero, truth=TT_ZERO)
    for lane in range(LANES):
        words = [0x20 + 4 * lane + k for k in range(4)]
        detected = [[word << 8 | 1 << 2 | bank for bank in range(4)] for word in words]
        fillers = [[word << 8 | (40 + bank) << 2 | bank for bank in range(4)] for word in words]
        gate = 1200 + 8 * lane
        leaf(case, gate, lane_faults(lane, detected[0] + detected[2]))
        leaf(case, gate + 1, lane_faults(lane, detected[1] + detected[3]))
        result = xor_gate(case, 1060 + lane, [gate, gate + 1])
        check(result["lanes"][lane]["detected"], "sixteen detections")
        leaf(case, gate + 2, lane_faults(lane, fillers[0] + fillers[2]))
        leaf(case, gate + 3, lane_faults(lane, fillers[1] + fillers[3]))
        xor_gate(case, gate + 4, [gate + 2, gate + 3])
        result = xor_gate(case, gate + 5, [1060 + lane, gate + 4])
        check(result["lanes"][lane]["length"] == 16, "every detection of both blocks dropped")

    # detection beats of 8, 5, 8 and of 7, 6, 8 faults hold 13 faults ahead of a full beat
    for number, pattern in enumerate(([1] * 8 + [1] * 5 + [2] * 3 + [1] * 8,
                                      [1] * 7 + [2] + [1] * 6 + [2] * 2 + [1] * 8)):
        base = 0x3C00 + 0x40 * number
        ones = lane_faults(0, [base + k for k, value in enumerate(pattern) if value == 1])
        unknowns = lane_faults(0, [base + k for k, value in enumerate(pattern) if value == 2])
        gate = 1240 + 8 * number
        for part in range(3):
            leaf(case, gate + part, ones[8 * part:8 * part + 8])
        x_leaf(case, gate + 3, unknown, zero, unknowns)
        xor_gate(case, gate + 4, [gate, gate + 1, gate + 2, gate + 3])
        result = case.gate(1070 + number, (gate + 4,), TT_COPY0)
        check(result["lanes"][0]["length"] == 24 and result["lanes"][0]["detected"], "21 detections, 3 unknowns")
    case.read(REG_STATUS)
    case.read(REG_DETECTED)

    # a bitmap write marks only the detected faults' bits of its word, from every slot of a block, in every bank
    case.cycle()
    case.gate(zero, truth=TT_ZERO)
    for bank in range(4):
        result = leaf(case, 1080 + bank, lane_faults(0, [0x36 << 8 | bit << 2 | bank for bit in range(8)]))
        check(result["lanes"][0]["length"] == 8 and result["lanes"][0]["detected"], "a block of one word")
    result = leaf(case, 1084, lane_faults(0, [0x36 << 8 | 47 << 2 | bank for bank in range(4)]))
    check(result["lanes"][0]["detected"], "bit 47 of each word is still undetected")
    result = case.gate(1300, (1084,), TT_COPY0)
    check(result["lanes"][0]["length"] == 0, "and is marked in turn")

    # a bank's second word marks only that bank's faults, though other banks' entries in any slot share the word,
    # with the second word below the first and above it
    checks = []
    gate = 1085
    for bank in range(4):
        others = [other for other in range(4) if other != bank]
        for low, high, second, base in ((0x34, 0x35, 3, 16 + 2 * bank), (0x3A, 0x39, 60, 40 + 2 * bank)):
            shared = [high << 8 | bit << 2 | other for bit in range(base, base + 2) for other in others]
            faults = [low << 8 | 1 << 2 | bank, high << 8 | second << 2 | bank] + shared
            result = leaf(case, gate, lane_faults(0, faults))
            check(result["lanes"][0]["length"] == 8, "two words in one bank beside six entries of the second word")
            checks += [high << 8 | bit << 2 | bank for bit in range(base, base + 2)]
            gate += 1
    for start in range(0, len(checks), 8):
        result = leaf(case, 1093 + start // 8, lane_faults(0, checks[start:start + 8]))
        check(result["lanes"][0]["length"] == 8 and result["lanes"][0]["detected"], "the shared bits are undetected")

    # Three detections in one bank with three different words, beside single words of the other banks, with the
    # bank's pending register free. The block waits until its third word is written, so that word alone is dropped
    # after it. A drain between the two keeps the first block out of the drop-stage buffer's forwarding.
    case.set_observe(range(1100, 1116))
    for lane in range(LANES):
        for bank in range(4):
            others = [other for other in range(4) if other != bank]
            words = [word << 8 | (10 + lane) << 2 | bank for word in (0x14, 0x18, 0x1C)]
            bits = (16 + 2 * bank, 17 + 2 * bank)
            fillers = [0x16 << 8 | bit << 2 | others[0] for bit in bits]
            fillers += [0x1A << 8 | bit << 2 | others[1] for bit in bits]
            fillers += [0x1E << 8 | bits[0] << 2 | others[2]]
            case.drain()
            result = leaf(case, 1100 + 4 * lane + bank, lane_faults(lane, words + fillers))
            check(result["lanes"][lane]["length"] == 8 and result["lanes"][lane]["detected"], "three words in a bank")
            case.drain()
            result = leaf(case, 400 + 4 * lane + bank, lane_faults(lane, words[2:]))
            check(result["lanes"][lane]["length"] == 0, "the third word is marked")
    case.read(REG_DETECTED)

    # 512 detections, 40 words, right ahead of a clear under back-pressure
    case.cycle()
    clear_between_detections(case, iter(range(1400, 1500)), list(range(0x8000, 0x8200)), list(range(0x9000, 0x9020)),
                             1116, [1117, 1118])

    # DETECTED past 2^15 and 2^16
    repeated_reports(case)
    return case


def repeated_reports(case, rounds=10):
    """Observed copies of one list report most of its faults again, so DETECTED passes 2^15 and 2^16.

    The list holds bank 0 of each of the 64 bitmap words at one bit, in every lane. Each block of a copy then reads one
    word and drops one machine, so every copy after the first reports 56 faults a lane. The list and 13 copies take 124
    of the 128 heap words a lane, and 18 more copies in the next cycle take 126. The list would be stale after that, so
    it is built again at the next bit.
    """
    copies = list(range(1536, 1567))
    source = 542
    case.clear()
    case.set_observe(copies)
    check(case.read(REG_DETECTED) == 0, "cleared")
    count = 0
    for bit in range(rounds):
        case.cycle()
        faults = [(word << 8 | bit << 2) << 2 | lane for group in range(0, 64, 8) for lane in range(LANES)
                  for word in range(group, group + 8)]
        xor_tree(case, iter(range(500, source)), faults, source)
        check(case.lengths(source) == [64] * LANES, "64 entries a lane, none detected yet")
        for number, gate in enumerate(copies):
            if number == 13:
                case.cycle()
                check(case.read(REG_DETECTED) == count, "first cycle of the round counted")
            reported = 64 if number == 0 else 56
            result = case.gate(gate, (source,), TT_COPY0)
            check(all(lane["detected"] and lane["length"] == reported for lane in result["lanes"]), "one drop a block")
            count += LANES * reported
        check(case.read(REG_DETECTED) == count, "every report counted")
    check(count > 1 << 16, "past 2^16")


# BACK-PRESSURE
def case_backpressure():
    case = Case("backpressure", 44)
    rng = case.random
    netlist = Netlist(rng, 500, 30, 40, 1600, 0.15)
    case.set_observe(netlist.observed)
    netlist.simulate(case, 3, reads=0.08, detected_every=23)
    case.read(REG_DETECTED)
    return case


# CYCLE BOUNDARIES
def case_cycles():
    case = Case("cycles", 55)
    zero, one = 0, 1

    def constants():
        case.gate(zero, truth=TT_ZERO)
        case.gate(one, truth=TT_ONE)

    # cycle 0
    constants()
    case.gate(10, (one,), TT_COPY0, [site(f, 0, 0) for f in range(0, 8)])
    case.gate(11, (zero,), TT_COPY0, [site(f, 0, 1) for f in range(8, 16)])
    case.gate(12, (10, 11), TT_XOR2, [site(16, 0, 0)])
    case.gate(13, (10,), TT_COPY0)

    # cycle 1 reads cycle 0 after filling its own half
    case.cycle()
    constants()
    for gate in range(100, 228):
        case.gate(gate, (zero,), TT_COPY0, [site(1000 + 4 * (gate - 100) + l, 0, 1) for l in range(4)])
    result = case.gate(20, (12,), TT_COPY0)
    check(sum(lane["length"] for lane in result["lanes"]) == 17 and not result["stale"], "previous cycle readable")
    case.gate(21, (10, 11, 12, 13), TT_OR4)
    case.gate(14, (13,), TT_COPY0)
    case.read(REG_SIM_CYCLE)

    # cycle 2: 13 and 12 were last written in cycle 0, 14 in cycle 1
    case.cycle()
    constants()
    result = case.gate(30, (13,), TT_COPY0)
    check(result["stale"] and result["good"] == 1, "two cycles back is stale")
    case.read(REG_STATUS)
    case.write(REG_STATUS, 1)
    case.read(REG_STATUS)
    result = case.gate(31, (14, 2000), TT_OR2)
    check(not result["stale"], "previous cycle and never written are not stale")
    case.gate(32, (12, 14), TT_AND2, used=0b10)
    case.read(REG_STATUS)

    # cycle 3: a fanin last written three cycles earlier
    case.cycle()
    constants()
    result = case.gate(40, (one, 11, zero, 10), TT_XOR4, [site(50, 2, 0)])
    check(result["stale"], "three cycles back is stale")
    case.read(REG_STATUS)
    case.write(REG_STATUS, 0xF)

    # cycles 4 to 10 write gate 60, the last gate of cycle 10
    for cycle in range(4, 11):
        case.cycle()
        constants()
        case.gate(50 + cycle, (one,), TT_COPY0, [site(200 + 4 * cycle, 0, 0)])
        case.gate(60, (zero,), TT_COPY0, [site(300 + cycle, 0, 1), site(400 + cycle, 0, 1)])
        if cycle < 10:
            result = case.gate(61, (60,), TT_COPY0)
            check(not result["stale"], "same cycle")

    # cycle 11 reads it one cycle later, cycle 12 two cycles later
    case.cycle()
    constants()
    result = case.gate(62, (60,), TT_COPY0)
    check(not result["stale"] and sum(lane["length"] for lane in result["lanes"]) == 2, "one cycle later")
    case.gate(63, (zero,), TT_COPY0, [site(500 + l, 0, 1) for l in range(4)])
    case.cycle()
    constants()
    result = case.gate(64, (60, 62, 63, one), TT_OR4)
    check(result["stale"], "last of cycle 10 read in cycle 12")
    case.read(REG_STATUS)
    case.read(REG_SIM_CYCLE)

    # a flop that copies itself
    case.gate(63, (63,), TT_COPY0)
    case.cycle()
    constants()
    case.gate(63, (63,), TT_COPY0)
    case.read(REG_STATUS)

    # long lists issued just before a cycle start are read by the first gates after it
    leaves = list(range(700, 716))
    for number, gate in enumerate(leaves):
        leaf(case, gate, range(0x8000 + 8 * number, 0x8000 + 8 * number + 8))
    for start in range(0, 16, 4):
        xor_gate(case, 720 + start // 4, leaves[start:start + 4])
    xor_gate(case, 730, [720, 721, 722, 723], [site(0x9000 + l, 0, 1) for l in range(4)])
    xor_gate(case, 731, [720, 721])
    case.cycle()
    result = case.gate(732, (730,), TT_COPY0)
    check(result["lanes"][0]["length"] == 33 and not result["stale"], "late write-back seen")
    result = xor_gate(case, 733, [731, 730, 720])
    check(not result["stale"], "previous cycle")
    case.gate(734, (732, 733), TT_OR2)
    case.cycle()
    result = xor_gate(case, 735, [732, 730])
    check(result["stale"], "two cycles back")
    case.read(REG_STATUS)
    case.read(REG_SIM_CYCLE)

    # Every gate but one of each group of 32 is written, the remaining one is written in the next cycle, and a
    # cycle later the others must read as stale. Their one-entry lists show any that reads as current.
    neighbours = [32 * group + group % 32 for group in range(GATES // 32)]
    targets = [gate for gate in range(GATES) if gate not in neighbours]
    case.cycle()
    for gate in targets:
        case.gate(gate, truth=TT_ZERO, sites=[site(0x8000 + gate, 0, 1)])
    case.cycle()
    for gate in neighbours:
        case.gate(gate, truth=TT_ONE)
    case.cycle()
    for number, start in enumerate(range(0, len(targets), 4)):
        result = case.gate(neighbours[number % len(neighbours)], targets[start:start + 4], TT_OR4)
        check(result["stale"] and sum(lane["length"] for lane in result["lanes"]) == 0, "stale beside a newer neighbour")
    case.read(REG_STATUS)

    # Gates of even and then of odd bit parity are written, and a cycle later every gate is read, four of one parity
    # an event. A gate number that differs in one bit has the other parity, so a flag set or read at a wrong gate
    # turns up as a stale event of written gates or a current one of older gates.
    for parity in range(2):
        written = [gate for gate in range(GATES) if bin(gate).count("1") % 2 == parity]
        older = [gate for gate in range(GATES) if bin(gate).count("1") % 2 != parity]
        case.cycle()
        for gate in written:
            case.gate(gate, truth=TT_ZERO, sites=[site(0xA000 + 0x800 * parity + gate, 0, 1)])
        case.cycle()
        for start in range(0, len(written), 4):
            fanins = written[start:start + 4]
            result = case.gate(fanins[0], fanins, TT_OR4)
            check(not result["stale"] and sum(lane["length"] for lane in result["lanes"]) == 4, "written last cycle")
            fanins = older[start:start + 4]
            result = case.gate(fanins[0], fanins, TT_OR4)
            check(result["stale"], "written two or more cycles back")
        case.read(REG_STATUS)

    # Directory way table. Four sources in the four banks of one half of the directory are written with no read
    # beside them, so in way 0. Every other gate of the half is written as 1 while the sources are read, so in way 1,
    # and then as 0 with no read beside it, so in way 0 again. The gates of one bit parity are written as 1 beside
    # the sources' reads once more, and every gate of the half is read back, then the same for the other parity. A
    # way bit taken at a wrong gate reads the other way's value.
    for half in range(2):
        region = [gate for gate in range(GATES) if gate >> 10 == half]
        outside = [gate for gate in range(GATES) if gate >> 10 != half]
        sources = region[:4]
        rest = region[4:]
        case.cycle()
        case.drain()
        for gate in sources:
            case.gate(gate, truth=TT_ZERO)
        case.drain()
        for gate in rest + outside[:24]:
            case.gate(gate, sources, TT_ONE)
        case.drain()
        for gate in rest:
            case.gate(gate, truth=TT_ZERO)
        for parity in range(2):
            case.drain()
            for gate in [gate for gate in rest if bin(gate).count("1") % 2 == parity] + outside[:24]:
                case.gate(gate, sources, TT_ONE)
            case.drain()
            for number, start in enumerate(range(0, len(rest), 4)):
                fanins = rest[start:start + 4]
                result = case.gate(outside[number], fanins, TT_XOR4)
                ones = sum(1 for gate in fanins if bin(gate).count("1") % 2 <= parity)
                check(result["good"] == ones % 2 and not result["stale"], "each gate reads its last value")
        case.read(REG_STATUS)
    return case


# HEAP OVERFLOW
def case_heap_overflow():
    case = Case("heap_overflow", 66)

    # 1024 one-entry lists in each lane fill the half exactly
    fault = 0
    for number in range(1024):
        result = case.gate(number, truth=TT_ZERO, sites=[site(fault + l, 0, 1) for l in range(4)])
        fault += 4
        check(not any(lane["overflow"] for lane in result["lanes"]), "no overflow up to 1024")
    case.read(REG_STATUS)
    result = case.gate(1024, truth=TT_ZERO, sites=[site(fault + l, 0, 1) for l in range(4)])
    check(all(lane["overflow"] for lane in result["lanes"]), "overflow at 1025")
    case.read(REG_STATUS)
    case.gate(1025, truth=TT_ZERO, sites=[site(fault + 4 + l, 0, 1) for l in range(2)])
    case.gate(1026, truth=TT_ZERO)
    case.gate(1027, (1024, 1023), TT_OR2)
    case.write(REG_STATUS, 0xF)
    case.read(REG_STATUS)

    # the next cycle starts from an empty half
    case.cycle()
    result = case.gate(1028, (1024, 1023, 1022), TT_OR4, [site(fault + 8, 0, 1)])
    check(not any(lane["overflow"] for lane in result["lanes"]), "recovered")
    case.read(REG_STATUS)

    # a long list that no longer fits while a short one still fits the open word
    case.cycle()
    faults = iter(range(1000, 16000))
    case.gate(1300, truth=TT_ZERO, sites=[site(next(faults) << 2, 0, 1) for _ in range(4)])
    case.gate(1301, truth=TT_ZERO, sites=[site(next(faults) << 2, 0, 1) for _ in range(5)])
    case.gate(1302, truth=TT_ZERO, sites=[site(next(faults) << 2, 0, 1) for _ in range(3)])
    for gate in range(1100, 1100 + 125):
        case.gate(gate, truth=TT_ZERO, sites=[site(next(faults) << 2, 0, 1) for _ in range(8)])
    case.gate(1306, truth=TT_ZERO, sites=[site(next(faults) << 2, 0, 1) for _ in range(4)])
    result = case.gate(1303, (1300, 1301), TT_XOR2)
    check(result["lanes"][0]["overflow"], "nine entries overflow")
    result = case.gate(1304, (1302,), TT_COPY0, [site(next(faults) << 2, 0, 1)])
    check(not result["lanes"][0]["overflow"] and result["lanes"][0]["length"] == 4, "fits the open word")
    result = case.gate(1305, truth=TT_ZERO, sites=[site(next(faults) << 2, 0, 1)])
    check(result["lanes"][0]["overflow"], "half full")
    case.read(REG_STATUS)

    # one list of 1024 entries, then one of 1025
    case.cycle()
    parts = []
    for gate in range(1400, 1528):
        case.gate(gate, truth=TT_ZERO, sites=[site(next(faults) << 2 | 1, 0, 1) for _ in range(8)])
        parts.append(gate)
    case.cycle()
    level = []
    for start in range(0, 128, 4):
        gate = 1600 + start // 4
        xor_gate(case, gate, parts[start:start + 4])
        level.append(gate)
    case.cycle()
    upper = []
    for start in range(0, 32, 4):
        gate = 1700 + start // 4
        xor_gate(case, gate, level[start:start + 4])
        upper.append(gate)
    case.cycle()
    result = xor_gate(case, 1800, upper[:4])
    result = xor_gate(case, 1801, upper[4:])
    case.cycle()
    result = xor_gate(case, 1803, [1800, 1801], [site(next(faults) << 2 | 1, 0, 1)])
    check(result["lanes"][1]["overflow"], "1025 entries")
    result = xor_gate(case, 1802, [1800, 1801])
    check(result["lanes"][1]["length"] == 1024 and not result["lanes"][1]["overflow"], "1024 entries")
    case.read(REG_STATUS)

    # Words 121 to 123 of the even half are written while every heap copy reads a word of the odd half.
    # The source list is written with no read beside it, so each copy holds it in way 0.
    case.cycle()
    if case.tile.lanes[0].heap.parity == 0:
        case.cycle()
    for lane in range(LANES):
        leaf(case, 1900 + lane, [(0x2000 + 8 * lane + j) << 2 | lane for j in range(8)])
    case.gate(1904, (1900, 1901, 1902, 1903), TT_OR4)
    case.drain()
    leaf(case, 1905, [0x2100 << 2 | lane for lane in range(LANES)])
    case.drain()
    case.cycle()
    for gate in range(100, 221):
        case.gate(gate, (1904,), TT_COPY0)
    for gate in range(300, 324):
        case.gate(gate, (1905, 1905, 1905, 1905), TT_AND4)
    check(case.lengths(300) == [1] * 4 and locator_fields(case.tile.locators[300][3])[0] == 121, "word 121")
    case.drain()
    case.idle(20)
    for number in range(8):
        result = case.gate(400 + number, [300 + (number + k) % 8 for k in range(4)], TT_AND4)
        check(result["lanes"][3]["length"] == 1, "read through every copy")
    case.read(REG_STATUS)

    # Every word of each half is written while every heap copy reads a word in way 0, so each write lands in way 1
    # above older data in way 0. The next cycle reads every word back through every copy, and the XOR of four equal
    # lists drops them all. The sources share one word, written with no read beside it.
    sources = [1948, 1949, 1950, 1951]
    writers = list(range(1024, 1024 + HALF_WORDS))
    for half in range(2):
        case.drain()
        if case.tile.lanes[0].heap.parity == half:
            case.cycle()
        numbers = iter(range(0x3000 + 0x20 * half, 0x3020 + 0x20 * half))
        for gate in sources:
            leaf(case, gate, [number << 2 | lane for number in (next(numbers), next(numbers)) for lane in range(LANES)])
        case.drain()
        case.cycle()
        for gate in writers:
            result = case.gate(gate, sources, TT_OR4)
            check(all(lane["length"] == 8 and not lane["overflow"] for lane in result["lanes"]), "a whole word a list")
        check(locator_fields(case.tile.locators[writers[-1]][0])[0] == (half << 7 | HALF_WORDS - 1), "the last word")
        for gate in range(1160, 1176):
            case.gate(gate, [sources[0]] * 4, TT_XOR4)
        case.drain()
        case.cycle()
        for number, gate in enumerate(writers):
            fanins = [writers[(number + k) % HALF_WORDS] for k in range(4)]
            result = case.gate(1200 + number, fanins, TT_XOR4)
            check(sum(lane["length"] for lane in result["lanes"]) == 0, "four equal lists")
    case.read(REG_STATUS)
    return case


# RESET IN TRAFFIC
def case_reset_traffic():
    case = Case("reset_traffic", 77)
    rng = case.random
    netlist = Netlist(rng, 200, 16, 20, 300, 0.1, reserved=(0, 900))
    probe_fault = 0x0123

    def campaign(cycles):
        case.set_observe(netlist.observed + [900])
        case.gate(0, truth=TT_ZERO)
        result = case.gate(900, (0,), TT_COPY0, [site(probe_fault, 0, 1)])
        check(result["lanes"][3]["detected"], "probe fault detected")
        netlist.simulate(case, cycles, reads=0)

    campaign(1)
    case.read(REG_DETECTED)
    case.reset(1)
    check(case.read(REG_DETECTED) == 0, "DETECTED is 0 in the first cycle after a reset")
    case.read(REG_ID)
    campaign(2)
    case.read(REG_DETECTED)
    case.drain()
    last = netlist.logic[-1]
    case.reset(3)
    case.gate(0, truth=TT_ZERO)
    case.read(REG_STATUS)

    # the last gate written before the reset is invalid after it, at any distance
    for number in range(4):
        case.idle(2 * number)
        result = case.gate(901 + number, (last, 0), TT_OR2)
        check(result["good"] == 2 and not result["stale"], "gate from before the reset")
    campaign(1)
    case.reset(8)
    case.write(0, 1)
    case.read(0)
    campaign(1)
    case.read(REG_SIM_CYCLE)
    case.reset(40)
    case.read(REG_SIM_CYCLE)
    case.read(REG_DETECTED)
    campaign(1)
    check(case.read(REG_DETECTED) > 1, "detections ahead of a reset")
    case.drain()
    case.reset(1)
    check(case.read(REG_DETECTED) == 0, "DETECTED is 0 in the first cycle after a reset")
    campaign(1)
    case.read(REG_STATUS)
    case.read(REG_DETECTED)

    # a gate of every group of 32 is written as 1 before a reset, and four of them an event read X after it
    marked = [32 * group + (7 * group + 3) % 32 for group in range(GATES // 32)]
    for gate in marked:
        case.gate(gate, truth=TT_ONE)
    case.drain()
    case.reset(3)
    for start in range(0, len(marked), 4):
        result = case.gate(marked[start], marked[start:start + 4], TT_OR4)
        check(result["good"] == 2, "written before the reset")
    case.read(REG_STATUS)

    # Every gate is written before a reset, and after it only the gates of one group of 32. Every gate of the other
    # groups must read X, however often the written group's clock gate has run.
    for gate in range(GATES):
        case.gate(gate, truth=TT_ONE)
    case.drain()
    case.reset(3)
    writers = list(range(32))
    for gate in writers:
        case.gate(gate, truth=TT_ZERO)
    others = list(range(32, GATES))
    for number, start in enumerate(range(0, len(others), 4)):
        result = case.gate(writers[number % 32], others[start:start + 4], TT_OR4)
        check(result["good"] == 2 and not result["stale"], "not written since the reset")

    # the same for the first group, with the second one written
    case.drain()
    case.reset(3)
    for gate in range(32, 64):
        case.gate(gate, truth=TT_ZERO)
    for start in range(0, 32, 4):
        result = case.gate(32 + start, list(range(start, start + 4)), TT_OR4)
        check(result["good"] == 2 and not result["stale"], "not written since the reset")
    case.read(REG_STATUS)
    return case


# CAMPAIGNS
def case_campaigns():
    case = Case("campaigns", 88)
    rng = case.random
    first = Netlist(rng, 250, 16, 24, 400, 0.1, reserved=[5, 1400, 1500] + list(range(1600, 1640)))
    case.set_observe(first.observed + [1500, 1601])
    first.simulate(case, 3)
    case.gate(1400, truth=TT_ONE, sites=[site(0x2222, 0, 0)])
    result = case.gate(1500, (1400,), TT_COPY0)
    check(result["lanes"][2]["detected"], "detected in the first campaign")
    case.read(REG_SIM_CYCLE)
    case.read(REG_STATUS)
    check(case.read(REG_DETECTED) > 1, "detections in the first campaign")
    leaves = list(range(1610, 1626))
    for number, gate in enumerate(leaves):
        leaf(case, gate, range(0xA000 + 8 * number, 0xA000 + 8 * number + 8))
    for start in range(0, 16, 4):
        xor_gate(case, 1630 + start // 4, leaves[start:start + 4])
    result = xor_gate(case, 1600, [1630, 1631, 1632, 1633])
    check(result["lanes"][0]["length"] == 32, "long list just before the clear")

    # the clear lands while gates are in flight
    case.clear()
    result = case.gate(1601, (1600, 1630), TT_OR2)
    check(result["good"] == 2 and sum(lane["length"] for lane in result["lanes"]) == 0, "written back before clear")
    case.read(REG_SIM_CYCLE)
    case.read(REG_STATUS)
    case.read(first.observed[0] >> 6)
    check(case.read(REG_DETECTED) == 0, "nothing reported since the clear")

    # the last gate written before the clear stays invalid however long after it is read
    case.gate(1603, truth=TT_ONE)
    for gate in range(1604, 1610):
        result = case.gate(gate, (1600, 1603), TT_AND2)
        check(result["good"] == 2 and not result["stale"], "cleared gate")
        case.idle(gate - 1603)
    result = case.gate(first.flops[0], (first.data[first.flops[0]],), TT_COPY0)
    check(result["good"] == 2 and sum(lane["length"] for lane in result["lanes"]) == 0, "old gate reads as X")
    result = case.gate(1500, (1400,), TT_COPY0)
    check(result["good"] == 2 and not any(lane["detected"] for lane in result["lanes"]), "no false detection")
    case.gate(1400, truth=TT_ONE, sites=[site(0x2222, 0, 0)])
    result = case.gate(1500, (1400,), TT_COPY0)
    check(result["lanes"][2]["detected"], "reported again after the clear")
    check(case.read(REG_DETECTED) == 1, "one fault reported since the clear")

    second = Netlist(rng, 250, 16, 24, 400, 0.1, numbers=first.inputs + first.flops + first.logic)
    case.set_observe(second.observed)
    second.simulate(case, 3)
    case.read(REG_SIM_CYCLE)
    case.read(REG_DETECTED)

    # a clear right after a cycle start, with nothing else between
    case.cycle()
    case.clear()
    case.gate(5, (first.logic[-1], first.logic[-2]), TT_OR2, [site(0x4444, 1, 1)])
    case.read(REG_SIM_CYCLE)
    case.read(REG_DETECTED)

    # 128 detections, 12 words, right ahead of a clear
    clear_between_detections(case, iter(range(1610, 1634)), list(range(0xB000, 0xB080)), list(range(0xC000, 0xC020)),
                             1634, [1635, 1636])
    return case


# DEPENDENT GATES
def case_dependent():
    case = Case("dependent", 99)
    rng = case.random
    fault = iter(range(0, 60000, 3))
    distance = 20

    def some_sites():
        return [site(next(fault), rng.randrange(5), rng.getrandbits(1))] if rng.random() < 0.3 else []

    def others(dependent):
        """Fanins from the previous cycle in the three banks that the dependent fanin leaves free."""
        fanins = [rng.randrange(59) * 4 + b for b in range(4)]
        fanins[dependent & 3] = dependent
        return fanins

    # 236 sources in the previous cycle and 20 after the cycle start, so the chain's first gates read
    # the last sources exactly 20 events back and every other fanin from further back
    for gate in range(256):
        if gate == 256 - distance:
            case.cycle()
        sites = [site(next(fault), 0, rng.getrandbits(1)) for _ in range(rng.randrange(3))]
        case.gate(gate, truth=rng.choice([TT_ZERO, TT_ONE]), sites=sites)

    # every gate reads the gate 20 events before it
    first = case.index()
    issued = list(range(256 - distance, 256))
    for i in range(400):
        gate = 256 + i
        truth = rng.choice([TT_AND4, TT_OR4, 0x7FFF, 0x0001, TT_XOR2, TT_MUX])
        result = case.gate(gate, others(issued[i]), truth, some_sites())
        check(max(result["merged"]) <= 8, "short lists")
        check(case.items[case.index() - 1 - distance][1] >> 2 & 0x7FF == issued[i], "fanin 20 events back")
        issued.append(gate)
    case.phase("clean", first, case.index() - 1)
    case.drain()
    case.idle(40)

    # every gate but the first reads a gate 1 to 19 events before it, fanins in four banks
    first = case.index()
    near = []
    for i in range(200):
        gate = 700 + i
        fanins = others(near[i - rng.randint(1, min(i, distance - 1))]) if i else others(issued[-1])
        case.gate(gate, fanins, rng.choice([TT_AND4, TT_OR4, TT_XOR4, TT_MUX]), some_sites())
        near.append(gate)
    case.phase("near", first, case.index() - 1)
    case.drain()
    case.idle(40)

    # bank conflicts and back-to-back dependent gates
    first = case.index()
    for i in range(200):
        gate = 1000 + i
        bank = rng.randrange(4)
        fanins = [rng.randrange(64) * 4 + bank for _ in range(4)]
        if i and rng.random() < 0.5:
            fanins[rng.randrange(4)] = 1000 + i - rng.randrange(1, min(i, 4) + 1)
        if rng.random() < 0.2:
            fanins[1] = fanins[0]
        case.gate(gate, fanins, rng.choice([TT_AND4, TT_OR4, TT_XOR4, TT_MUX]), some_sites())
    case.phase("conflicts", first, case.index() - 1)
    case.drain()
    case.idle(40)

    # Lists of two and three blocks a lane, split over the fanins in every order, from gates of the previous cycle in
    # four banks. Each gate takes as many cycles as its fullest lane has blocks at the root.
    case.cycle()
    spans = {"middle": range(0x200, 0x20C), "below": range(0x100, 0x104), "above": range(0x300, 0x304),
             "seven": range(0x180, 0x187)}
    sources = {}
    gate = 1200
    for bank, (name, numbers) in enumerate(spans.items()):
        faults = [number << 2 | lane for lane in range(LANES) for number in numbers]
        parts = []
        for start in range(0, len(faults), 8):
            leaf(case, gate, faults[start:start + 8])
            parts.append(gate)
            gate += 1
        while len(parts) > 4:
            xor_gate(case, gate, parts[:4])
            parts = parts[4:] + [gate]
            gate += 1
        sources[name] = 1300 + bank
        xor_gate(case, sources[name], parts)
    case.cycle()
    case.drain()
    case.idle(40)
    pairs = [("middle", "below"), ("below", "middle"), ("middle", "above"), ("above", "middle"), ("middle", "seven")]
    triples = [("seven", "below", "above"), ("below", "above", "middle")]
    patterns = [(names, slots) for slots in ([0, 1, 2], [1, 2, 3], [0, 1, 3], [0, 2, 3]) for names in triples]
    patterns += [(names, slots) for slots in ([0, 1], [2, 3], [0, 2], [1, 3], [0, 3], [1, 2]) for names in pairs]
    first = case.index()
    gate = 1400
    for names, slots in patterns:
        fanins = [0] * 4
        used = 0
        for slot, name in zip(slots, names):
            fanins[slot] = sources[name]
            used |= 1 << slot
        for repeat in range(3):
            sites = [site((0x205 + 0x40 * k) << 2 | k, 0, 0) for k in range(LANES)] if len(names) + repeat == 5 else []
            result = case.gate(gate, fanins, TT_ZERO, sites, used=used)
            check(2 <= case.gate_blocks[case.index() - 1] <= 3 and sum(result["merged"]) > 0, "two or three blocks")
            gate += 1
    case.phase("root_rate", first, case.index() - 1)
    case.drain()
    case.idle(40)

    # Observe gates with a first block of eight detections in two bitmap words of one bank, in every lane, and five
    # blocks of unknown entries behind it. The bank's pending register is free each time, so no block may stall.
    case.cycle()
    case.gate(0, truth=TT_ZERO)
    parts = []
    for lane in range(LANES):
        for start in range(0, 40, 8):
            x_leaf(case, gate, GATES - 1, 0, lane_faults(lane, range(0x3E00 + start, 0x3E08 + start)))
            parts.append(gate)
            gate += 1
    while len(parts) > 1:
        xor_gate(case, gate, parts[:4])
        parts = parts[4:] + [gate]
        gate += 1
    unknown_source = parts[0]
    check(case.lengths(unknown_source) == [40] * 4, "forty unknown entries a lane")
    sources = []
    for i in range(16):
        leaves = []
        for lane in range(LANES):
            bank = (i + lane) % 4
            numbers = [word << 8 | bit << 2 | bank for word in (2 * i, 2 * i + 1) for bit in range(1, 5)]
            leaf(case, gate, lane_faults(lane, numbers))
            leaves.append(gate)
            gate += 1
        xor_gate(case, gate, leaves)
        sources.append(gate)
        gate += 1
    observed = list(range(1500, 1516))
    case.set_observe(observed)
    case.cycle()
    case.drain()
    case.idle(40)
    first = case.index()
    for source, number in zip(sources, observed):
        result = xor_gate(case, number, [source, unknown_source])
        check(all(lane["detected"] and lane["length"] == 48 for lane in result["lanes"]), "six blocks, eight detected")
    case.phase("detect_rate", first, case.index() - 1)
    case.notes = [f"dependent: phase {name} at lines {first} to {last}" for name, first, last, *_ in case.phases]
    return case


# WORKLOAD
def ring_gates(case, rng, sources, targets, budget=3):
    """One simulated cycle of gates whose four fanins come from the previous cycle in four different banks.

    Fanins are drawn until every lane merges at most 8 entries, so each lane's fanin lists fit a heap word.
    """
    banks = [[gate for gate in sources if gate & 3 == b] for b in range(4)]
    lengths = {gate: case.lengths(gate) for gate in sources}
    for gate in targets:
        # Fanins come only from gates taken at least SETTLED events earlier, cycle starts included, so the
        # scoreboard never holds the first gates of a ring behind the last ones of the ring before.
        oldest = case.events + 1 - SETTLED
        settled = [[source for source in bank if case.taken.get(source, oldest) <= oldest] for bank in banks]
        for _ in range(200):
            fanins = [rng.choice(settled[b]) for b in range(4)]
            rng.shuffle(fanins)
            totals = [sum(lengths[f][l] for f in fanins) for l in range(LANES)]
            if max(totals) <= 8 - budget:
                break
        else:
            raise RuntimeError("no short fanin set")
        sites = []
        for _ in range(rng.randrange(budget + 1)):
            sites.append(site(case.fault, 0, rng.getrandbits(1)))
            case.fault = (case.fault + rng.randrange(1, 8)) & 0xFFFF
        truth = rng.choice([TT_AND4, TT_OR4, 0x7FFF, 0x0001, TT_MUX, 0xFF00, 0x8000])
        result = case.gate(gate, fanins, truth, sites)
        check(max(result["merged"]) <= 8, "at most 8 merged entries a lane")
        check(not any(lane["overflow"] for lane in result["lanes"]), "short-list phase overflow")


def case_workload():
    case = Case("workload", 1010)
    rng = case.random
    case.fault = 0x4000
    case.read(REG_DETECTED)

    def phase(name, body):
        case.drain()
        case.idle(64)
        first = case.index()
        body()
        case.phase(name, first, case.index() - 1)

    # setup: 256 constant sources
    rings = [list(range(256 * r, 256 * (r + 1))) for r in range(8)]
    for gate in rings[0]:
        sites = [site(case.fault + j, 0, 1) for j in range(rng.randrange(3))]
        case.fault += 4
        case.gate(gate, truth=rng.choice([TT_ZERO, TT_ONE]), sites=sites)

    def short_lists():
        for r in range(1, 13):
            case.cycle()
            count = 256 if r < 12 else 184
            ring_gates(case, rng, rings[(r - 1) % 8], rings[r % 8][:count])

    phase("short_lists", short_lists)
    case.read(REG_DETECTED)

    # two lists of 384 entries a lane over faults 0 to 3071, built one level a cycle
    gates = iter(range(GATES))
    case.cycle()
    levels = []
    for base in (0, 1536):
        level = []
        for start in range(base, base + 1536, 8):
            gate = next(gates)
            leaf(case, gate, range(start, start + 8))
            level.append(gate)
        levels.append(level)
    while len(levels[0]) > 1:
        case.cycle()
        for index, level in enumerate(levels):
            upper = []
            for start in range(0, len(level), 4):
                gate = next(gates)
                xor_gate(case, gate, level[start:start + 4])
                upper.append(gate)
            levels[index] = upper
    first_root, second_root = levels[0][0], levels[1][0]
    check(case.lengths(first_root) == [384] * 4 and case.lengths(second_root) == [384] * 4, "long sources")
    case.cycle()

    def long_lists():
        for i in range(40):
            gate = 1800 + i
            if i in (10, 30):
                result = xor_gate(case, gate, [first_root, second_root, first_root])
            else:
                result = xor_gate(case, gate, [first_root, second_root, first_root, second_root])
            check(not any(lane["overflow"] for lane in result["lanes"]), "long-list phase overflow")

    phase("long_lists", long_lists)
    case.read(REG_DETECTED)

    # single gates spaced apart
    case.cycle()
    for gate in rings[0]:
        case.gate(gate, truth=rng.choice([TT_ZERO, TT_ONE]), sites=[site(case.fault, 0, 1)])
        case.fault += 1

    def latency():
        for i in range(40):
            if i:
                case.idle(40)
            ring_gates(case, rng, rings[0], [rings[1][i]])

    phase("latency", latency)
    case.read(REG_DETECTED)

    # short lists with one observe gate in ten
    observed = [gate for r in (2, 3, 4, 5) for gate in rings[r][5::10]]
    case.set_observe(observed)
    case.cycle()
    for gate in rings[1]:
        case.gate(gate, truth=rng.choice([TT_ZERO, TT_ONE]),
                  sites=[site(case.fault + j, 0, rng.getrandbits(1)) for j in range(rng.randrange(3))])
        case.fault += 4

    def observe():
        for r in (2, 3, 4, 5):
            case.cycle()
            ring_gates(case, rng, rings[r - 1], rings[r])
            case.read(REG_DETECTED)

    phase("observe", observe)
    detections = sum(1 for word in case.results if word & 3 == 1)
    check(detections >= 50, "observe phase has detection words")
    check(case.read(REG_DETECTED) == sum(word >> 4 & 15 for word in case.results if word & 3 == 1), "all counted")

    case.notes = [f"workload: phase {name} at lines {first} to {last}, {merged} merged entries"
                  for name, first, last, merged, *_ in case.phases]
    return case


def write_phases(folder, name, phases):
    with open(os.path.join(folder, f"{name}.phases.txt"), "w") as handle:
        handle.write(f"# Generated by {GENERATOR}. One line per phase: name, first and last stimulus line\n")
        handle.write(f"# of the phase in {name}.ev.hex (counted from 0), the entries entering the lanes' mergers\n")
        handle.write("# (fanin list entries and sites, summed over the four lanes), those entries less the phase's\n")
        handle.write("# first gate, and the cycles of the events after the first gate at the root rate (the blocks\n")
        handle.write("# of a gate's fullest lane, at least one, and one for any other event).\n")
        for phase in phases:
            handle.write(" ".join(str(field) for field in phase) + "\n")


CASES = [
    ("directed", case_directed, "gate kinds, X inputs, unused fanins, sites on every pin, site errors, duplicate sites, "
                                "every configuration register, DETECTED through writes to it, CONTROL, SIM_CYCLE and "
                                "STATUS, the revision in ID, lists of five blocks interleaved on either pair of "
                                "fanins, an output site at every position of its fault's entries, sites that leave the "
                                "site merger ahead of their faults' fanin entries"),
    ("random", case_random, "random levelized netlists with flops, faults and observe gates"),
    ("observe_detect", case_observe_detect, "L1 (1024 detections in lane 0 beside a 1024-entry list in lane 1), "
                                            "O5, S5 (a detected fault whose bitmap word keeps losing), two bitmap "
                                            "words a bank in two blocks in a row in every lane, 13 detections held "
                                            "ahead of a full beat, bitmap marks from every slot of a block, a "
                                            "bank's second word beside other banks' entries of that word, three "
                                            "words of a bank in one block, DETECTED after 1024 detections at one "
                                            "gate, a clear between 40 detection words and the detections behind it, "
                                            "DETECTED read past 32768 and 65536 as copies of one list report "
                                            "its faults again"),
    ("backpressure", case_backpressure, "L2 (run with random res_ready), DETECTED read every 23 logic gates"),
    ("cycles", case_cycles, "L4, S4 (late write-back across a cycle start), stale fanins two and three cycles back, "
                            "age flags of every group of 32 gates, age flags of every gate by bit parity, the "
                            "directory way of every gate by bit parity"),
    ("heap_overflow", case_heap_overflow, "O1, overflow of short and long lists, recovery at the next cycle, heap "
                                          "writes beside reads of every copy near the end of a half, every word of "
                                          "both halves written beside reads and read through every copy"),
    ("reset_traffic", case_reset_traffic, "L3, L5, S2 (resets of 1, 3, 8 and 40 cycles in traffic), the last gate "
                                          "before a reset read after it, a gate of every group of 32 read after a "
                                          "reset, every gate read after a reset beside one written group, DETECTED "
                                          "ahead of resets and in the first cycle after them"),
    ("campaigns", case_campaigns, "S1 (campaign clear without reset behind a long list, old gates read as X), the "
                                  "last gate before a clear read long after it, DETECTED across clears with "
                                  "detections right ahead of them and right behind them"),
    ("dependent", case_dependent, "B3 (dependent gate 20 events after its fanin), nearer dependents, bank "
                                  "conflicts, lists of two and three blocks and blocks of detections in two "
                                  "words of a bank at the root rate, phases in dependent.phases.txt"),
    ("workload", case_workload, "O2, O3, O4, B3 (sustained workload, phases in workload.phases.txt), DETECTED "
                                "between the phases and in the observe phase"),
]


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("folder", nargs="?", default=os.path.join(os.path.dirname(__file__), "..", "tests", "cases"))
    parser.add_argument("--only", nargs="*")
    arguments = parser.parse_args()
    folder = arguments.folder
    os.makedirs(folder, exist_ok=True)

    lines = [
        f"# Generated by {GENERATOR}, as is every NAME.ev.hex, NAME.res.hex and NAME.phases.txt here.",
        f"# Regenerate with: python3 {GENERATOR} tests/cases",
        "# One case a line: NAME, then what it covers.",
    ]
    for name, make, covers in CASES:
        if arguments.only and name not in arguments.only:
            continue
        case = make()
        case.finish(folder)
        if case.phases:
            write_phases(folder, case.name, case.phases)
        for note in getattr(case, "notes", []):
            lines.append(f"# {note}")
        lines.append(f"{name} {covers}")
        print(f"{name}: {len(case.items)} items, {len(case.results)} results")
    if not arguments.only:
        with open(os.path.join(folder, "index.txt"), "w") as handle:
            handle.write("\n".join(lines) + "\n")


if __name__ == "__main__":
    main()
