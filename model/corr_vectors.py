#!/usr/bin/env python3
"""Vectors of the partition testbench, from the reference model."""

import argparse
import sys

import numpy as np

import potoo_model as model
from stimulus import Signal, SplitMix, Writer, split_blocks

REFERENCE = 0x6D2E91A4C35B
BLOCKS = 4
DOPPLER_REFERENCE = 0x35A7C04E19D3
DOPPLER_BLOCKS = 8
SLIP_STEPS = {0: 0, 1: 1, 3: -1}

NO_GAPS = 0
RANDOM_GAPS = 1

RESET_IN_PASS = 1
MBIST_BEFORE = 2


def block_samples(c):
    # two codes, one in bank 0 (pass 3) and one in bank 1 (pass 13), then a strong block in pass 9
    near = Signal(REFERENCE, 4 * c * 3 + 5.3, 0.0, 2.3, 6.0, 0.0, 31)
    far = Signal(REFERENCE, 4 * c * 13 + 7.6, 0.0, -3.4, 2.5, 0.0, 37)
    strong = Signal(REFERENCE, 4 * c * 9 + 4.0, 0.0, 0.0, 11.0, 0.0, 41)
    near_i, near_q = near.samples(3)
    far_i, far_q = far.samples(3)
    noise = SplitMix(43)
    values_i = np.zeros(BLOCKS * model.BLOCK_SAMPLES, dtype=np.int64)
    values_q = np.zeros(BLOCKS * model.BLOCK_SAMPLES, dtype=np.int64)
    for s in range(3 * model.BLOCK_SAMPLES):
        value_i = near_i[s] + far_i[s] + 1.5 * noise.normal()
        value_q = near_q[s] + far_q[s] + 1.5 * noise.normal()
        values_i[s] = min(max(model.round_half_away(value_i), -8), 7)
        values_q[s] = min(max(model.round_half_away(value_q), -8), 7)
    strong_i, strong_q = strong.samples(4)
    last = slice(3 * model.BLOCK_SAMPLES, 4 * model.BLOCK_SAMPLES)
    values_i[last] = strong_i[last]
    values_q[last] = strong_q[last]
    return split_blocks(values_i, BLOCKS), split_blocks(values_q, BLOCKS)


def doppler_samples(c):
    """Block d carries +d cycles a block in bin d and -(d + 1) in bin 15 - d, in pass 2d + 1."""
    blocks_i = []
    blocks_q = []
    for d in range(DOPPLER_BLOCKS):
        q = 2 * d + 1
        rising = Signal(DOPPLER_REFERENCE, 4 * c * q + 1.5 + 0.5 * d, 0.0, float(d), 3.0, 1.0, 51 + d)
        falling = Signal(DOPPLER_REFERENCE, 4 * c * q + c - 2.7 - 0.5 * d, 0.0, -(d + 1.0), 2.5, 1.0, 71 + d)
        rising_i, rising_q = rising.samples(d + 1)
        falling_i, falling_q = falling.samples(d + 1)
        last = slice(d * model.BLOCK_SAMPLES, (d + 1) * model.BLOCK_SAMPLES)
        blocks_i.append(np.clip(rising_i[last] + falling_i[last], -8, 7))
        blocks_q.append(np.clip(rising_q[last] + falling_q[last], -8, 7))
    return blocks_i, blocks_q


def doppler_schedule():
    """One-block dwells, one for each Doppler block, alternating slips and gaps."""
    slips = (0, 1, 3)
    return [(BLOCKS + d, 2 * d + 1, 1, 1, slips[d % 3], RANDOM_GAPS if d % 2 else NO_GAPS, 0)
            for d in range(DOPPLER_BLOCKS)]


def schedule():
    """(block, pass, first, last, slip, gaps, event) for every pass of the run."""
    passes = []
    dwell = (3, 8, 13, 0)
    slips = ((0, 1, 3, 0), (3, 0, 1, 0), (1, 3, 0, 1))
    for block in range(3):
        for number, q in enumerate(dwell):
            gaps = RANDOM_GAPS if (block + number) % 2 else NO_GAPS
            passes.append((block, q, int(block == 0), int(block == 2), slips[block][number], gaps, 0))

    # the strong block three times on one seed clips P and then A
    passes.append((3, 9, 1, 0, 0, NO_GAPS, 0))
    passes.append((3, 9, 0, 0, 1, RANDOM_GAPS, 0))
    passes.append((3, 9, 0, 1, 0, NO_GAPS, 0))

    # a one-block dwell overwrites what the dwell of pass 3 left
    passes.append((3, 3, 1, 1, 3, RANDOM_GAPS, 0))

    # a reset cuts a pass short, then the same pass runs clean
    passes.append((0, 5, 1, 1, 0, NO_GAPS, RESET_IN_PASS))
    passes.append((0, 5, 1, 1, 1, RANDOM_GAPS, 0))

    # MBIST leaves the banks undefined, so the next dwell of pass 8 starts afresh
    passes.append((1, 8, 1, 0, 0, NO_GAPS, MBIST_BEFORE))
    passes.append((2, 8, 0, 1, 0, RANDOM_GAPS, 0))
    return passes


