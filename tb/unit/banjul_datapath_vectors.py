#!/usr/bin/env python3
"""Write the vector files of the datapath unit benches from the reference model."""
import argparse
import os
import random
import sys

sys.path.insert(0, os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", "..", "model"))

import banjul_model as model
from trellis import NUM_STATES, PREDECESSORS, SUCCESSORS

SEED = 20261224


def pack(fields):
    # fields from bit 0 upwards: (value, width)
    word = 0
    position = 0
    for value, width in fields:
        word |= (value & ((1 << width) - 1)) << position
        position += width
    return word, position


def write_vectors(path, words, width):
    digits = (width + 3) // 4
    with open(path, "w") as handle:
        handle.write("%0*x\n" % (digits, len(words)))
        for word in words:
            handle.write("%0*x\n" % (digits, word))


def vector_word(vector):
    word = 0
    for s, value in enumerate(vector):
        word |= (value & 255) << (8 * s)
    return word


def gamma_word(gamma):
    word = 0
    for p, value in enumerate(gamma):
        word |= value << (4 * p)
    return word


# BRANCH METRIC
def random_pattern(rng, y0, y1, y2, z_target):
    c1 = rng.randint(-32, 31)
    c2 = rng.randint(-32, 31)
    sigma = rng.choice((0, 15, rng.randint(0, 15)))
    if z_target is None:
        mu = rng.randint(-128, 127)
    else:
        # mean that puts z at the target, where the range allows
        v = c1 * y1 + c2 * y2
        mu = max(-128, min(127, y0 - (v >> 5) - z_target))
    return (mu, c1, c2, sigma)


def bmu_vectors(rng, count):
    words = []
    edge_samples = (-128, -127, -1, 0, 1, 126, 127)
    for n in range(count):
        kind = n % 4
        if kind == 0:
            y0, y1, y2 = (rng.choice(edge_samples) for _ in range(3))
        else:
            y0, y1, y2 = (rng.randint(-128, 127) for _ in range(3))
        prior = rng.randint(-16, 15)
        banks = []
        for _ in range(2):
            patterns = []
            for _ in range(16):
                if kind == 2:
                    # clipping and the q >= 448 edge
                    target = rng.choice((-33, -32, -31, -30, -6, -5, 0, 5, 6, 30, 31, 32, 33))
                elif kind == 3:
                    target = rng.randint(-12, 12)
                else:
                    target = None
                patterns.append(random_pattern(rng, y0, y1, y2, target))
            banks.append(patterns)
        select = rng.randint(0, 1)
        weights = [rng.randint(0, 1) for _ in range(2)]
        gamma = model.branch_metrics(y0, y1, y2, prior, banks[select], weights[select])
        set_words = [model.encode_set(bank) for bank in banks]
        bank_values = [sum(w << (64 * j) for j, w in enumerate(words_of_bank)) for words_of_bank in set_words]
        word, width = pack([(gamma_word(gamma), 64), (y0, 8), (y1, 8), (y2, 8), (prior, 5), (select, 1),
                            (bank_values[0], 384), (bank_values[1], 384), (weights[0], 1), (weights[1], 1)])
        words.append(word)
    return words, width


# RECURSIONS ON MODEL RULES
# Masks that favour runs of w = 0, or one bit, drawn anew at every step
# (mode 3), drive the spread to its bound.
MASKS = (0xAA55, 0x55AA, 0x00FF, 0xFF00)


def random_gamma(rng, mode, mask):
    if mode == 0:
        return [rng.randint(0, 14) for _ in range(16)]
    if mode == 1:
        return [rng.choice((0, 14)) for _ in range(16)]
    if mode == 3:
        mask = rng.choice(MASKS + (rng.getrandbits(16),))
    return [14 if (mask >> p) & 1 else 0 for p in range(16)]


def forward_step(stats, am, at, gamma):
    nm = [0] * NUM_STATES
    nt = [0] * NUM_STATES
    for t in range(NUM_STATES):
        preds = PREDECESSORS[t]
        p = preds[0][1]
        bm, bt = am[preds[0][0]], at[preds[0][0]]
        for s, _ in preds[1:]:
            bm, bt = model.modmax(stats, bm, bt, am[s], at[s])
        nm[t] = (bm + gamma[p]) & 255
        nt[t] = bt + gamma[p]
    return nm, nt


def backward_step(stats, bm, bt, gamma):
    rm = [0] * NUM_STATES
    rt = [0] * NUM_STATES
    for s in range(NUM_STATES):
        succ = SUCCESSORS[s]
        t, p, _ = succ[0]
        xm, xt = (bm[t] + gamma[p]) & 255, bt[t] + gamma[p]
        for t, p, _ in succ[1:]:
            xm, xt = model.modmax(stats, xm, xt, (bm[t] + gamma[p]) & 255, bt[t] + gamma[p])
        rm[s] = xm
        rt[s] = xt
    return rm, rt


def random_vector(rng, stats, step, steps_range):
    # a vector reached from an equal start of random base, so its spread is legal
    base = rng.randint(0, 255)
    vm = [base] * NUM_STATES
    vt = [base] * NUM_STATES
    mode = rng.choice((0, 1, 2, 3, 3, 3))
    mask = rng.getrandbits(16)
    for _ in range(rng.randint(*steps_range)):
        vm, vt = step(stats, vm, vt, random_gamma(rng, mode, mask))
    model.check_vector(stats, vm, vt, "vector")
    return vm, vt


def acs_vectors(rng, count, stats):
    words = []
    for _ in range(count):
        gamma = random_gamma(rng, rng.randint(0, 2), rng.getrandbits(16))
        em, et = random_vector(rng, stats, forward_step if rng.randint(0, 1) else backward_step, (0, 24))
        fm, _ = forward_step(stats, em, et, gamma)
        bm, _ = backward_step(stats, em, et, gamma)
        word, width = pack([(gamma_word(gamma), 64), (vector_word(em), 256), (vector_word(fm), 256),
                            (vector_word(bm), 256)])
        words.append(word)
    return words, width


def combiner_vectors(rng, count, stats):
    words = []
    for n in range(count):
        alpha = random_vector(rng, stats, forward_step, (0, 24))
        beta = random_vector(rng, stats, backward_step, (0, 24))
        gamma = random_gamma(rng, rng.randint(0, 2), rng.getrandbits(16))
        scale = n % 32 if n < 256 else rng.randint(0, 31)
        llr = model.combine(alpha, gamma, beta, scale, stats, n)
        word, width = pack([(llr, 8), (scale, 8), (gamma_word(gamma), 64), (vector_word(beta[0]), 256),
                            (vector_word(alpha[0]), 256)])
        words.append(word)
    return words, width


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("out", help="folder for bmu.hex, acs.hex and combiner.hex")
    parser.add_argument("--count", type=int, default=4000)
    parser.add_argument("--seed", type=int, default=SEED)
    args = parser.parse_args()
    os.makedirs(args.out, exist_ok=True)
    rng = random.Random(args.seed)
    stats = model.Stats()

    words, width = bmu_vectors(rng, args.count)
    write_vectors(os.path.join(args.out, "bmu.hex"), words, width)
    words, width = acs_vectors(rng, args.count, stats)
    write_vectors(os.path.join(args.out, "acs.hex"), words, width)
    words, width = combiner_vectors(rng, args.count, stats)
    write_vectors(os.path.join(args.out, "combiner.hex"), words, width)

    print("vectors %d each, largest spread %d, wrapped compares %d, saturated LLRs %d, half roundings %d" % (
        args.count, stats.max_spread, stats.wrapped_compares, stats.saturated, stats.half_roundings))
    return 0


if __name__ == "__main__":
    sys.exit(main())
