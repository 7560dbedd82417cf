import itertools
import os
import random

import pytest

import fse_model as m

CASES = os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", "tests", "cases")


def gate(tile, number, fanins=(), truth=m.TT_ZERO, sites=(), used=None, site_count=None):
    if used is None:
        used = (1 << len(fanins)) - 1
    words = tile.event(m.gate_word(number, fanins, truth, used, sites, site_count))
    return [m.decode_result(word) for word in words]


def lengths(result):
    return [lane["length"] for lane in result["lanes"]]


def read(tile, address):
    return m.decode_result(tile.event(m.cfg_read_word(address))[0])["data"]


def reference_evaluate(truth, inputs):
    choices = [(0, 1) if value == m.VX else (value,) for value in inputs]
    outputs = set()
    for values in itertools.product(*choices):
        outputs.add((truth >> sum(v << k for k, v in enumerate(values))) & 1)
    return outputs.pop() if len(outputs) == 1 else m.VX


# EVALUATION
def test_evaluate_known_gates():
    assert m.evaluate(m.TT_AND2, (m.V0, m.VX, 0, 0)) == m.V0
    assert m.evaluate(m.TT_AND2, (m.V1, m.VX, 0, 0)) == m.VX
    assert m.evaluate(m.TT_OR2, (m.V1, m.VX, 0, 0)) == m.V1
    assert m.evaluate(m.TT_XOR2, (m.V1, m.VX, 0, 0)) == m.VX
    assert m.evaluate(m.TT_MUX, (m.V1, m.V1, m.VX, 0)) == m.V1
    assert m.evaluate(m.TT_MUX, (m.V0, m.V1, m.VX, 0)) == m.VX
    assert m.evaluate(m.TT_MUX, (m.V0, m.V1, m.V1, 0)) == m.V1


def test_evaluate_matches_completions():
    rng = random.Random(5)
    for _ in range(200):
        truth = rng.getrandbits(16)
        for inputs in itertools.product((0, 1, 2), repeat=4):
            assert m.evaluate(truth, inputs) == reference_evaluate(truth, inputs)


def test_lfsr_sequence_and_period():
    assert m.lfsr_step(0xACE1) == 0x59C3
    assert m.lfsr_step(0x59C3) == 0xB387
    value = m.lfsr_step(0xACE1)
    steps = 1
    while value != 0xACE1:
        value = m.lfsr_step(value)
        steps += 1
    assert steps == 65535


# CONFIGURATION
def test_registers():
    tile = m.Tile()
    assert read(tile, m.REG_ID) == 0x4653_0000_0000_1408
    for address in (m.REG_CONTROL, m.REG_STATUS, m.REG_SIM_CYCLE, 0x24, 0xFF):
        assert read(tile, address) == 0
    tile.event(m.cfg_write_word(7, 0xDEAD_BEEF_0123_4567))
    assert read(tile, 7) == 0xDEAD_BEEF_0123_4567
    tile.event(m.cfg_write_word(m.REG_SIM_CYCLE, 9))
    tile.event(m.cfg_write_word(m.REG_ID, 0))
    tile.event(m.cycle_word())
    tile.event(m.cycle_word())
    assert read(tile, m.REG_SIM_CYCLE) == 2
    assert read(tile, m.REG_ID) == 0x4653_0000_0000_1408
    tile.event(m.cfg_write_word(m.REG_CONTROL, 1))
    assert read(tile, m.REG_SIM_CYCLE) == 0
    assert read(tile, 7) == 0xDEAD_BEEF_0123_4567


def test_status_flags_and_write_one_to_clear():
    tile = m.Tile()
    gate(tile, 10, sites=[m.site(1, 5, 0), m.site(2, 0, 1), m.site(2, 1, 0)])
    assert read(tile, m.REG_STATUS) == m.ST_SITE_ERROR | m.ST_DUP_SITE
    tile.event(m.cfg_write_word(m.REG_STATUS, m.ST_DUP_SITE))
    assert read(tile, m.REG_STATUS) == m.ST_SITE_ERROR
    tile.event(m.cfg_write_word(m.REG_STATUS, 0xF))
    assert read(tile, m.REG_STATUS) == 0


