diff -ruN a/model/fse_model.py b/model/fse_model.py
--- a/model/fse_model.py
+++ b/model/fse_model.py
@@ -28,7 +28,9 @@
 REG_STATUS = 0x21
 REG_SIM_CYCLE = 0x22
 REG_ID = 0x23
-ID_VALUE = (0x4653 << 48) | (LANES << 8) | MERGE_WIDTH
+REG_DETECTED = 0x24
+REVISION = 1
+ID_VALUE = (0x4653 << 48) | (REVISION << 12) | (LANES << 8) | MERGE_WIDTH
 
 ST_STALE = 1 << 0
 ST_OVERFLOW = 1 << 1
@@ -297,6 +299,7 @@
         self.age_current = [False] * GATES
         self.age_last = [False] * GATES
         self.sim_cycle = 0
+        self.detected = 0
         for lane in self.lanes:
             lane.reset()
 
@@ -341,6 +344,8 @@
             return self.sim_cycle
         if address == REG_ID:
             return ID_VALUE
+        if address == REG_DETECTED:
+            return self.detected
         return 0
 
     def decode_sites(self, word):
@@ -411,6 +416,7 @@
                 for j, number in enumerate(chunk):
                     detection |= (number << 2 | l) << (19 + 16 * j)
                 detection_words.append(detection)
+                self.detected = (self.detected + len(chunk)) & 0xFFFFFFFF
             lane_fields.append(length | overflow << 11 | (1 if detections else 0) << 12)
 
         # directory write
diff -ruN a/model/gen_cases.py b/model/gen_cases.py
--- a/model/gen_cases.py
+++ b/model/gen_cases.py
@@ -8,8 +8,8 @@
 
 from fse_model import (  # noqa: E402
     CTRL_DRAIN, CTRL_END, CTRL_EVENT, CTRL_IDLE, CTRL_RESET, FANINS, GATES, HALF_WORDS, LANES, MERGE_WIDTH, REG_CONTROL,
-    REG_ID, REG_SIM_CYCLE, REG_STATUS, TT_AND2, TT_AND4, TT_COPY0, TT_MUX, TT_ONE, TT_OR2, TT_OR4, TT_XOR2, TT_XOR4,
-    TT_ZERO, Tile,
+    REG_DETECTED, REG_ID, REG_SIM_CYCLE, REG_STATUS, TT_AND2, TT_AND4, TT_COPY0, TT_MUX, TT_ONE, TT_OR2, TT_OR4,
+    TT_XOR2, TT_XOR4, TT_ZERO, Tile,
     cfg_read_word, cfg_write_word, cycle_word, decode_result, gate_word, lfsr_step, locator_fields, result_line, run,
     site, stimulus_line,
 )
@@ -155,21 +155,63 @@
     return case.gate(gate, (unknown, zero), TT_AND2, [site(fault, 2, 1) for fault in faults])
 
 
+def xor_tree(case, gates, faults, root):
+    """Leaves of eight faults joined by XOR gates of four fanins, the last one numbered root."""
+    level = []
+    for start in range(0, len(faults), 8):
+        gate = next(gates)
+        leaf(case, gate, faults[start:start + 8])
+        level.append(gate)
+    while len(level) > 4:
+        upper = []
+        for start in range(0, len(level), 4):
+            gate = next(gates)
+            xor_gate(case, gate, level[start:start + 4])
+            upper.append(gate)
+        level = upper
+    return xor_gate(case, root, level)
+
+
+def clear_between_detections(case, gates, before, after, root, observed):
+    """A clear right behind an observe gate with detections and right ahead of two observe gates with detections.
+
+    DETECTED must show only the 16 detections after the clear, although the words of both sides can be in flight at
+    once. after holds 32 faults.
+    """
+    case.set_observe([root] + observed)
+    case.read(REG_DETECTED)
+    result = xor_tree(case, gates, before, root)
+    check(all(lane["detected"] for lane in result["lanes"]), "detections in every lane ahead of the clear")
+    case.clear()
+    for gate, start in zip(observed, (0, 8)):
+        result = leaf(case, gate, after[start:start + 8])
+        check(all(lane["detected"] for lane in result["lanes"]), "detections behind the clear")
+    check(case.read(REG_DETECTED) == 16, "only the detections behind the clear")
+
+    # the same with reads on both sides, and CLEAR written with every data bit set
+    leaf(case, observed[0], after[16:24])
+    check(case.read(REG_DETECTED) == 24, "counting on")
+    case.write(REG_CONTROL, (1 << 64) - 1)
+    check(case.read(REG_DETECTED) == 0, "cleared")
+    leaf(case, observed[1], after[24:32])
+    check(case.read(REG_DETECTED) == 8, "counting again")
+
+
 # DIRECTED
 def case_directed():
     case = Case("directed", 11)
     zero, one, unknown = 0, 1, 2
 
     # registers after reset
