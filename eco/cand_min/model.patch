--- a/model/lory_model.py
+++ b/model/lory_model.py
@@ -293,6 +293,11 @@
     0x28: ("BLER_BASE", 0xFFFF),
 }
 
+# Candidate threshold, signed Q8.8 in [15:0]. It resets to the lowest SINR_EFF,
+# so that a block whose software never writes it ranks as release 1.2 did.
+CAND_MIN = 0x3C
+CAND_MIN_RESET = 0x8000
+
 
 class Report:
     def __init__(self, word, last=True, abort=False):
@@ -305,10 +310,14 @@
 
 
 class Block:
-    """Untimed model: beams are measured when their last beat is accepted."""
+    """Untimed model: beams are measured when their last beat is accepted.
+
+    With threshold_register False the block is release 1.2's, in which CAND_MIN
+    does not exist and its address gets ERROR."""
 
-    def __init__(self, lanes=2):
+    def __init__(self, lanes=2, threshold_register=True):
         self.lanes = lanes
+        self.threshold_register = threshold_register
         self.memory_results = [0] * 128
         self.tables = {"exp": [0] * 256, "log": [0] * 256, "bler8": [0] * 64, "bler4": [0] * 64}
         self.reset_core()
@@ -318,6 +327,8 @@
     def reset_core(self):
         # memories keep their contents; everything else returns to its reset value
         self.regs = {name: 0 for name, _ in REG_RW.values()}
+        self.cand_min = CAND_MIN_RESET
+        self.write_in_rescan = None
         self.fail = [0] * 8
         self.abort_lost = 0
         self.rs_enable = [0] * 8
@@ -359,6 +370,8 @@
             return False, self.cnt_dropped & MASK32
         if addr == 0x38:
             return False, self.cnt_aborted & MASK32
+        if addr == CAND_MIN and self.threshold_register:
+            return False, self.cand_min
         if 0x40 <= addr < 0x60:
             i = (addr - 0x40) >> 2
             return False, (self.rs_enable[i] << 31) | self.rs_beam[i]
@@ -395,6 +408,9 @@
             name, mask = REG_RW[addr]
             self.regs[name] = data & mask
             return False
+        if addr == CAND_MIN and self.threshold_register:
+            self.cand_min = data & MASK16
+            return False
         if addr == 0x08:
             for i in range(8):
                 if data >> i & 1:
@@ -492,6 +508,11 @@
     def _rank_key(self, entry):
         return (-entry[1], entry[0])
 
+    def eligible(self, in_sync, sinr, threshold=None):
+        if threshold is None:
+            threshold = self.cand_min
+        return bool(in_sync) and sinr >= signed(threshold, 16)
+
     def measure_beam(self, beam, words, config):
         c_init = config & 0x7FFFFFFF
         kind = (config >> 32) & 1
@@ -526,13 +547,13 @@
             old_ids = [entry[0] for entry in self.top]
             members = {entry[0]: entry[1] for entry in self.top}
             if beam in members:
-                if in_sync and sinr >= members[beam]:
+                if self.eligible(in_sync, sinr) and sinr >= members[beam]:
                     members[beam] = sinr
                     self.top = sorted(members.items(), key=self._rank_key)
                     self.stats["resort"] += 1
                 else:
                     self.rescan()
-            elif in_sync:
+            elif self.eligible(in_sync, sinr):
                 entry = (beam, sinr)
                 if len(self.top) < 4 or self._rank_key(entry) < self._rank_key(self.top[3]):
                     self.top = sorted(self.top + [entry], key=self._rank_key)[:4]
@@ -546,11 +567,18 @@
         return reports
 
     def rescan(self):
+        # A CAND_MIN write that lands during a rescan is seen from the word read
+        # after it. write_in_rescan = (value before, first beam compared with the
+        # new one) sets up that case for the next rescan.
         self.stats["rescan"] += 1
+        before, cut = self.write_in_rescan or (self.cand_min, 0)
+        self.write_in_rescan = None
         entries = []
         for b in range(64):
             word = self.memory_results[2 * b + 1]
-            if self.written[b] and word >> 31 & 1 and word >> 24 & 1 and word >> 26 & 1:
+            threshold = before if b < cut else self.cand_min
+            if (self.written[b] and word >> 31 & 1 and word >> 26 & 1
+                    and self.eligible(word >> 24 & 1, signed(word, 16), threshold)):
                 entries.append((b, signed(word, 16)))
         self.top = sorted(entries, key=self._rank_key)[:4]
 
--- a/model/gen_cases.py
+++ b/model/gen_cases.py
@@ -1,7 +1,9 @@
 #!/usr/bin/env python3
 """Writes the testbench command files in tests/cases/ from the reference model."""
 
+import argparse
 import cmath
+import copy
 import math
 import os
 import random
@@ -13,6 +15,7 @@
 ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
 CASES = os.path.join(ROOT, "tests", "cases")
 COMMAND = "python3 model/gen_cases.py"
