#!/usr/bin/env python3
"""Writes the testbench command files in tests/cases/ from the reference model."""

import cmath
import math
import os
import random
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import lory_model as model  # noqa: E402

ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
CASES = os.path.join(ROOT, "tests", "cases")
COMMAND = "python3 model/gen_cases.py"
MAX_LINES = 65536

# Each command is one line of 48 hex digits: opcode (8 bits), flags (8), aux
# (16), arg (32) and data (128). The opcodes are shared with tb/lory_bfd_tb.sv.
OP_END = 0x00
OP_WRITE = 0x01
OP_READ = 0x02
OP_BEAT = 0x03
OP_EXPECT = 0x04
OP_SYNC = 0x05
OP_WAIT = 0x06
OP_RPT_READY = 0x07
OP_HOOK = 0x08
OP_STEP = 0x09
OP_PORTS = 0x0A
OP_WAIT_LAST_BEAT = 0x0B
OP_RESET = 0x0C
OP_LANES = 0x0D
OP_SCAN_MODE = 0x0E

# AHB flags
F_ERROR = 0x01
F_COMPARE = 0x02
F_ALTERNATIVES = 0x04
F_RANGE = 0x08
F_ANY_RESPONSE = 0x10
F_AFTER_RESET = 0x20
F_RESET_TRIGGER = 0x40
F_IN_CORE_RESET = 0x80

# expect flags
F_LAST = 0x01
F_ABORT = 0x02
F_OPTIONAL = 0x04

# sync flags
F_DRAIN = 0x01
F_AHB_ONLY = 0x02

# hooks
HOOK_SWEEP_START = 1
HOOK_BEAM_CYCLES = 2
HOOK_LATENCY = 3
HOOK_IDLE = 4
HOOK_BACKPRESSURE = 5
HOOK_ABORT_LOST = 6
HOOK_TIMER_RATE = 7
HOOK_RESCAN_BUSY = 8
HOOK_NO_WAIT = 12

# AHB transfer kinds
KIND_SEQ = 1
KIND_FOREIGN = 2
KIND_IDLE = 3
KIND_BUSY = 4
KIND_EARLY = 5

RESET_CORE = 1
RESET_FABRIC = 2
RESET_BOTH = 3

BETA = 1.6
BLER_BASE = -40
QOUT = round(0.10 * model.MASK28)
QIN = round(0.02 * model.MASK28)

CTRL = 0x04
STATUS = 0x08
IRQ_MASK = 0x0C
PRESCALE = 0x10
TIMER_LOAD = 0x14
BFI_MAX = 0x18
REG_QOUT = 0x1C
REG_QIN = 0x20
EESM_OFFSET = 0x24
REG_BLER_BASE = 0x28
LANES = 0x2C
CNT_MEASURED = 0x30
CNT_DROPPED = 0x34
CNT_ABORTED = 0x38


def rs_cfg(i):
    return 0x40 + 4 * i


def rs_state(i):
    return 0x60 + 4 * i


def top(j):
    return 0x80 + 4 * j


def result_lo(w):
    return 0x2000 + 8 * w


def result_hi(w):
    return 0x2004 + 8 * w


# Tables

def bler_curve(midpoint_db, width_db):
    curve = []
    for i in range(64):
        octaves = (i + BLER_BASE) / 8 + 1 / 16
        snr_db = 10 * math.log10(2) * octaves
        bler = 1 / (1 + math.exp((snr_db - midpoint_db) / width_db))
        curve.append(min(model.MASK28, round(bler * model.MASK28)))
    return curve


def standard_tables(beta=BETA):
    return {"log": model.log_table(), "exp": model.exp_table(beta),
            "bler8": bler_curve(-5.0, 0.8), "bler4": bler_curve(0.0, 0.8)}


# Pilot generation

def make_beam(rng, sinr_db, c_init, spread_db=3.0, amplitude=3000.0, rho=0.4, flat=False,
              full_scale=False, slope=0.05):
    """128 beats of received REs for one beam at about the given per-chain SINR."""
    gains = []
    for c in range(2):
        phase = rng.uniform(0, 2 * math.pi)
        gain_db = [0.0] * model.SUBBANDS if flat else [rng.gauss(0, spread_db) for _ in range(model.SUBBANDS)]
        row = []
        for k in range(model.SUBBANDS):
            slope = 0.0 if flat else rng.uniform(-slope, slope)
            row.append((amplitude * 10 ** (gain_db[k] / 20), phase + k * (0.0 if flat else 0.4), slope))
        gains.append(row)
    sigma = amplitude / 10 ** (sinr_db / 20) / math.sqrt(2)
    bits = model.gold_bits(c_init, 2 * model.RE_COUNT)
    words = []
    for r in range(model.RE_COUNT):
        k = r // 16
        w0 = complex(rng.gauss(0, 1), rng.gauss(0, 1))
        w1 = complex(rng.gauss(0, 1), rng.gauss(0, 1))
        noise = (sigma * w0, sigma * (rho * w0 + math.sqrt(1 - rho * rho) * w1))
        values = []
        for c in range(2):
            magnitude, phase, slope = gains[c][k]
            d = magnitude * cmath.exp(1j * (phase + slope * (r % 16))) + noise[c]
            di = max(-32767, min(32767, int(round(d.real))))
            dq = max(-32767, min(32767, int(round(d.imag))))
            yi, yq = model.scramble_pair(di, dq, bits[2 * r], bits[2 * r + 1])
            values += [yi, yq]
        if full_scale and r == 37:
            values = [-32768, 32767, -32768, -32768]
        words.append(model.join_re(values))
    return words


def beats_of(words):
    return [(2 * b, words[2 * b] | (words[2 * b + 1] << 64)) for b in range(128)]


# Command file

class Scenario:
    def __init__(self, name, seed):
        self.name = name
        self.rng = random.Random(seed)
        self.block = model.Block()
        self.lines = []
        self.last = "ahb"
        self.concurrent = False
        self.beams = {}
        self.config = {}

    def emit(self, op, flags=0, aux=0, arg=0, data=0):
        self.lines.append("%02x%02x%04x%08x%032x" % (op, flags & 0xFF, aux & 0xFFFF, arg & model.MASK32,
                                                     data & ((1 << 128) - 1)))

    def step(self, number):
        self.emit(OP_STEP, arg=number)

    def _before_ahb(self):
        if self.last == "beat" and not self.concurrent:
            self.drain()
        self.last = "ahb"

    def _before_beat(self):
        if self.last == "ahb" and not self.concurrent:
            self.sync()
        self.last = "beat"

    def sync(self, settle=0):
        self.emit(OP_SYNC, arg=settle)

    def drain(self, settle=16):
        self.emit(OP_SYNC, flags=F_DRAIN, arg=settle)

    def wait(self, cycles):
        self.emit(OP_WAIT, arg=cycles)

    def write(self, addr, data, size=2, flags=0, kind=0, update=True):
        self._before_ahb()
        error = size != 2
        if update and not error:
            error = self.block.write(addr, data)
        elif not error:
            error, _ = self.block.read(addr) if addr & 3 == 0 else (True, 0)
        self.emit(OP_WRITE, flags=flags | (F_ERROR if error else 0), aux=(kind << 4) | size, arg=addr,
                  data=data)

    def read(self, addr, size=2, mask=model.MASK32, flags=0, kind=0, compare=True):
        self._before_ahb()
        error, value = self.block.read(addr)
        if size != 2:
            error = True
        if error:
            compare = False
        self.emit(OP_READ, flags=flags | (F_ERROR if error else 0) | (F_COMPARE if compare else 0),
                  aux=(kind << 4) | size, arg=addr, data=(value & mask) | (mask << 32))
        return value

    def read_one_of(self, addr, values, flags=0):
        self._before_ahb()
        values = list(dict.fromkeys(v & model.MASK32 for v in values))
        assert 1 <= len(values) <= 4
        data = 0
        for i, value in enumerate(values):
            data |= value << (32 * i)
        self.emit(OP_READ, flags=flags | F_ALTERNATIVES | F_COMPARE, aux=(len(values) << 8) | 2, arg=addr,
                  data=data)

    def read_range(self, addr, mask, low, high):
        self._before_ahb()
        self.emit(OP_READ, flags=F_RANGE | F_COMPARE, aux=2, arg=addr,
                  data=low | (mask << 32) | (high << 64))

    def expect(self, reports, optional=False):
        for report in reports:
            flags = (F_LAST if report.last else 0) | (F_ABORT if report.abort else 0)
            if optional:
                flags |= F_OPTIONAL
            self.emit(OP_EXPECT, flags=flags, data=report.word)

    def beat(self, beam, re, data, gap=0, flags=0):
        self._before_beat()
        self.emit(OP_BEAT, flags=flags, aux=(re << 8) | beam, arg=gap, data=data)
        reports = self.block.beat(beam, re, data)
        self.expect(reports)
        return reports

    def beam(self, beam, words, gap=0, inner=0.0):
        """One beam; inner is the chance of a few idle cycles before each later beat."""
        reports = []
        for n, (re, data) in enumerate(beats_of(words)):
            pause = gap if n == 0 else 0
            if n and inner and self.rng.random() < inner:
                pause = self.rng.randrange(1, 6)
            reports += self.beat(beam, re, data, gap=pause)
        return reports

    def configure(self, beam, c_init, kind=0, candidate=0):
        word = c_init | (kind << 32) | (candidate << 33)
        self.config[beam] = word
        self.write(result_lo(2 * beam), word & model.MASK32)
        self.write(result_hi(2 * beam), word >> 32)

    def new_beam(self, beam, sinr_db, candidate=0, kind=None, **options):
        c_init = self.rng.getrandbits(31)
        if kind is None:
            kind = self.rng.getrandbits(1)
        self.configure(beam, c_init, kind, candidate)
        self.beams[beam] = c_init
        return make_beam(self.rng, sinr_db, c_init, **options)

    def data_for(self, beam, sinr_db, **options):
        return make_beam(self.rng, sinr_db, self.beams[beam], **options)

    def load_tables(self, tables, check_every=17):
        for i in range(256):
            self.write(0x1400 + 4 * i, tables["log"][i])
        for i in range(256):
            self.write(0x1000 + 4 * i, tables["exp"][i])
        for i in range(64):
            self.write(0x1800 + 4 * i, tables["bler8"][i])
            self.write(0x1900 + 4 * i, tables["bler4"][i])
        for i in range(0, 256, check_every):
            self.read(0x1400 + 4 * i)
            self.read(0x1000 + 4 * i)
        for i in range(0, 64, check_every):
            self.read(0x1800 + 4 * i)
            self.read(0x1900 + 4 * i)

    def setup(self, beta=BETA, prescale=0xFFFF, timer_load=0xFFFF, bfi_max=4, monitor=True):
        self.read(0x00)
        self.load_tables(standard_tables(beta))
        self.write(REG_QOUT, QOUT)
        self.write(REG_QIN, QIN)
        self.write(EESM_OFFSET, model.eesm_offset(beta))
        self.write(REG_BLER_BASE, BLER_BASE & 0xFFFF)
        self.write(PRESCALE, prescale)
        self.write(TIMER_LOAD, timer_load)
        self.write(BFI_MAX, bfi_max)
        if monitor:
            self.write(CTRL, 1)
        self.read(CTRL)

    def hook(self, code, arg=0, data=0):
        self.emit(OP_HOOK, aux=code, arg=arg, data=data)

    def lanes_figure(self):
        self._before_ahb()
        self.emit(OP_LANES, arg=LANES)

    def rpt_ready(self, mode, percent=50):
        self.emit(OP_RPT_READY, aux=mode, arg=percent)

    def ports(self, irq):
        self.emit(OP_PORTS, flags=irq)

    def save(self):
        self.emit(OP_END)
        assert len(self.lines) < MAX_LINES, (self.name, len(self.lines))
        path = os.path.join(CASES, self.name + ".hex")
        with open(path, "w") as handle:
            handle.write("// Generated by %s from the reference model; do not edit\n" % COMMAND)
            handle.write("\n".join(self.lines))
            handle.write("\n")


# Runs

def run_workload():
    sc = Scenario("workload", 101)
    sc.setup(bfi_max=2)
    sc.write(rs_cfg(0), (1 << 31) | 3)
    sc.write(rs_cfg(1), (1 << 31) | 17)
    sc.write(IRQ_MASK, 0x03)
    data = []
    for beam in range(32):
        candidate = int(beam % 3 != 0)
        sinr = sc.rng.uniform(-8, 30)
        if beam in (3, 17):
            sinr = -14
        data.append((beam, sc.new_beam(beam, sinr, candidate, full_scale=beam == 5)))
    for beam in range(8):
        data.append((beam, sc.data_for(beam, -14 if beam == 3 else sc.rng.uniform(-8, 30))))
    sc.lanes_figure()
    sc.sync()
    sc.hook(HOOK_SWEEP_START)
    for beam, words in data:
        sc.beam(beam, words)
    sc.drain()
    sc.hook(HOOK_BEAM_CYCLES)
    assert sc.block.stats["failure"] == 1
    sc.ports(1)
    sc.read(CNT_MEASURED)
    sc.read(STATUS)
    for j in range(4):
        sc.read(top(j))
    sc.save()