-    for address in (REG_ID, REG_STATUS, REG_SIM_CYCLE, REG_CONTROL, 0x00, 0x1F, 0x24, 0x7F, 0xFF):
+    for address in (REG_ID, REG_STATUS, REG_SIM_CYCLE, REG_CONTROL, 0x00, 0x1F, REG_DETECTED, 0x25, 0x7F, 0xFF):
         case.read(address)
     case.read(REG_ID, data=0x1234)
     case.write(REG_ID, 0)
     case.write(REG_SIM_CYCLE, 0x55)
-    case.write(0x24, (1 << 64) - 1)
+    case.write(REG_DETECTED, (1 << 64) - 1)
     case.write(0xFF, 0xFF)
     case.write(REG_CONTROL, 0xFFFE)
-    for address in (REG_ID, REG_SIM_CYCLE, 0x24, 0xFF, REG_CONTROL, REG_STATUS):
+    for address in (REG_ID, REG_SIM_CYCLE, REG_DETECTED, 0xFF, REG_CONTROL, REG_STATUS):
         case.read(address)
 
     # observe table
@@ -218,6 +260,16 @@
             gate += 1
     case.read(REG_STATUS)
 
+    # DETECTED keeps its count through writes to it, to CONTROL without CLEAR and to SIM_CYCLE
+    count = case.read(REG_DETECTED)
+    check(count > 0, "the sweep reports detections")
+    for address, data in ((REG_DETECTED, 0), (REG_DETECTED, (1 << 64) - 1), (REG_DETECTED, 0x5A5A),
+                          (REG_CONTROL, 0xFFFE), (REG_SIM_CYCLE, 0)):
+        case.write(address, data)
+        check(case.read(REG_DETECTED) == count, "DETECTED is read-only")
+    case.read(REG_DETECTED, data=(1 << 64) - 1)
+    case.read(0x25)
+
     # copies of every swept gate, outside the observe range, drop the detected entries
     for number, source in enumerate(swept):
         case.gate(1024 + number, (source,), TT_COPY0)
@@ -257,6 +309,8 @@
     case.gate(308, (zero, one), TT_AND2, [site(5200, 0, 1)] * 8)
     case.read(REG_STATUS)
     case.write(REG_STATUS, 0b1111)
+    case.write(REG_STATUS, (1 << 64) - 1)
+    check(case.read(REG_DETECTED) > count, "a STATUS write leaves DETECTED")
 
     # reserved bits and an observe gate with good value X
     case.gate(309, (one, zero), TT_OR2, [site(5300, 1, 0)], reserved=0x7FFF)
@@ -344,6 +398,8 @@
             check(case.lengths(gate)[lane] == len(site_numbers), "input sites applied")
             gate += 1
     check(gate <= GATES, "gate numbers")
+    case.read(REG_DETECTED)
+    case.read(REG_ID)
     return case
 
 
@@ -403,7 +459,8 @@
         self.observed = [gate for gate in self.logic + self.flops if rng.random() < observe_share]
         self.initialized = [flop for flop in self.flops if rng.random() < 0.9]
 
