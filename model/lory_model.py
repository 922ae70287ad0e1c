"""Bit-exact reference model of Lory-BFD at its ports (reports and registers)."""

import math

MASK16 = (1 << 16) - 1
MASK28 = (1 << 28) - 1
MASK32 = (1 << 32) - 1
MASK64 = (1 << 64) - 1

RE_COUNT = 256
SUBBANDS = 16
GOLD_OFFSET = 1600

# Diagonal loading of the normalized covariance, in units of its last bit
LOADING = 1

ID_VALUE = 0x4C424644

REPORT_MEASUREMENT = 1
REPORT_FAILURE = 2
REPORT_TOP_FOUR = 3
REPORT_ABORT = 4


def signed(value, bits):
    value &= (1 << bits) - 1
    if value >> (bits - 1):
        value -= 1 << bits
    return value


def saturate(value, bits):
    high = (1 << (bits - 1)) - 1
    low = -(1 << (bits - 1))
    return max(low, min(high, value))


# Gold sequence

def gold_bits(c_init, count):
    """c(n) for n < count by the recurrences of the standard, one step at a time."""
    total = GOLD_OFFSET + count + 31
    x1 = [0] * total
    x2 = [0] * total
    x1[0] = 1
    for i in range(31):
        x2[i] = (c_init >> i) & 1
    for n in range(total - 31):
        x1[n + 31] = x1[n + 3] ^ x1[n]
        x2[n + 31] = x2[n + 3] ^ x2[n + 2] ^ x2[n + 1] ^ x2[n]
    return [x1[n + GOLD_OFFSET] ^ x2[n + GOLD_OFFSET] for n in range(count)]


def _step_matrix(taps):
    # row i of the one-step matrix gives the new bit i as a mask of old bits
    rows = [1 << (i + 1) for i in range(30)]
    rows.append(sum(1 << t for t in taps))
    return rows


def _matrix_multiply(left, right):
    result = []
    for row in left:
        value = 0
        bit = 0
        while row:
            if row & 1:
                value ^= right[bit]
            row >>= 1
            bit += 1
        result.append(value)
    return result


def _matrix_power(matrix, power):
    result = [1 << i for i in range(31)]
    while power:
        if power & 1:
            result = _matrix_multiply(matrix, result)
        matrix = _matrix_multiply(matrix, matrix)
        power >>= 1
    return result


def _apply(matrix, state):
    value = 0
    for i, row in enumerate(matrix):
        value |= (bin(row & state).count("1") & 1) << i
    return value


X1_JUMP = _matrix_power(_step_matrix([0, 3]), GOLD_OFFSET)
X2_JUMP = _matrix_power(_step_matrix([0, 1, 2, 3]), GOLD_OFFSET)


def gold_bits_jump(c_init, count):
    """c(n) for n < count, with both registers jumped 1600 steps by a GF(2) matrix."""
    x1 = _apply(X1_JUMP, 1)
    x2 = _apply(X2_JUMP, c_init & 0x7FFFFFFF)
    bits = []
    for _ in range(count):
        bits.append((x1 ^ x2) & 1)
        new1 = (x1 ^ (x1 >> 3)) & 1
        new2 = (x2 ^ (x2 >> 1) ^ (x2 >> 2) ^ (x2 >> 3)) & 1
        x1 = (x1 >> 1) | (new1 << 30)
        x2 = (x2 >> 1) | (new2 << 30)
    return bits


# Descrambling

def negate(value):
    return saturate(-value, 16)


def descramble_pair(i_value, q_value, a, b):
    if a == 0 and b == 0:
        return i_value, q_value
    if a == 0 and b == 1:
        return negate(q_value), i_value
    if a == 1 and b == 0:
        return q_value, negate(i_value)
    return negate(i_value), negate(q_value)


def scramble_pair(i_value, q_value, a, b):
    """Inverse of descramble_pair for values above -32768."""
    if a == 0 and b == 0:
        return i_value, q_value
    if a == 0 and b == 1:
        return q_value, -i_value
    if a == 1 and b == 0:
        return -q_value, i_value
    return -i_value, -q_value