def run_latency():
    sc = Scenario("latency", 202)
    sc.setup()
    words = sc.new_beam(9, 12.0, candidate=1)
    sc.lanes_figure()
    for sinr in (12.0, -4.0):
        sc.drain(settle=200)
        sc.beam(9, words)
        sc.drain()
        sc.hook(HOOK_LATENCY)
        words = sc.data_for(9, sinr)
    sc.read(CNT_MEASURED)
    sc.save()


def run_idle():
    sc = Scenario("idle", 303)
    sc.setup(prescale=7, timer_load=2000, bfi_max=8)
    words = sc.new_beam(5, -10.0)
    sc.write(rs_cfg(2), (1 << 31) | 5)
    sc.beam(5, words)
    sc.drain()
    assert sc.block.counter[2] == 1
    sc.read(rs_state(2), mask=0xFF)
    sc.hook(HOOK_IDLE, 4000)
    sc.block.pending[2] = 0
    sc.hook(HOOK_TIMER_RATE, rs_state(2), data=800 | (8 << 32))
    sc.read(rs_state(2), mask=0x80FF)
    sc.read_range(rs_state(2), 0xFFFF_0000, 1 << 16, 1700 << 16)
    sc.read(CNT_MEASURED)
    sc.save()


def run_registers():
    sc = Scenario("registers", 404)
    blk = sc.block
    sc.step(1)
    # reset values
    for addr in [0x00, 0x04, 0x08, 0x0C, 0x10, 0x14, 0x18, 0x1C, 0x20, 0x24, 0x28, 0x30, 0x34, 0x38]:
        sc.read(addr)
    sc.read_range(LANES, 0xFFFF_FFFF, 1, 4)
    for i in range(8):
        sc.read(rs_cfg(i))
        sc.read(rs_state(i))
    for j in range(4):
        sc.read(top(j))

    sc.step(2)
    # read and write, with the field masks
    for addr, (name, mask) in sorted(model.REG_RW.items()):
        for value in (0xFFFF_FFFF, 0x5A5A_A5A5, 0x0000_0000, sc.rng.getrandbits(32)):
            sc.write(addr, value)
            sc.read(addr)
    for i in range(8):
        for value in (0xFFFF_FFFF, sc.rng.getrandbits(32), 0):
            sc.write(rs_cfg(i), value)
            sc.read(rs_cfg(i))

    sc.step(3)
    # read-only registers ignore writes
    for addr in [0x00, LANES, CNT_MEASURED, CNT_DROPPED, CNT_ABORTED] + [rs_state(i) for i in range(8)] + \
            [top(j) for j in range(4)]:
        sc.write(addr, 0xFFFF_FFFF)
        if addr == LANES:
            sc.read_range(LANES, 0xFFFF_FFFF, 1, 4)
        else:
            sc.read(addr)
    sc.write(STATUS, 0xFFFF_FFFF)
    sc.read(STATUS)
    sc.write(CTRL, 1)
    sc.read(STATUS)
    sc.write(STATUS, 0xFFFF_FFFF)
    sc.read(STATUS)
    sc.write(CTRL, 0)
    sc.read(STATUS)

    sc.step(4)
    # errors: size, alignment, unmapped; the failed write changes nothing.
    # Table and results words are undefined after power-up, so the two read
    # back at the end get known contents first.
    sc.write(0x1000, 0x5A5A_0F0F)
    sc.write(result_lo(0), 0x1234_5678)
    sc.write(result_hi(0), 0x0000_0001)
    sc.write(IRQ_MASK, 0x3C)
    for size in (0, 1, 3, 4):
        sc.write(IRQ_MASK, 0xFF, size=size)
        sc.read(IRQ_MASK, size=size)
    sc.read(IRQ_MASK)
    for addr in (0x0001, 0x0002, 0x0003, 0x000E, 0x1001, 0x2006):
        sc.write(addr, 0xFFFF_FFFF)
        sc.read(addr)
    for addr in (0x003C, 0x0090, 0x00FC, 0x0100, 0x0A00, 0x0FFC, 0x1A00, 0x1FFC, 0x2400, 0x4000, 0x8000,
                 0xFFFC):
        sc.write(addr, 0xFFFF_FFFF)
        sc.read(addr)
    sc.read(IRQ_MASK)
    sc.read(0x1000)
    sc.read(result_lo(0))

    sc.step(5)
    # bus protocol: IDLE and BUSY with the slave selected, SEQ transfers, and
    # transfers to a second slave whose wait states hold ahb_ready low
    sc.write(IRQ_MASK, 0x5A)
    for kind in (KIND_IDLE, KIND_BUSY):
        sc.emit(OP_WRITE, aux=(kind << 4) | 2, arg=IRQ_MASK, data=0xFF)
        sc.emit(OP_READ, aux=(kind << 4) | 2, arg=0x0000)
    sc.read(IRQ_MASK)
    sc.write(0x1000, 0x1111_1111)
    for i in range(1, 8):
        sc.write(0x1000 + 4 * i, 0x1111_1111 * (i + 1) & model.MASK32, kind=KIND_SEQ)
    for i in range(8):
        sc.read(0x1000 + 4 * i, kind=KIND_SEQ if i else 0)
    for waits in (0, 1, 3, 7):
        sc.emit(OP_WRITE, aux=(waits << 8) | (KIND_FOREIGN << 4) | 2, arg=IRQ_MASK, data=0xFF)
        sc.read(IRQ_MASK)
        sc.emit(OP_READ, aux=(waits << 8) | (KIND_FOREIGN << 4) | 2, arg=0x0004)
        sc.write(IRQ_MASK, waits)
        sc.emit(OP_READ, aux=(waits << 8) | (KIND_FOREIGN << 4) | 2, arg=IRQ_MASK)
        sc.read(IRQ_MASK)
    sc.write(IRQ_MASK, 0)

    sc.step(6)
    # tables, full read-back
    patterns = {name: [sc.rng.getrandbits(32) for _ in range(length)]
                for name, length in (("exp", 256), ("log", 256), ("bler8", 64), ("bler4", 64))}
    for i in range(256):
        sc.write(0x1000 + 4 * i, patterns["exp"][i])
        sc.write(0x1400 + 4 * i, patterns["log"][i])
    for i in range(64):
        sc.write(0x1800 + 4 * i, patterns["bler8"][i])
        sc.write(0x1900 + 4 * i, patterns["bler4"][i])
    for i in range(256):
        sc.read(0x1000 + 4 * i)
        sc.read(0x1400 + 4 * i)
    for i in range(64):
        sc.read(0x1800 + 4 * i)
        sc.read(0x1900 + 4 * i)

    sc.step(7)
    # results memory with staging: LO reads return memory, HI commits
    for w in range(128):
        sc.write(result_lo(w), sc.rng.getrandbits(32))
        sc.write(result_hi(w), sc.rng.getrandbits(32))
    for w in range(128):
        sc.read(result_lo(w))
        sc.read(result_hi(w))
    sc.write(result_lo(5), 0x1234_5678)
    sc.read(result_lo(5))
    sc.write(result_lo(9), 0xCAFE_F00D)
    sc.write(result_hi(7), 0x0BAD_BEEF)
    sc.read(result_lo(7))
    sc.read(result_hi(7))
    sc.read(result_lo(9))
    for w in range(1, 128, 2):
        sc.write(result_lo(w), 0)
        sc.write(result_hi(w), 0)

    sc.step(8)
    # measurement with tables written during the beam's lookups
    sc.setup()
    for i in range(8):
        sc.write(rs_cfg(i), 0)
    words = sc.new_beam(20, 9.0, candidate=1)
    sc.lanes_figure()
    sc.beam(20, words)
    used = sorted(set(exp_indices(sc, 20, words)))
    assert used
    sc.emit(OP_WAIT_LAST_BEAT, flags=1, arg=4 + 6 + 40)
    sc.concurrent = True
    new_exp = standard_tables(4.0)["exp"]
    old_sinr = blk.memory_results[41] & 0xFFFF
    for i in used:
        sc.write(0x1000 + 4 * i, new_exp[i])
    sc.concurrent = False
    sc.drain()
    for i in used:
        sc.read(0x1000 + 4 * i)
    sc.beam(20, words)
    assert blk.memory_results[41] & 0xFFFF != old_sinr
    sc.drain()
    sc.load_tables(standard_tables())

    sc.step(9)
    # results memory against the datapath: reads see the old or the new word
    sweep = []
    for beam in range(24, 36):
        sweep.append((beam, sc.new_beam(beam, sc.rng.uniform(-5, 25), candidate=1)))
    sc.sync()
    before = {beam: (blk.memory_results[2 * beam + 1]) for beam, _ in sweep}
    for beam, words in sweep:
        sc.beam(beam, words)
    after = {beam: (blk.memory_results[2 * beam + 1]) for beam, _ in sweep}
    sc.concurrent = True
    for repeat in range(3):
        for beam, _ in sweep:
            sc.read_one_of(result_lo(2 * beam + 1), [before[beam], after[beam]])
            sc.read_one_of(result_hi(2 * beam + 1), [before[beam] >> 32, after[beam] >> 32])
            sc.read(result_lo(2 * beam))
            sc.read(result_hi(2 * beam))
            sc.read(0x1000 + 4 * sc.rng.randrange(256))
            sc.read(0x1800 + 4 * sc.rng.randrange(64))
        for beam in range(50, 54):
            sc.write(result_lo(2 * beam + 1), 0)
            sc.write(result_hi(2 * beam + 1), 0)
    sc.concurrent = False
    sc.drain()
    for beam, _ in sweep:
        sc.read(result_lo(2 * beam + 1))
        sc.read(result_hi(2 * beam + 1))
    for j in range(4):
        sc.read(top(j))
    sc.read(CNT_MEASURED)
    sc.read(STATUS)
    sc.save()


def exp_indices(sc, beam, words):
    """EXP entries that a beam's EESM reads."""
    chains = model.descramble_beam(words, sc.beams[beam])
    estimates, covariance = model.estimate(chains)
    return [subband_index([[estimates[0][k]], [estimates[1][k]]], covariance, sc.block.tables)
            for k in range(model.SUBBANDS)]


def subband_index(estimates, covariance, tables):
    log = tables["log"]
    r00f, r11f, re01f, im01f = covariance
    m = max(r00f, r11f)
    s_r = max(0, m.bit_length() - 16) if m else 0
    r00, r11, re, im = r00f >> s_r, r11f >> s_r, re01f >> s_r, im01f >> s_r
    det = max(1, r00 * r11 - re * re - im * im)
    h0, h1 = estimates[0][0], estimates[1][0]
    mk = max(abs(h0[0]), abs(h0[1]), abs(h1[0]), abs(h1[1]))
    s_h = max(0, mk.bit_length() - 15) if mk else 0
    a0i, a0q, a1i, a1q = h0[0] >> s_h, h0[1] >> s_h, h1[0] >> s_h, h1[1] >> s_h
    p0 = a0i * a0i + a0q * a0q
    p1 = a1i * a1i + a1q * a1q
    p = a0i * a1i + a0q * a1q
    q = a0i * a1q - a0q * a1i
    n = max(1, r11 * p0 + r00 * p1 - 2 * (re * p - im * q))
    ls = model.log2_q16(n, log) - model.log2_q16(det, log) + ((2 * s_h - s_r + 8) << 16)
    return max(0, min(255, (ls >> 13) + 64))


def last_slot(sc):
    # With the report stream stalled from an empty pipeline, the block takes
    # 22 beams of one report word each, and the 22nd takes the last free
    # slot, which no pass two frees again until the stream moves. That beam
    # pauses between beats up to its second-to-last beat, the latest point
    # at which its own slot still keeps pil_ready high, and every beat must
    # be taken while the stream is still stalled.
    rng = random.Random(1500)
    beams = range(32, 54)
    for beam in beams:
        sc.configure(beam, rng.getrandbits(31), rng.getrandbits(1), 0)
        sc.beams[beam] = sc.config[beam] & 0x7FFFFFFF
    pauses = {1: 1, 2: 3, 40: 2, 41: 1, 97: 5, 125: 1, 126: 2}
    sc.sync()
    sc.rpt_ready(0)
    for beam in beams:
        words = make_beam(rng, rng.uniform(-5, 25), sc.beams[beam])
        for n, (re, data) in enumerate(beats_of(words)):
            sc.beat(beam, re, data, gap=pauses.get(n, 0) if beam == beams[-1] else 0)
    sc.sync()
    sc.rpt_ready(1)
    sc.drain()
    sc.read(CNT_MEASURED)
    sc.read(CNT_DROPPED)