# SITES
def test_site_rules():
    tile = m.Tile()
    result = gate(tile, 10, sites=[m.site(4, 0, 1), m.site(4, 0, 0), m.site(8, 7, 1), m.site(12, 0, 1)])[-1]
    assert lengths(result) == [2, 0, 0, 0]
    result = gate(tile, 11, sites=[m.site(4 * j, 0, 1) for j in range(8)], site_count=12)[-1]
    assert lengths(result) == [8, 0, 0, 0]
    assert read(tile, m.REG_STATUS) == m.ST_SITE_ERROR | m.ST_DUP_SITE
    tile.event(m.cfg_write_word(m.REG_STATUS, 0xF))
    result = gate(tile, 12, sites=[m.site(4 * j, 0, 1) for j in range(3)] + [m.site(1, 6, 0)], site_count=3)[-1]
    assert lengths(result) == [3, 0, 0, 0]
    assert read(tile, m.REG_STATUS) == 0


def test_site_on_input_and_output():
    tile = m.Tile()
    gate(tile, 0, truth=m.TT_ZERO)
    gate(tile, 1, truth=m.TT_ONE)
    result = gate(tile, 2, (0, 1), m.TT_AND2, [m.site(0, 1, 1), m.site(1, 2, 0), m.site(2, 0, 1), m.site(3, 0, 0)])
    assert lengths(result[-1]) == [1, 0, 1, 0]


def test_unused_input_is_zero_and_not_read():
    tile = m.Tile()
    gate(tile, 5, sites=[m.site(j, 0, 1) for j in range(8)])
    gate(tile, 1, truth=m.TT_ONE)
    result = gate(tile, 6, (5, 1), m.TT_OR2, used=0b10)[-1]
    assert result["good"] == m.V1 and lengths(result) == [0, 0, 0, 0]
    result = gate(tile, 7, (5, 1), m.TT_AND2, used=0b00)[-1]
    assert result["good"] == m.V0


# HEAP
def test_short_lists_pack_into_open_word():
    tile = m.Tile()
    gate(tile, 1, sites=[m.site(0, 0, 1)])
    gate(tile, 2, sites=[m.site(4, 0, 1), m.site(8, 0, 1)])
    gate(tile, 3, sites=[m.site(4 * j + 12, 0, 1) for j in range(6)])
    assert m.locator_fields(tile.locators[1][0]) == (0, 0, 1)
    assert m.locator_fields(tile.locators[2][0]) == (0, 1, 2)
    assert m.locator_fields(tile.locators[3][0]) == (1, 0, 6)


def test_long_list_leaves_last_word_open():
    tile = m.Tile()
    lane = tile.lanes[0]
    location, overflow = lane.heap.write([j << 2 for j in range(10)])
    assert not overflow and m.locator_fields(location) == (0, 0, 10)
    location, overflow = lane.heap.write([100 << 2])
    assert m.locator_fields(location) == (1, 2, 1)
    assert lane.heap.read(location) == [100 << 2]


def test_overflow_at_entry_1025_and_recovery():
    tile = m.Tile()
    for number in range(1024):
        result = gate(tile, number, sites=[m.site(4 * number + 1, 0, 1)])[-1]
        assert not result["lanes"][1]["overflow"]
    result = gate(tile, 1024, sites=[m.site(4 * 1024 + 1, 0, 1)])[-1]
    assert result["lanes"][1]["overflow"] and result["lanes"][1]["length"] == 0
    assert read(tile, m.REG_STATUS) == m.ST_OVERFLOW
    tile.event(m.cycle_word())
    result = gate(tile, 1025, (1023, 1024), m.TT_OR2)[-1]
    assert lengths(result) == [0, 1, 0, 0] and not result["lanes"][1]["overflow"]
    assert m.locator_fields(tile.locators[1025][1]) == (128, 0, 1)


def test_list_round_trip_through_heap():
    tile = m.Tile()
    gate(tile, 0, truth=m.TT_ZERO)
    sites = [m.site(f, 0, 1) for f in (3, 7, 11, 2, 6, 1, 5, 0)]
    gate(tile, 1, sites=sites)
    gate(tile, 2, (1,), m.TT_COPY0)
    expected = [[0], [0, 1], [0, 1], [0, 1, 2]]
    for l in range(4):
        assert tile.lanes[l].heap.read(tile.locators[2][l]) == [n << 2 | 1 for n in expected[l]]


