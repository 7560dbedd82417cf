from functools import lru_cache

# SIZING
MERGE_WIDTH = 8
LANES = 4
FANINS = 4
SITES = 8
GATES = 2048
HALF_WORDS = 128
HEAP_WORDS = 2 * HALF_WORDS
LANE_FAULTS = 1 << 14
LFSR_SEED = 0xACE1

# VALUES
V0 = 0
V1 = 1
VX = 2
VEMPTY = 3

# EVENT KINDS
EV_GATE = 0
EV_CFG_WRITE = 1
EV_CFG_READ = 2
EV_CYCLE = 3

# REGISTERS
REG_CONTROL = 0x20
REG_STATUS = 0x21
REG_SIM_CYCLE = 0x22
REG_ID = 0x23
REG_DETECTED = 0x24
REVISION = 1
ID_VALUE = (0x4653 << 48) | (REVISION << 12) | (LANES << 8) | MERGE_WIDTH

ST_STALE = 1 << 0
ST_OVERFLOW = 1 << 1
ST_SITE_ERROR = 1 << 2
ST_DUP_SITE = 1 << 3

# RESULT TYPES
RES_GATES = 0
RES_DETECT = 1
RES_CFG = 2
DET_PER_WORD = 14

# STIMULUS CONTROL
CTRL_EVENT = 0x00
CTRL_RESET = 0x01
CTRL_IDLE = 0x02
CTRL_DRAIN = 0x03
CTRL_END = 0xFF

RESET_MARK = (1 << 256) - 1
END_MARK = int("E" * 64, 16)

# TRUTH TABLES
TT_AND2 = 0x8888
TT_OR2 = 0xEEEE
TT_XOR2 = 0x6666
TT_AND4 = 0x8000
TT_OR4 = 0xFFFE
TT_XOR4 = 0x6996
TT_MUX = 0xCACA          # in2 ? in1 : in0
TT_COPY0 = 0xAAAA
TT_ZERO = 0x0000
TT_ONE = 0xFFFF


def bits(word, lsb, width):
    return (word >> lsb) & ((1 << width) - 1)


@lru_cache(maxsize=None)
def evaluate(truth, inputs):
    """Three-valued table lookup: the output is binary only when every binary completion of the X inputs agrees."""
    seen = set()
    indices = [0]
    for k, value in enumerate(inputs):
        if value == VX:
            indices = indices + [i | (1 << k) for i in indices]
        elif value == V1:
            indices = [i | (1 << k) for i in indices]
    for i in indices:
        seen.add((truth >> i) & 1)
        if len(seen) == 2:
            return VX
    return seen.pop()


def lfsr_step(value):
    feedback = ((value >> 15) ^ (value >> 13) ^ (value >> 12) ^ (value >> 10)) & 1
    return ((value << 1) & 0xFFFF) | feedback


# EVENT ENCODING
def site(fault, pin, stuck):
    return (fault & 0xFFFF) | ((pin & 7) << 16) | ((stuck & 1) << 19)


def gate_word(gate, fanins=(0, 0, 0, 0), truth=0, used=0, sites=(), site_count=None, reserved=0):
    fanins = list(fanins) + [0] * (FANINS - len(fanins))
    if site_count is None:
        site_count = len(sites)
    word = EV_GATE | (gate & 0x7FF) << 2
    for k in range(FANINS):
        word |= (fanins[k] & 0x7FF) << (13 + 11 * k)
    word |= (truth & 0xFFFF) << 57
    word |= (used & 0xF) << 73
    word |= (site_count & 0xF) << 77
    for j, value in enumerate(sites):
        word |= (value & 0xFFFFF) << (81 + 20 * j)
    word |= (reserved & 0x7FFF) << 241
    return word


def cfg_write_word(address, data):
    return EV_CFG_WRITE | (address & 0xFF) << 2 | (data & ((1 << 64) - 1)) << 18


def cfg_read_word(address, data=0):
    return EV_CFG_READ | (address & 0xFF) << 2 | (data & ((1 << 64) - 1)) << 18


def cycle_word():
    return EV_CYCLE


# LOCATOR
def locator(address, offset, count):
    return (address & 0xFF) | (offset & 7) << 8 | (count & 0x7FF) << 11