-    def simulate(self, case, cycles, reads=0.01):
+    def simulate(self, case, cycles, reads=0.01, detected_every=0):
+        logic = 0
         for cycle in range(cycles):
             if cycle:
                 case.cycle()
@@ -418,6 +475,9 @@
                 case.gate(gate, self.fanins[gate], self.truth[gate], self.sites[gate], used=self.used[gate])
                 if self.rng.random() < reads:
                     case.read(self.rng.choice([REG_STATUS, REG_SIM_CYCLE, REG_ID, self.rng.randrange(32)]))
+                logic += 1
+                if detected_every and logic % detected_every == 0:
+                    case.read(REG_DETECTED)
 
 
 def case_random():
@@ -461,6 +521,7 @@
     result = xor_gate(case, 1025, middles[:2])
     check(sum(lane["length"] for lane in result["lanes"]) == 0, "detected faults are dropped")
     xor_gate(case, 1026, [leaves[0], leaves[5], 1024])
+    check(case.read(REG_DETECTED) == 168, "every fault of the tree reported once")
 
     # 1024 detections in lane 0 while lane 1 carries 1024 X entries
     case.cycle()
@@ -491,6 +552,7 @@
     result = xor_gate(case, 1030, [level[0], level[2], level[1], level[3]])
     check(result["lanes"][0]["length"] == 1024 and result["lanes"][1]["length"] == 1024, "two full lists")
     check(result["lanes"][0]["detected"] and not result["lanes"][1]["detected"], "lane 0 detects only")
+    check(case.read(REG_DETECTED) == 168 + 1024, "1024 more in lane 0")
     case.cycle()
     result = case.gate(next(gates), (1030,), TT_COPY0)
     check(result["lanes"][0]["length"] == 0 and result["lanes"][1]["length"] == 1024, "all 1024 dropped")
@@ -546,6 +608,7 @@
     check(result["lanes"][3]["length"] == 7 and losses >= 3, "target lost a few times, then dropped")
     case.gate(300, (previous,), TT_COPY0)
     case.read(REG_STATUS)
+    case.read(REG_DETECTED)
 
     # two words in every bank in each of two blocks in a row, then a gate whose blocks check one word a bank
     case.cycle()
@@ -579,6 +642,7 @@
         result = case.gate(1070 + number, (gate + 4,), TT_COPY0)
         check(result["lanes"][0]["length"] == 24 and result["lanes"][0]["detected"], "21 detections, 3 unknowns")
     case.read(REG_STATUS)
+    case.read(REG_DETECTED)
 
     # a bitmap write marks only the detected faults' bits of its word, from every slot of a block, in every bank
     case.cycle()
@@ -626,16 +690,58 @@
             case.drain()
             result = leaf(case, 400 + 4 * lane + bank, lane_faults(lane, words[2:]))
             check(result["lanes"][lane]["length"] == 0, "the third word is marked")
+    case.read(REG_DETECTED)
+
+    # 512 detections, 40 words, right ahead of a clear under back-pressure
+    case.cycle()
+    clear_between_detections(case, iter(range(1400, 1500)), list(range(0x8000, 0x8200)), list(range(0x9000, 0x9020)),
+                             1116, [1117, 1118])
+
+    # DETECTED past 2^15 and 2^16
+    repeated_reports(case)
     return case
 
 