def run_backpressure():
    sc = Scenario("backpressure", 505)
    sc.setup()
    data = []
    for beam in range(32):
        data.append((beam, sc.new_beam(beam, sc.rng.uniform(-6, 28), candidate=beam % 2)))
    sc.sync()
    sc.step(1)
    # report stream stalled until pil_ready falls
    sc.rpt_ready(0)
    for beam, words in data:
        sc.beam(beam, words)
    sc.hook(HOOK_BACKPRESSURE, 64)
    sc.rpt_ready(1)
    sc.drain()
    sc.read(CNT_MEASURED)

    sc.step(2)
    # random rpt_ready and gaps
    sc.rpt_ready(2, 30)
    for beam, words in data[:16]:
        sc.beam(beam, sc.data_for(beam, sc.rng.uniform(-6, 28)), gap=sc.rng.choice([0, 0, 5, 40]), inner=0.1)
    sc.drain()
    sc.rpt_ready(1)
    sc.read(CNT_MEASURED)
    for j in range(4):
        sc.read(top(j))

    sc.step(3)
    # A stall long enough to fill every stage behind the report FIFO, so that
    # a finished EESM result waits for control while the next beam waits at its
    # decision, a covariance waits in the holding register and a finished pass
    # two waits behind it. Weak beams on four RS slots give longer groups.
    sc.write(BFI_MAX, 1)
    sc.write(rs_cfg(0), (1 << 31) | 3)
    sc.write(rs_cfg(1), (1 << 31) | 7)
    sc.write(rs_cfg(2), (1 << 31) | 7)
    sc.write(rs_cfg(3), (1 << 31) | 11)
    stalled = []
    for n in range(32):
        beam = (5 * n + 3) % 32
        stalled.append((beam, stall_beam(sc, beam)))
    sc.sync()
    sc.rpt_ready(0)
    for beam, words in stalled:
        sc.beam(beam, words)
    sc.hook(HOOK_BACKPRESSURE, 1024)
    sc.rpt_ready(1)
    sc.drain()
    assert sc.block.stats["failure"] >= 4
    sc.read(CNT_MEASURED)
    sc.read(STATUS)
    for i in range(4):
        sc.read(rs_state(i), mask=0xFF)
    for j in range(4):
        sc.read(top(j))

    sc.step(4)
    # a beam in progress keeps its slot while every other one is taken
    last_slot(sc)

    sc.step(5)
    abort_behind_last_word(sc)

    sc.step(6)
    # scratch memory taken again right after a stall
    scratch_reuse(sc)

    sc.step(7)
    # slot allocation with two beams queued behind a stall
    allocation_hint(sc)
    sc.save()


def abort_behind_last_word(sc):
    # Ten one-word groups (beams that are not candidates and that no RS slot
    # names) fill the output register and the FIFO and leave the tenth word
    # in control's report register, with control idle behind it. An abort is
    # then held in front of the full FIFO. When the stream runs again, that
    # last word and the abort word want the same FIFO entry, and neither may
    # be lost.
    rng = random.Random(5051)
    blk = sc.block
    beams = list(range(0, 20, 2))
    assert not any(blk.rs_enable[i] and blk.rs_beam[i] in beams + [20] for i in range(8))
    assert not any(sc.config[beam] >> 33 & 1 for beam in beams)
    sc.rpt_ready(0)
    for beam in beams:
        sc.beam(beam, make_beam(rng, rng.uniform(-6, 28), sc.beams[beam]))
    sc.sync(settle=6000)
    first = beats_of(make_beam(rng, 10.0, sc.beams[20]))
    sc.beat(20, 0, first[0][1])
    sc.beat(20, 4, first[2][1])
    sc.sync(settle=200)
    sc.rpt_ready(1)
    sc.drain()
    sc.read(CNT_ABORTED)
    sc.read(CNT_DROPPED)
    sc.read(CNT_MEASURED)
    sc.read(STATUS)


def stall_beam(sc, beam):
    """Beam data whose covariance sums stay below 2^35, so that the upper bits of
    every sum are 0 and a bit corrupted while the sums wait shows in the result."""
    while True:
        if beam % 8 in (3, 7):
            words = sc.data_for(beam, sc.rng.uniform(-20, -16), amplitude=50.0)
        else:
            words = sc.data_for(beam, sc.rng.uniform(13, 30))
        _, covariance = model.estimate(model.descramble_beam(words, sc.beams[beam]))
        if max(abs(value) for value in covariance) < 1 << 35:
            return words


def start_in_flight(sc):
    # Beam A starts on an idle estimator and is aborted by an out-of-order
    # beat right behind its first beat. Beam B's first beat follows A's by
    # two to four cycles, while A's start is still in the ingress stages.
    # Such a start counts as estimator work, so B must not run cut-through,
    # and its measurement comes only after pass one has read the banks. At
    # one lane that takes 256 cycles more than cut-through, so CNT_MEASURED
    # read 256 + 160 cycles after B's last beat must not count B yet,
    # although a cut-through B would be counted by then.
    blk = sc.block
    rng = random.Random(1600)
    sc.lanes_figure()
    for beam in (20, 21):
        sc.configure(beam, rng.getrandbits(31), 0, 0)
        sc.beams[beam] = sc.config[beam] & 0x7FFFFFFF
    for abort_gap, start_gap in ((0, 0), (0, 1), (1, 0), (0, 2)):
        sc.drain(settle=100)
        first = beats_of(make_beam(rng, 12.0, sc.beams[20]))
        sc.beat(20, 0, first[0][1])
        sc.beat(20, 6, first[3][1], gap=abort_gap)
        before = blk.cnt_measured
        words = make_beam(rng, rng.uniform(0, 20), sc.beams[21])
        for n, (re, data) in enumerate(beats_of(words)):
            sc.beat(21, re, data, gap=start_gap if n == 0 else 0)
        sc.emit(OP_WAIT_LAST_BEAT, flags=1, arg=160)
        sc.concurrent = True
        sc.read_one_of(CNT_MEASURED, [before])
        sc.concurrent = False
        sc.drain()
        sc.read(CNT_MEASURED)
    sc.read(CNT_ABORTED)
    sc.read(CNT_DROPPED)


def quiet_beams(sc, rng, beams):
    """Configured non-candidate beams from the part's own generator, so that
    each measurement gives exactly one report word."""
    for beam in beams:
        c_init = rng.getrandbits(31)
        sc.configure(beam, c_init, rng.getrandbits(1), 0)
        sc.beams[beam] = c_init


def scratch_reuse(sc):
    # Beam A waits in the holding register behind a stalled report stream,
    # with its estimates in scratch 0, while B runs both passes with scratch 1.
    # Eleven measurements leave the EESM before it stops at the decision of
    # the twelfth beam, so A is the thirteenth beam of the stall and B the
    # fourteenth. When the stream is released the EESM takes A, and the next
    # beam C needs scratch 0 again, so its pass one must wait for the EESM's
    # last read of A's estimates. C's first beat follows the release after 2,
    # 5, 8 and 11 idle cycles, so that a pass one started at once would meet
    # the EESM's reads in each of their four phases. D follows C, so every
    # round starts with scratch 0.
    rng = random.Random(2207)
    core_reset(sc)
    reload(sc)
    stalled = list(range(40, 54))
    quiet_beams(sc, rng, stalled + [60, 61])
    for gap in (2, 5, 8, 11):
        sc.rpt_ready(0)
        for beam in stalled:
            sc.beam(beam, make_beam(rng, rng.uniform(-5, 25), sc.beams[beam], spread_db=6.0))
        sc.sync(settle=6000)
        sc.rpt_ready(1)
        for beam in (60, 61):
            sc.beam(beam, make_beam(rng, rng.uniform(-5, 25), sc.beams[beam], spread_db=6.0), gap=gap)
        sc.drain()
    sc.read(CNT_MEASURED)


def allocation_hint(sc):
    # With no beam being read, the allocator keeps a new beam away from the
    # bank pairs of the first two queued beams. The report stream is stalled
    # until beam C waits at the head of the queue for the scratch memory of
    # the beam in the holding register, with D behind it. Then beam E arrives
    # with seven idle cycles before each beat, so its beats are still arriving
    # while the estimator reads D. E must be placed away from D's pair, and
    # then none of its beats waits for pil_ready. The first beam and the pause
    # before the fifth beam of the stall put C in queue entry 7 and make the
    # lowest free slot away from C's pair one of D's pair.
    rng = random.Random(2311)
    core_reset(sc)
    reload(sc)
    stalled = list(range(40, 56))
    quiet_beams(sc, rng, stalled + [60, 62])
    sc.beam(60, make_beam(rng, 12.0, sc.beams[60]))
    sc.drain()
    sc.rpt_ready(0)
    for n, beam in enumerate(stalled):
        if n == 4:
            sc.sync(settle=300)
        sc.beam(beam, make_beam(rng, rng.uniform(-5, 25), sc.beams[beam], spread_db=6.0))
    sc.sync(settle=6000)
    for re, data in beats_of(make_beam(rng, rng.uniform(-5, 25), sc.beams[62], spread_db=6.0)):
        sc.beat(62, re, data, gap=7)
    sc.wait(20)
    sc.rpt_ready(1)
    sc.hook(HOOK_NO_WAIT)
    sc.drain()
    sc.read(CNT_MEASURED)


def run_errors():
    sc = Scenario("errors", 606)
    blk = sc.block
    sc.setup()
    full = {}
    for beam in (3, 4, 5, 6, 7, 8, 9, 10, 11):
        full[beam] = sc.new_beam(beam, sc.rng.uniform(0, 20), candidate=0)
    unconfigured = make_beam(sc.rng, 10.0, 0x1234)
    beats = {beam: beats_of(words) for beam, words in full.items()}

    sc.step(1)
    # pil_re skips a beat
    for re, data in beats[3][:6]:
        sc.beat(3, re, data)
    sc.beat(3, 14, beats[3][7][1])
    sc.beat(3, 16, beats[3][8][1])
    sc.beam(4, full[4])
    sc.drain()
    sc.read(CNT_ABORTED)
    sc.read(CNT_DROPPED)

    sc.step(2)
    # beam ID changes mid-beam, then on a first beat
    for re, data in beats[5][:11]:
        sc.beat(5, re, data)
    sc.beat(6, 22, beats[6][11][1])
    sc.beam(6, full[6])
    for re, data in beats[7][:5]:
        sc.beat(7, re, data)
    sc.beam(8, full[8])
    sc.drain()

    sc.step(3)
    # odd pil_re, in a beam and alone
    for re, data in beats[9][:3]:
        sc.beat(9, re, data)
    sc.beat(9, 7, beats[9][3][1])
    sc.beat(9, 3, beats[9][4][1])
    sc.beat(9, 255, beats[9][5][1])
    sc.beam(9, full[9])
    sc.drain()
    sc.read(CNT_ABORTED)
    sc.read(CNT_DROPPED)
    sc.read(CNT_MEASURED)

    sc.step(4)
    # unconfigured beam, then a disabled monitor
    sc.beam(60, unconfigured)
    sc.drain()
    sc.read(CNT_DROPPED)
    sc.write(CTRL, 0)
    sc.read(STATUS)
    sc.beam(10, full[10])
    sc.drain()
    sc.read(CNT_DROPPED)
    sc.read(CNT_MEASURED)

    sc.step(5)
    # a dropped beam is not sequence-checked
    for re, data in beats[10][:20]:
        sc.beat(10, re, data)
    sc.beat(10, 100, beats[10][50][1])
    sc.beat(11, 0, beats[11][0][1])
    sc.drain()
    sc.read(CNT_ABORTED)
    sc.read(CNT_DROPPED)

    sc.step(6)
    # the monitor enable is taken at the first beat only
    sc.write(CTRL, 1)
    for re, data in beats[11][:10]:
        sc.beat(11, re, data)
    sc.sync()
    sc.concurrent = True
    sc.write(CTRL, 0, update=False)
    sc.sync()
    for re, data in beats[11][10:]:
        sc.beat(11, re, data)
    sc.concurrent = False
    blk.regs["CTRL"] = 0
    sc.drain()
    sc.read(CNT_MEASURED)
    sc.read(CTRL)
    sc.write(CTRL, 1)
    old = sc.config[4]
    for re, data in beats[4][:64]:
        sc.beat(4, re, data)
    sc.sync()
    sc.concurrent = True
    sc.write(result_lo(8), 0, update=False)
    sc.write(result_hi(8), 0, update=False)
    sc.sync()
    for re, data in beats[4][64:]:
        sc.beat(4, re, data)
    sc.concurrent = False
    blk.write(result_lo(8), 0)
    blk.write(result_hi(8), 0)
    sc.drain()
    sc.read(result_lo(8))
    sc.read(result_hi(8))
    sc.configure(4, old & 0x7FFFFFFF, old >> 32 & 1, old >> 33 & 1)

    sc.step(7)
    # repeated first beats abort each other
    for n in range(5):
        sc.beat(6, 0, beats[6][0][1], gap=4)
    sc.beat(6, 4, beats[6][2][1], gap=4)
    sc.drain()
    sc.read(CNT_ABORTED)
    sc.read(CNT_DROPPED)

    sc.step(8)
    # limits of the arithmetic: empty and noiseless beams, singular covariance,
    # clamped table indices and a saturated SINR_EFF
    extreme = {}
    for beam in range(40, 48):
        extreme[beam] = sc.rng.getrandbits(31)
        sc.configure(beam, extreme[beam], 0, 0)
    sc.beams.update(extreme)
    quiet = [model.join_re([0, 0, 0, 0])] * model.RE_COUNT
    sc.beam(40, scrambled(quiet, extreme[40]))
    sc.beam(41, scrambled(noiseless(20000, 0), extreme[41]))
    sc.beam(42, scrambled(noiseless(1, 1), extreme[42]))
    sc.beam(43, scrambled(correlated(sc.rng, 3000, 800), extreme[43]))
    sc.beam(44, scrambled(correlated(sc.rng, 0, 4000), extreme[44]))
    sc.beam(45, make_beam(sc.rng, 60.0, extreme[45], amplitude=30000.0, spread_db=0.5, slope=0.0))
    sc.beam(46, abort_at_last(sc, 46, extreme[46]))
    for offset in (0x4000_0000, 0xC000_0000):
        sc.write(EESM_OFFSET, offset)
        sc.beam(47, make_beam(sc.rng, 10.0, extreme[47]))
    sc.write(EESM_OFFSET, model.eesm_offset(BETA))
    sc.drain()
    sc.read(CNT_MEASURED)
    sc.read(CNT_ABORTED)
    for beam in range(40, 48):
        sc.read(result_lo(2 * beam + 1))

    sc.step(9)
    # report path full: later abort words are lost and flagged
    sc.rpt_ready(0)
    aborts = []
    for n in range(16):
        sc._before_beat()
        sc.emit(OP_BEAT, aux=(0 << 8) | 7, arg=2, data=beats[7][0][1])
        aborts += blk.beat(7, 0, beats[7][0][1])
    assert len(aborts) == 15
    sc.expect(aborts, optional=True)
    sc.sync(settle=300)
    sc.rpt_ready(1)
    sc.hook(HOOK_ABORT_LOST, 9)
    sc.read(CNT_ABORTED)
    sc.write(STATUS, 0x100)
    sc.read(STATUS)
    sc.beam(7, full[7])
    sc.drain()
    sc.read(CNT_ABORTED)
    sc.read(CNT_MEASURED)

    sc.step(10)
    # interference from one unit sample up to full scale, with the chains'
    # noise from independent to identical: the leading one of max(R00, R11)
    # takes every position that the sums can reach, 7 to 46
    ladder = {}
    for beam in range(48, 64):
        ladder[beam] = sc.rng.getrandbits(31)
        sc.configure(beam, ladder[beam], beam & 1, beam >> 1 & 1)
    sc.beams.update(ladder)
    positions = set()
    for n, position in enumerate(range(7, 47)):
        beam = 48 + n % 16
        rho = (0.0, 0.5, 0.9, 0.99, 0.999, 1.0)[n % 6]
        words = interference(sc.rng, position, rho)
        positions.add(max(covariance_of(words)[:2]).bit_length() - 1)
        sc.beam(beam, scrambled(words, ladder[beam]))
    assert positions == set(range(7, 47)), sorted(positions)
    sc.drain()
    sc.read(CNT_MEASURED)
    for beam in range(48, 64):
        sc.read(result_lo(2 * beam + 1))

    sc.step(11)
    # an aborted start still in the ingress stages keeps the next beam off
    # cut-through
    start_in_flight(sc)
    sc.save()