# CYCLES
def test_stale_after_two_cycle_starts():
    tile = m.Tile()
    gate(tile, 1, truth=m.TT_ONE, sites=[m.site(0, 0, 0)])
    tile.event(m.cycle_word())
    result = gate(tile, 2, (1,), m.TT_COPY0)[-1]
    assert not result["stale"] and lengths(result) == [1, 0, 0, 0]
    tile.event(m.cycle_word())
    result = gate(tile, 3, (1, 2), m.TT_AND2)[-1]
    assert result["stale"] and result["good"] == m.V1 and lengths(result) == [1, 0, 0, 0]
    assert read(tile, m.REG_STATUS) == m.ST_STALE
    result = gate(tile, 4, (1000,), m.TT_COPY0)[-1]
    assert not result["stale"] and result["good"] == m.VX


# DETECTION
def test_detection_words_and_drop():
    tile = m.Tile()
    tile.event(m.cfg_write_word(0, 1 << 2))
    gate(tile, 1, sites=[m.site(f, 0, 1) for f in range(8)])
    gate(tile, 3, sites=[m.site(f, 0, 1) for f in range(8, 16)])
    words = gate(tile, 2, (1, 3), m.TT_XOR2, [m.site(f, 0, 1) for f in range(100, 108)])
    detections = [word for word in words if word["type"] == "detect"]
    assert [word["lane"] for word in detections] == [0, 1, 2, 3]
    assert detections[0]["faults"] == [0, 4, 8, 12, 100, 104]
    assert all(lane["detected"] for lane in words[-1]["lanes"])
    result = gate(tile, 4, (2,), m.TT_COPY0)[-1]
    assert lengths(result) == [0, 0, 0, 0]


def test_fourteen_detections_a_word():
    tile = m.Tile()
    tile.event(m.cfg_write_word(0, 1 << 9))
    for g in range(4):
        gate(tile, g, sites=[m.site(4 * (8 * g + j), 0, 1) for j in range(8)])
    words = gate(tile, 9, (0, 1, 2, 3), m.TT_XOR4)
    assert [len(word["faults"]) for word in words[:-1]] == [14, 14, 4]


def test_no_detection_with_unknown_good_value():
    tile = m.Tile()
    tile.event(m.cfg_write_word(0, 1 << 5))
    words = gate(tile, 5, (900, 901), m.TT_OR2, [m.site(0, 1, 1)])
    assert len(words) == 1 and words[0]["good"] == m.VX


def test_two_words_of_one_bank_in_one_block():
    tile = m.Tile()
    tile.event(m.cfg_write_word(0, 1 << 1))
    first, second = 0x005 << 2, 0x105 << 2
    gate(tile, 1, sites=[m.site(first, 0, 1), m.site(second, 0, 1)])
    gate(tile, 2, (1,), m.TT_COPY0)
    assert tile.lanes[0].heap.read(tile.locators[2][0]) in ([first | 1], [second | 1])
    gate(tile, 3, sites=[m.site(n << 2, 0, 1) for n in (0x008, 0x010, 0x022, 0x043, 0x080, 0x0A2, 0x0FF)])
    result = gate(tile, 4, (1, 3), m.TT_XOR2)[-1]
    assert lengths(result) == [7, 0, 0, 0]


def test_word_choice_follows_lfsr_start():
    lane = m.Lane(0)
    lane.detected[0x011] = 1
    machines = [(0, 0x011), (7, 0x109)]
    for seed in range(1, 64):
        lane.lfsr = seed << 3
        start = seed & 7
        assert (0x011 in lane.bitmap_check(machines, 1)) == (start == 0)


def test_checked_machine_in_later_block():
    lane = m.Lane(0)
    lane.lfsr = 0
    machines = [(0, 0x005), (1, 0x105), (9, 0x209)]
    checked = lane.bitmap_check(machines, 2)
    assert checked == {0x005, 0x209}
    assert lane.lfsr == m.lfsr_step(m.lfsr_step(0))


# DETECTED
def detecting_gates(tile, first, count, faults_per_gate=8):
    """Observe gates, each a constant 0 with stuck-at-1 sites on its output, so every site is a detection."""
    counts = []
    for number in range(first, first + count):
        tile.observe[number >> 6] |= 1 << (number & 63)
        faults = [(number * 8 + j) % 0x10000 for j in range(faults_per_gate)]
        words = gate(tile, number, sites=[m.site(fault, 0, 1) for fault in faults])
        counts += [len(word["faults"]) for word in words if word["type"] == "detect"]
    return counts