+def repeated_reports(case, rounds=10):
+    """Observed copies of one list report most of its faults again, so DETECTED passes 2^15 and 2^16.
+
+    The list holds bank 0 of each of the 64 bitmap words at one bit, in every lane. Each block of a copy then reads one
+    word and drops one machine, so every copy after the first reports 56 faults a lane. The list and 13 copies take 124
+    of the 128 heap words a lane, and 18 more copies in the next cycle take 126. The list would be stale after that, so
+    it is built again at the next bit.
+    """
+    copies = list(range(1536, 1567))
+    source = 542
+    case.clear()
+    case.set_observe(copies)
+    check(case.read(REG_DETECTED) == 0, "cleared")
+    count = 0
+    for bit in range(rounds):
+        case.cycle()
+        faults = [(word << 8 | bit << 2) << 2 | lane for group in range(0, 64, 8) for lane in range(LANES)
+                  for word in range(group, group + 8)]
+        xor_tree(case, iter(range(500, source)), faults, source)
+        check(case.lengths(source) == [64] * LANES, "64 entries a lane, none detected yet")
+        for number, gate in enumerate(copies):
+            if number == 13:
+                case.cycle()
+                check(case.read(REG_DETECTED) == count, "first cycle of the round counted")
+            reported = 64 if number == 0 else 56
+            result = case.gate(gate, (source,), TT_COPY0)
+            check(all(lane["detected"] and lane["length"] == reported for lane in result["lanes"]), "one drop a block")
+            count += LANES * reported
+        check(case.read(REG_DETECTED) == count, "every report counted")
+    check(count > 1 << 16, "past 2^16")
+
+
 # BACK-PRESSURE
 def case_backpressure():
     case = Case("backpressure", 44)
     rng = case.random
     netlist = Netlist(rng, 500, 30, 40, 1600, 0.15)
     case.set_observe(netlist.observed)
-    netlist.simulate(case, 3, reads=0.08)
+    netlist.simulate(case, 3, reads=0.08, detected_every=23)
+    case.read(REG_DETECTED)
     return case
 
 
@@ -946,9 +1052,12 @@
         netlist.simulate(case, cycles, reads=0)
 
     campaign(1)
+    case.read(REG_DETECTED)
     case.reset(1)
+    check(case.read(REG_DETECTED) == 0, "DETECTED is 0 in the first cycle after a reset")
     case.read(REG_ID)
     campaign(2)
+    case.read(REG_DETECTED)
     case.drain()
     last = netlist.logic[-1]
     case.reset(3)
@@ -968,10 +1077,15 @@
     case.read(REG_SIM_CYCLE)
     case.reset(40)
     case.read(REG_SIM_CYCLE)
+    case.read(REG_DETECTED)
     campaign(1)
+    check(case.read(REG_DETECTED) > 1, "detections ahead of a reset")
+    case.drain()
     case.reset(1)
+    check(case.read(REG_DETECTED) == 0, "DETECTED is 0 in the first cycle after a reset")
     campaign(1)
     case.read(REG_STATUS)