+CHANGE_COMMAND = "python3 build/eco/cand_min/src/model/gen_cases.py --out tests/cases"
 MAX_LINES = 65536
 
 # Each command is one line of 48 hex digits: opcode (8 bits), flags (8), aux
@@ -175,10 +178,12 @@
 # Command file
 
 class Scenario:
-    def __init__(self, name, seed):
+    def __init__(self, name, seed, threshold_register=True, origin=None):
         self.name = name
         self.rng = random.Random(seed)
-        self.block = model.Block()
+        self.block = model.Block(threshold_register=threshold_register)
+        self.origin = origin or "%s from the reference model" % COMMAND
+        self.step_base = 0
         self.lines = []
         self.last = "ahb"
         self.concurrent = False
@@ -190,7 +195,7 @@
                                                      data & ((1 << 128) - 1)))
 
     def step(self, number):
-        self.emit(OP_STEP, arg=number)
+        self.emit(OP_STEP, arg=self.step_base + number)
 
     def _before_ahb(self):
         if self.last == "beat" and not self.concurrent:
@@ -335,7 +340,7 @@
         assert len(self.lines) < MAX_LINES, (self.name, len(self.lines))
         path = os.path.join(CASES, self.name + ".hex")
         with open(path, "w") as handle:
-            handle.write("// Generated by %s from the reference model; do not edit\n" % COMMAND)
+            handle.write("// Generated by %s; do not edit\n" % self.origin)
             handle.write("\n".join(self.lines))
             handle.write("\n")
 
@@ -344,6 +349,11 @@
 
 def run_workload():
     sc = Scenario("workload", 101)
+    part_workload(sc)
+    sc.save()
+
+
+def part_workload(sc):
     sc.setup(bfi_max=2)
     sc.write(rs_cfg(0), (1 << 31) | 3)
     sc.write(rs_cfg(1), (1 << 31) | 17)
@@ -370,7 +380,6 @@
     sc.read(STATUS)
     for j in range(4):
         sc.read(top(j))
-    sc.save()
 
 
 def run_latency():
@@ -407,7 +416,12 @@
 
 
 def run_registers():
-    sc = Scenario("registers", 404)
+    sc = Scenario("registers", 404, threshold_register=False)
+    part_registers(sc)
+    sc.save()
+
+
+def part_registers(sc):
     blk = sc.block
     sc.step(1)
     # reset values
@@ -586,7 +600,6 @@
         sc.read(top(j))
     sc.read(CNT_MEASURED)
     sc.read(STATUS)
-    sc.save()
 
 
 def exp_indices(sc, beam, words):
@@ -2507,13 +2520,654 @@
         alone.save()
 
 