def test_detected_is_sum_of_counts():
    tile = m.Tile()
    assert read(tile, m.REG_DETECTED) == 0
    counts = detecting_gates(tile, 10, 5)
    assert sum(counts) == 40
    assert read(tile, m.REG_DETECTED) == 40
    tile.event(m.cfg_write_word(0, 1 << 9))
    for g in range(4):
        gate(tile, g, sites=[m.site(4 * (8 * g + j) + 0x800, 0, 1) for j in range(8)])
    words = gate(tile, 9, (0, 1, 2, 3), m.TT_XOR4)
    counts = [len(word["faults"]) for word in words if word["type"] == "detect"]
    assert counts == [14, 14, 4]
    assert read(tile, m.REG_DETECTED) == 40 + 32
    word = tile.event(m.cfg_read_word(m.REG_DETECTED))[0]
    assert word == m.RES_CFG | m.REG_DETECTED << 2 | 72 << 18


def test_clear_between_gates_restarts_detected():
    tile = m.Tile()
    before = detecting_gates(tile, 100, 3)
    tile.event(m.cfg_write_word(m.REG_CONTROL, 1))
    after = detecting_gates(tile, 200, 2, faults_per_gate=5)
    assert sum(before) == 24 and sum(after) == 10
    assert read(tile, m.REG_DETECTED) == 10
    tile.event(m.cfg_write_word(m.REG_CONTROL, (1 << 64) - 1))
    assert read(tile, m.REG_DETECTED) == 0


def test_detected_ignores_writes():
    tile = m.Tile()
    detecting_gates(tile, 300, 2)
    for address, data in ((m.REG_DETECTED, 0), (m.REG_DETECTED, (1 << 64) - 1), (m.REG_DETECTED, 5),
                          (m.REG_CONTROL, 0xFFFE), (m.REG_STATUS, (1 << 64) - 1), (m.REG_SIM_CYCLE, 0)):
        tile.event(m.cfg_write_word(address, data))
        assert read(tile, m.REG_DETECTED) == 16
    tile.event(m.cycle_word())
    assert read(tile, m.REG_DETECTED) == 16


def test_detected_after_reset_and_wrap():
    tile = m.Tile()
    detecting_gates(tile, 400, 1)
    tile.reset()
    assert read(tile, m.REG_DETECTED) == 0
    tile.detected = 0xFFFF_FFFC
    detecting_gates(tile, 500, 1)
    assert read(tile, m.REG_DETECTED) == 4


def test_id_holds_revision():
    tile = m.Tile()
    value = read(tile, m.REG_ID)
    assert value == 0x4653_0000_0000_1408
    assert m.bits(value, 12, 4) == 1 and m.bits(value, 8, 4) == 4 and m.bits(value, 0, 8) == 8


# RESET AND CLEAR
def test_reset_and_clear_forget_detections():
    tile = m.Tile()
    for step in ("reset", "clear"):
        tile.event(m.cfg_write_word(0, 1 << 2))
        gate(tile, 1, sites=[m.site(0x123, 0, 1)])
        assert gate(tile, 2, (1,), m.TT_COPY0)[-1]["lanes"][3]["detected"]
        assert not gate(tile, 2, (1,), m.TT_COPY0)[-1]["lanes"][3]["detected"]
        if step == "reset":
            tile.reset()
            assert read(tile, 0) == 0
        else:
            tile.event(m.cfg_write_word(m.REG_CONTROL, 1))
            result = gate(tile, 2, (1,), m.TT_COPY0)[-1]
            assert result["good"] == m.VX and lengths(result) == [0, 0, 0, 0]


def test_run_marks_reset_and_end():
    items = [(m.CTRL_EVENT, m.cfg_read_word(m.REG_ID)), (m.CTRL_RESET, 1), (m.CTRL_IDLE, 5),
             (m.CTRL_EVENT, m.cfg_read_word(m.REG_SIM_CYCLE)), (m.CTRL_END, 0)]
    results = m.run(items)
    assert results[1] == m.RESET_MARK and results[-1] == m.END_MARK
    assert len(results) == 4
    lines = m.result_lines(items)
    assert lines[1] == "f" * 64 and lines[-1] == "e" * 64 and all(len(line) == 64 for line in lines)


def test_gate_result_fields():
    tile = m.Tile()
    word = tile.event(m.gate_word(0x5A5, truth=m.TT_ONE, sites=[m.site(2, 0, 0)]))[-1]
    assert word & 0xF == 0b0100
    assert m.bits(word, 4, 11) == 0x5A5 and m.bits(word, 15, 2) == m.V1
    assert m.bits(word, 4 + 16 + 32, 11) == 1
    assert word >> 84 == 0