+    case.read(REG_DETECTED)
 
     # a gate of every group of 32 is written as 1 before a reset, and four of them an event read X after it
     marked = [32 * group + (7 * group + 3) % 32 for group in range(GATES // 32)]
@@ -1022,6 +1136,7 @@
     check(result["lanes"][2]["detected"], "detected in the first campaign")
     case.read(REG_SIM_CYCLE)
     case.read(REG_STATUS)
+    check(case.read(REG_DETECTED) > 1, "detections in the first campaign")
     leaves = list(range(1610, 1626))
     for number, gate in enumerate(leaves):
         leaf(case, gate, range(0xA000 + 8 * number, 0xA000 + 8 * number + 8))
@@ -1037,6 +1152,7 @@
     case.read(REG_SIM_CYCLE)
     case.read(REG_STATUS)
     case.read(first.observed[0] >> 6)
+    check(case.read(REG_DETECTED) == 0, "nothing reported since the clear")
 
     # the last gate written before the clear stays invalid however long after it is read
     case.gate(1603, truth=TT_ONE)
@@ -1051,17 +1167,24 @@
     case.gate(1400, truth=TT_ONE, sites=[site(0x2222, 0, 0)])
     result = case.gate(1500, (1400,), TT_COPY0)
     check(result["lanes"][2]["detected"], "reported again after the clear")
+    check(case.read(REG_DETECTED) == 1, "one fault reported since the clear")
 
     second = Netlist(rng, 250, 16, 24, 400, 0.1, numbers=first.inputs + first.flops + first.logic)
     case.set_observe(second.observed)
     second.simulate(case, 3)
     case.read(REG_SIM_CYCLE)
+    case.read(REG_DETECTED)
 
     # a clear right after a cycle start, with nothing else between
     case.cycle()
     case.clear()
     case.gate(5, (first.logic[-1], first.logic[-2]), TT_OR2, [site(0x4444, 1, 1)])
     case.read(REG_SIM_CYCLE)
+    case.read(REG_DETECTED)
+
+    # 128 detections, 12 words, right ahead of a clear
+    clear_between_detections(case, iter(range(1610, 1634)), list(range(0xB000, 0xB080)), list(range(0xC000, 0xC020)),
+                             1634, [1635, 1636])
     return case
 
 
@@ -1251,6 +1374,7 @@
     case = Case("workload", 1010)
     rng = case.random
     case.fault = 0x4000
+    case.read(REG_DETECTED)
 
     def phase(name, body):
         case.drain()
@@ -1273,6 +1397,7 @@
             ring_gates(case, rng, rings[(r - 1) % 8], rings[r % 8][:count])
 
     phase("short_lists", short_lists)
+    case.read(REG_DETECTED)
 
     # two lists of 384 entries a lane over faults 0 to 3071, built one level a cycle
     gates = iter(range(GATES))
@@ -1308,6 +1433,7 @@
             check(not any(lane["overflow"] for lane in result["lanes"]), "long-list phase overflow")
 
     phase("long_lists", long_lists)
+    case.read(REG_DETECTED)
 
     # single gates spaced apart
     case.cycle()
@@ -1322,6 +1448,7 @@
             ring_gates(case, rng, rings[0], [rings[1][i]])
 
     phase("latency", latency)
+    case.read(REG_DETECTED)
 
     # short lists with one observe gate in ten
     observed = [gate for r in (2, 3, 4, 5) for gate in rings[r][5::10]]
@@ -1336,10 +1463,12 @@
         for r in (2, 3, 4, 5):
             case.cycle()
             ring_gates(case, rng, rings[r - 1], rings[r])
+            case.read(REG_DETECTED)
 
     phase("observe", observe)
     detections = sum(1 for word in case.results if word & 3 == 1)
     check(detections >= 50, "observe phase has detection words")
+    check(case.read(REG_DETECTED) == sum(word >> 4 & 15 for word in case.results if word & 3 == 1), "all counted")
 
     case.notes = [f"workload: phase {name} at lines {first} to {last}, {merged} merged entries"
                   for name, first, last, merged, *_ in case.phases]
@@ -1359,7 +1488,8 @@
 
 CASES = [
     ("directed", case_directed, "gate kinds, X inputs, unused fanins, sites on every pin, site errors, duplicate sites, "
-                                "every configuration register, lists of five blocks interleaved on either pair of "
+                                "every configuration register, DETECTED through writes to it, CONTROL, SIM_CYCLE and "
+                                "STATUS, the revision in ID, lists of five blocks interleaved on either pair of "
                                 "fanins, an output site at every position of its fault's entries, sites that leave the "
                                 "site merger ahead of their faults' fanin entries"),
     ("random", case_random, "random levelized netlists with flops, faults and observe gates"),
@@ -1368,8 +1498,11 @@
                                             "words a bank in two blocks in a row in every lane, 13 detections held "
                                             "ahead of a full beat, bitmap marks from every slot of a block, a "
                                             "bank's second word beside other banks' entries of that word, three "
-                                            "words of a bank in one block"),
-    ("backpressure", case_backpressure, "L2 (run with random res_ready)"),
+                                            "words of a bank in one block, DETECTED after 1024 detections at one "
+                                            "gate, a clear between 40 detection words and the detections behind it, "
+                                            "DETECTED read past 32768 and 65536 as copies of one list report "
+                                            "its faults again"),
+    ("backpressure", case_backpressure, "L2 (run with random res_ready), DETECTED read every 23 logic gates"),
     ("cycles", case_cycles, "L4, S4 (late write-back across a cycle start), stale fanins two and three cycles back, "
                             "age flags of every group of 32 gates, age flags of every gate by bit parity, the "
                             "directory way of every gate by bit parity"),
@@ -1378,13 +1511,16 @@
                                           "both halves written beside reads and read through every copy"),
     ("reset_traffic", case_reset_traffic, "L3, L5, S2 (resets of 1, 3, 8 and 40 cycles in traffic), the last gate "
                                           "before a reset read after it, a gate of every group of 32 read after a "
-                                          "reset, every gate read after a reset beside one written group"),
+                                          "reset, every gate read after a reset beside one written group, DETECTED "
+                                          "ahead of resets and in the first cycle after them"),
     ("campaigns", case_campaigns, "S1 (campaign clear without reset behind a long list, old gates read as X), the "
-                                  "last gate before a clear read long after it"),
+                                  "last gate before a clear read long after it, DETECTED across clears with "
+                                  "detections right ahead of them and right behind them"),
     ("dependent", case_dependent, "B3 (dependent gate 20 events after its fanin), nearer dependents, bank "
                                   "conflicts, lists of two and three blocks and blocks of detections in two "
                                   "words of a bank at the root rate, phases in dependent.phases.txt"),