def split_re(word):
    return [signed(word >> (16 * k), 16) for k in range(4)]


def join_re(values):
    word = 0
    for k, value in enumerate(values):
        word |= (value & MASK16) << (16 * k)
    return word


def descramble_beam(words, c_init):
    """RE words as received to descrambled [chain][re] = (I, Q)."""
    bits = gold_bits(c_init, 2 * RE_COUNT)
    chains = [[], []]
    for r, word in enumerate(words):
        values = split_re(word)
        a = bits[2 * r]
        b = bits[2 * r + 1]
        for c in range(2):
            chains[c].append(descramble_pair(values[2 * c], values[2 * c + 1], a, b))
    return chains


# Estimator

def estimate(chains):
    estimates = [[None] * SUBBANDS for _ in range(2)]
    for c in range(2):
        for k in range(SUBBANDS):
            block = chains[c][16 * k:16 * k + 16]
            estimates[c][k] = (sum(v[0] for v in block), sum(v[1] for v in block))
    r00 = r11 = re01 = im01 = 0
    for r in range(RE_COUNT):
        k = r // 16
        e = []
        for c in range(2):
            e.append((16 * chains[c][r][0] - estimates[c][k][0],
                      16 * chains[c][r][1] - estimates[c][k][1]))
        r00 += e[0][0] ** 2 + e[0][1] ** 2
        r11 += e[1][0] ** 2 + e[1][1] ** 2
        re01 += e[0][0] * e[1][0] + e[0][1] * e[1][1]
        im01 += e[0][1] * e[1][0] - e[0][0] * e[1][1]
    return estimates, (r00, r11, re01, im01)


# EESM

def log_table():
    return [round(65536 * math.log2(1 + i / 256)) for i in range(256)]


def exp_word(y):
    """EXP entry for exp(-SINR/beta) = 2^-y: E = ceil(y), M from the remainder."""
    exponent = math.ceil(y)
    mantissa = round(256 * (2.0 ** (exponent - y) - 1))
    if mantissa >= 256:
        mantissa = 0
        exponent -= 1
    exponent = max(0, min(exponent, (1 << 24) - 1))
    return (exponent << 8) | mantissa


def exp_table(beta):
    return [exp_word(2.0 ** ((i - 64) / 8 + 1 / 16) / (beta * math.log(2))) for i in range(256)]


def eesm_offset(beta):
    return round(math.log2(beta * math.log(2)) * 65536) & MASK32


def log2_q16(x, log):
    n = x.bit_length() - 1
    if n >= 8:
        f = (x >> (n - 8)) & 255
    else:
        f = (x << (8 - n)) & 255
    return (n << 16) + (log[f] & MASK16)


def eesm(estimates, covariance, tables, regs):
    log = tables["log"]
    r00_full, r11_full, re01_full, im01_full = covariance

    m = max(r00_full, r11_full)
    s_r = max(0, m.bit_length() - 15) if m else 0
    r00 = (r00_full >> s_r) + LOADING
    r11 = (r11_full >> s_r) + LOADING
    re = re01_full >> s_r
    im = im01_full >> s_r
    det = r00 * r11 - re * re - im * im
    if det < 1:
        det = 1
    log_det = log2_q16(det, log)

    exponents = []
    mantissas = []
    for k in range(SUBBANDS):
        h0 = estimates[0][k]
        h1 = estimates[1][k]
        mk = max(abs(h0[0]), abs(h0[1]), abs(h1[0]), abs(h1[1]))
        s_h = max(0, mk.bit_length() - 15) if mk else 0
        a0i = h0[0] >> s_h
        a0q = h0[1] >> s_h
        a1i = h1[0] >> s_h
        a1q = h1[1] >> s_h
        p0 = a0i * a0i + a0q * a0q
        p1 = a1i * a1i + a1q * a1q
        p = a0i * a1i + a0q * a1q
        q = a0i * a1q - a0q * a1i
        n = r11 * p0 + r00 * p1 - 2 * (re * p - im * q)
        if n < 1:
            idx = 0
        else:
            log_sinr = log2_q16(n, log) - log_det + ((2 * s_h - s_r + 8) << 16)
            idx = max(0, min(255, (log_sinr >> 13) + 64))
        word = tables["exp"][idx] & MASK32
        exponents.append(word >> 8)
        mantissas.append(word & 255)

    e_min = min(exponents)
    total = 0
    for e, mnt in zip(exponents, mantissas):
        total += ((256 + mnt) << 16) >> min(e - e_min, 31)
    x = ((e_min + 28) << 16) - log2_q16(total, log)
    if x < 1:
        x = 1
    log_eff = log2_q16(x, log) - (16 << 16) + signed(regs["EESM_OFFSET"], 32)
    log_eff = signed(log_eff, 32)
    sinr_eff = saturate(log_eff >> 8, 16)

    bidx = max(0, min(63, (sinr_eff >> 5) - signed(regs["BLER_BASE"], 16)))
    b8 = tables["bler8"][bidx] & MASK28
    b4 = tables["bler4"][bidx] & MASK28
    out_of_sync = int(b8 > (regs["QOUT"] & MASK28))
    in_sync = int(b4 < (regs["QIN"] & MASK28))
    return sinr_eff, bidx, in_sync, out_of_sync