def covariance_of(descrambled):
    chains = [[], []]
    for word in descrambled:
        values = model.split_re(word)
        chains[0].append((values[0], values[1]))
        chains[1].append((values[2], values[3]))
    return model.estimate(chains)[1]


def interference(rng, position, rho):
    """Descrambled REs of a beam whose larger residual sum has its leading one at
    the given position. Below 13 the residual is a few unit samples on a channel
    that is flat in each subband (each sample adds 240 to the sum), above it
    Gaussian noise whose level is searched for."""
    phases = [rng.uniform(0, 2 * math.pi) for _ in range(2)]
    if position < 13:
        units = [[[0, 0] for _ in range(model.RE_COUNT)] for _ in range(2)]
        for i in range(1 << (position - 7)):
            r = 16 * (i % 16) + rng.randrange(16)
            sign = rng.choice((-1, 1))
            units[0][r][i // 16] = sign
            if rho >= 0.5:
                units[1][r][i // 16] = sign
        amplitude = rng.uniform(0, 20000)
        words = []
        for r in range(model.RE_COUNT):
            values = []
            for c in range(2):
                h = amplitude * cmath.exp(1j * (phases[c] + 0.4 * (r // 16)))
                values += [int(round(h.real)) + units[c][r][0], int(round(h.imag)) + units[c][r][1]]
            words.append(model.join_re(values))
        return words
    # R00 is about 122880 sigma^2: 256 REs, I and Q, a residual scaled by 16
    # and 15/16 of the noise power left after the subband mean is removed
    sigma = math.sqrt(2.0 ** (position + 0.5) / 122880)
    for attempt in range(40):
        amplitude = rng.uniform(0, 1) * max(0.0, 30000 - 3 * sigma)
        words = []
        for r in range(model.RE_COUNT):
            w0 = complex(rng.gauss(0, 1), rng.gauss(0, 1))
            w1 = complex(rng.gauss(0, 1), rng.gauss(0, 1))
            noise = (sigma * w0, sigma * (rho * w0 + math.sqrt(1 - rho * rho) * w1))
            values = []
            for c in range(2):
                d = amplitude * cmath.exp(1j * (phases[c] + 0.4 * (r // 16))) + noise[c]
                values += [max(-32767, min(32767, int(round(d.real)))),
                           max(-32767, min(32767, int(round(d.imag))))]
            words.append(model.join_re(values))
        reached = max(covariance_of(words)[:2]).bit_length() - 1
        if reached == position:
            return words
        sigma *= 2 ** (0.25 if reached < position else -0.25)
    raise AssertionError("no noise level gives position %d" % position)


def scrambled(descrambled, c_init):
    """Received words for REs given after descrambling (no -32768 values)."""
    bits = model.gold_bits(c_init, 2 * model.RE_COUNT)
    words = []
    for r, word in enumerate(descrambled):
        values = model.split_re(word)
        out = []
        for c in range(2):
            out += list(model.scramble_pair(values[2 * c], values[2 * c + 1], bits[2 * r], bits[2 * r + 1]))
        words.append(model.join_re(out))
    return words


def noiseless(amplitude, step):
    """A channel constant within each subband, so the residual covariance is zero."""
    words = []
    for r in range(model.RE_COUNT):
        k = r // 16
        value = (amplitude + step * k) % 32767
        words.append(model.join_re([value, -value // 2, value // 3, value]))
    return words


def correlated(rng, amplitude, sigma):
    """Identical noise on both chains, so det(R) is zero."""
    words = []
    for r in range(model.RE_COUNT):
        n_i = int(rng.gauss(0, sigma))
        n_q = int(rng.gauss(0, sigma))
        words.append(model.join_re([amplitude + n_i, n_q, amplitude + n_i, n_q]))
    return words


def abort_at_last(sc, beam, c_init):
    """Sends all but the last beat of a beam, so that its next first beat aborts it at pil_re 254."""
    words = make_beam(sc.rng, 5.0, c_init)
    for re, data in beats_of(words)[:127]:
        sc.beat(beam, re, data)
    return words


def run_failure():
    sc = Scenario("failure", 707)
    blk = sc.block
    sc.setup(bfi_max=3)
    weak = {}
    strong = {}
    for beam in (0, 12, 13, 14, 15):
        weak[beam] = sc.new_beam(beam, -12.0)
        strong[beam] = sc.data_for(beam, 15.0)

    sc.step(1)
    # detection timer expiry clears the counter
    sc.write(PRESCALE, 3)
    sc.write(TIMER_LOAD, 400)
    sc.write(rs_cfg(4), (1 << 31) | 15)
    for attempt in range(2):
        sc.beam(15, weak[15])
        assert blk.memory_results[31] >> 25 & 1
        sc.drain()
        sc.read(rs_state(4), mask=0xFF)
        sc.read(STATUS)
        sc.hook(HOOK_TIMER_RATE, rs_state(4), data=400 | (4 << 32))
        sc.wait(2500)
        blk.counter[4] = 0
        blk.pending[4] = 0
        blk.timer[4] = 0
        sc.read(rs_state(4))
    # the timer loads TIMER_LOAD exactly, checked with complementary patterns
    sc.write(PRESCALE, 2000)
    for load in (0x2A5A, 0xD5A5):
        sc.write(TIMER_LOAD, load)
        sc.beam(15, weak[15])
        sc.drain()
        sc.wait(2100)
        count = blk.counter[4]
        sc.read_one_of(rs_state(4), [count | (load << 16), count | ((load - 1) << 16)])
    sc.write(PRESCALE, 0xFFFF)
    sc.write(TIMER_LOAD, 0xFFFF)
    sc.write(rs_cfg(4), 15)

    sc.step(2)
    # two slots on one beam reach BFI_MAX together
    sc.write(rs_cfg(0), (1 << 31) | 12)
    sc.write(rs_cfg(1), (1 << 31) | 12)
    sc.write(rs_cfg(2), (1 << 31) | 13)
    sc.write(rs_cfg(3), 14)
    sc.write(IRQ_MASK, 0x01)
    for n in range(2):
        sc.beam(12, weak[12])
        sc.drain()
        sc.read(rs_state(0), mask=0xFF)
        sc.read(rs_state(1), mask=0xFF)
        sc.ports(0)
    sc.beam(13, weak[13])
    sc.beam(14, weak[14])
    sc.beam(0, weak[0])
    sc.beam(12, strong[12])
    sc.beam(12, weak[12])
    assert blk.fail[0] and blk.fail[1]
    sc.drain()
    sc.ports(1)
    sc.read(STATUS)
    for i in range(4):
        sc.read(rs_state(i), mask=0xFF)

    sc.step(3)
    # write-one-to-clear and the interrupt mask
    sc.write(STATUS, 0x01)
    sc.read(STATUS)
    sc.ports(0)
    sc.write(IRQ_MASK, 0x02)
    sc.ports(1)
    sc.write(IRQ_MASK, 0x00)
    sc.ports(0)
    sc.write(IRQ_MASK, 0xFF)
    sc.ports(1)
    sc.write(STATUS, 0x02)
    sc.read(STATUS)
    sc.ports(0)

    sc.step(4)
    # BFI_MAX of 0 declares at the first instance; a disabled slot never counts
    sc.write(BFI_MAX, 0)
    sc.beam(13, weak[13])
    sc.beam(14, weak[14])
    assert blk.fail[2] and not blk.fail[3]
    sc.drain()
    sc.ports(1)
    sc.read(STATUS)
    sc.write(STATUS, 0xFF)
    sc.ports(0)
    sc.read(STATUS)
    sc.write(BFI_MAX, 2)
    sc.write(rs_cfg(5), (1 << 31) | 12)
    sc.write(rs_cfg(6), (1 << 31) | 12)
    sc.write(rs_cfg(7), (1 << 31) | 12)
    sc.write(IRQ_MASK, 0x40)
    for n in range(2):
        sc.beam(12, weak[12])
    sc.drain()
    sc.ports(1)
    sc.read(STATUS)

    sc.step(5)
    # each FAIL bit against its own mask bit and its own clear
    sc.write(rs_cfg(2), (1 << 31) | 13)
    sc.write(rs_cfg(3), (1 << 31) | 14)
    sc.write(rs_cfg(4), (1 << 31) | 15)
    for beam in (13, 14, 15, 13, 14, 15):
        sc.beam(beam, weak[beam])
    sc.drain()
    assert all(blk.fail), blk.fail
    sc.read(STATUS)
    for i in range(8):
        sc.write(IRQ_MASK, 1 << i)
        sc.ports(1)
        sc.write(IRQ_MASK, 0xFF ^ (1 << i))
        sc.ports(1)
    for i in range(8):
        sc.write(IRQ_MASK, 1 << i)
        sc.write(STATUS, 1 << i)
        sc.read(STATUS)
        sc.ports(0)
    sc.write(IRQ_MASK, 0xFF)
    sc.ports(0)
    for i in range(8):
        sc.read(rs_cfg(i))
        sc.read(rs_state(i), mask=0xFF)
    sc.read(CNT_MEASURED)

    sc.step(6)
    timers_through_core_reset(sc)
    sc.step(7)
    staggered_timers(sc)
    sc.step(8)
    long_count(sc)
    sc.save()


def single_tick(sc):
    """Exactly one prescaler tick. A PRESCALE below the running count ticks at
    once and restarts the count, and the maximum written straight after it
    holds the next tick off for 65,536 cycles. The 300 idle cycles before it
    let the count pass 255 again."""
    sc._before_ahb()
    sc.sync(settle=300)
    sc.write(PRESCALE, 255)
    sc.write(PRESCALE, 0xFFFF)
    sc.block.tick()


def read_timers(sc):
    for i in range(8):
        sc.read(rs_state(i))


def weak_beam(sc, rng, beam):
    """Data of a configured beam that is measured out of sync."""
    while True:
        words = make_beam(rng, -12.0, sc.beams[beam])
        if model.measure(words, sc.beams[beam], sc.block.tables, sc.block.regs)[3]:
            return words


def timers_through_core_reset(sc):
    # Every slot's timer counts down on a tick in each cycle when a core reset
    # starts in the middle of a weak beam. The timers must read 0 afterwards
    # and stay there while PRESCALE is back at 0 and ticks go on.
    rng = random.Random(7071)
    blk = sc.block
    sc.write(PRESCALE, 0)
    sc.sync(settle=200)
    for i in range(8):
        sc.read_range(rs_state(i), 0xFFFF_0000, 1 << 16, 0xFFFE << 16)
    sc.beam(15, weak_beam(sc, rng, 15))
    sc.concurrent = True
    reset(sc, RESET_CORE, delay=70)
    blk.reset_core()
    sc.sync(settle=300)
    sc.concurrent = False
    sc.last = "ahb"
    reset_values(sc)
    sc.sync(settle=500)
    read_timers(sc)
    reload(sc)


def staggered_timers(sc):
    # Slot k names beam 16 + k and restarts just before tick k + 1 with a load
    # of 2k + 3, so that no two running timers hold the same count at any tick
    # and each expires at its own tick. Ticks come one at a time from PRESCALE
    # writes, and every slot is read after each of them: a timer must load
    # its value exactly, count down by one a tick, and clear its counter at
    # the tick that takes it to 0 and not earlier.
    rng = random.Random(7072)
    blk = sc.block
    for k in range(8):
        c_init = rng.getrandbits(31)
        sc.configure(16 + k, c_init, k & 1, 0)
        sc.beams[16 + k] = c_init
    for i in range(8):
        sc.write(rs_cfg(i), (1 << 31) | (16 + i))
    read_timers(sc)
    expiry = 0
    for k in range(8):
        load = 2 * k + 3
        sc.write(TIMER_LOAD, load)
        sc.beam(16 + k, weak_beam(sc, rng, 16 + k))
        assert blk.pending[k] and blk.counter[k] == 1
        single_tick(sc)
        read_timers(sc)
        expiry = max(expiry, k + 1 + load)
    for n in range(8, expiry):
        single_tick(sc)
        read_timers(sc)
    assert not any(blk.timer) and not any(blk.counter), (blk.timer, blk.counter)

    # a restart with TIMER_LOAD at 0 leaves the timer stopped and the count kept
    sc.write(TIMER_LOAD, 0)
    sc.beam(16, weak_beam(sc, rng, 16))
    for n in range(2):
        single_tick(sc)
        sc.read(rs_state(0))
    assert blk.counter[0] == 1 and blk.timer[0] == 0


def long_count(sc):
    # All eight slots name beam 16 with a BFI_MAX of 34, so that the counters
    # pass 16 and 32, and slot 0 starts one instance ahead of the others. The
    # first two instances restart the timers with complementary loads, and no
    # tick follows until the end.
    rng = random.Random(7073)
    blk = sc.block
    words = weak_beam(sc, rng, 16)
    sc.write(BFI_MAX, 34)
    for i in range(8):
        sc.write(rs_cfg(i), (1 << 31) | 16)
    for load in (0x2A5A, 0xD5A5):
        sc.write(TIMER_LOAD, load)
        sc.beam(16, words)
        single_tick(sc)
        read_timers(sc)
    for n in range(31):
        sc.beam(16, words)
        if blk.counter[1] in (17, 32):
            sc.drain()
            read_timers(sc)
    sc.drain()
    assert blk.counter == [0] + [33] * 7, blk.counter
    read_timers(sc)
    failures = blk.stats["failure"]
    sc.beam(16, words)
    sc.drain()
    assert blk.stats["failure"] == failures + 7 and blk.counter == [1] + [0] * 7, blk.counter
    read_timers(sc)
    sc.read(STATUS)
    sc.read(CNT_MEASURED)


def run_ranking():
    sc = Scenario("ranking", 808)
    blk = sc.block
    sc.setup()
    sc.step(1)
    # candidates fill and reorder the top four
    levels = {16: 6.0, 17: 14.0, 18: 10.0, 19: 20.0, 21: 8.0, 22: 12.0, 23: 4.5}
    data = {}
    for beam, sinr in levels.items():
        data[beam] = sc.new_beam(beam, sinr, candidate=1)
    data[30] = sc.new_beam(30, 40.0, candidate=0)
    for beam in (16, 17, 18, 19, 30, 21, 22, 23):
        sc.beam(beam, data[beam])
    sc.drain()
    for j in range(4):
        sc.read(top(j))

    sc.step(2)
    # a member worsens and the memory is rescanned
    sc.lanes_figure()
    rescans = blk.stats["rescan"]
    sc.beam(17, sc.data_for(17, 5.5))
    assert blk.stats["rescan"] == rescans + 1
    sc.emit(OP_WAIT_LAST_BEAT, flags=1, arg=40)
    sc.hook(HOOK_RESCAN_BUSY, 30, data=blk.read(STATUS)[1])
    sc.drain()
    for j in range(4):
        sc.read(top(j))
    sc.beam(19, sc.data_for(19, -10.0))
    sc.drain()
    for j in range(4):
        sc.read(top(j))
    assert blk.stats["rescan"] >= 2
    sc.beam(22, sc.data_for(22, 24.0))
    sc.drain()
    for j in range(4):
        sc.read(top(j))
    assert blk.stats["resort"] >= 1

    sc.step(3)
    # equal SINR ranks by beam ID
    c_init = sc.rng.getrandbits(31)
    twin = make_beam(random.Random(55), 16.0, c_init)
    sc.configure(25, c_init, 0, 1)
    sc.configure(24, c_init, 1, 1)
    sc.beams[24] = sc.beams[25] = c_init
    sc.beam(25, twin)
    sc.beam(24, twin)
    sc.drain()
    assert blk.memory_results[49] & 0xFFFF == blk.memory_results[51] & 0xFFFF
    for j in range(4):
        sc.read(top(j))

    sc.step(4)
    # strong candidates above 20 dB rank by SINR, not by ID
    strong_levels = {40: 21.0, 41: 26.0, 42: 32.0, 43: 38.0, 44: 46.0}
    for beam, sinr in strong_levels.items():
        words = sc.new_beam(beam, sinr, candidate=1, spread_db=1.0, slope=0.0)
        sc.beam(beam, words)
    sc.drain()
    assert [entry[0] for entry in blk.top] == [44, 43, 42, 41], blk.top
    values = [entry[1] for entry in blk.top]
    assert len(set(values)) == 4 and values[-1] > 5 * 256 // 3, values
    for j in range(4):
        sc.read(top(j))
    for beam in strong_levels:
        sc.read(result_lo(2 * beam + 1))

    sc.step(5)
    # a member that loses sync drops out
    sc.beam(43, sc.data_for(43, -10.0))
    sc.beam(44, sc.data_for(44, 30.0))
    sc.drain()
    for j in range(4):
        sc.read(top(j))
    sc.read(STATUS)
    sc.read(CNT_MEASURED)
    sc.save()


def reload(sc):
    sc.load_tables(standard_tables())
    sc.write(REG_QOUT, QOUT)
    sc.write(REG_QIN, QIN)
    sc.write(EESM_OFFSET, model.eesm_offset(BETA))
    sc.write(REG_BLER_BASE, BLER_BASE & 0xFFFF)
    sc.write(PRESCALE, 0xFFFF)
    sc.write(TIMER_LOAD, 0xFFFF)
    sc.write(BFI_MAX, 4)
    for beam in sorted(sc.config):
        sc.write(result_lo(2 * beam), sc.config[beam] & model.MASK32)
        sc.write(result_hi(2 * beam), sc.config[beam] >> 32)
    sc.write(CTRL, 1)


def reset_values(sc):
    for addr in [0x00, 0x04, 0x08, 0x0C, 0x10, 0x14, 0x18, 0x1C, 0x20, 0x24, 0x28, 0x30, 0x34, 0x38]:
        sc.read(addr)
    for i in range(8):
        sc.read(rs_cfg(i))
        sc.read(rs_state(i))
    for j in range(4):
        sc.read(top(j))
    # the RESULT_LO staging register returns to 0 as well
    sc.write(result_hi(101), 0x600D_0000)
    sc.read(result_lo(101))
    sc.read(result_hi(101))


def reset(sc, which, trigger=None, delay=0, length=0, core_delay=0, fabric_delay=0):
    """A reset now (after delay core cycles) or armed for the next triggering AHB transfer.

    With both resets, core_delay and fabric_delay (cycles of each clock) set their order."""
    sc.emit(OP_RESET, flags=1 if trigger is not None else 0, aux=which,
            arg=trigger if trigger is not None else delay,
            data=length | (core_delay << 16) | (fabric_delay << 24))


def first_accesses(sc, beam, words):
    """An ID read and a beam, each presented in the first cycle after the reset ends."""
    blk = sc.block
    sc.emit(OP_READ, flags=F_AFTER_RESET | F_ANY_RESPONSE | F_COMPARE, aux=2, arg=0,
            data=model.ID_VALUE | (model.MASK32 << 32))
    for n, (re, data) in enumerate(beats_of(words)):
        sc.emit(OP_BEAT, flags=F_AFTER_RESET if n == 0 else 0, aux=(re << 8) | beam, data=data)
        sc.expect(blk.beat(beam, re, data))
    sc.sync()
    sc.concurrent = False
    sc.last = "beat"


def run_reset_core():
    sc = Scenario("reset_core", 909)
    blk = sc.block
    sc.setup()
    sweep = []
    for beam in range(8):
        sweep.append((beam, sc.new_beam(beam, sc.rng.uniform(-5, 25), candidate=1)))
    sc.write(rs_cfg(0), (1 << 31) | 2)
    sc.sync()

    sc.step(1)
    # core reset in mid-traffic, three fabric cycles into an AHB read
    for beam, words in sweep:
        sc.beam(beam, words)
    sc.concurrent = True
    sc.wait(900)
    reset(sc, RESET_CORE, trigger=3)
    sc.read(CNT_MEASURED, flags=F_RESET_TRIGGER | F_ANY_RESPONSE, compare=False)
    blk.reset_core()

    sc.step(2)
    # first cycle after the reset: a beat and an AHB read
    first_accesses(sc, 0, sweep[0][1])
    sc.wait(60)
    reset_values(sc)

    sc.step(3)
    # a long core reset answers every transfer with ERROR
    sc.sync()
    sc.concurrent = True
    reset(sc, RESET_CORE, length=64)
    blk.reset_core()
    sc.emit(OP_READ, flags=F_IN_CORE_RESET | F_ERROR, aux=2, arg=0)
    sc.emit(OP_WRITE, flags=F_IN_CORE_RESET | F_ERROR, aux=2, arg=IRQ_MASK, data=0xFF)
    sc.sync()
    sc.concurrent = False
    sc.wait(120)
    reset_values(sc)

    sc.step(4)
    # normal operation after reload
    reload(sc)
    for beam, words in sweep[:4]:
        sc.beam(beam, sc.data_for(beam, sc.rng.uniform(-5, 25)))
    sc.drain()
    sc.read(CNT_MEASURED)
    sc.read(CNT_DROPPED)
    for j in range(4):
        sc.read(top(j))

    sc.step(5)
    # core reset at points along one beam's path (mid-beam, last beats in the
    # ingress pipeline, pass two, EESM, decision, report), after which nothing
    # of that beam may leave the block and the next beam gives exactly its own
    # report
    for after_pass, offset in ((None, 40), (None, 100), (0, 0), (0, 2), (0, 20), (0, 90), (1, 20), (1, 60),
                               (1, 95), (1, 108)):
        sc.beam(1, sc.data_for(1, 12.0))
        if after_pass is None:
            sc.concurrent = True
            reset(sc, RESET_CORE, delay=offset)
        else:
            sc.emit(OP_WAIT_LAST_BEAT, flags=after_pass, arg=offset)
            sc.concurrent = True
            reset(sc, RESET_CORE)
        blk.reset_core()
        sc.sync(settle=300)
        sc.concurrent = False
        sc.last = "ahb"
        sc.read(CNT_MEASURED)
        sc.read(STATUS)
        reload(sc)
        sc.beam(1, sc.data_for(1, sc.rng.uniform(-5, 25)))
        sc.drain()
        sc.read(CNT_MEASURED)

    sc.step(6)
    # core reset with the report FIFO full and an abort word lost
    sc.rpt_ready(0)
    for beam in range(3):
        sc.beam(beam, sc.data_for(beam, 10.0))
    for n in range(12):
        sc.beat(3, 0, beats_of(sweep[3][1])[0][1], gap=3)
    sc.sync(settle=900)
    sc.concurrent = True
    reset(sc, RESET_CORE)
    blk.reset_core()
    sc.sync()
    sc.concurrent = False
    sc.rpt_ready(1)
    sc.wait(300)
    sc.last = "ahb"
    reset_values(sc)
    sc.save()


def run_reset_fabric():
    sc = Scenario("reset_fabric", 1010)
    blk = sc.block
    sc.setup()
    sweep = []
    for beam in range(24):
        sweep.append((beam, sc.new_beam(beam, sc.rng.uniform(-5, 25), candidate=beam % 2)))
    sc.write(IRQ_MASK, 0x11)
    sc.sync()
    for beam, words in sweep:
        sc.beam(beam, words, gap=sc.rng.choice([0, 10, 60]))
    sc.concurrent = True
    sc.step(1)
    # fabric reset in each cycle of a write, then of a read, each followed by a
    # transfer presented as fab_rst_n rises (ERROR after wait states, no effect)
    # and an access in the first cycle after the slave leaves reset
    previous = 0x11
    for direction in ("write", "read"):
        for cycle in range(16):
            value = sc.rng.getrandbits(8)
            reset(sc, RESET_FABRIC, trigger=cycle)
            if direction == "write":
                sc.emit(OP_WRITE, flags=F_RESET_TRIGGER | F_ANY_RESPONSE, aux=2, arg=IRQ_MASK, data=value)
                ignored = sc.rng.choice([v for v in range(256) if v not in (previous, value)])
                sc.emit(OP_WRITE, flags=F_ERROR, aux=(KIND_EARLY << 4) | 2, arg=IRQ_MASK, data=ignored)
                sc.emit(OP_READ, flags=F_ALTERNATIVES | F_COMPARE | F_AFTER_RESET, aux=(2 << 8) | 2,
                        arg=IRQ_MASK, data=previous | (value << 32))
                final = sc.rng.getrandbits(8)
                sc.write(IRQ_MASK, final)
                sc.read(IRQ_MASK)
                previous = final
            else:
                sc.emit(OP_READ, flags=F_RESET_TRIGGER | F_ANY_RESPONSE, aux=2, arg=0)
                if cycle % 2:
                    sc.emit(OP_READ, flags=F_ERROR, aux=(KIND_EARLY << 4) | 2, arg=0)
                else:
                    sc.emit(OP_WRITE, flags=F_ERROR, aux=(KIND_EARLY << 4) | 2, arg=BFI_MAX, data=sc.rng.getrandbits(32) | 0x80)
                sc.emit(OP_WRITE, flags=F_AFTER_RESET, aux=2, arg=IRQ_MASK, data=value)
                blk.write(IRQ_MASK, value)
                sc.read(IRQ_MASK)
                sc.read(0x00)
                sc.read(BFI_MAX)
                previous = value
            sc.emit(OP_SYNC, flags=F_AHB_ONLY)
    sc.concurrent = False
    sc.drain()
    sc.read(CNT_MEASURED)
    sc.read(IRQ_MASK)
    sc.save()


def run_reset_both():
    sc = Scenario("reset_both", 1111)
    blk = sc.block
    rng = sc.rng
    sc.setup()
    sweep = []
    for beam in range(10):
        sweep.append((beam, sc.new_beam(beam, rng.uniform(-10, 30), candidate=rng.getrandbits(1))))

    sc.step(1)
    # random start state
    for n in range(40):
        addr = rng.choice([IRQ_MASK, BFI_MAX, REG_QOUT, REG_QIN, EESM_OFFSET, REG_BLER_BASE, PRESCALE] +
                          [rs_cfg(i) for i in range(8)])
        sc.write(addr, rng.getrandbits(32))
    sc.write(TIMER_LOAD, 0)
    for i in range(rng.randrange(0, 40)):
        sc.write(0x1000 + 4 * rng.randrange(256), rng.getrandbits(32))
    sc.rpt_ready(2, 60)
    for beam, words in sweep:
        if rng.random() < 0.3:
            cut = rng.randrange(1, 120)
            for re, data in beats_of(words)[:cut]:
                sc.beat(beam, re, data)
        else:
            sc.beam(beam, words, gap=rng.choice([0, 3, 30]), inner=0.05)
    sc.concurrent = True
    sc.wait(rng.randrange(1500, 2500))
    for n in range(6):
        sc.write(IRQ_MASK, rng.getrandbits(32), flags=F_ANY_RESPONSE, update=False)
    reset(sc, RESET_BOTH, delay=rng.randrange(0, 7))
    blk.reset_core()

    sc.step(2)
    # first-cycle accesses and reset values
    sc.rpt_ready(1)
    first_accesses(sc, 1, sweep[1][1])
    sc.wait(60)
    sc.ports(0)
    reset_values(sc)

    sc.step(3)
    # normal operation after reload
    for beam in list(sc.config):
        if beam not in (2, 3):
            del sc.config[beam]
    reload(sc)
    sc.write(result_lo(3), 0)
    sc.write(result_hi(3), 0)
    sc.write(result_lo(5), 0)
    sc.write(result_hi(5), 0)
    sc.beam(2, sc.data_for(2, 15.0))
    sc.beam(3, sc.data_for(3, 2.0))
    sc.drain()
    sc.read(CNT_MEASURED)
    sc.read(CNT_DROPPED)

    sc.step(4)
    # in scan mode the reset pins act without their synchronizers
    sc.sync()
    sc.emit(OP_SCAN_MODE, flags=1)
    sc.concurrent = True
    reset(sc, RESET_BOTH)
    sc.block.reset_core()
    sc.sync()
    sc.concurrent = False
    sc.wait(60)
    sc.ports(0)
    reset_values(sc)
    sc.sync()
    sc.emit(OP_SCAN_MODE, flags=0)
    reload(sc)
    sc.beam(2, sc.data_for(2, 9.0))
    sc.drain()
    sc.read(CNT_MEASURED)

    sc.step(5)
    # both resets starting and ending in either order
    for core_delay, fabric_delay in ((0, 6), (15, 0), (3, 0), (0, 2)):
        for addr in (IRQ_MASK, BFI_MAX, PRESCALE, rs_cfg(5)):
            sc.write(addr, rng.getrandbits(32))
        sc.beam(4, sc.data_for(4, 5.0))
        sc.concurrent = True
        sc.wait(rng.randrange(20, 200))
        reset(sc, RESET_BOTH, core_delay=core_delay, fabric_delay=fabric_delay)
        blk.reset_core()
        first_accesses(sc, 4, sc.data_for(4, 5.0))
        sc.wait(60)
        reset_values(sc)
        reload(sc)
    sc.save()


# Hazard runs: each part stands alone in its own command file, and the signed-off
# run "hazards" takes them in order with both resets between them

OP_BUS = 0x0F

F_WINDOW = 0x08
F_LOWEST = 0x10

KIND_AFTER_FABRIC = 6
KIND_BY_OUTCOME = 7

# Power-up contents of every results word for the hazards run (+results_fill):
# valid, candidate, in sync, bidx 63 and SINR_EFF 3402 (40 dB)
RESULTS_FILL = 0x0000_0001_853F_0D4A

# 1 dB in units of SINR_EFF (1/256 octave)
ONE_DB = int(256 * math.log2(10 ** 0.1))

CHECKED_REGISTERS = [CTRL, IRQ_MASK, PRESCALE, TIMER_LOAD, BFI_MAX, REG_QOUT, REG_QIN, EESM_OFFSET,
                     REG_BLER_BASE] + [rs_cfg(i) for i in range(8)]


def expect_checked(sc, reports, window=None, lowest=False):
    """Expected reports, with a SINR_EFF window or the lowest-SINR check on the measurement."""
    for report in reports:
        flags = (F_LAST if report.last else 0) | (F_ABORT if report.abort else 0)
        data = report.word
        if report.word >> 60 == model.REPORT_MEASUREMENT:
            if window is not None:
                flags |= F_WINDOW
                data |= (window[0] & 0xFFFF) << 64 | (window[1] & 0xFFFF) << 80
            if lowest:
                flags |= F_LOWEST
        sc.emit(OP_EXPECT, flags=flags, data=data)


def beam_checked(sc, beam, words, window=None, lowest=False):
    sc._before_beat()
    for re, data in beats_of(words):
        sc.emit(OP_BEAT, aux=(re << 8) | beam, data=data)
        expect_checked(sc, sc.block.beat(beam, re, data), window, lowest)


def core_reset(sc):
    sc.sync()
    sc.concurrent = True
    reset(sc, RESET_CORE)
    sc.block.reset_core()
    sc.sync()
    sc.concurrent = False
    sc.wait(60)
    sc.last = "ahb"


def restart(sc):
    """Both resets between parts, from a quiet block."""
    sc.drain()
    sc.rpt_ready(1)
    sc.sync()
    sc.concurrent = True
    reset(sc, RESET_BOTH)
    sc.block.reset_core()
    sc.sync()
    sc.concurrent = False
    sc.wait(60)
    sc.last = "ahb"
    sc.config.clear()
    sc.beams.clear()


def read_top(sc):
    for j in range(4):
        sc.read(top(j))


def part_rescan_power_up(sc):
    # Beam 5 is configured as a candidate and never measured, and its result
    # word still holds the power-up contents, which look like a strong in-sync
    # result when the run is given +results_fill
    blk = sc.block
    sc.setup()
    levels = {0: 22.0, 1: 18.0, 2: 14.0, 3: 10.0, 4: 6.0}
    data = {beam: sc.new_beam(beam, sinr, candidate=1) for beam, sinr in levels.items()}
    sc.new_beam(5, 30.0, candidate=1)
    for beam in range(5):
        sc.beam(beam, data[beam])
    sc.drain()
    assert sorted(entry[0] for entry in blk.top) == [0, 1, 2, 3], blk.top
    read_top(sc)

    rescans = blk.stats["rescan"]
    sc.beam(0, sc.data_for(0, 4.0))
    assert blk.stats["rescan"] == rescans + 1
    assert len(blk.top) == 4 and 5 not in [entry[0] for entry in blk.top], blk.top
    sc.drain()
    read_top(sc)
    sc.read(STATUS)


def part_rescan_after_reset(sc):
    # beam 5 holds a strong result from before a core reset and is configured
    # again after it, but is not measured again
    blk = sc.block
    sc.setup()
    levels = {0: 22.0, 1: 18.0, 2: 14.0, 3: 10.0, 4: 6.0, 5: 30.0}
    data = {beam: sc.new_beam(beam, sinr, candidate=1) for beam, sinr in levels.items()}
    for beam in range(6):
        sc.beam(beam, data[beam])
    sc.drain()
    assert 5 in [entry[0] for entry in blk.top] and 0 in [entry[0] for entry in blk.top], blk.top
    read_top(sc)
    sc.read(result_lo(11))

    core_reset(sc)
    reload(sc)
    for beam in range(5):
        sc.beam(beam, sc.data_for(beam, levels[beam]))
    sc.drain()
    assert sorted(entry[0] for entry in blk.top) == [0, 1, 2, 3], blk.top
    read_top(sc)

    rescans = blk.stats["rescan"]
    sc.beam(0, sc.data_for(0, 4.0))
    assert blk.stats["rescan"] == rescans + 1
    assert len(blk.top) == 4 and 5 not in [entry[0] for entry in blk.top], blk.top
    sc.drain()
    read_top(sc)


def part_fabric_release(sc):
    # A write in each of the first cycles after fab_rst_n rises, with
    # ahb_ready held high by the bus rather than taken from this slave
    blk = sc.block
    rng = sc.rng
    sc.read(0x00)
    sc.write(IRQ_MASK, 0x5A)
    sc.write(PRESCALE, 0x1234)
    sc.sync()
    sc.emit(OP_BUS, flags=1)
    for offset in range(1, 9):
        for addr, mask in ((IRQ_MASK, 0xFF), (PRESCALE, 0xFFFF)):
            old = blk.read(addr)[1]
            new = rng.choice([v for v in range(1, mask + 1, 7) if v != old])
            sc.sync()
            sc.concurrent = True
            reset(sc, RESET_FABRIC)
            sc.emit(OP_WRITE, flags=F_ANY_RESPONSE, aux=(offset << 8) | (KIND_AFTER_FABRIC << 4) | 2, arg=addr,
                    data=new)
            sc.emit(OP_READ, flags=F_COMPARE, aux=(KIND_BY_OUTCOME << 4) | 2, arg=addr, data=old | (new << 32))
            sc.emit(OP_SYNC, flags=F_AHB_ONLY)
            sc.concurrent = False
            sc.last = "ahb"
            sc.write(addr, rng.getrandbits(16) & mask)
            sc.read(addr)
    # reads in the same cycles: ERROR, or OKAY with the register's value
    for offset in range(1, 9):
        for addr in (0x00, IRQ_MASK):
            sc.sync()
            sc.concurrent = True
            reset(sc, RESET_FABRIC)
            sc.emit(OP_READ, flags=F_ANY_RESPONSE | F_COMPARE, aux=(offset << 8) | (KIND_AFTER_FABRIC << 4) | 2,
                    arg=addr, data=blk.read(addr)[1] | (model.MASK32 << 32))
            sc.emit(OP_SYNC, flags=F_AHB_ONLY)
            sc.concurrent = False
            sc.last = "ahb"
    sc.emit(OP_BUS, flags=0)
    for addr in CHECKED_REGISTERS:
        sc.read(addr)


def neighbours(word):
    return [word ^ (1 << bit) for bit in range(7)]


def part_fabric_reset(sc):
    # Fabric reset at its minimum length from every cycle of a register write,
    # a RESULT_HI write and a RESULT_LO write, while beams flow; afterwards the
    # target holds its old or its new value and nothing else has changed
    blk = sc.block
    rng = sc.rng
    sc.setup()
    sweep = [(beam, sc.new_beam(beam, rng.uniform(-5, 25))) for beam in range(12)]
    for addr in (IRQ_MASK, PRESCALE, TIMER_LOAD):
        sc.write(addr, rng.getrandbits(32))
    for i in range(8):
        sc.write(rs_cfg(i), rng.getrandbits(31))
    for word in range(24, 128):
        sc.write(result_lo(word), rng.getrandbits(32))
        sc.write(result_hi(word), rng.getrandbits(32))
    sc.sync()
    sc.rpt_ready(2, 60)
    for beam, words in sweep:
        sc.beam(beam, words, gap=rng.choice([500, 2000, 4000]))
    sc.concurrent = True

    # RS_CFG keeps its enable at 0, so that no slot follows the beams
    targets = [(IRQ_MASK, 0xFF), (PRESCALE, 0xFFFF), (TIMER_LOAD, 0xFFFF)] + [(rs_cfg(i), 0x3F) for i in range(8)]
    for form in ("register", "high", "low"):
        for cycle in range(16):
            word = 96 + rng.randrange(32)
            others = CHECKED_REGISTERS
            if form == "register":
                addr, mask = targets[cycle % len(targets)]
                old = blk.read(addr)[1]
                new = old
                while new == old:
                    new = rng.getrandbits(32) & mask
                reset(sc, RESET_FABRIC, trigger=cycle)
                sc.emit(OP_WRITE, flags=F_RESET_TRIGGER | F_ANY_RESPONSE, aux=2, arg=addr, data=new)
                sc.read_one_of(addr, [old, new], flags=F_AFTER_RESET)
                others = [other for other in CHECKED_REGISTERS if other != addr]
            elif form == "high":
                old = blk.memory_results[word]
                low = rng.getrandbits(32)
                high = rng.getrandbits(32)
                sc.write(result_lo(word), low)
                reset(sc, RESET_FABRIC, trigger=cycle)
                sc.emit(OP_WRITE, flags=F_RESET_TRIGGER | F_ANY_RESPONSE, aux=2, arg=result_hi(word), data=high)
                sc.read_one_of(result_lo(word), [old & model.MASK32, low], flags=F_AFTER_RESET)
                sc.read_one_of(result_hi(word), [old >> 32, high])
            else:
                staged = blk.staging
                low = rng.getrandbits(32)
                high = rng.getrandbits(32)
                reset(sc, RESET_FABRIC, trigger=cycle)
                sc.emit(OP_WRITE, flags=F_RESET_TRIGGER | F_ANY_RESPONSE, aux=2, arg=result_lo(word), data=low)
                sc.write(result_hi(word), high, flags=F_AFTER_RESET)
                sc.read_one_of(result_lo(word), [staged, low])
                sc.read(result_hi(word))
            for other in others:
                sc.read(other)
            for other in neighbours(word):
                sc.read(result_lo(other))
                sc.read(result_hi(other))
            sc.emit(OP_SYNC, flags=F_AHB_ONLY)
            if form == "register":
                sc.write(addr, new)
            else:
                sc.write(result_lo(word), low)
                sc.write(result_hi(word), high)
    sc.concurrent = False
    sc.rpt_ready(1)
    sc.drain()
    sc.read(CNT_MEASURED)


def part_core_reset(sc):
    # Core reset at its minimum length, started at each core cycle through an
    # AHB read: ERROR, or OKAY with the value held before the reset
    blk = sc.block
    rng = sc.rng
    sc.read(0x00)
    targets = [IRQ_MASK, EESM_OFFSET, PRESCALE, REG_QIN, REG_BLER_BASE, TIMER_LOAD, "result", "exp"]
    stream = make_beam(rng, 10.0, 0x55)
    for delay in range(48):
        target = targets[delay % len(targets)]
        if target == "result":
            word = rng.randrange(128)
            sc.write(result_lo(word), rng.getrandbits(32))
            sc.write(result_hi(word), rng.getrandbits(32))
            addr = result_lo(word) + 4 * rng.getrandbits(1)
        elif target == "exp":
            addr = 0x1000 + 4 * rng.randrange(256)
            sc.write(addr, rng.getrandbits(32))
        else:
            addr = target
            sc.write(addr, rng.getrandbits(32))
        if rng.random() < 0.5:
            sc.write(CTRL, 1)
        sc.sync()
        sc.concurrent = True
        if rng.random() < 0.5:
            start = rng.randrange(0, 100)
            for re, data in beats_of(stream)[start:start + 40]:
                sc.beat(7, re, data)
        reset(sc, RESET_CORE, trigger=0, core_delay=delay)
        sc.read(addr, flags=F_RESET_TRIGGER | F_ANY_RESPONSE)
        blk.reset_core()
        sc.sync()
        sc.concurrent = False
        sc.wait(40)
        sc.last = "ahb"
    for addr in CHECKED_REGISTERS:
        sc.read(addr)


def one_chain(rng, sinr_db, chain, amplitude=3000.0, spread_db=3.0):
    """Descrambled REs with a beam on one chain and exact zeros on the other."""
    phase = rng.uniform(0, 2 * math.pi)
    gains = [amplitude * 10 ** (rng.gauss(0, spread_db) / 20) for _ in range(model.SUBBANDS)]
    sigma = amplitude / 10 ** (sinr_db / 20) / math.sqrt(2)
    words = []
    for r in range(model.RE_COUNT):
        k = r // 16
        d = gains[k] * cmath.exp(1j * (phase + 0.4 * k)) + sigma * complex(rng.gauss(0, 1), rng.gauss(0, 1))
        values = [0, 0, 0, 0]
        values[2 * chain] = max(-32767, min(32767, int(round(d.real))))
        values[2 * chain + 1] = max(-32767, min(32767, int(round(d.imag))))
        words.append(model.join_re(values))
    return words


def physical_sinr(descrambled, chain, beta=BETA):
    """SINR_EFF (Q8.8 log2) of the single-chain SINR |h|^2 / r in floating point:
    h = H/16 per subband and r = R/2^16, the specification's channel and
    covariance, then the EESM with the same beta."""
    samples = []
    for word in descrambled:
        values = [(word >> (16 * n) & 0xFFFF) - ((word >> (16 * n) & 0x8000) << 1) for n in range(4)]
        samples.append(complex(values[2 * chain], values[2 * chain + 1]))
    sums = [sum(samples[16 * k:16 * k + 16]) for k in range(model.SUBBANDS)]
    residual = sum(abs(16 * samples[r] - sums[r // 16]) ** 2 for r in range(model.RE_COUNT))
    variance = residual / 2 ** 16
    sinr = [abs(h / 16) ** 2 / variance for h in sums]
    weakest = min(sinr)
    mean = sum(math.exp(-(s - weakest) / beta) for s in sinr) / len(sinr)
    return 256 * math.log2(weakest - beta * math.log(mean))


def physical_sinr_two_chains(descrambled, beta=BETA):
    """SINR_EFF (Q8.8 log2) of h^H R^-1 h in floating point, with the same h, R and EESM."""
    samples = [[], []]
    for word in descrambled:
        values = [(word >> (16 * n) & 0xFFFF) - ((word >> (16 * n) & 0x8000) << 1) for n in range(4)]
        samples[0].append(complex(values[0], values[1]))
        samples[1].append(complex(values[2], values[3]))
    sums = [[sum(samples[c][16 * k:16 * k + 16]) for k in range(model.SUBBANDS)] for c in range(2)]
    covariance = [[0j, 0j], [0j, 0j]]
    for r in range(model.RE_COUNT):
        residual = [16 * samples[c][r] - sums[c][r // 16] for c in range(2)]
        for a in range(2):
            for b in range(2):
                covariance[a][b] += residual[a] * residual[b].conjugate() / 2 ** 16
    det = (covariance[0][0] * covariance[1][1] - covariance[0][1] * covariance[1][0]).real
    inverse = [[covariance[1][1] / det, -covariance[0][1] / det], [-covariance[1][0] / det, covariance[0][0] / det]]
    sinr = []
    for k in range(model.SUBBANDS):
        h = [sums[0][k] / 16, sums[1][k] / 16]
        sinr.append(sum(h[a].conjugate() * inverse[a][b] * h[b] for a in range(2) for b in range(2)).real)
    weakest = min(sinr)
    mean = sum(math.exp(-(s - weakest) / beta) for s in sinr) / len(sinr)
    return 256 * math.log2(weakest - beta * math.log(mean))


def part_silent_chain(sc):
    # One receive chain gives exact zeros: the report must follow the model
    # and lie within 1 dB of the other chain's own SINR
    rng = sc.rng
    sc.setup()
    for n, (sinr, live) in enumerate(((12.0, 0), (20.0, 0), (28.0, 0), (18.0, 1))):
        beam = 20 + n
        c_init = rng.getrandbits(31)
        sc.configure(beam, c_init, 0, 0)
        sc.beams[beam] = c_init
        descrambled = one_chain(rng, sinr, live)
        expected = round(physical_sinr(descrambled, live))
        beam_checked(sc, beam, scrambled(descrambled, c_init), window=(expected - ONE_DB, expected + ONE_DB))
    sc.drain()
    sc.read(CNT_MEASURED)


def part_zero_chains(sc):
    # both chains give exact zeros: out of sync, and the lowest SINR_EFF of the run
    sc.setup()
    quiet = [model.join_re([0, 0, 0, 0])] * model.RE_COUNT
    weak = sc.new_beam(26, -12.0)
    strong = sc.new_beam(27, 15.0)
    sc.new_beam(28, 0.0)
    sc.beam(26, weak)
    beam_checked(sc, 28, quiet, lowest=True)
    sc.beam(27, strong)
    sc.drain()
    sc.read(CNT_MEASURED)
    sc.read(result_lo(57))


def part_scratch_stall(sc):
    # Beam A waits for the EESM behind a full report path while B starts and is
    # aborted by its second beat, then C follows. The number of beams ahead of
    # B (A the last of them) is swept from an empty report path to a pipeline
    # backed up into the pilot buffer, because the count that leaves the EESM
    # stalled before A's estimates depends on the depth of every stage.
    rng = sc.rng
    sc.setup()
    for beam in range(12):
        sc.new_beam(beam, 10.0)
    sc.new_beam(50, 12.0)
    sc.new_beam(51, 12.0)
    for count in range(1, 13):
        sc.rpt_ready(0)
        for beam in range(count):
            sc.beam(beam, sc.data_for(beam, rng.uniform(-5, 25), spread_db=6.0))
        sc.sync(settle=2500)
        first = beats_of(sc.data_for(50, 12.0))
        sc.beat(50, 0, first[0][1])
        sc.beat(50, 4, first[2][1])
        sc.beam(51, sc.data_for(51, rng.uniform(-5, 25), spread_db=6.0))
        sc.sync(settle=1500)
        sc.rpt_ready(1)
        sc.drain()
    sc.read(CNT_MEASURED)
    sc.read(CNT_ABORTED)
    sc.read(CNT_DROPPED)


def part_scratch_idle(sc):
    # the same without the stall: B starts at points from the end of A's pass
    # two to the end of its EESM
    rng = sc.rng
    sc.setup()
    sc.new_beam(40, 10.0)
    sc.new_beam(41, 10.0)
    sc.new_beam(42, 10.0)
    for gap in (200, 250, 262, 266, 270, 274, 280, 290, 300, 320, 340, 356, 364, 380):
        for c_gap in (0, 40):
            sc.beam(40, sc.data_for(40, rng.uniform(-5, 25), spread_db=6.0))
            first = beats_of(sc.data_for(41, 12.0))
            sc.beat(41, 0, first[0][1], gap=gap)
            sc.beat(41, 4, first[2][1])
            sc.beam(42, sc.data_for(42, rng.uniform(-5, 25), spread_db=6.0), gap=c_gap)
            sc.drain()
    sc.read(CNT_MEASURED)
    sc.read(CNT_ABORTED)


def part_half_config(sc):
    # RESULT_LO alone only stages: the beam stays unconfigured, or keeps the
    # word it had, until RESULT_HI writes the whole word
    blk = sc.block
    rng = sc.rng
    sc.setup()

    # never configured
    seed = rng.getrandbits(31)
    sc.write(result_lo(2 * 34), seed)
    sc.beam(34, make_beam(rng, 15.0, seed))
    sc.drain()
    sc.read(CNT_DROPPED)
    sc.read(CNT_MEASURED)

    # configured before a core reset, so the word is still there but the flag is not
    sc.beam(33, sc.new_beam(33, 15.0, candidate=0, kind=0))
    sc.drain()
    core_reset(sc)
    del sc.config[33]
    reload(sc)
    seed = rng.getrandbits(31)
    sc.write(result_lo(2 * 33), seed)
    sc.beam(33, make_beam(rng, 15.0, seed))
    sc.drain()
    sc.read(CNT_DROPPED)
    sc.read(CNT_MEASURED)
    sc.write(result_hi(2 * 33), 0x3)
    sc.beams[33] = seed
    sc.beam(33, sc.data_for(33, 15.0))
    sc.drain()
    assert blk.memory_results[67] >> 31 & 1
    sc.read(result_lo(2 * 33))
    sc.read(result_hi(2 * 33))
    sc.read(CNT_MEASURED)
    read_top(sc)

    # configured: a new RESULT_LO alone leaves the word as it was
    sc.write(result_lo(2 * 33), rng.getrandbits(31))
    sc.beam(33, make_beam(rng, 12.0, seed))
    sc.drain()
    sc.read(result_lo(2 * 33))

    # RESULT_HI takes the RESULT_LO written last, whichever word it named
    seed = rng.getrandbits(31)
    sc.write(result_lo(2 * 35), seed)
    sc.write(result_hi(2 * 33), 0x1)
    sc.beam(33, make_beam(rng, 12.0, seed))
    sc.drain()
    sc.read(result_lo(2 * 33))
    sc.read(result_hi(2 * 33))
    sc.read(CNT_MEASURED)
    sc.read(CNT_DROPPED)
    read_top(sc)


def part_weak_chain(sc):
    # The second chain carries no beam and only one unit of noise, so R is
    # regular but its second row is tiny. The window comes from the
    # floating-point two-chain SINR.
    rng = sc.rng
    sc.setup()
    for n, sinr in enumerate((12.0, 20.0, 28.0)):
        beam = 30 + n
        c_init = rng.getrandbits(31)
        sc.configure(beam, c_init, 0, 0)
        sc.beams[beam] = c_init
        descrambled = []
        for word in one_chain(rng, sinr, 0):
            values = model.split_re(word)
            values[2] = rng.choice((-1, 0, 1))
            values[3] = rng.choice((-1, 0, 1))
            descrambled.append(model.join_re(values))
        expected = round(physical_sinr_two_chains(descrambled))
        beam_checked(sc, beam, scrambled(descrambled, c_init), window=(expected - ONE_DB, expected + ONE_DB))
    sc.drain()
    sc.read(CNT_MEASURED)


def ranked(block):
    return [entry[0] for entry in block.top]


def part_rescan_reconfigured(sc):
    # Beam 5 ranks first, then its configuration word is written again. It stays
    # in the top four through an insertion, leaves it at the next rescan although
    # its old result word would still rank there, and returns when measured.
    blk = sc.block
    rng = sc.rng
    sc.setup()
    levels = {0: 22.0, 1: 18.0, 2: 14.0, 3: 10.0, 4: 6.0, 5: 30.0}
    data = {beam: sc.new_beam(beam, sinr, candidate=1) for beam, sinr in levels.items()}
    for beam in range(6):
        sc.beam(beam, data[beam])
    sc.drain()
    assert ranked(blk) == [5, 0, 1, 2], blk.top
    read_top(sc)

    # new seed, same kind, candidate enable kept
    old_result = blk.memory_results[11]
    seed = rng.getrandbits(31)
    sc.configure(5, seed, sc.config[5] >> 32 & 1, 1)
    sc.beams[5] = seed
    assert not blk.written[5] and ranked(blk)[0] == 5
    read_top(sc)
    for word in (10, 11):
        sc.read(result_lo(word))
        sc.read(result_hi(word))

    # an insertion is no rescan, so beam 5 keeps its place
    reports = sc.beam(3, sc.data_for(3, 26.0))
    sc.drain()
    assert reports[-1].word >> 60 == model.REPORT_TOP_FOUR, reports
    assert 5 in ranked(blk) and 3 in ranked(blk), blk.top
    read_top(sc)

    # RESULT_LO alone clears no flag, so beam 1 stays in the rescan
    sc.write(result_lo(2), rng.getrandbits(32))

    # beam 0 worsens and the rescan skips beam 5
    rescans = blk.stats["rescan"]
    sc.beam(0, sc.data_for(0, 4.0))
    sc.drain()
    assert blk.stats["rescan"] == rescans + 1
    assert len(blk.top) == 4 and 5 not in ranked(blk) and 1 in ranked(blk), blk.top

    # with its flag still set, the old word would have ranked
    assert blk.memory_results[11] == old_result
    kept = blk.top
    blk.written[5] = 1
    blk.rescan()
    assert 5 in ranked(blk), blk.top
    blk.written[5] = 0
    blk.top = kept
    blk.stats["rescan"] -= 1
    read_top(sc)
    sc.read(STATUS)

    # measured again with the new seed, beam 5 is ranked once more
    sc.beam(5, sc.data_for(5, 30.0))
    sc.drain()
    assert 5 in ranked(blk), blk.top
    read_top(sc)
    sc.read(result_lo(11))
    sc.read(result_hi(11))

    # reconfigured while ranked and then measured lower: the rescan that
    # follows takes the new word
    seed = rng.getrandbits(31)
    sc.configure(5, seed, sc.config[5] >> 32 & 1, 1)
    sc.beams[5] = seed
    rescans = blk.stats["rescan"]
    sc.beam(5, sc.data_for(5, 20.0))
    sc.drain()
    assert blk.stats["rescan"] == rescans + 1 and 5 in ranked(blk), blk.top
    read_top(sc)
    sc.read(CNT_MEASURED)


def part_write_buffer(sc):
    # Slots 0 and 4 share bank pair 0. Beams 0 to 4 arrive back to back and
    # take slots 0, 1, 2, 3 and 0, and beam 5 takes slot 4. Its last beat is
    # held back by 1,300 cycles, so it arrives while the estimator reads beam 4
    # and waits in the write buffer. The first beat of beam 6 is swept across
    # the end of that read, so that beam 5's last beat leaves the buffer in one
    # cycle with one of beam 6's held beats or, at a gap of 364 cycles at one
    # lane, with the beat arriving in that cycle.
    rng = sc.rng
    sc.setup()
    for beam in range(7):
        sc.new_beam(beam, 12.0)
    for first_gap in range(358, 367):
        for beam in range(5):
            sc.beam(beam, sc.data_for(beam, rng.uniform(-5, 25), spread_db=6.0))
        beats = beats_of(sc.data_for(5, rng.uniform(-5, 25), spread_db=6.0))
        for n, (re, word) in enumerate(beats):
            sc.beat(5, re, word, gap=1300 if n == 127 else 0)
        beats = beats_of(sc.data_for(6, rng.uniform(-5, 25), spread_db=6.0))
        for n, (re, word) in enumerate(beats):
            sc.beat(6, re, word, gap=first_gap if n == 0 else 0)
        sc.drain()
    sc.read(CNT_MEASURED)


# Received values at and next to -32768: -32768 itself (None), or -32768 with
# bit n flipped, where n = 15 gives 0
NEAR_FULL_SCALE = [None] + list(range(1, 16))


def near_full_scale(flip):
    """A received value near -32768 and the descrambled value of its negation."""
    received = -32768 if flip is None else model.signed(0x8000 ^ (1 << flip), 16)
    return received, model.negate(received)


def full_scale_beam(rng, c_init, layout):
    """Odd subbands hold one constant descrambled value per chain, sent so that
    every field that the descrambler negates arrives near -32768. Even
    subbands carry a weak tone with a third of a unit of noise, which keeps R
    small, so that an error of one unit in any negated value moves SINR_EFF."""
    bits = model.gold_bits(c_init, 2 * model.RE_COUNT)
    phase = [rng.uniform(0, 2 * math.pi) for _ in range(2)]
    words = []
    for r in range(model.RE_COUNT):
        k = r // 16
        a = bits[2 * r]
        b = bits[2 * r + 1]
        values = []
        for c in range(2):
            if k % 2:
                received, descrambled = near_full_scale(layout[k // 2][c])
                values += [received if a else descrambled, received if b else descrambled]
            else:
                d = 4.0 * cmath.exp(1j * (phase[c] + 0.3 * k)) + complex(rng.gauss(0, 0.3), rng.gauss(0, 0.3))
                values += list(model.scramble_pair(int(round(d.real)), int(round(d.imag)), a, b))
        words.append(model.join_re(values))
    return words


def negating_codes(c_init):
    """Scramble codes (2a + b) of the even and odd REs of every odd subband."""
    bits = model.gold_bits(c_init, 2 * model.RE_COUNT)
    codes = {}
    for r in range(model.RE_COUNT):
        if (r // 16) % 2:
            codes.setdefault((r // 32, r % 2), set()).add(2 * bits[2 * r] + bits[2 * r + 1])
    return codes


def part_full_scale(sc):
    # Every field of a beat (two REs, two chains, I and Q) receives -32768 and
    # each value one bit away from it, and is negated by the descrambler with
    # both codes that negate it. Negation saturates only at -32768. Each value
    # lies in a noiseless subband, so a wrong result of even one unit shows in
    # SINR_EFF. The two layouts put every value on both chains, and each is
    # sent with two seeds, drawn until the pair gives each odd subband codes
    # 1, 2 and 3 on its even and its odd REs.
    rng = random.Random(1400)
    sc.setup()
    beam = 44
    for layout_number in range(2):
        layout = [(NEAR_FULL_SCALE[(i + 8 * layout_number) % 16], NEAR_FULL_SCALE[(i + 8 + 8 * layout_number) % 16])
                  for i in range(8)]
        while True:
            seeds = [rng.getrandbits(31) for _ in range(2)]
            codes = [negating_codes(seed) for seed in seeds]
            if all({1, 2, 3} <= codes[0][key] | codes[1][key] for key in codes[0]):
                break
        for seed in seeds:
            sc.configure(beam, seed, 0, 0)
            sc.beams[beam] = seed
            sc.beam(beam, full_scale_beam(rng, seed, layout))
            beam += 1
    sc.drain()
    sc.read(CNT_MEASURED)


def part_buffer_entries(sc):
    # The write_buffer case with the two beats that leave together at other
    # entries of the buffer. Beam P shares a bank pair with the beam R before
    # it, and its last beats are held back until the estimator reads R, so
    # they wait in the buffer. Beam Q follows at once, and its first beat
    # leaves with P's last one when R's read ends. With eight beams ahead of
    # P, R and P use pair 1 and Q takes slot 0, and with five they use pair 0
    # and Q takes slot 1. Each case moves a multiple of eight beats through
    # the buffer, so holding back P's last n beats puts Q's first beat at
    # entry n. Q's word 0 last held RE 0 and 1 of another beam, so a lost or
    # misplaced write of that beat shows in Q's report.
    rng = random.Random(1700)
    sc.setup()
    for beam in range(10):
        sc.configure(beam, rng.getrandbits(31), 0, 0)
        sc.beams[beam] = sc.config[beam] & 0x7FFFFFFF
    for ahead, delay, held in ((8, 2500, 7), (5, 1300, 4), (8, 2500, 2)):
        for beam in range(ahead):
            sc.beam(beam, make_beam(rng, rng.uniform(-5, 25), sc.beams[beam], spread_db=6.0))
        beats = beats_of(make_beam(rng, rng.uniform(-5, 25), sc.beams[ahead], spread_db=6.0))
        for n, (re, word) in enumerate(beats):
            sc.beat(ahead, re, word, gap=delay if n == 128 - held else 0)
        sc.beam(ahead + 1, make_beam(rng, rng.uniform(0, 25), sc.beams[ahead + 1], spread_db=6.0))
        sc.drain()
    sc.read(CNT_MEASURED)


HAZARD_PARTS = [("rescan_power_up", part_rescan_power_up), ("rescan_after_reset", part_rescan_after_reset),
                ("fabric_release", part_fabric_release), ("fabric_reset", part_fabric_reset),
                ("core_reset", part_core_reset), ("silent_chain", part_silent_chain),
                ("zero_chains", part_zero_chains), ("scratch_stall", part_scratch_stall),
                ("scratch_idle", part_scratch_idle), ("half_config", part_half_config),
                ("weak_chain", part_weak_chain),
                ("rescan_reconfigured", part_rescan_reconfigured), ("write_buffer", part_write_buffer),
                ("full_scale", part_full_scale), ("buffer_entries", part_buffer_entries)]


def run_hazards():
    whole = Scenario("hazards", 1212)
    for n, (name, part) in enumerate(HAZARD_PARTS):
        if n:
            restart(whole)
        whole.step(n + 1)
        part(whole)
    whole.save()
    for n, (name, part) in enumerate(HAZARD_PARTS):
        alone = Scenario("hazards_" + name, 1213 + n)
        part(alone)
        alone.save()


RUNS = [run_workload, run_latency, run_idle, run_registers, run_backpressure, run_errors, run_failure,
        run_ranking, run_reset_core, run_reset_fabric, run_reset_both, run_hazards]


def main():
    os.makedirs(CASES, exist_ok=True)
    for run in RUNS:
        run()


if __name__ == "__main__":
    main()