-    ("workload", case_workload, "O2, O3, O4, B3 (sustained workload, phases in workload.phases.txt)"),
+    ("workload", case_workload, "O2, O3, O4, B3 (sustained workload, phases in workload.phases.txt), DETECTED "
+                                "between the phases and in the observe phase"),
 ]
 
 
diff -ruN a/model/test_fse_model.py b/model/test_fse_model.py
--- a/model/test_fse_model.py
+++ b/model/test_fse_model.py
@@ -65,7 +65,7 @@
 # CONFIGURATION
 def test_registers():
     tile = m.Tile()
-    assert read(tile, m.REG_ID) == (0x4653 << 48) | (4 << 8) | 8
+    assert read(tile, m.REG_ID) == 0x4653_0000_0000_1408
     for address in (m.REG_CONTROL, m.REG_STATUS, m.REG_SIM_CYCLE, 0x24, 0xFF):
         assert read(tile, address) == 0
     tile.event(m.cfg_write_word(7, 0xDEAD_BEEF_0123_4567))
@@ -75,7 +75,7 @@
     tile.event(m.cycle_word())
     tile.event(m.cycle_word())
     assert read(tile, m.REG_SIM_CYCLE) == 2
-    assert read(tile, m.REG_ID) == (0x4653 << 48) | (4 << 8) | 8
+    assert read(tile, m.REG_ID) == 0x4653_0000_0000_1408
     tile.event(m.cfg_write_word(m.REG_CONTROL, 1))
     assert read(tile, m.REG_SIM_CYCLE) == 0
     assert read(tile, 7) == 0xDEAD_BEEF_0123_4567
@@ -246,6 +246,74 @@
     assert lane.lfsr == m.lfsr_step(m.lfsr_step(0))
 
 