def measure(words, c_init, tables, regs):
    chains = descramble_beam(words, c_init)
    estimates, covariance = estimate(chains)
    return eesm(estimates, covariance, tables, regs)


# Register map

REG_RW = {
    0x04: ("CTRL", 0x1),
    0x0C: ("IRQ_MASK", 0xFF),
    0x10: ("PRESCALE", 0xFFFF),
    0x14: ("TIMER_LOAD", 0xFFFF),
    0x18: ("BFI_MAX", 0xFF),
    0x1C: ("QOUT", MASK28),
    0x20: ("QIN", MASK28),
    0x24: ("EESM_OFFSET", MASK32),
    0x28: ("BLER_BASE", 0xFFFF),
}


class Report:
    def __init__(self, word, last=True, abort=False):
        self.word = word & MASK64
        self.last = last
        self.abort = abort

    def __repr__(self):
        return "Report(%016x%s%s)" % (self.word, "" if self.last else " +", " abort" if self.abort else "")


class Block:
    """Untimed model: beams are measured when their last beat is accepted."""

    def __init__(self, lanes=2):
        self.lanes = lanes
        self.memory_results = [0] * 128
        self.tables = {"exp": [0] * 256, "log": [0] * 256, "bler8": [0] * 64, "bler4": [0] * 64}
        self.reset_core()
        self.stats = {"rescan": 0, "insert": 0, "resort": 0, "failure": 0, "abort": 0, "drop": 0,
                      "top_report": 0}

    def reset_core(self):
        # memories keep their contents; everything else returns to its reset value
        self.regs = {name: 0 for name, _ in REG_RW.values()}
        self.fail = [0] * 8
        self.abort_lost = 0
        self.rs_enable = [0] * 8
        self.rs_beam = [0] * 8
        self.counter = [0] * 8
        self.pending = [0] * 8
        self.timer = [0] * 8
        self.top = []
        self.configured = [0] * 64
        self.written = [0] * 64
        self.cnt_measured = 0
        self.cnt_dropped = 0
        self.cnt_aborted = 0
        self.staging = 0
        self.ingress_beam = None
        self.ingress_expected = 0
        self.ingress_drop = False
        self.ingress_words = []
        self.ingress_config = 0

    # registers

    def read(self, addr):
        """Returns (error, data)."""
        if addr & 3 or addr > 0xFFFF:
            return True, 0
        if addr == 0x00:
            return False, ID_VALUE
        if addr in REG_RW:
            return False, self.regs[REG_RW[addr][0]]
        if addr == 0x08:
            fail = sum(bit << i for i, bit in enumerate(self.fail))
            return False, fail | (self.abort_lost << 8) | ((self.regs["CTRL"] & 1) << 10)
        if addr == 0x2C:
            return False, self.lanes
        if addr == 0x30:
            return False, self.cnt_measured & MASK32
        if addr == 0x34:
            return False, self.cnt_dropped & MASK32
        if addr == 0x38:
            return False, self.cnt_aborted & MASK32
        if 0x40 <= addr < 0x60:
            i = (addr - 0x40) >> 2
            return False, (self.rs_enable[i] << 31) | self.rs_beam[i]
        if 0x60 <= addr < 0x80:
            i = (addr - 0x60) >> 2
            return False, self.counter[i] | (self.pending[i] << 15) | (self.timer[i] << 16)
        if 0x80 <= addr < 0x90:
            j = (addr - 0x80) >> 2
            if j < len(self.top):
                beam, sinr = self.top[j]
                return False, (1 << 31) | (beam << 16) | (sinr & MASK16)
            return False, 0
        if 0x1000 <= addr < 0x1400:
            return False, self.tables["exp"][(addr - 0x1000) >> 2]
        if 0x1400 <= addr < 0x1800:
            return False, self.tables["log"][(addr - 0x1400) >> 2]
        if 0x1800 <= addr < 0x1900:
            return False, self.tables["bler8"][(addr - 0x1800) >> 2] & MASK28
        if 0x1900 <= addr < 0x1A00:
            return False, self.tables["bler4"][(addr - 0x1900) >> 2] & MASK28
        if 0x2000 <= addr < 0x2400:
            word = self.memory_results[(addr - 0x2000) >> 3]
            return False, (word >> 32) & MASK32 if addr & 4 else word & MASK32
        return True, 0

    def write(self, addr, data):
        """Returns error."""
        data &= MASK32
        if addr & 3 or addr > 0xFFFF:
            return True
        if addr in (0x00, 0x2C, 0x30, 0x34, 0x38) or 0x60 <= addr < 0x90:
            return False
        if addr in REG_RW:
            name, mask = REG_RW[addr]
            self.regs[name] = data & mask
            return False
        if addr == 0x08:
            for i in range(8):
                if data >> i & 1:
                    self.fail[i] = 0
            if data >> 8 & 1:
                self.abort_lost = 0
            return False
        if 0x40 <= addr < 0x60:
            i = (addr - 0x40) >> 2
            self.rs_enable[i] = data >> 31
            self.rs_beam[i] = data & 63
            return False
        if 0x1000 <= addr < 0x1400:
            self.tables["exp"][(addr - 0x1000) >> 2] = data
            return False
        if 0x1400 <= addr < 0x1800:
            self.tables["log"][(addr - 0x1400) >> 2] = data
            return False
        if 0x1800 <= addr < 0x1900:
            self.tables["bler8"][(addr - 0x1800) >> 2] = data & MASK28
            return False
        if 0x1900 <= addr < 0x1A00:
            self.tables["bler4"][(addr - 0x1900) >> 2] = data & MASK28
            return False
        if 0x2000 <= addr < 0x2400:
            w = (addr - 0x2000) >> 3
            if addr & 4:
                self.memory_results[w] = (data << 32) | self.staging
                if w % 2 == 0:
                    self.configured[w // 2] = 1
                    self.written[w // 2] = 0
                else:
                    self.written[w // 2] = 1
            else:
                self.staging = data
            return False
        return True

    def irq(self):
        return int(any(self.fail[i] and (self.regs["IRQ_MASK"] >> i & 1) for i in range(8)))

    # timers

    def tick(self):
        for i in range(8):
            if self.pending[i]:
                self.timer[i] = self.regs["TIMER_LOAD"]
                self.pending[i] = 0
            elif self.timer[i] > 0:
                self.timer[i] -= 1
                if self.timer[i] == 0:
                    self.counter[i] = 0

    # ingress

    def beat(self, beam, re, data):
        """One accepted beat; returns the reports it causes, in order."""
        reports = []
        if self.ingress_beam is not None:
            if re != self.ingress_expected or beam != self.ingress_beam:
                # a dropped beam is not sequence-checked, so it ends without an abort
                if not self.ingress_drop:
                    info = ((self.ingress_beam << 26) | (self.ingress_expected << 18)
                            | (re << 10) | (beam << 4))
                    self.cnt_aborted += 1
                    self.stats["abort"] += 1
                    reports.append(Report((REPORT_ABORT << 60) | ((info >> 4) << 32), abort=True))
                self.ingress_beam = None
        if self.ingress_beam is None:
            if re != 0:
                self.cnt_dropped += 1
                self.stats["drop"] += 1
                return reports
            self.ingress_beam = beam
            self.ingress_expected = 0
            self.ingress_drop = not (self.regs["CTRL"] & 1 and self.configured[beam])
            self.ingress_words = []
            self.ingress_config = self.memory_results[2 * beam]
        if self.ingress_drop:
            self.cnt_dropped += 1
            self.stats["drop"] += 1
        else:
            self.ingress_words.append(data & MASK64)
            self.ingress_words.append(data >> 64)
        if re == 254:
            if not self.ingress_drop:
                reports += self.measure_beam(beam, self.ingress_words, self.ingress_config)
            self.ingress_beam = None
        else:
            self.ingress_expected = re + 2
        return reports

    # control

    def _rank_key(self, entry):
        return (-entry[1], entry[0])

    def measure_beam(self, beam, words, config):
        c_init = config & 0x7FFFFFFF
        kind = (config >> 32) & 1
        candidate = (config >> 33) & 1
        sinr, bidx, in_sync, out_of_sync = measure(words, c_init, self.tables, self.regs)
        return self.control(beam, kind, candidate, sinr, bidx, in_sync, out_of_sync)

    def control(self, beam, kind, candidate, sinr, bidx, in_sync, out_of_sync):
        reports = []
        self.cnt_measured = (self.cnt_measured + 1) & MASK32
        seq = self.cnt_measured
        result = ((sinr & MASK16) | (bidx << 16) | (in_sync << 24) | (out_of_sync << 25)
                  | (candidate << 26) | (1 << 31) | (seq << 32))
        self.memory_results[2 * beam + 1] = result
        self.written[beam] = 1
        reports.append(Report((REPORT_MEASUREMENT << 60) | (beam << 54) | (kind << 53)
                              | (candidate << 52) | (in_sync << 51) | (out_of_sync << 50)
                              | (bidx << 44) | ((sinr & MASK16) << 24) | (seq & 0xFFFFFF)))

        for i in range(8):
            if self.rs_enable[i] and self.rs_beam[i] == beam and out_of_sync:
                self.counter[i] = (self.counter[i] + 1) & 0xFF
                self.pending[i] = 1
                if self.counter[i] >= max(self.regs["BFI_MAX"], 1):
                    self.fail[i] = 1
                    self.counter[i] = 0
                    self.stats["failure"] += 1
                    reports.append(Report((REPORT_FAILURE << 60) | (beam << 54) | (i << 51)
                                          | (seq & 0xFFFFFF)))

        if candidate:
            old_ids = [entry[0] for entry in self.top]
            members = {entry[0]: entry[1] for entry in self.top}
            if beam in members:
                if in_sync and sinr >= members[beam]:
                    members[beam] = sinr
                    self.top = sorted(members.items(), key=self._rank_key)
                    self.stats["resort"] += 1
                else:
                    self.rescan()
            elif in_sync:
                entry = (beam, sinr)
                if len(self.top) < 4 or self._rank_key(entry) < self._rank_key(self.top[3]):
                    self.top = sorted(self.top + [entry], key=self._rank_key)[:4]
                    self.stats["insert"] += 1
            if [entry[0] for entry in self.top] != old_ids:
                self.stats["top_report"] += 1
                reports.append(Report(self.top_word()))

        for report in reports[:-1]:
            report.last = False
        return reports

    def rescan(self):
        self.stats["rescan"] += 1
        entries = []
        for b in range(64):
            word = self.memory_results[2 * b + 1]
            if self.written[b] and word >> 31 & 1 and word >> 24 & 1 and word >> 26 & 1:
                entries.append((b, signed(word, 16)))
        self.top = sorted(entries, key=self._rank_key)[:4]

    def top_word(self):
        word = REPORT_TOP_FOUR << 60
        for j, (beam, _) in enumerate(self.top):
            word |= 1 << (56 + j)
            word |= beam << (32 + 6 * j)
        if self.top:
            word |= (self.top[0][1] & MASK16) << 16
        return word