+# Candidate threshold CAND_MIN (release 1.3). Each part stands alone in its own
+# command file cand_min_PART, and the run cand_min takes them in order with both
+# resets between them.
+
+CAND_MIN = model.CAND_MIN
+
+# a report with two correct outcomes, and a read that follows the one taken
+F_EITHER = 0x20
+KIND_BY_REPORT = 8
+
+# Writes of CAND_MIN, in core cycles after the last beat of a ranked beam on top
+# of 256/LANES. At one lane the ranking takes the value held at about 96, and
+# the rescan that may follow reads beam 32 at about 136.
+RANKING_OFFSETS = list(range(91, 103))
+RESCAN_OFFSETS = list(range(96, 184, 6))
+
+
+def units(value):
+    """A SINR_EFF value in its units (1/256 octave), signed."""
+    return round(value * 256)
+
+
+def field(value):
+    return value & 0xFFFF
+
+
+def steady_words(sc, beam):
+    """Fixed data for a beam, drawn from its seed. Its SINR_EFF is placed by EESM_OFFSET."""
+    return make_beam(random.Random(sc.beams[beam]), 20.0, sc.beams[beam], spread_db=1.0, slope=0.0)
+
+
+def offset_for(sc, beam, words, target):
+    # SINR_EFF moves by exactly one unit for every 256 added to EESM_OFFSET
+    nominal = model.eesm_offset(BETA)
+    regs = dict(sc.block.regs, EESM_OFFSET=nominal)
+    natural = model.measure(words, sc.beams[beam], sc.block.tables, regs)[0]
+    return (nominal + (target - natural) * 256) & model.MASK32
+
+
+def measure_at(sc, beam, target, in_sync=None):
+    """The beam measured with a SINR_EFF of exactly target."""
+    words = steady_words(sc, beam)
+    sc.write(EESM_OFFSET, offset_for(sc, beam, words, target))
+    rescans = sc.block.stats["rescan"]
+    reports = sc.beam(beam, words)
+    if sc.block.stats["rescan"] != rescans and reports[-1].word >> 60 != model.REPORT_TOP_FOUR:
+        # no report marks the end of a rescan that keeps every member ID
+        sc.drain(settle=100)
+    result = sc.block.memory_results[2 * beam + 1]
+    assert model.signed(result, 16) == target, (beam, target, result)
+    if in_sync is not None:
+        assert result >> 24 & 1 == in_sync, (beam, target)
+    return reports
+
+
+def candidates(sc, beams):
+    for beam in beams:
+        c_init = sc.rng.getrandbits(31)
+        sc.configure(beam, c_init, sc.rng.getrandbits(1), 1)
+        sc.beams[beam] = c_init
+
+
+def fed(block, beam, words):
+    reports = []
+    for re, data in beats_of(words):
+        reports += block.beat(beam, re, data)
+    return reports
+
+
+def send(sc, beam, words):
+    sc._before_beat()
+    for re, data in beats_of(words):
+        sc.emit(OP_BEAT, aux=(re << 8) | beam, data=data)
+
+
+def expect_either(sc, outcomes):
+    """Expected reports of a beam with two correct outcomes, as (model, reports)
+    pairs. They share all but their last word, which one of them may lack.
+    The model of the outcome the bench checks first is kept, and the pair is
+    returned in the bench's order."""
+    (first, one), (second, other) = outcomes
+    if len(one) < len(other):
+        (first, one), (second, other) = (second, other), (first, one)
+    words = [report.word for report in one]
+    others = [report.word for report in other]
+    if len(one) == len(other):
+        assert words[:-1] == others[:-1] and words[-1] != others[-1], (words, others)
+        alternative = others[-1]
+    else:
+        assert len(one) == len(other) + 1 and words[:-1] == others, (words, others)
+        alternative = 0
+    sc.expect(one[:-1])
+    sc.emit(OP_EXPECT, flags=F_EITHER | F_LAST, data=words[-1] | (alternative << 64))
+    sc.block = first
+    return first, second
+
+
+def read_top_either(sc, first, second):
+    for j in range(4):
+        values = [first.read(top(j))[1], second.read(top(j))[1]]
+        sc._before_ahb()
+        sc.emit(OP_READ, flags=F_COMPARE, aux=(KIND_BY_REPORT << 4) | 2, arg=top(j),
+                data=values[0] | (values[1] << 32))
+
+
+def rejoin(sc, twin, beam, target):
+    """A beam measured on both outcomes, after which they hold one list again."""
+    words = steady_words(sc, beam)
+    offset = offset_for(sc, beam, words, target)
+    sc.write(EESM_OFFSET, offset)
+    twin.write(EESM_OFFSET, offset)
+    reports = sc.beam(beam, words)
+    assert [report.word for report in fed(twin, beam, words)] == [report.word for report in reports]
+    assert twin.top == sc.block.top and twin.memory_results == sc.block.memory_results
+
+
+def part_value(sc):
+    # reset value, field and neighbours of CAND_MIN, and the errors around it
+    sc.read(CAND_MIN)
+    for value in (0xFFFF_FFFF, 0x5A5A_A5A5, 0xA5A5_5A5A, 0x0000_0000, 0xFFFF_0000, 0x0000_7FFF, 0x0000_8000,
+                  sc.rng.getrandbits(32)):
+        sc.write(CAND_MIN, value)
+        sc.read(CAND_MIN)
+    for bit in range(16):
+        sc.write(CAND_MIN, 0xFFFF_0000 | (1 << bit))
+        sc.read(CAND_MIN)
+        sc.write(CAND_MIN, 0xFFFF ^ (1 << bit))
+        sc.read(CAND_MIN)
+
+    sc.step(1)
+    # the words next to it and the addresses that share its low bits
+    sc.write(CAND_MIN, 0x1234)
+    sc.write(CNT_ABORTED, 0xFFFF_FFFF)
+    sc.write(rs_cfg(0), 0x8000_003F)
+    sc.write(0x103C, 0x0BAD_CAFE)
+    sc.write(result_lo(7), 0x0000_5555)
+    sc.write(result_hi(7), 0xFFFF_FFFF)
+    for addr in (CAND_MIN, CNT_ABORTED, rs_cfg(0), 0x103C, result_lo(7), result_hi(7)):
+        sc.read(addr)
+    sc.write(CAND_MIN, 0xFEDC)
+    for addr in (CNT_ABORTED, rs_cfg(0), 0x103C, result_lo(7), result_hi(7), top(3)):
+        sc.read(addr)
+    for addr in (0x007C, 0x00BC, 0x00FC, 0x013C, 0x083C, 0x1A3C, 0x243C, 0x803C):
+        sc.write(addr, 0x0000_0101)
+        sc.read(addr)
+    sc.read(CAND_MIN)
+    for addr in (0x00, CTRL, STATUS, IRQ_MASK, PRESCALE, TIMER_LOAD, BFI_MAX, REG_QOUT, REG_QIN, EESM_OFFSET,
+                 REG_BLER_BASE, CNT_MEASURED, CNT_DROPPED):
+        sc.read(addr)
+    sc.read_range(LANES, 0xFFFF_FFFF, 1, 4)
+
+    sc.step(2)
+    # wrong sizes and misaligned addresses get ERROR and change nothing
+    for size in (0, 1, 3):
+        sc.write(CAND_MIN, 0x0101, size=size)
+        sc.read(CAND_MIN, size=size)
+    for addr in (0x003D, 0x003E, 0x003F):
+        sc.write(addr, 0x0101)
+        sc.read(addr)
+    sc.read(CAND_MIN)
+
+    sc.step(3)
+    # IDLE and BUSY do nothing, SEQ is performed, and a second slave's transfer
+    # with wait states does not reach it
+    for kind in (KIND_IDLE, KIND_BUSY):
+        sc.emit(OP_WRITE, aux=(kind << 4) | 2, arg=CAND_MIN, data=0x0202)
+    sc.read(CAND_MIN)
+    sc.write(IRQ_MASK, 0x11)
+    sc.write(CAND_MIN, 0x0303, kind=KIND_SEQ)
+    sc.read(CAND_MIN)
+    sc.read(IRQ_MASK, kind=KIND_SEQ)
+    for waits in (1, 4):
+        sc.emit(OP_WRITE, aux=(waits << 8) | (KIND_FOREIGN << 4) | 2, arg=CAND_MIN, data=0x0404)
+        sc.read(CAND_MIN)
+
+
+def part_first_access(sc):
+    # An access to CAND_MIN in the first cycle after each reset ends. A core
+    # reset returns it to 0x8000, and a fabric reset alone leaves it.
+    blk = sc.block
+    rng = sc.rng
+    for which in (RESET_CORE, RESET_FABRIC, RESET_BOTH):
+        for direction in ("read", "write"):
+            old = rng.getrandbits(16)
+            sc.write(CAND_MIN, old)
+            sc.sync()
+            sc.concurrent = True
+            reset(sc, which)
+            if which & RESET_CORE:
+                blk.reset_core()
+            kept = blk.read(CAND_MIN)[1]
+            if direction == "read":
+                sc.emit(OP_READ, flags=F_AFTER_RESET | F_ANY_RESPONSE | F_COMPARE, aux=2, arg=CAND_MIN,
+                        data=kept | (model.MASK32 << 32))
+            else:
+                new = rng.choice([value for value in range(1, 0x10000, 97) if value != kept])
+                sc.emit(OP_WRITE, flags=F_AFTER_RESET | F_ANY_RESPONSE, aux=2, arg=CAND_MIN, data=new)
+            sc.sync()
+            sc.concurrent = False
+            sc.last = "ahb"
+            sc.wait(60)
+            if direction == "read":
+                sc.read(CAND_MIN)
+            else:
+                sc.read_one_of(CAND_MIN, [kept, new])
+                sc.write(CAND_MIN, new)
+                sc.read(CAND_MIN)
+
+    # a write and a read in each of the first cycles after fab_rst_n rises,
+    # with ahb_ready held high by the bus
+    sc.sync()
+    sc.emit(OP_BUS, flags=1)
+    for offset in range(1, 9):
+        old = blk.read(CAND_MIN)[1]
+        new = rng.choice([value for value in range(1, 0x10000, 89) if value != old])
+        sc.sync()
+        sc.concurrent = True
+        reset(sc, RESET_FABRIC)
+        sc.emit(OP_WRITE, flags=F_ANY_RESPONSE, aux=(offset << 8) | (KIND_AFTER_FABRIC << 4) | 2, arg=CAND_MIN,
+                data=new | (rng.getrandbits(16) << 16))
+        sc.emit(OP_READ, flags=F_COMPARE, aux=(KIND_BY_OUTCOME << 4) | 2, arg=CAND_MIN, data=old | (new << 32))
+        sc.emit(OP_SYNC, flags=F_AHB_ONLY)
+        sc.concurrent = False
+        sc.last = "ahb"
+        sc.write(CAND_MIN, rng.getrandbits(16))
+        sc.read(CAND_MIN)
+    for offset in range(1, 9):
+        sc.sync()
+        sc.concurrent = True
+        reset(sc, RESET_FABRIC)
+        sc.emit(OP_READ, flags=F_ANY_RESPONSE | F_COMPARE, aux=(offset << 8) | (KIND_AFTER_FABRIC << 4) | 2,
+                arg=CAND_MIN, data=blk.read(CAND_MIN)[1] | (model.MASK32 << 32))
+        sc.emit(OP_SYNC, flags=F_AHB_ONLY)
+        sc.concurrent = False
+        sc.last = "ahb"
+    sc.emit(OP_BUS, flags=0)
+    sc.read(CAND_MIN)
+
+
+def part_resets(sc):
+    # Each reset alone in mid-traffic with CAND_MIN written: the fabric reset
+    # leaves it and the ranking goes on with it, the core reset returns it to
+    # 0x8000
+    blk = sc.block
+    rng = sc.rng
+    sc.setup()
+    threshold = units(4.0)
+    sweep = [(beam, sc.new_beam(beam, rng.uniform(6, 24), candidate=1)) for beam in range(16)]
+    quiet_beams(sc, rng, range(20, 28))
+    sc.write(CAND_MIN, field(threshold))
+    sc.sync()
+
+    sc.step(1)
+    # fabric reset from each of 16 cycles of a CAND_MIN read, and of a write
+    # of the value it holds, while candidates on both sides of it are ranked
+    for beam, words in sweep:
+        sc.beam(beam, words, gap=rng.choice([0, 60, 300]))
+    values = [model.signed(blk.memory_results[2 * beam + 1], 16) for beam, _ in sweep]
+    assert min(values) < threshold < max(values), values
+    sc.concurrent = True
+    for form in ("read", "write"):
+        for cycle in range(16):
+            reset(sc, RESET_FABRIC, trigger=cycle)
+            if form == "read":
+                sc.emit(OP_READ, flags=F_RESET_TRIGGER | F_ANY_RESPONSE, aux=2, arg=CAND_MIN)
+            else:
+                sc.emit(OP_WRITE, flags=F_RESET_TRIGGER | F_ANY_RESPONSE, aux=2, arg=CAND_MIN, data=field(threshold))
+            sc.emit(OP_READ, flags=F_AFTER_RESET | F_ANY_RESPONSE | F_COMPARE, aux=2, arg=CAND_MIN,
+                    data=field(threshold) | (model.MASK32 << 32))
+            sc.read(CAND_MIN)
+            sc.emit(OP_SYNC, flags=F_AHB_ONLY)
+    sc.concurrent = False
+    sc.drain()
+    read_top(sc)
+    sc.read(CAND_MIN)
+
+    sc.step(2)
+    # fabric reset from each of 16 cycles of a CAND_MIN write with a new value,
+    # while beams that are not candidates flow: old or new value afterwards
+    for beam in range(20, 28):
+        sc.beam(beam, make_beam(rng, rng.uniform(-5, 25), sc.beams[beam]), gap=rng.choice([0, 200]))
+    sc.concurrent = True
+    for cycle in range(16):
+        old = blk.read(CAND_MIN)[1]
+        new = rng.getrandbits(16)
+        reset(sc, RESET_FABRIC, trigger=cycle)
+        sc.emit(OP_WRITE, flags=F_RESET_TRIGGER | F_ANY_RESPONSE, aux=2, arg=CAND_MIN, data=new)
+        sc.read_one_of(CAND_MIN, [old, new], flags=F_AFTER_RESET)
+        sc.read(IRQ_MASK)
+        sc.read(rs_cfg(0))
+        sc.emit(OP_SYNC, flags=F_AHB_ONLY)
+        sc.write(CAND_MIN, new)
+    sc.concurrent = False
+    sc.drain()
+    sc.write(CAND_MIN, field(threshold))
+    for beam, words in sweep[:4]:
+        sc.beam(beam, sc.data_for(beam, rng.uniform(6, 24)))
+    sc.drain()
+    read_top(sc)
+
+    sc.step(3)
+    # core reset in mid-beam with a high threshold; afterwards a candidate
+    # under it ranks again
+    sc.write(CAND_MIN, field(units(12.0)))
+    for beam, words in sweep[4:8]:
+        sc.beam(beam, sc.data_for(beam, rng.uniform(6, 24)))
+    sc.concurrent = True
+    reset(sc, RESET_CORE, delay=700)
+    blk.reset_core()
+    sc.sync(settle=300)
+    sc.concurrent = False
+    sc.last = "ahb"
+    reset_values(sc)
+    sc.read(CAND_MIN)
+    reload(sc)
+    sc.beam(9, sc.data_for(9, 10.0))
+    sc.drain()
+    assert ranked(blk) == [9] and blk.top[0][1] < units(12.0), blk.top
+    read_top(sc)
+
+    sc.step(4)
+    # core reset from each of 24 core cycles of a CAND_MIN write: the write
+    # never survives the reset
+    for delay in range(24):
+        sc.write(CAND_MIN, rng.getrandbits(16))
+        sc.sync()
+        sc.concurrent = True
+        reset(sc, RESET_CORE, trigger=0, core_delay=delay)
+        sc.write(CAND_MIN, rng.getrandbits(16), flags=F_RESET_TRIGGER | F_ANY_RESPONSE)
+        blk.reset_core()
+        sc.sync()
+        sc.concurrent = False
+        sc.wait(40)
+        sc.last = "ahb"
+        sc.read(CAND_MIN)
+
+
+def forget(sc, beams):
+    """Writes the beams' configuration words again, which keeps their results
+    out of every rescan until they are measured again."""
+    for beam in beams:
+        sc.configure(beam, sc.beams[beam], sc.config[beam] >> 32 & 1, 1)
+
+
+def empty_top(sc, used):
+    # A member measured out of sync under the highest threshold leaves nothing
+    forget(sc, used)
+    sc.write(CAND_MIN, 0x7FFF)
+    if sc.block.top:
+        measure_at(sc, sc.block.top[0][0], units(-8.0), in_sync=0)
+    assert not sc.block.top, sc.block.top
+
+
+def part_edges(sc):
+    # Candidates one unit under, at and one unit over the threshold, thresholds
+    # and values of either sign, a member that falls under the threshold, and
+    # rescans that skip the words under it
+    blk = sc.block
+    sc.setup()
+    candidates(sc, range(8, 40))
+
+    sc.step(1)
+    # beams that are not members
+    threshold = units(3.0)
+    sc.write(CAND_MIN, field(threshold))
+    measure_at(sc, 8, threshold - 1, in_sync=1)
+    assert not blk.top
+    read_top(sc)
+    measure_at(sc, 9, threshold)
+    measure_at(sc, 10, threshold + 1)
+    assert ranked(blk) == [10, 9], blk.top
+    read_top(sc)
+
+    sc.step(2)
+    # signs: a BLER origin 5 octaves lower puts beams down to -4.0 in sync
+    sc.write(REG_BLER_BASE, -80 & 0xFFFF)
+    sc.write(CAND_MIN, field(units(-3.0)))
+    measure_at(sc, 11, units(-3.0) - 1, in_sync=1)
+    measure_at(sc, 12, units(-3.0))
+    measure_at(sc, 13, units(2.0))
+    sc.write(CAND_MIN, field(units(1.0)))
+    measure_at(sc, 14, units(-2.0), in_sync=1)
+    assert ranked(blk) == [10, 9, 13, 12], blk.top
+    read_top(sc)
+
+    sc.step(3)
+    # rescans: under a negative threshold the positive words rank, under a
+    # positive one the negative words do not
+    sc.write(CAND_MIN, field(units(-3.5)))
+    measure_at(sc, 10, units(-6.0), in_sync=0)
+    assert ranked(blk) == [9, 8, 13, 14], blk.top
+    read_top(sc)
+    sc.write(CAND_MIN, field(units(1.0)))
+    measure_at(sc, 9, units(2.5))
+    assert ranked(blk) == [8, 9, 13], blk.top
+    read_top(sc)
+    sc.write(CAND_MIN, field(units(2.25)))
+    measure_at(sc, 13, units(2.0) - 1)
+    assert ranked(blk) == [8, 9], blk.top
+    read_top(sc)
+
+    sc.step(4)
+    # the extremes: every value passes 0x8000, only 0x7FFF passes 0x7FFF
+    sc.write(REG_BLER_BASE, -1100 & 0xFFFF)
+    forget(sc, range(8, 15))
+    sc.write(CAND_MIN, 0x7FFF)
+    measure_at(sc, 9, 0x7FFF - 1, in_sync=1)
+    assert not blk.top, blk.top
+    measure_at(sc, 15, 0x7FFF)
+    measure_at(sc, 16, 0x7FFF - 1)
+    assert ranked(blk) == [15], blk.top
+    read_top(sc)
+    sc.write(CAND_MIN, 0x8000)
+    measure_at(sc, 17, -0x8000, in_sync=1)
+    measure_at(sc, 18, -0x8000 + 1)
+    assert ranked(blk) == [15, 18, 17], blk.top
+    read_top(sc)
+    forget(sc, (9, 16))
+    measure_at(sc, 15, units(-20.0), in_sync=1)
+    assert ranked(blk) == [15, 18, 17], blk.top
+    read_top(sc)
+    sc.write(CAND_MIN, 0x8001)
+    measure_at(sc, 15, units(-30.0), in_sync=1)
+    assert ranked(blk) == [15, 18], blk.top
+    read_top(sc)
+    sc.write(REG_BLER_BASE, BLER_BASE & 0xFFFF)
+
+    sc.step(5)
+    # a member under a raised threshold: measured at the threshold it stays,
+    # measured under it, even above its old value, it is rescanned out
+    empty_top(sc, range(15, 19))
+    sc.write(CAND_MIN, field(units(2.0)))
+    for beam, value in ((20, 6.0), (21, 5.0), (22, 4.0), (23, 3.0)):
+        measure_at(sc, beam, units(value))
+    assert ranked(blk) == [20, 21, 22, 23], blk.top
+    sc.write(CAND_MIN, field(units(4.5)))
+    read_top(sc)
+    rescans = blk.stats["rescan"]
+    measure_at(sc, 23, units(4.5))
+    assert ranked(blk) == [20, 21, 23, 22] and blk.stats["rescan"] == rescans, blk.top
+    read_top(sc)
+    measure_at(sc, 22, units(4.25))
+    assert ranked(blk) == [20, 21, 23] and blk.stats["rescan"] == rescans + 1, blk.top
+    read_top(sc)
+    measure_at(sc, 23, units(4.5))
+    assert blk.stats["rescan"] == rescans + 1
+    measure_at(sc, 21, units(4.5) - 1)
+    assert ranked(blk) == [20, 23], blk.top
+    read_top(sc)
+    sc.read(STATUS)
+
+    sc.step(6)
+    # a rescan skips the word one unit under the threshold and takes the one at it
+    empty_top(sc, range(20, 24))
+    sc.write(CAND_MIN, field(units(1.0)))
+    threshold = units(5.0)
+    for beam, value in ((30, threshold - 1), (31, threshold), (32, threshold + 1), (33, threshold + units(3.0)),
+                        (34, threshold + units(2.0))):
+        measure_at(sc, beam, value)
+    assert ranked(blk) == [33, 34, 32, 31], blk.top
+    read_top(sc)
+    sc.write(CAND_MIN, field(threshold))
+    measure_at(sc, 34, units(-8.0), in_sync=0)
+    assert ranked(blk) == [33, 32, 31], blk.top
+    read_top(sc)
+    sc.write(CAND_MIN, field(threshold + 1))
+    measure_at(sc, 33, threshold + units(2.5))
+    assert ranked(blk) == [33, 32], blk.top
+    read_top(sc)
+    sc.read(CNT_MEASURED)
+
+
+def part_raised(sc):
+    # A raised threshold keeps members that have not been measured since: list
+    # {A 30.0, B 25.0, C 10.0, D 5.0}, CAND_MIN = 20.0, then A at 31.0. A has
+    # not worsened, so no rescan runs and C and D stay. They leave when an
+    # eligible beam pushes them out or at their own next measurement.
+    blk = sc.block
+    sc.setup()
+    a, b, c, d, e = 1, 2, 3, 4, 5
+    candidates(sc, (a, b, c, d, e))
+    for beam, value in ((a, 30.0), (b, 25.0), (c, 10.0), (d, 5.0)):
+        measure_at(sc, beam, units(value))
+    assert ranked(blk) == [a, b, c, d], blk.top
+    read_top(sc)
+    sc.write(CAND_MIN, 0x0000_1400)
+    read_top(sc)
+    rescans = blk.stats["rescan"]
+    reports = measure_at(sc, a, units(31.0))
+    assert len(reports) == 1 and blk.stats["rescan"] == rescans and ranked(blk) == [a, b, c, d], blk.top
+    read_top(sc)
+    measure_at(sc, e, units(22.0))
+    assert ranked(blk) == [a, b, e, c], blk.top
+    read_top(sc)
+    measure_at(sc, c, units(12.0))
+    assert ranked(blk) == [a, b, e] and blk.stats["rescan"] == rescans + 1, blk.top
+    read_top(sc)
+    sc.read(STATUS)
+    sc.read(CNT_MEASURED)
+
+
+def part_write_ranking(sc):
+    # CAND_MIN written while a beam is ranked, the write swept over the ranking
+    # one cycle at a time. The ranking uses the old or the new value, either. A
+    # member (X) is re-sorted under the old value and rescanned out under the
+    # new one, and a beam that is not a member (N) is inserted or not. After
+    # each case H, a member of both outcomes' lists, drops out of sync, and the
+    # rescan that follows gives both outcomes one list again.
+    blk = sc.block
+    sc.setup()
+    h, y, x, z, n = 40, 41, 42, 43, 44
+    candidates(sc, (h, y, x, z, n))
+    low = units(2.0)
+    high = units(10.0)
+    sc.lanes_figure()
+    sc.write(CAND_MIN, field(low))
+    for beam, value in ((h, 12.0), (y, 8.0), (x, 6.0), (z, 4.0)):
+        measure_at(sc, beam, units(value))
+    read_top(sc)
+
+    for step, (beam, value, before) in enumerate(((x, 9.0, [h, y, x, z]), (n, 9.0, [h, y, z]))):
+        sc.step(step + 1)
+        if beam == n:
+            measure_at(sc, x, units(-6.0), in_sync=0)
+        for offset in RANKING_OFFSETS:
+            assert ranked(sc.block) == before, sc.block.top
+            words = steady_words(sc, beam)
+            sc.write(EESM_OFFSET, offset_for(sc, beam, words, units(value)))
+            send(sc, beam, words)
+            outcomes = []
+            for threshold in (low, high):
+                trial = copy.deepcopy(sc.block)
+                trial.cand_min = threshold
+                reports = fed(trial, beam, words)
+                trial.cand_min = high
+                outcomes.append((trial, reports))
+            first, second = expect_either(sc, outcomes)
+            sc.emit(OP_WAIT_LAST_BEAT, flags=1, arg=offset)
+            sc.concurrent = True
+            sc.write(CAND_MIN, field(high), update=False)
+            sc.concurrent = False
+            sc.drain()
+            read_top_either(sc, first, second)
+
+            sc.write(CAND_MIN, field(low))
+            second.write(CAND_MIN, field(low))
+            rejoin(sc, second, h, units(-6.0))
+            measure_at(sc, h, units(12.0))
+            measure_at(sc, beam, units(-6.0) if beam == n else units(6.0))
+    read_top(sc)
+    sc.read(CNT_MEASURED)
+
+
+def part_write_rescan(sc):
+    # CAND_MIN raised while a rescan runs, the write swept over the rescan. The
+    # words read before the write are compared with the old value and those
+    # read after it with the new one. Only beam S (32) lies between the two
+    # values, so every point of the write gives one of two lists. G, a member
+    # of both, then drops out of sync so that both rescan to one list again.
+    blk = sc.block
+    sc.setup()
+    h, g, s, m = 5, 20, 32, 40
+    candidates(sc, (h, g, s, m))
+    low = units(2.0)
+    high = units(7.0)
+    sc.lanes_figure()
+    sc.write(CAND_MIN, field(low))
+    for beam, value in ((h, 12.0), (g, 9.0), (s, 5.0), (m, 8.0)):
+        measure_at(sc, beam, units(value))
+    read_top(sc)
+    for offset in RESCAN_OFFSETS:
+        assert ranked(sc.block) == [h, g, m, s], sc.block.top
+        words = steady_words(sc, m)
+        sc.write(EESM_OFFSET, offset_for(sc, m, words, units(-6.0)))
+        send(sc, m, words)
+        outcomes = {}
+        for cut in range(65):
+            trial = copy.deepcopy(sc.block)
+            trial.cand_min = high
+            trial.write_in_rescan = (low, cut)
+            reports = fed(trial, m, words)
+            outcomes.setdefault(tuple(report.word for report in reports), (trial, reports))
+        assert len(outcomes) == 2, outcomes.keys()
+        first, second = expect_either(sc, list(outcomes.values()))
+        sc.emit(OP_WAIT_LAST_BEAT, flags=1, arg=offset)
+        sc.concurrent = True
+        sc.write(CAND_MIN, field(high), update=False)
+        sc.concurrent = False
+        sc.drain()
+        read_top_either(sc, first, second)
+
+        sc.write(CAND_MIN, field(low))
+        second.write(CAND_MIN, field(low))
+        rejoin(sc, second, g, units(-6.0))
+        assert ranked(sc.block) == [h, s], sc.block.top
+        measure_at(sc, g, units(9.0))
+        measure_at(sc, m, units(8.0))
+    read_top(sc)
+    sc.read(CNT_MEASURED)
+
+
+def part_default_workload(sc):
+    # The workload with CAND_MIN at its reset value gives release 1.2's reports
+    sc.read(CAND_MIN)
+    part_workload(sc)
+    sc.read(CAND_MIN)
+
+
+CHANGE_PARTS = [("registers", part_registers, 404), ("value", part_value, 1301),
+                ("first_access", part_first_access, 1302), ("resets", part_resets, 1303), ("edges", part_edges, 1304),
+                ("raised", part_raised, 1305), ("write_ranking", part_write_ranking, 1306),
+                ("write_rescan", part_write_rescan, 1307), ("workload", part_default_workload, 101)]
+
+
+def run_cand_min():
+    origin = "%s after make eco-sources, from the reference model with eco/cand_min/model.patch" % CHANGE_COMMAND
+    whole = Scenario("cand_min", 1300, origin=origin)
+    for n, (name, part, seed) in enumerate(CHANGE_PARTS):
+        if n:
+            restart(whole)
+        whole.rng = random.Random(seed)
+        whole.step_base = 100 * (n + 1)
+        whole.step(0)
+        part(whole)
+    whole.step_base = 0
+    whole.save()
+    for name, part, seed in CHANGE_PARTS:
+        alone = Scenario("cand_min_" + name, seed, origin=origin)
+        part(alone)
+        alone.save()
+
+
 RUNS = [run_workload, run_latency, run_idle, run_registers, run_backpressure, run_errors, run_failure,
         run_ranking, run_reset_core, run_reset_fabric, run_reset_both, run_hazards]
 
+CHANGE_RUNS = [run_cand_min]
+
 
 def main():
+    global CASES
+    parser = argparse.ArgumentParser(description=__doc__)
+    parser.add_argument("--out", help="folder for the command files, by default tests/cases beside model/")
+    parser.add_argument("--frozen", action="store_true", help="release 1.2's runs instead of the CAND_MIN change's")
+    args = parser.parse_args()
+    if args.out:
+        CASES = args.out
     os.makedirs(CASES, exist_ok=True)
-    for run in RUNS:
+    for run in RUNS if args.frozen else CHANGE_RUNS:
         run()
 
 