def seed_for(states, block, q, c):
    if (block, q) not in states:
        states[(block, q)] = model.table_for_block(REFERENCE, block, c)[4 * q]
    return states[(block, q)]


def generate(args):
    c = args.correlators
    blocks_i, blocks_q = block_samples(c)
    doppler_i, doppler_q = doppler_samples(c)
    blocks_i = blocks_i + doppler_i
    blocks_q = blocks_q + doppler_q
    states = {}
    banks = np.zeros((model.PASSES, c, model.BINS), dtype=np.int64)
    pass_lines = []
    results = []
    saturated = 0
    for block, q, first, last, slip, gaps, event in schedule() + doppler_schedule():
        if block < BLOCKS:
            seed = seed_for(states, block, q, c)
        else:
            seed = model.table_for_block(DOPPLER_REFERENCE, block - BLOCKS, c)[4 * q]
        seed_next = model.lfsr_advance(seed, model.BLOCK_CHIPS - SLIP_STEPS[slip])
        if event != RESET_IN_PASS:
            # the written-back state seeds the same pass of the next block
            states.setdefault((block + 1, q), seed_next)
            seg_i, seg_q = model.correlate(seed, blocks_i[block], blocks_q[block], c)
            x_re, x_im = model.doppler(seg_i, seg_q)
            banks[q] = model.accumulate(banks[q], model.power(x_re, x_im), first)
            if last:
                results.extend("%04x" % value for value in banks[q].reshape(-1))
                saturated += int(np.sum(banks[q] == 65535))
        word = (block << 108) | (q << 104) | (first << 103) | (last << 102) | (slip << 100)
        word |= (gaps << 98) | (event << 96) | (seed << 48) | seed_next
        pass_lines.append("%028x" % word)

    pairs = []
    for block in range(BLOCKS + DOPPLER_BLOCKS):
        for n in range(model.BLOCK_SAMPLES // 2):
            i0, q0 = blocks_i[block][2 * n], blocks_q[block][2 * n]
            i1, q1 = blocks_i[block][2 * n + 1], blocks_q[block][2 * n + 1]
            pair = (int(i0) & 0xF) | ((int(q0) & 0xF) << 4) | ((int(i1) & 0xF) << 8) | ((int(q1) & 0xF) << 12)
            pairs.append("%04x" % pair)

    command = "python3 model/corr_vectors.py --correlators %d --out %s" % (c, args.out)
    writer = Writer(args.out, command)
    writer.write("config.hex", ["%08x // correlators" % c, "%08x // blocks in pairs.hex" % (BLOCKS + DOPPLER_BLOCKS),
                                "%08x // passes in passes.hex" % len(pass_lines),
                                "%08x // powers in results.hex" % len(results),
                                "%08x // Doppler passes, last in passes.hex" % DOPPLER_BLOCKS], "one value a line")
    writer.write("pairs.hex", pairs, "1024 pairs a block, [15:12] q1, [11:8] i1, [7:4] q0, [3:0] i0")
    writer.write("passes.hex", pass_lines,
                 "[111:108] block, [107:104] ctl_pass, [103] ctl_first, [102] ctl_last, [101:100] ctl_slip, "
                 "[99:98] gaps, [97:96] 1 reset in the pass or 2 MBIST before it, [95:48] seed_state, "
                 "[47:0] seed_next")
    writer.write("results.hex", results, "res_power of every pass with ctl_last, correlator then bin")
    peak = max(int(value, 16) for value in results)
    print("corr: %d passes, %d powers, largest %d, %d saturated" % (len(pass_lines), len(results), peak, saturated))
    return 0


def main(argv=None):
    parser = argparse.ArgumentParser(prog="corr_vectors.py")
    parser.add_argument("--correlators", type=int, default=12, choices=(12, 14, 16))
    parser.add_argument("--out", default="tests/cases/corr")
    return generate(parser.parse_args(argv))


if __name__ == "__main__":
    sys.exit(main())