def locator_fields(value):
    return bits(value, 0, 8), bits(value, 8, 3), bits(value, 11, 11)


class LaneHeap:
    """Fault-list heap of one lane: 256 words of MERGE_WIDTH entries, bit 7 of the address is the cycle parity.

    A list of 1 to MERGE_WIDTH entries goes into the open word when it fits in its free slots, else it starts the next
    word of the half at offset 0. A longer list starts the next word at offset 0 and fills consecutive words. The open
    word is always the last word written, so the last word of a long list stays open for the short lists after it. A
    list that does not fit in the rest of the half is not written and leaves the heap as it was.
    """

    def __init__(self):
        self.words = [[VEMPTY] * MERGE_WIDTH for _ in range(HEAP_WORDS)]
        self.reset()

    def reset(self):
        self.parity = 0
        self.start_half()

    def start_half(self):
        self.next_word = 0
        self.open_word = None
        self.open_fill = 0

    def flip(self):
        self.parity ^= 1
        self.start_half()

    def write(self, entries):
        count = len(entries)
        if count == 0:
            return 0, False
        base = self.parity << 7
        if count <= MERGE_WIDTH and self.open_word is not None and self.open_fill + count <= MERGE_WIDTH:
            address = self.open_word
            offset = self.open_fill
            self.words[address][offset:offset + count] = entries
            self.open_fill += count
            return locator(address, offset, count), False
        words = -(-count // MERGE_WIDTH)
        if self.next_word + words > HALF_WORDS:
            return 0, True
        address = base | self.next_word
        for i in range(words):
            chunk = entries[i * MERGE_WIDTH:(i + 1) * MERGE_WIDTH]
            self.words[address + i] = chunk + [VEMPTY] * (MERGE_WIDTH - len(chunk))
        self.next_word += words
        self.open_word = address + words - 1
        self.open_fill = count - (words - 1) * MERGE_WIDTH
        return locator(address, 0, count), False

    def read(self, value):
        address, offset, count = locator_fields(value)
        entries = []
        for i in range(count):
            position = offset + i
            entries.append(self.words[(address + position // MERGE_WIDTH) & 0xFF][position % MERGE_WIDTH])
        return entries


class Lane:
    def __init__(self, lane_id):
        self.lane_id = lane_id
        self.heap = LaneHeap()
        self.reset()

    def reset(self):
        self.heap.reset()
        self.detected = bytearray(LANE_FAULTS)
        self.lfsr = LFSR_SEED
        self.merged = 0

    def bitmap_check(self, machines, blocks):
        """Return the lane numbers whose bitmap word is read at this gate.

        machines holds (position, lane number) for every machine whose output differs from the good value. For each block
        of MERGE_WIDTH positions and each bank, one word is read: the common word when all machines of the bank agree,
        else the word of the first machine at or after the bank's LFSR start position, counting cyclically in the block.
        """
        checked = set()
        lfsr = self.lfsr
        by_block = {}
        for position, number in machines:
            by_block.setdefault(position // MERGE_WIDTH, []).append((position % MERGE_WIDTH, number))
        for block in range(blocks):
            for bank in range(4):
                group = [(slot, number) for slot, number in by_block.get(block, ()) if number & 3 == bank]
                if not group:
                    continue
                start = (lfsr >> (3 * bank)) & 7
                group.sort()
                chosen = next((number for slot, number in group if slot >= start), group[0][1])
                word = chosen >> 8
                checked.update(number for slot, number in group if number >> 8 == word)
            lfsr = lfsr_step(lfsr)
        self.lfsr = lfsr
        return checked

    def gate(self, truth, fanin_good, good, lists, sites, observe):
        """Join, evaluate, drop and detect for one gate in this lane.

        lists holds the four fanin lists (entry = lane number << 2 | value) and sites the (lane number, pin, stuck)
        triples of this lane. A site on an unused input still forces that input, because the pin code is valid whatever
        the mask says. A lane with no entries and no sites has no block, so its LFSR does not step.
        Returns the new list entries and the detected lane numbers.
        """
        last_position = {}
        inputs = {}
        keys = []
        for k in range(FANINS):
            for entry in lists[k]:
                number = entry >> 2
                keys.append(number)
                inputs.setdefault(number, list(fanin_good))[k] = entry & 3
        site_of = {}
        for number, pin, stuck in sites:
            keys.append(number)
            inputs.setdefault(number, list(fanin_good))
            site_of[number] = (pin, stuck)
        keys.sort()
        for position, number in enumerate(keys):
            last_position[number] = position
        self.merged += len(keys)
        blocks = -(-len(keys) // MERGE_WIDTH)

        outputs = {}
        for number, values in inputs.items():
            forced = site_of.get(number)
            if forced is not None and forced[0] != 0:
                values[forced[0] - 1] = forced[1]
            output = evaluate(truth, tuple(values))
            if forced is not None and forced[0] == 0:
                output = forced[1]
            if output != good:
                outputs[number] = output

        checked = self.bitmap_check([(last_position[number], number) for number in outputs], blocks)
        survivors = sorted(number for number in outputs if not (number in checked and self.detected[number]))
        detections = []
        if observe and good != VX:
            detections = [number for number in survivors if outputs[number] != VX]
        for number in detections:
            self.detected[number] = 1
        return [number << 2 | outputs[number] for number in survivors], detections


class Tile:
    """Reference model of the tile, one event at a time in stream order, with no timing."""

    def __init__(self):
        self.lanes = [Lane(l) for l in range(LANES)]
        self.reset()

    def reset(self):
        self.observe = [0] * 32
        self.status = 0
        self.sim_cycle = 0
        self.clear()

    def clear(self):
        """Campaign clear. STATUS and the observe table keep their contents, as only the listed state is cleared."""
        self.valid = [False] * GATES
        self.good = [VX] * GATES
        self.locators = [[0] * LANES for _ in range(GATES)]
        self.age_current = [False] * GATES
        self.age_last = [False] * GATES
        self.sim_cycle = 0
        self.detected = 0
        for lane in self.lanes:
            lane.reset()

    def is_observe(self, gate):
        return (self.observe[gate >> 6] >> (gate & 63)) & 1

    def event(self, word):
        kind = word & 3
        if kind == EV_GATE:
            return self.gate_event(word)
        if kind == EV_CFG_WRITE:
            self.cfg_write(bits(word, 2, 8), bits(word, 18, 64))
            return []
        if kind == EV_CFG_READ:
            address = bits(word, 2, 8)
            return [RES_CFG | address << 2 | self.cfg_read(address) << 18]
        self.cycle_start()
        return []

    def cycle_start(self):
        self.age_last = self.age_current
        self.age_current = [False] * GATES
        self.sim_cycle = (self.sim_cycle + 1) & 0xFFFFFFFF
        for lane in self.lanes:
            lane.heap.flip()

    def cfg_write(self, address, data):
        if address < 0x20:
            self.observe[address] = data
        elif address == REG_CONTROL:
            if data & 1:
                self.clear()
        elif address == REG_STATUS:
            self.status &= ~data & 0xF

    def cfg_read(self, address):
        if address < 0x20:
            return self.observe[address]
        if address == REG_STATUS:
            return self.status
        if address == REG_SIM_CYCLE:
            return self.sim_cycle
        if address == REG_ID:
            return ID_VALUE
        if address == REG_DETECTED:
            return self.detected
        return 0

    def decode_sites(self, word):
        flags = 0
        count = bits(word, 77, 4)
        if count > SITES:
            flags |= ST_SITE_ERROR
            count = SITES
        kept = []
        faults = set()
        for j in range(count):
            value = bits(word, 81 + 20 * j, 20)
            fault = value & 0xFFFF
            pin = (value >> 16) & 7
            stuck = value >> 19
            if pin > 4:
                flags |= ST_SITE_ERROR
                continue
            if fault in faults:
                flags |= ST_DUP_SITE
                continue
            faults.add(fault)
            kept.append((fault, pin, stuck))
        return kept, flags

    def gate_event(self, word):
        """One gate event. Fanin reads see the directory and age flags before this gate's own write."""
        gate = bits(word, 2, 11)
        fanins = [bits(word, 13 + 11 * k, 11) for k in range(FANINS)]
        truth = bits(word, 57, 16)
        used = bits(word, 73, 4)
        sites, flags = self.decode_sites(word)
        observe = self.is_observe(gate)

        # fanin reads
        fanin_good = [V0] * FANINS
        fanin_locators = [[0] * LANES for _ in range(FANINS)]
        stale = False
        for k in range(FANINS):
            if not (used >> k) & 1:
                continue
            fanin = fanins[k]
            if not self.valid[fanin]:
                fanin_good[k] = VX
                continue
            fanin_good[k] = self.good[fanin]
            if not (self.age_current[fanin] or self.age_last[fanin]):
                stale = True
                continue
            fanin_locators[k] = self.locators[fanin]
        good = evaluate(truth, tuple(fanin_good))

        # lanes
        lane_fields = []
        detection_words = []
        new_locators = [0] * LANES
        for l, lane in enumerate(self.lanes):
            lists = [lane.heap.read(fanin_locators[k][l]) for k in range(FANINS)]
            lane_sites = [(fault >> 2, pin, stuck) for fault, pin, stuck in sites if fault & 3 == l]
            entries, detections = lane.gate(truth, fanin_good, good, lists, lane_sites, observe)
            new_locators[l], overflow = lane.heap.write(entries)
            length = 0 if overflow else len(entries)
            if overflow:
                flags |= ST_OVERFLOW
            for start in range(0, len(detections), DET_PER_WORD):
                chunk = detections[start:start + DET_PER_WORD]
                detection = RES_DETECT | l << 2 | len(chunk) << 4 | gate << 8
                for j, number in enumerate(chunk):
                    detection |= (number << 2 | l) << (19 + 16 * j)
                detection_words.append(detection)
                self.detected = (self.detected + len(chunk)) & 0xFFFFFFFF
            lane_fields.append(length | overflow << 11 | (1 if detections else 0) << 12)

        # directory write
        self.valid[gate] = True
        self.good[gate] = good
        self.locators[gate] = new_locators
        self.age_current[gate] = True
        if stale:
            flags |= ST_STALE
        self.status |= flags

        result = gate | good << 11 | observe << 13 | stale << 14
        for l in range(LANES):
            result |= lane_fields[l] << (16 + 16 * l)
        return detection_words + [RES_GATES | 1 << 2 | result << 4]


# STIMULUS FILES
def run(items, tile=None):
    """Canonical result words for a list of (control, word) stimulus items, ending with the end mark."""
    tile = tile or Tile()
    results = []
    for control, word in items:
        if control == CTRL_EVENT:
            results.extend(tile.event(word))
        elif control == CTRL_RESET:
            tile.reset()
            results.append(RESET_MARK)
        elif control == CTRL_END:
            break
    results.append(END_MARK)
    return results


def result_lines(items):
    """The expected .res.hex lines for a list of (control, word) stimulus items."""
    return [result_line(word) for word in run(items)]


def stimulus_line(control, word):
    return f"{control:02x}{word:064x}"


def result_line(word):
    return f"{word:064x}"


def read_stimulus(path):
    items = []
    with open(path) as handle:
        for line in handle:
            line = line.strip()
            if line:
                items.append((int(line[:2], 16), int(line[2:], 16)))
    return items


def read_results(path):
    with open(path) as handle:
        return [int(line, 16) for line in handle if line.strip()]


# RESULT DECODING
def decode_result(word):
    kind = word & 3
    if kind == RES_GATES:
        result = bits(word, 4, 80)
        lanes = []
        for l in range(LANES):
            field = bits(result, 16 + 16 * l, 16)
            lanes.append({"length": field & 0x7FF, "overflow": (field >> 11) & 1, "detected": (field >> 12) & 1})
        return {"type": "gate", "gate": result & 0x7FF, "good": bits(result, 11, 2), "observe": bits(result, 13, 1),
                "stale": bits(result, 14, 1), "lanes": lanes}
    if kind == RES_DETECT:
        count = bits(word, 4, 4)
        return {"type": "detect", "lane": bits(word, 2, 2), "gate": bits(word, 8, 11),
                "faults": [bits(word, 19 + 16 * j, 16) for j in range(count)]}
    return {"type": "cfg", "address": bits(word, 2, 8), "data": bits(word, 18, 64)}