# SECOND IMPLEMENTATION
class Shadow:
    """Lists kept as dictionaries by full fault number, with the bitmap rule written from the block's point of view."""

    def __init__(self):
        self.entries = {}
        self.cycle = 0
        self.detected = set()
        self.lfsr = [m.LFSR_SEED] * 4

    def gate(self, number, fanins, truth, used, sites, observe):
        goods = []
        lists = []
        stale = False
        for k in range(4):
            entry = self.entries.get(fanins[k]) if (used >> k) & 1 else (m.V0, {}, self.cycle)
            if entry is None:
                goods.append(m.VX)
                lists.append({})
                continue
            good, faults, written = entry
            goods.append(good)
            if written < self.cycle - 1:
                stale = True
                faults = {}
            lists.append(faults)
        good = reference_evaluate(truth, goods)
        forced = {fault: (pin, stuck) for fault, pin, stuck in sites}

        survivors = {}
        found = set()
        for lane in range(4):
            sequence = sorted([f for faults in lists for f in faults if f & 3 == lane] +
                              [f for f in forced if f & 3 == lane])
            last = {f: i for i, f in enumerate(sequence)}
            outputs = {}
            for fault in last:
                inputs = [lists[k].get(fault, goods[k]) for k in range(4)]
                pin, stuck = forced.get(fault, (None, None))
                if pin:
                    inputs[pin - 1] = stuck
                output = reference_evaluate(truth, inputs)
                if pin == 0:
                    output = stuck
                if output != good:
                    outputs[fault] = output
            checked = set()
            for block in range(-(-len(sequence) // 8)):
                for bank in range(4):
                    members = [f for f in outputs if last[f] // 8 == block and (f >> 2) & 3 == bank]
                    if members:
                        start = (self.lfsr[lane] >> (3 * bank)) & 7
                        leader = min(members, key=lambda f: (last[f] % 8 - start) % 8)
                        checked.update(f for f in members if f >> 10 == leader >> 10)
                self.lfsr[lane] = m.lfsr_step(self.lfsr[lane])
            for fault, output in outputs.items():
                if not (fault in checked and fault in self.detected):
                    survivors[fault] = output
                    if observe and good != m.VX and output != m.VX:
                        found.add(fault)
        self.detected |= found
        self.entries[number] = (good, survivors, self.cycle)
        return good, stale, survivors, found


def test_model_matches_second_implementation():
    rng = random.Random(17)
    tile = m.Tile()
    shadow = Shadow()
    numbers = list(range(48))
    pool = [number << 2 | lane for number in list(range(12)) + list(range(256, 268)) + list(range(8192, 8200))
            for lane in range(4)]
    observed = set(rng.sample(numbers, 12))
    for gate_number in observed:
        tile.observe[gate_number >> 6] |= 1 << (gate_number & 63)
    detections = 0
    found_since_clear = 0
    for step in range(4000):
        if rng.random() < 0.01:
            tile.event(m.cycle_word())
            shadow.cycle += 1
            continue
        if rng.random() < 0.002:
            tile.event(m.cfg_write_word(m.REG_CONTROL, 1))
            shadow = Shadow()
            found_since_clear = 0
            continue
        number = rng.choice(numbers)
        fanins = [rng.choice(numbers) for _ in range(4)]
        truth = rng.choice([m.TT_XOR4, m.TT_AND4, m.TT_OR4, m.TT_MUX, m.TT_XOR2, rng.getrandbits(16)])
        used = rng.randrange(16)
        faults = rng.sample(pool, rng.randrange(9))
        sites = [(fault, rng.randrange(5), rng.getrandbits(1)) for fault in faults]
        words = tile.event(m.gate_word(number, fanins, truth, used, [m.site(*s) for s in sites]))
        result = m.decode_result(words[-1])
        good, stale, survivors, found = shadow.gate(number, fanins, truth, used, sites, number in observed)
        assert not any(lane["overflow"] for lane in result["lanes"])
        assert (result["good"], result["stale"]) == (good, stale)
        listed = {}
        for lane in range(4):
            for entry in tile.lanes[lane].heap.read(tile.locators[number][lane]):
                listed[entry >> 2 << 2 | lane] = entry & 3
        assert listed == survivors
        reported = {fault for word in words[:-1] for fault in m.decode_result(word)["faults"]}
        assert reported == found
        detections += len(found)
        found_since_clear += len(found)
        if step % 50 == 0:
            assert read(tile, m.REG_DETECTED) == found_since_clear
    assert detections > 100
    assert read(tile, m.REG_DETECTED) == found_since_clear


# GENERATED VECTORS
def case_names():
    path = os.path.join(CASES, "index.txt")
    if not os.path.exists(path):
        return []
    with open(path) as handle:
        return [line.split()[0] for line in handle if line.strip() and not line.startswith("#")]


@pytest.mark.parametrize("name", case_names())
def test_vectors_match_model(name):
    items = m.read_stimulus(os.path.join(CASES, f"{name}.ev.hex"))
    assert items[-1][0] == m.CTRL_END
    assert m.run(items) == m.read_results(os.path.join(CASES, f"{name}.res.hex"))


def test_vectors_are_listed():
    assert len(case_names()) >= 10


def read_phases(name):
    phases = {}
    with open(os.path.join(CASES, f"{name}.phases.txt")) as handle:
        for line in handle:
            if line.strip() and not line.startswith("#"):
                phase, *fields = line.split()
                phases[phase] = tuple(int(field) for field in fields)
    return phases


def nearest_fanin(items, at):
    """Events between the gate on line at and the latest earlier event of any fanin it uses."""
    word = items[at][1]
    used = m.bits(word, 73, 4)
    fanins = {m.bits(word, 13 + 11 * k, 11) for k in range(4) if (used >> k) & 1}
    events = 0
    for line in range(at - 1, -1, -1):
        control, earlier = items[line]
        if control == m.CTRL_RESET:
            break
        if control != m.CTRL_EVENT:
            continue
        events += 1
        if earlier & 3 == m.EV_GATE and m.bits(earlier, 2, 11) in fanins:
            return events
    return None


@pytest.mark.parametrize("name", ["workload", "dependent"])
def test_phase_entries_match_vectors(name):
    items = m.read_stimulus(os.path.join(CASES, f"{name}.ev.hex"))
    tile = m.Tile()
    merged = {}
    blocks = {}
    for line, (control, word) in enumerate(items):
        if control == m.CTRL_EVENT:
            before = [lane.merged for lane in tile.lanes]
            tile.event(word)
            counts = [lane.merged - count for lane, count in zip(tile.lanes, before)]
            if word & 3 == m.EV_GATE:
                merged[line] = sum(counts)
            blocks[line] = max([1] + [-(-count // m.MERGE_WIDTH) for count in counts])
        elif control == m.CTRL_RESET:
            tile.reset()
    for phase, (first, last, total, later, cycles) in read_phases(name).items():
        lines = [line for line in sorted(merged) if first <= line <= last]
        assert lines and items[last][0] == m.CTRL_EVENT, phase
        assert total == sum(merged[line] for line in lines), phase
        assert later == total - merged[lines[0]], phase
        assert cycles == sum(blocks.get(line, 0) for line in range(lines[0] + 1, last + 1)), phase


def test_dependent_distances():
    items = m.read_stimulus(os.path.join(CASES, "dependent.ev.hex"))
    phases = read_phases("dependent")
    first, last = phases["clean"][:2]
    for line in range(first, last + 1):
        assert nearest_fanin(items, line) == 20, line
    first, last = phases["near"][:2]
    for line in range(first + 1, last + 1):
        word = items[line][1]
        assert 1 <= nearest_fanin(items, line) < 20, line
        assert sorted(m.bits(word, 13 + 11 * k, 11) & 3 for k in range(4)) == [0, 1, 2, 3], line


@pytest.mark.parametrize("phase", ["short_lists", "observe"])
def test_workload_fanins_are_settled(phase):
    items = m.read_stimulus(os.path.join(CASES, "workload.ev.hex"))
    first, last = read_phases("workload")[phase][:2]
    near = {}
    for line in range(first, last + 1):
        control, word = items[line]
        if control != m.CTRL_EVENT or word & 3 != m.EV_GATE:
            continue
        assert sorted(m.bits(word, 13 + 11 * k, 11) & 3 for k in range(4)) == [0, 1, 2, 3], line
        distance = nearest_fanin(items, line)
        if distance is None or distance < 20:
            near[line] = distance
    assert not near, f"{len(near)} gates read a fanin fewer than 20 events back: {near}"
