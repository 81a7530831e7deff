#!/usr/bin/env python3
"""Bit-exact reference model of the POTOO-RNG datapath."""

import argparse
import math
import sys

import numpy as np

MASK48 = (1 << 48) - 1
MASK32 = (1 << 32) - 1
MASK17 = (1 << 17) - 1
BLOCK_SAMPLES = 2048
BLOCK_CHIPS = 1024
SEGMENTS = 16
BINS = 16
PASSES = 16
PARTITIONS = 4


# long code

def lfsr_step(state):
    feedback = ((state >> 47) ^ (state >> 46) ^ (state >> 20) ^ (state >> 19)) & 1
    return ((state << 1) & MASK48) | feedback


def lfsr_back(state):
    oldest = (state ^ (state >> 47) ^ (state >> 21) ^ (state >> 20)) & 1
    return (state >> 1) | (oldest << 47)


def lfsr_advance(state, steps):
    if steps >= 0:
        for _ in range(steps):
            state = lfsr_step(state)
    else:
        for _ in range(-steps):
            state = lfsr_back(state)
    return state


def chips(state, count):
    """g_S[0] to g_S[count - 1]."""
    out = np.empty(count, dtype=np.int64)
    for j in range(count):
        out[j] = (state >> 47) & 1
        state = lfsr_step(state)
    return out


def chips_around(state, before, after):
    """Chips g_S[-before] to g_S[after - 1], as an array indexed from -before."""
    start = lfsr_advance(state, -before)
    return chips(start, before + after)


# correlation

def to_signed4(value):
    value &= 0xF
    return value - 16 if value & 8 else value


def correlate(seed, block_i, block_q, correlators):
    """Segment sums y_k[m] of one partition seeded with ``seed``.

    Returns two int64 arrays [k][m] for I and Q.
    """
    half = correlators // 2
    code = chips(seed, BLOCK_CHIPS + half)
    sample = np.arange(BLOCK_SAMPLES)
    sums_i = np.zeros((correlators, SEGMENTS), dtype=np.int64)
    sums_q = np.zeros((correlators, SEGMENTS), dtype=np.int64)
    for k in range(correlators):
        index = np.floor_divide(sample - k, 2) + half
        sign = 1 - 2 * code[index]
        sums_i[k] = (block_i * sign).reshape(SEGMENTS, -1).sum(axis=1)
        sums_q[k] = (block_q * sign).reshape(SEGMENTS, -1).sum(axis=1)
    return sums_i, sums_q


