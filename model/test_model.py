#!/usr/bin/env python3
"""Self-check of the reference model: python3 model/test_model.py"""

import math
import os
import random
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import gen_cases  # noqa: E402
import lory_model as model  # noqa: E402


def gold_packed(c_init, count):
    """Gold sequence with each register held in one integer, new bits entering at the top."""
    x1 = 1
    x2 = c_init & 0x7FFFFFFF
    bits = []
    for n in range(model.GOLD_OFFSET + count):
        if n >= model.GOLD_OFFSET:
            bits.append((x1 ^ x2) & 1)
        x1 = (x1 >> 1) | ((((x1 >> 3) ^ x1) & 1) << 30)
        x2 = (x2 >> 1) | ((((x2 >> 3) ^ (x2 >> 2) ^ (x2 >> 1) ^ x2) & 1) << 30)
    return bits


def check_gold():
    rng = random.Random(1)
    seeds = [0, 1, 0x7FFFFFFF, 0x40000000, 0x2AAAAAAA] + [rng.getrandbits(31) for _ in range(20)]
    for seed in seeds:
        reference = model.gold_bits(seed, 512)
        assert reference == model.gold_bits_jump(seed, 512), "matrix jump differs for c_init %#x" % seed
        assert reference == gold_packed(seed, 512), "packed registers differ for c_init %#x" % seed

    # with c_init = 0 the second register stays zero, so c(n) is x1(n + 1600) alone
    x1 = [1] + [0] * 30
    while len(x1) < model.GOLD_OFFSET + 64:
        n = len(x1) - 31
        x1.append(x1[n + 3] ^ x1[n])
    assert model.gold_bits(0, 64) == x1[model.GOLD_OFFSET:model.GOLD_OFFSET + 64]

    # by hand from x1(0) = 1: ones at 31 (from 0), 59 (from 31 via n + 3), 62 (from 31 via n)
    assert x1[31:63] == [1] + [0] * 27 + [1, 0, 0, 1]
    print("gold: %d seeds agree over 512 bits by three methods" % len(seeds))


def check_descramble():
    rng = random.Random(2)
    for _ in range(1000):
        i_value = rng.randrange(-32767, 32768)
        q_value = rng.randrange(-32767, 32768)
        a, b = rng.getrandbits(1), rng.getrandbits(1)
        assert model.descramble_pair(*model.scramble_pair(i_value, q_value, a, b), a, b) == (i_value, q_value)
    assert model.descramble_pair(-32768, 5, 1, 1) == (32767, -5)
    assert model.descramble_pair(3, -32768, 0, 1) == (32767, 3)
    print("descrambling: inverse and saturation hold")


def float_eesm(estimates, covariance, beta):
    r00, r11, re01, im01 = (float(v) for v in covariance)
    det = r00 * r11 - re01 * re01 - im01 * im01
    total = 0.0
    for k in range(model.SUBBANDS):
        h0 = complex(*estimates[0][k])
        h1 = complex(*estimates[1][k])
        cross = complex(re01, im01) * h0.conjugate() * h1
        numerator = r11 * abs(h0) ** 2 + r00 * abs(h1) ** 2 - 2 * cross.real
        sinr = numerator / det * 256
        total += math.exp(-sinr / beta)
    return -beta * math.log(total / model.SUBBANDS)


def check_flat_eesm():
    tables = gen_cases.standard_tables(gen_cases.BETA)
    regs = {"EESM_OFFSET": model.eesm_offset(gen_cases.BETA), "BLER_BASE": gen_cases.BLER_BASE & 0xFFFF,
            "QOUT": gen_cases.QOUT, "QIN": gen_cases.QIN}
    rng = random.Random(3)
    worst = 0.0
    for sinr_db in (-6, -2, 0, 3, 6, 10, 15, 20):
        c_init = rng.getrandbits(31)
        words = gen_cases.make_beam(rng, sinr_db, c_init, flat=True)
        chains = model.descramble_beam(words, c_init)
        estimates, covariance = model.estimate(chains)
        sinr_eff = model.eesm(estimates, covariance, tables, regs)[0]
        reference = math.log2(float_eesm(estimates, covariance, gen_cases.BETA))
        error = abs(sinr_eff / 256 - reference)
        worst = max(worst, error)
        # table steps are 1/8 octave, so allow a little more than half a step
        assert error < 0.09, "flat channel at %d dB: model %.3f, float %.3f octaves" % (
            sinr_db, sinr_eff / 256, reference)
    print("EESM: flat channel within %.3f octaves of the float computation" % worst)


def check_strong_beams():
    tables = gen_cases.standard_tables(gen_cases.BETA)
    regs = {"EESM_OFFSET": model.eesm_offset(gen_cases.BETA), "BLER_BASE": gen_cases.BLER_BASE & 0xFFFF,
            "QOUT": gen_cases.QOUT, "QIN": gen_cases.QIN}
    rng = random.Random(4)
    values = []
    for sinr_db in (21, 24, 28, 32, 36, 40, 45, 50):
        c_init = rng.getrandbits(31)
        words = gen_cases.make_beam(rng, sinr_db, c_init, spread_db=1.0, slope=0.0)
        values.append(model.measure(words, c_init, tables, regs)[0])
    assert len(set(values)) == len(values), values
    assert values == sorted(values), values
    assert values[0] > 20 * 256 / (10 * math.log10(2)) * 0.9, values
    print("strong beams: distinct and ordered %s" % values)