+# DETECTED
+def detecting_gates(tile, first, count, faults_per_gate=8):
+    """Observe gates, each a constant 0 with stuck-at-1 sites on its output, so every site is a detection."""
+    counts = []
+    for number in range(first, first + count):
+        tile.observe[number >> 6] |= 1 << (number & 63)
+        faults = [(number * 8 + j) % 0x10000 for j in range(faults_per_gate)]
+        words = gate(tile, number, sites=[m.site(fault, 0, 1) for fault in faults])
+        counts += [len(word["faults"]) for word in words if word["type"] == "detect"]
+    return counts
+
+
+def test_detected_is_sum_of_counts():
+    tile = m.Tile()
+    assert read(tile, m.REG_DETECTED) == 0
+    counts = detecting_gates(tile, 10, 5)
+    assert sum(counts) == 40
+    assert read(tile, m.REG_DETECTED) == 40
+    tile.event(m.cfg_write_word(0, 1 << 9))
+    for g in range(4):
+        gate(tile, g, sites=[m.site(4 * (8 * g + j) + 0x800, 0, 1) for j in range(8)])
+    words = gate(tile, 9, (0, 1, 2, 3), m.TT_XOR4)
+    counts = [len(word["faults"]) for word in words if word["type"] == "detect"]
+    assert counts == [14, 14, 4]
+    assert read(tile, m.REG_DETECTED) == 40 + 32
+    word = tile.event(m.cfg_read_word(m.REG_DETECTED))[0]
+    assert word == m.RES_CFG | m.REG_DETECTED << 2 | 72 << 18
+
+
+def test_clear_between_gates_restarts_detected():
+    tile = m.Tile()
+    before = detecting_gates(tile, 100, 3)
+    tile.event(m.cfg_write_word(m.REG_CONTROL, 1))
+    after = detecting_gates(tile, 200, 2, faults_per_gate=5)
+    assert sum(before) == 24 and sum(after) == 10
+    assert read(tile, m.REG_DETECTED) == 10
+    tile.event(m.cfg_write_word(m.REG_CONTROL, (1 << 64) - 1))
+    assert read(tile, m.REG_DETECTED) == 0
+
+
+def test_detected_ignores_writes():
+    tile = m.Tile()
+    detecting_gates(tile, 300, 2)
+    for address, data in ((m.REG_DETECTED, 0), (m.REG_DETECTED, (1 << 64) - 1), (m.REG_DETECTED, 5),
+                          (m.REG_CONTROL, 0xFFFE), (m.REG_STATUS, (1 << 64) - 1), (m.REG_SIM_CYCLE, 0)):
+        tile.event(m.cfg_write_word(address, data))
+        assert read(tile, m.REG_DETECTED) == 16
+    tile.event(m.cycle_word())
+    assert read(tile, m.REG_DETECTED) == 16
+
+
+def test_detected_after_reset_and_wrap():
+    tile = m.Tile()
+    detecting_gates(tile, 400, 1)
+    tile.reset()
+    assert read(tile, m.REG_DETECTED) == 0
+    tile.detected = 0xFFFF_FFFC
+    detecting_gates(tile, 500, 1)
+    assert read(tile, m.REG_DETECTED) == 4
+
+
+def test_id_holds_revision():
+    tile = m.Tile()
+    value = read(tile, m.REG_ID)
+    assert value == 0x4653_0000_0000_1408
+    assert m.bits(value, 12, 4) == 1 and m.bits(value, 8, 4) == 4 and m.bits(value, 0, 8) == 8
+
+
 # RESET AND CLEAR
 def test_reset_and_clear_forget_detections():
     tile = m.Tile()
@@ -358,6 +426,7 @@
     for gate_number in observed:
         tile.observe[gate_number >> 6] |= 1 << (gate_number & 63)
     detections = 0
+    found_since_clear = 0
     for step in range(4000):
         if rng.random() < 0.01:
             tile.event(m.cycle_word())
@@ -366,6 +435,7 @@
         if rng.random() < 0.002:
             tile.event(m.cfg_write_word(m.REG_CONTROL, 1))
             shadow = Shadow()
+            found_since_clear = 0
             continue
         number = rng.choice(numbers)
         fanins = [rng.choice(numbers) for _ in range(4)]
@@ -386,7 +456,11 @@
         reported = {fault for word in words[:-1] for fault in m.decode_result(word)["faults"]}
         assert reported == found
         detections += len(found)
+        found_since_clear += len(found)
+        if step % 50 == 0:
+            assert read(tile, m.REG_DETECTED) == found_since_clear
     assert detections > 100
+    assert read(tile, m.REG_DETECTED) == found_since_clear
 
 
 # GENERATED VECTORS