def correlate_direct(seed, block_i, block_q, correlators, k):
    """One correlator by the plain sum, for the self-test."""
    half = correlators // 2
    code = [int(c) for c in chips(seed, BLOCK_CHIPS + half)]
    out_i = [0] * SEGMENTS
    out_q = [0] * SEGMENTS
    for s in range(BLOCK_SAMPLES):
        chip = code[(s - k) // 2 + half]
        sign = 1 - 2 * chip
        out_i[s // 128] += int(block_i[s]) * sign
        out_q[s // 128] += int(block_q[s]) * sign
    return out_i, out_q


# doppler transform

def round_half_away(value):
    return int(math.copysign(math.floor(abs(value) + 0.5), value))


def twiddle(e):
    angle = 2 * math.pi * e / 16
    return round_half_away(1024 * math.cos(angle)), -round_half_away(1024 * math.sin(angle))


TWIDDLE = {e: twiddle(e) for e in range(10)}


def rotate_minus_j(re, im, power):
    """(re + j im) * (-j)^power."""
    power %= 4
    if power == 0:
        return re, im
    if power == 1:
        return im, -re
    if power == 2:
        return -re, -im
    return -im, re


def doppler(seg_i, seg_q):
    """Radix-4 transform of the 16 segment sums along the last axis.

    Works on int64 arrays of shape [..., 16] and returns X as two arrays of
    the same shape, bin d at index d.
    """
    seg_i = np.asarray(seg_i, dtype=np.int64)
    seg_q = np.asarray(seg_q, dtype=np.int64)
    shape = seg_i.shape[:-1]
    z_re = np.zeros(shape + (4, 4), dtype=np.int64)
    z_im = np.zeros(shape + (4, 4), dtype=np.int64)
    for m2 in range(4):
        for d1 in range(4):
            y_re = np.zeros(shape, dtype=np.int64)
            y_im = np.zeros(shape, dtype=np.int64)
            for m1 in range(4):
                re, im = rotate_minus_j(seg_i[..., 4 * m1 + m2], seg_q[..., 4 * m1 + m2], m1 * d1)
                y_re = y_re + re
                y_im = y_im + im
            t_re, t_im = TWIDDLE[m2 * d1]
            z_re[..., m2, d1] = (y_re * t_re - y_im * t_im + 512) >> 10
            z_im[..., m2, d1] = (y_re * t_im + y_im * t_re + 512) >> 10
    x_re = np.zeros(shape + (16,), dtype=np.int64)
    x_im = np.zeros(shape + (16,), dtype=np.int64)
    for d1 in range(4):
        for d2 in range(4):
            acc_re = np.zeros(shape, dtype=np.int64)
            acc_im = np.zeros(shape, dtype=np.int64)
            for m2 in range(4):
                re, im = rotate_minus_j(z_re[..., m2, d1], z_im[..., m2, d1], m2 * d2)
                acc_re = acc_re + re
                acc_im = acc_im + im
            x_re[..., d1 + 4 * d2] = acc_re
            x_im[..., d1 + 4 * d2] = acc_im
    return x_re, x_im


def doppler_intermediate_max(seg_i, seg_q):
    """Largest |part| of Y and Z, for the width check."""
    seg_i = np.asarray(seg_i, dtype=np.int64)
    seg_q = np.asarray(seg_q, dtype=np.int64)
    worst_y = 0
    worst_z = 0
    for m2 in range(4):
        for d1 in range(4):
            y_re = 0
            y_im = 0
            for m1 in range(4):
                re, im = rotate_minus_j(seg_i[..., 4 * m1 + m2], seg_q[..., 4 * m1 + m2], m1 * d1)
                y_re = y_re + re
                y_im = y_im + im
            t_re, t_im = TWIDDLE[m2 * d1]
            z_re = (y_re * t_re - y_im * t_im + 512) >> 10
            z_im = (y_re * t_im + y_im * t_re + 512) >> 10
            worst_y = max(worst_y, int(np.max(np.abs(y_re))), int(np.max(np.abs(y_im))))
            worst_z = max(worst_z, int(np.max(np.abs(z_re))), int(np.max(np.abs(z_im))))
    return worst_y, worst_z


# power and accumulation

def power(x_re, x_im):
    return np.minimum((x_re * x_re + x_im * x_im) >> 12, 65535)


def accumulate(previous, block_power, first):
    if first:
        return block_power.copy()
    return np.minimum(previous + block_power, 65535)


# one block through all passes

def table_for_block(reference, block, correlators):
    """Entries 0 to 63 for a code at state ``reference`` at sample 0 of block 0."""
    start = lfsr_advance(reference, BLOCK_CHIPS * block)
    entries = []
    for q in range(PASSES):
        for p in range(PARTITIONS):
            back = (4 * correlators * q + correlators * p + correlators) // 2
            entries.append(lfsr_advance(start, -back))
    return entries


def block_powers(entries, block_i, block_q, correlators):
    """P for every bin, shape [q][p][k][d], from the 64 entries."""
    out = np.zeros((PASSES, PARTITIONS, correlators, BINS), dtype=np.int64)
    for q in range(PASSES):
        for p in range(PARTITIONS):
            seg_i, seg_q = correlate(entries[4 * q + p], block_i, block_q, correlators)
            x_re, x_im = doppler(seg_i, seg_q)
            out[q, p] = power(x_re, x_im)
    return out


def peak_search(acc):
    """Largest A, first in the order q, k, d, p. Returns (power, phase, bin)."""
    passes, partitions, correlators, bins = acc.shape
    order = acc.transpose(0, 2, 3, 1).reshape(-1)
    best = int(np.argmax(order))
    q, rest = divmod(best, correlators * bins * partitions)
    k, rest = divmod(rest, bins * partitions)
    d, p = divmod(rest, partitions)
    return int(order[best]), 4 * correlators * q + correlators * p + k, d


def peak_search_direct(acc):
    passes, partitions, correlators, bins = acc.shape
    best = (-1, 0, 0)
    for q in range(passes):
        for k in range(correlators):
            for d in range(bins):
                for p in range(partitions):
                    if acc[q, p, k, d] > best[0]:
                        best = (int(acc[q, p, k, d]), 4 * correlators * q + correlators * p + k, d)
    return best


def run_dwell(entries, blocks_i, blocks_q, correlators):
    """A dwell over the given blocks. Returns the peak and the advanced entries."""
    acc = None
    for block, (block_i, block_q) in enumerate(zip(blocks_i, blocks_q)):
        block_power = block_powers(entries, block_i, block_q, correlators)
        acc = accumulate(acc, block_power, block == 0)
        entries = [lfsr_advance(state, BLOCK_CHIPS) for state in entries]
    return peak_search(acc), entries, acc


# delay-lock loop

def signed32(value):
    value &= MASK32
    return value - (1 << 32) if value & (1 << 31) else value


def window_offset(delay, window):
    """Rounded delay in half-chips less the window, modulo 2^17 and read signed."""
    offset = ((((delay + (1 << 14)) & MASK32) >> 15) - window) & MASK17
    return offset - (1 << 17) if offset >> 16 else offset


def divide_toward_zero(numerator, denominator):
    quotient = abs(numerator) // abs(denominator)
    return quotient if (numerator >= 0) == (denominator >= 0) else -quotient


class DelayLockLoop:
    def __init__(self, phase, doppler_bin, correlators, k1, k2, lock_thresh, base=0):
        self.correlators = correlators
        self.bin = doppler_bin
        self.k1 = k1
        self.k2 = k2
        self.lock_thresh = lock_thresh
        self.previous_above = False
        self.window = (2 * base + 4 * correlators * (phase // (4 * correlators))) & MASK17
        self.delay = ((base << 16) + (phase << 15)) & MASK32
        self.rate = 0
        self.slip = 0

    def prompt_index(self):
        index = window_offset(self.delay, self.window)
        return min(max(index, 1), 4 * self.correlators - 2)

    def update(self, window_power, epoch):
        """window_power[t] is A of the tracked bin at window phase t."""
        c = self.correlators
        index = self.prompt_index()
        early, prompt, late = (int(window_power[index + offset]) for offset in (-1, 0, 1))
        total = late + early
        ratio = 0 if total == 0 else divide_toward_zero((late - early) << 14, total)
        error = signed32(((self.window + index) << 15) + ratio - self.delay)
        self.rate = (self.rate + (error >> self.k2)) & MASK32
        estimate = (self.delay + (error >> self.k1)) & MASK32
        self.delay = (estimate + self.rate) & MASK32

        # each update is judged by the threshold that it saw, and only that verdict is carried to the next
        above = prompt >= self.lock_thresh
        lock = above and self.previous_above
        self.previous_above = above
        result = {
            "epoch": epoch & 0xFFFF,
            "chip": estimate >> 16,
            "frac": estimate & 0xFFFF,
            "lock": int(lock),
            "early": early,
            "prompt": prompt,
            "late": late,
            "window": self.window,
            "index": index,
            "slip": self.slip,
        }
        next_window = (self.window + 2 * self.slip) & MASK17
        ahead = window_offset(self.delay + self.rate, next_window)
        if ahead > 2 * c + 1:
            next_slip = 1
        elif ahead < 2 * c - 2:
            next_slip = -1
        else:
            next_slip = 0
        self.window = next_window
        self.slip = next_slip
        return result


def window_powers(entries, block_i, block_q, correlators, doppler_bin):
    """A of one bin over the 4C phases of a tracked pass (first and last block)."""
    out = np.zeros(4 * correlators, dtype=np.int64)
    for p in range(PARTITIONS):
        seg_i, seg_q = correlate(entries[p], block_i, block_q, correlators)
        x_re, x_im = doppler(seg_i, seg_q)
        out[p * correlators:(p + 1) * correlators] = power(x_re, x_im)[:, doppler_bin]
    return out


def run_tracking(entries, loop, blocks_i, blocks_q, first_block):
    """Track over the blocks with the four entries of the tracked pass."""
    results = []
    for offset, (block_i, block_q) in enumerate(zip(blocks_i, blocks_q)):
        slip = loop.slip
        powers = window_powers(entries, block_i, block_q, loop.correlators, loop.bin)
        results.append(loop.update(powers, first_block + offset))
        entries = [lfsr_advance(state, BLOCK_CHIPS - slip) for state in entries]
    return results, entries


# self-test

class SelfTest:
    def __init__(self):
        self.passed = 0
        self.failures = 0

    def check(self, name, condition, detail=""):
        print(("ok   " if condition else "FAIL ") + name + ("" if condition else ": " + detail))
        if condition:
            self.passed += 1
        else:
            self.failures += 1


def lfsr_period_check(test):
    # the period must be 2^48 - 1, so it divides neither (2^48 - 1) / f for its prime factors f
    period = (1 << 48) - 1
    factors = [3, 5, 7, 13, 17, 97, 241, 257, 673]
    rest = period
    for factor in factors:
        while rest % factor == 0:
            rest //= factor
    test.check("lfsr period factors", rest == 1, "factorisation of 2^48 - 1 incomplete")
    matrix = lfsr_matrix()
    for factor in factors:
        power_matrix = gf2_matrix_power(matrix, period // factor)
        test.check("lfsr order not %d" % (period // factor), power_matrix != gf2_identity(),
                   "the state repeats early")
    test.check("lfsr order divides 2^48 - 1", gf2_matrix_power(matrix, period) == gf2_identity(),
               "not a full cycle")


def lfsr_matrix():
    columns = []
    for bit in range(48):
        columns.append(lfsr_step(1 << bit))
    return columns


def gf2_apply(columns, vector):
    out = 0
    bit = 0
    while vector:
        if vector & 1:
            out ^= columns[bit]
        vector >>= 1
        bit += 1
    return out


def gf2_multiply(a, b):
    return [gf2_apply(a, column) for column in b]


def gf2_identity():
    return [1 << bit for bit in range(48)]


def gf2_matrix_power(matrix, exponent):
    result = gf2_identity()
    base = matrix
    while exponent:
        if exponent & 1:
            result = gf2_multiply(base, result)
        base = gf2_multiply(base, base)
        exponent >>= 1
    return result


def selftest(args):
    test = SelfTest()
    generator = np.random.default_rng(args.seed)

    # long code
    test.check("lfsr step of 1", lfsr_step(1) == 2, hex(lfsr_step(1)))
    test.check("lfsr step of bit 47", lfsr_step(1 << 47) == 1, hex(lfsr_step(1 << 47)))
    test.check("lfsr feedback taps", lfsr_step((1 << 46) | (1 << 20) | (1 << 19)) == ((1 << 47) | (1 << 21) | (1 << 20) | 1),
               hex(lfsr_step((1 << 46) | (1 << 20) | (1 << 19))))
    lfsr_period_check(test)
    short = 1
    seen = set()
    for _ in range(4096):
        seen.add(short)
        short = lfsr_step(short)
    test.check("lfsr no short cycle", len(seen) == 4096 and 0 not in seen, "state repeated")
    for trial in range(20):
        state = int(generator.integers(1, 1 << 48))
        steps = int(generator.integers(-3000, 3000))
        back = lfsr_advance(lfsr_advance(state, steps), -steps)
        if back != state:
            test.check("lfsr forward and backward", False, "state %012x steps %d" % (state, steps))
            break
    else:
        test.check("lfsr forward and backward", True)
    jump = gf2_apply(gf2_matrix_power(lfsr_matrix(), 5000), 0x123456789ABC)
    test.check("lfsr stepping by n", jump == lfsr_advance(0x123456789ABC, 5000), "matrix and loop differ")

    # twiddles as tabled in the plan
    tabled = {0: (1024, 0), 1: (946, -392), 2: (724, -724), 3: (392, -946), 4: (0, -1024), 6: (-724, -724),
              9: (-946, 392)}
    test.check("twiddle table", all(TWIDDLE[e] == tabled[e] for e in tabled), str(TWIDDLE))

    # correlation against the plain sum
    correlators = args.correlators
    block_i = generator.integers(-8, 8, BLOCK_SAMPLES)
    block_q = generator.integers(-8, 8, BLOCK_SAMPLES)
    seed = int(generator.integers(1, 1 << 48))
    sums_i, sums_q = correlate(seed, block_i, block_q, correlators)
    direct_ok = True
    for k in (0, 1, correlators // 2, correlators - 1):
        ref_i, ref_q = correlate_direct(seed, block_i, block_q, correlators, k)
        direct_ok &= list(sums_i[k]) == ref_i and list(sums_q[k]) == ref_q
    test.check("correlation against direct sum", direct_ok, "segment sums differ")
    reference = int(generator.integers(1, 1 << 48))
    entries = table_for_block(reference, 0, correlators)
    lag_ok = True
    for q, p in ((0, 0), (3, 2), (15, 3)):
        base = 4 * correlators * q + correlators * p
        code = chips_around(reference, 1024, 1100)
        for k in (0, correlators - 1):
            replica = np.array([code[1024 + (s - base - k) // 2] for s in range(BLOCK_SAMPLES)])
            expect = (block_i * (1 - 2 * replica)).reshape(SEGMENTS, -1).sum(axis=1)
            got_i, _ = correlate(entries[4 * q + p], block_i, block_q, correlators)
            lag_ok &= list(got_i[k]) == list(expect)
    test.check("table entry phase", lag_ok, "entry 4q+p does not cover phase 4Cq+Cp+k")

    # transform against a float DFT
    worst = 0.0
    bound_ok = True
    for trial in range(200):
        seg_i = generator.integers(-1024, 1025, SEGMENTS)
        seg_q = generator.integers(-1024, 1025, SEGMENTS)
        if trial == 0:
            seg_i[:] = 1024
            seg_q[:] = 1024
        if trial == 1:
            seg_i[:] = -1024
            seg_q[:] = 1024
        x_re, x_im = doppler(seg_i, seg_q)
        exact = np.fft.fft(seg_i + 1j * seg_q)
        worst_y, worst_z = doppler_intermediate_max(seg_i, seg_q)
        bound = 4 * (0.5 * math.sqrt(2) + worst_y * math.sqrt(2) * 0.5 / 1024) + 1e-9
        error = np.max(np.abs((x_re + 1j * x_im) - exact))
        worst = max(worst, error)
        bound_ok &= error <= bound
        bound_ok &= worst_y < (1 << 13) and worst_z < (1 << 13)
        bound_ok &= int(np.max(np.abs(x_re))) < (1 << 15) and int(np.max(np.abs(x_im))) < (1 << 15)
    test.check("transform within rounding bound (worst %.2f)" % worst, bound_ok, "error above bound")
    impulse_i = np.zeros(SEGMENTS, dtype=np.int64)
    impulse_i[0] = 1000
    x_re, x_im = doppler(impulse_i, np.zeros(SEGMENTS, dtype=np.int64))
    test.check("transform of an impulse", all(x_re == 1000) and all(x_im == 0), str(x_re))
    tone = [round(1000 * math.cos(2 * math.pi * 3 * m / 16)) for m in range(16)]
    tone_q = [round(1000 * math.sin(2 * math.pi * 3 * m / 16)) for m in range(16)]
    x_re, x_im = doppler(tone, tone_q)
    test.check("transform of a tone in bin 3", int(np.argmax(x_re * x_re + x_im * x_im)) == 3, str(x_re))

    # power and accumulation
    test.check("power rounding", int(power(np.int64(64), np.int64(64))) == 2, "")
    test.check("power saturation", int(power(np.int64(16384), np.int64(0))) == 65535, "")
    acc = accumulate(None, np.array([5, 65000]), True)
    acc = accumulate(acc, np.array([7, 600]), False)
    test.check("accumulate saturates", list(acc) == [12, 65535], str(acc))

    # peak tie order
    acc = np.zeros((PASSES, PARTITIONS, correlators, BINS), dtype=np.int64)
    acc[2, 3, 1, 5] = 9
    acc[2, 0, 1, 6] = 9
    acc[2, 1, 4, 0] = 9
    acc[3, 0, 0, 0] = 9
    test.check("peak tie order", peak_search(acc) == (9, 4 * correlators * 2 + correlators * 3 + 1, 5),
               str(peak_search(acc)))
    for trial in range(5):
        acc = generator.integers(0, 4, (PASSES, PARTITIONS, correlators, BINS))
        if peak_search(acc) != peak_search_direct(acc):
            test.check("peak search against loop", False, "%s %s" % (peak_search(acc), peak_search_direct(acc)))
            break
    else:
        test.check("peak search against loop", True)

    # delay-lock loop by hand
    loop = DelayLockLoop(10, 0, correlators, 2, 6, 256)
    window = np.zeros(4 * correlators, dtype=np.int64)
    window[9:12] = [100, 400, 300]
    result = loop.update(window, 7)
    ratio = divide_toward_zero((300 - 100) << 14, 400)
    estimate = (10 << 15) + (ratio >> 2)
    test.check("loop update", (result["chip"] << 16 | result["frac"]) == estimate and result["lock"] == 0
               and result["epoch"] == 7 and loop.delay == estimate + (ratio >> 6), str(result))
    lock_check(test, correlators)
    test.check("truncation toward zero", divide_toward_zero(-7, 2) == -3 and divide_toward_zero(7, -2) == -3, "")

    wrap_check(test, correlators)

    # self-advancing table matches the next block's table
    entries = table_for_block(reference, 3, correlators)
    advanced = [lfsr_advance(state, BLOCK_CHIPS) for state in entries]
    test.check("write-back is the next block's table", advanced == table_for_block(reference, 4, correlators),
               "entries differ")

    # a known answer from the committed vectors, if asked
    if args.vectors:
        check_vectors(test, args.vectors, correlators)

    print("%d passed, %d failed" % (test.passed, test.failures))
    return 1 if test.failures else 0


def lock_check(test, correlators):
    """Lock qualification on flat windows, where every phase holds the same power."""
    cases = (
        ("one update at the threshold", [300], [300], [0]),
        ("two updates at the threshold", [300, 300], [300, 300], [0, 1]),
        ("an update below clears", [300] * 5, [256, 256, 301, 256, 256], [0, 1, 0, 0, 1]),
        ("a raised threshold keeps the verdict before it", [300, 300, 500], [256, 256, 400], [0, 1, 1]),
        ("a lowered threshold keeps the verdict before it", [300, 500, 300], [400, 256, 256], [0, 0, 1]),
    )
    for name, prompts, thresholds, expected in cases:
        loop = DelayLockLoop(10, 0, correlators, 2, 6, 0)
        locks = []
        for prompt, threshold in zip(prompts, thresholds):
            loop.lock_thresh = threshold
            locks.append(loop.update(np.full(4 * correlators, prompt, dtype=np.int64), 0)["lock"])
        test.check("lock: " + name, locks == expected, "%s against %s" % (locks, expected))
    restarted = DelayLockLoop(10, 0, correlators, 2, 6, 256)
    test.check("lock: a new loop starts a new run",
               restarted.update(np.full(4 * correlators, 300, dtype=np.int64), 0)["lock"] == 0, "first update locked")


def wrap_check(test, correlators):
    """Tracking at a 10 ppm code-rate offset while the delay crosses 2^31."""
    from stimulus import Signal, split_blocks
    c = correlators
    blocks = 40
    drift = 2 * BLOCK_CHIPS * 10e-6
    phase = 4 * c * 8 + 2 * c - 1
    # the loop starts half a half-chip short of 2^31, where the rounded delay leaves 16 bits
    base = (1 << 15) - (phase + 1) // 2
    signal = Signal(0x3B1F0C5D9A27, phase + 0.3, drift, 1.1, 2.5, 2.0, 29)
    values_i, values_q = signal.samples(blocks)
    table = table_for_block(signal.reference, 0, c)
    q = phase // (4 * c)
    loop = DelayLockLoop(phase, 1, c, 2, 6, 0x400, base)
    results, _ = run_tracking(table[4 * q:4 * q + 4], loop, split_blocks(values_i, blocks),
                              split_blocks(values_q, blocks), 0)
    worst = 0.0
    for b, result in enumerate(results):
        truth = (base << 16) + (phase + 0.3 + drift * (b + 0.5)) * (1 << 15)
        error = signed32((result["chip"] << 16 | result["frac"]) - int(round(truth))) / 65536.0
        worst = max(worst, abs(error))
    offsets_ok = True
    for delay in ((1 << 31) - (1 << 14), (1 << 31) + 5, MASK32 - (1 << 14), 3):
        window = ((((delay + (1 << 14)) & MASK32) >> 15) - 2 * c) & MASK17
        offsets_ok &= window_offset(delay, window) == 2 * c
        offsets_ok &= window_offset(delay, (window + 4 * c) & MASK17) == -2 * c
    test.check("window offset at both wraps", offsets_ok, "offset not taken modulo 2^17")
    first = results[0]["chip"] << 16 | results[0]["frac"]
    last = results[-1]["chip"] << 16 | results[-1]["frac"]
    test.check("loop across the 2^31 wrap (worst error %.3f chip)" % worst,
               first < (1 << 31) <= last and worst < 0.25 and not results[0]["lock"]
               and all(r["lock"] for r in results[1:]),
               "delay %08x to %08x, %d of %d locked" % (first, last, sum(r["lock"] for r in results), blocks))


def read_hex(path):
    values = []
    with open(path) as handle:
        for line in handle:
            line = line.split("//")[0].strip()
            if line:
                values.extend(int(word, 16) for word in line.split())
    return values


def check_vectors(test, folder, correlators):
    """Recompute a single-block peak from a scenario's own files."""
    import os
    config = read_hex(os.path.join(folder, "config.hex"))
    words = read_hex(os.path.join(folder, "samples.hex"))
    table = read_hex(os.path.join(folder, "table.hex"))
    peaks = read_hex(os.path.join(folder, "peaks.hex"))
    block_i, block_q = unpack_block(words, 0)
    (peak, phase, doppler_bin), _, _ = run_dwell(table[:64], [block_i], [block_q], config[0])
    expect = peaks[0]
    got = (peak << 32) | (doppler_bin << 16) | phase
    test.check("vectors %s block 0 peak" % folder, got == expect, "%x against %x" % (got, expect))


def unpack_block(words, block):
    per_word = 8
    first = block * BLOCK_SAMPLES // per_word
    block_i = np.zeros(BLOCK_SAMPLES, dtype=np.int64)
    block_q = np.zeros(BLOCK_SAMPLES, dtype=np.int64)
    for w in range(BLOCK_SAMPLES // per_word):
        word = words[first + w]
        for j in range(per_word):
            byte = (word >> (8 * j)) & 0xFF
            block_i[w * per_word + j] = to_signed4(byte)
            block_q[w * per_word + j] = to_signed4(byte >> 4)
    return block_i, block_q


def main(argv=None):
    parser = argparse.ArgumentParser(prog="potoo_model.py")
    sub = parser.add_subparsers(dest="command", required=True)
    st = sub.add_parser("selftest")
    st.add_argument("--correlators", type=int, default=12, choices=(12, 14, 16))
    st.add_argument("--seed", type=int, default=1)
    st.add_argument("--vectors", help="scenario folder to recompute")
    gen = sub.add_parser("generate")
    gen.add_argument("--correlators", type=int, default=12, choices=(12, 14, 16))
    gen.add_argument("--out", default="tests/cases")
    gen.add_argument("--only", help="one scenario")
    args = parser.parse_args(argv)
    if args.command == "selftest":
        return selftest(args)
    from stimulus import generate_all
    return generate_all(args)


if __name__ == "__main__":
    sys.exit(main())