def check_control():
    blk = model.Block()
    blk.tables = gen_cases.standard_tables()
    for beam, sinr in ((1, 100), (2, 300), (3, 200), (4, 50), (5, 250)):
        blk.control(beam, 0, 1, sinr, 40, 1, 0)
    assert [entry[0] for entry in blk.top] == [2, 5, 3, 1]
    blk.control(6, 0, 1, 200, 40, 1, 0)
    assert [entry[0] for entry in blk.top] == [2, 5, 3, 6]
    blk.control(2, 0, 1, 10, 40, 1, 0)
    assert [entry[0] for entry in blk.top] == [5, 3, 6, 1], blk.top
    word = blk.top_word()
    assert word >> 60 == 3 and (word >> 56) & 15 == 15 and (word >> 32) & 63 == 5 and (word >> 16) & 0xFFFF == 250
    print("control: ranking, ties and rescan as specified")


def check_timers():
    blk = model.Block()
    blk.write(0x14, 3)
    blk.write(0x18, 5)
    blk.write(0x40, (1 << 31) | 9)
    blk.control(9, 0, 0, -500, 0, 0, 1)
    assert blk.read(0x60)[1] == 1 | 1 << 15

    # loaded on the first tick, cleared exactly three ticks later
    states = []
    for n in range(5):
        blk.tick()
        states.append(blk.read(0x60)[1])
    assert states == [3 << 16 | 1, 2 << 16 | 1, 1 << 16 | 1, 0, 0], [hex(s) for s in states]

    # a load of 0 keeps the count however many ticks follow
    blk.write(0x14, 0)
    blk.control(9, 0, 0, -500, 0, 0, 1)
    for n in range(3):
        blk.tick()
    assert blk.read(0x60)[1] == 1
    print("control: timers load, count down and clear the counter at 0")


def float_single_chain(estimates, covariance, beta):
    """EESM of chain 0 alone, SINR_k = |h0|^2 / r00 per RE."""
    r00 = float(covariance[0])
    total = 0.0
    for k in range(model.SUBBANDS):
        sinr = abs(complex(*estimates[0][k])) ** 2 / r00 * 256
        total += math.exp(-sinr / beta)
    return -beta * math.log(total / model.SUBBANDS)


def check_silent_chain():
    tables = gen_cases.standard_tables(gen_cases.BETA)
    regs = {"EESM_OFFSET": model.eesm_offset(gen_cases.BETA), "BLER_BASE": gen_cases.BLER_BASE & 0xFFFF,
            "QOUT": gen_cases.QOUT, "QIN": gen_cases.QIN}
    rng = random.Random(5)
    worst = 0.0
    values = []
    for sinr_db in (-4, 0, 4, 8, 12, 16):
        c_init = rng.getrandbits(31)
        words = gen_cases.make_beam(rng, sinr_db, c_init, flat=True)
        words = [word & ((1 << 32) - 1) for word in words]
        chains = model.descramble_beam(words, c_init)
        estimates, covariance = model.estimate(chains)
        assert covariance[1:] == (0, 0, 0)
        sinr_eff = model.eesm(estimates, covariance, tables, regs)[0]
        reference = math.log2(float_single_chain(estimates, covariance, gen_cases.BETA))
        error = abs(sinr_eff / 256 - reference)
        worst = max(worst, error)
        assert error < 0.09, "silent chain 1 at %d dB: model %.3f, float %.3f octaves" % (
            sinr_db, sinr_eff / 256, reference)
        values.append(sinr_eff)
    assert values == sorted(values) and len(set(values)) == len(values), values

    # an all-zero beam takes EXP[0] in every subband, the lowest value the tables give
    zero = [[(0, 0)] * model.RE_COUNT for _ in range(2)]
    estimates, covariance = model.estimate(zero)
    sinr_eff = model.eesm(estimates, covariance, tables, regs)[0]
    floor = model.eesm([[(0, 0)] * model.SUBBANDS] * 2, (1 << 40, 1 << 40, 0, 0), tables, regs)[0]
    assert sinr_eff == floor, (sinr_eff, floor)
    assert sinr_eff < min(values)
    print("EESM: silent chain within %.3f octaves of chain 0 alone, all-zero beam at the floor %d"
          % (worst, sinr_eff))


def check_reconfigured_beam():
    blk = model.Block()
    blk.tables = gen_cases.standard_tables()
    for beam in range(6):
        blk.write(0x2000 + 16 * beam, beam)
        blk.write(0x2004 + 16 * beam, 2)
    for beam, sinr in ((0, 400), (1, 300), (2, 200), (3, 100), (4, 50), (5, 500)):
        blk.control(beam, 0, 1, sinr, 40, 1, 0)
    assert [entry[0] for entry in blk.top] == [5, 0, 1, 2]

    # beam 5 reconfigured, then beam 0 worsens: the rescan skips beam 5 until it is measured again
    blk.write(0x2000 + 16 * 5, 5)
    blk.write(0x2004 + 16 * 5, 2)
    blk.control(0, 0, 1, 10, 40, 1, 0)
    assert [entry[0] for entry in blk.top] == [1, 2, 3, 4], blk.top
    blk.control(5, 0, 1, 250, 40, 1, 0)
    assert [entry[0] for entry in blk.top] == [1, 5, 2, 3], blk.top

    # a RESULT_LO write alone neither configures a beam nor touches the memory
    before = list(blk.memory_results)
    blk.write(0x2000 + 16 * 9, 0x1234)
    assert blk.configured[9] == 0 and blk.memory_results == before
    print("control: a configuration write keeps a stale result out of the rescan")


def main():
    check_gold()
    check_descramble()
    check_flat_eesm()
    check_strong_beams()
    check_control()
    check_timers()
    check_silent_chain()
    check_reconfigured_beam()
    print("model self-check passed")


if __name__ == "__main__":
    main()
