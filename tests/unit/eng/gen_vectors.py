#!/usr/bin/env python3
"""Engine test vectors"""

import argparse
import os
import random
import sys

sys.path.insert(0, os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", "..", "..", "model"))

from tpmi.codebook import CANDIDATES, scale_code  # noqa: E402
from tpmi.engine import candidate_score  # noqa: E402
from tpmi.gram import gram  # noqa: E402
from tpmi.proj import project  # noqa: E402

A_W = 31
CTX_W = 39
WORD_W = 576

# field positions in one vector word, as tb_eng.sv reads them
DIAG_LSB = 0
RE_LSB = DIAG_LSB + 4 * A_W
IM_LSB = RE_LSB + 6 * A_W
RANK_LSB = IM_LSB + 6 * A_W
SCALE_LSB = RANK_LSB + 2
INDEX_LSB = SCALE_LSB + 2
CTX_LSB = INDEX_LSB + 6
SCORE_LSB = CTX_LSB + CTX_W
GAP_LSB = SCORE_LSB + 15
VALID_BIT = GAP_LSB + 8

FULL = (1 << (A_W - 1)) - 1
LOWEST = -(1 << (A_W - 1))


def field(value, bits, lsb):
    return (value & ((1 << bits) - 1)) << lsb


def random_channel(rng, bits, rank_loss=0):
    # H of 4 receive ports by 4 UE ports, 16-bit parts
    h = [[(rng.randint(-(1 << bits), (1 << bits) - 1), rng.randint(-(1 << bits), (1 << bits) - 1))
          for _ in range(4)] for _ in range(4)]
    if rank_loss >= 1:
        for r in range(4):
            h[r][3] = h[r][0]
    if rank_loss >= 2:
        for r in range(4):
            h[r][2] = (-h[r][1][1], h[r][1][0])
    if rank_loss >= 3:
        for r in range(4):
            h[r][1] = (0, 0)
    for r in range(4):
        for p in range(4):
            re, im = h[r][p]
            h[r][p] = (max(-32768, min(32767, re)), max(-32768, min(32767, im)))
    return h


def projected(rng, h, candidate):
    index, rank, _tpmi, s, v = candidate
    g_diag, g_off = gram(h)
    diag, off = project(g_diag, g_off, v)
    return index, rank, scale_code(s), diag, off


def random_noise(rng):
    choice = rng.random()
    if choice < 0.1:
        return 0
    if choice < 0.2:
        return rng.randint(1, 3)
    if choice < 0.3:
        return (1 << 24) - 1
    return rng.randint(1, 1 << rng.randint(1, 24)) & ((1 << 24) - 1)


def junk_entry(rng):
    choice = rng.random()
    if choice < 0.15:
        return FULL
    if choice < 0.3:
        return LOWEST
    if choice < 0.5:
        return rng.randint(-4, 4)
    return rng.randint(LOWEST, FULL) >> rng.randint(0, 30)


def build_cases(rng, count):
    cases = []

    # every rank and scale with a realistic channel
    for rank in range(1, 5):
        for scale in range(4):
            h = random_channel(rng, rng.randint(6, 14))
            candidate = rng.choice([c for c in CANDIDATES if c[1] == rank])
            index, _, _, diag, off = projected(rng, h, candidate)
            cases.append((rank, scale, index, diag, off, random_noise(rng)))

    # edge cases
    zero_off = [(0, 0)] * 6
    for rank in range(1, 5):
        for noise in (0, 1, (1 << 24) - 1):
            for scale in (0, 3):
                cases.append((rank, scale, 57, [0, 0, 0, 0], zero_off, noise))
                cases.append((rank, scale, 57, [FULL] * 4, zero_off, noise))
                cases.append((rank, scale, 57, [FULL] * 4, [(FULL, LOWEST)] * 6, noise))
                cases.append((rank, scale, 57, [-1, -2, -3, -4], zero_off, noise))
                cases.append((rank, scale, 57, [LOWEST] * 4, [(LOWEST, FULL)] * 6, noise))
                cases.append((rank, scale, 57, [FULL, 0, FULL, 0], [(FULL, FULL)] * 6, noise))
        for loss in (1, 2, 3):
            for noise in (0, 1):
                h = random_channel(rng, 15, loss)
                candidate = rng.choice([c for c in CANDIDATES if c[1] == rank])
                index, _, scale, diag, off = projected(rng, h, candidate)
                cases.append((rank, scale, index, diag, off, noise))

    # negative diagonals and junk outside the rank
    for _ in range(200):
        rank = rng.randint(1, 4)
        diag = [junk_entry(rng) for _ in range(4)]
        off = [(junk_entry(rng), junk_entry(rng)) for _ in range(6)]
        cases.append((rank, rng.randint(0, 3), rng.randint(0, 61), diag, off, random_noise(rng)))

    # random channels and candidates
    while len(cases) < count:
        h = random_channel(rng, rng.randint(2, 15), rng.choice([0, 0, 0, 0, 1, 2]))
        candidate = rng.choice(CANDIDATES)
        index, rank, scale, diag, off = projected(rng, h, candidate)
        if rng.random() < 0.2:
            for k in range(rank, 4):
                diag[k] = junk_entry(rng)
        cases.append((rank, scale, index, diag, off, random_noise(rng)))
    return cases


def random_gap(rng):
    choice = rng.random()
    if choice < 0.6:
        return 0
    if choice < 0.85:
        return rng.randint(1, 12)
    if choice < 0.97:
        return rng.randint(13, 90)
    return rng.randint(91, 255)


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--count", type=int, default=4000)
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    rng = random.Random(args.seed)
    cases = build_cases(rng, args.count)
    print(f"writing {len(cases)} candidates to {args.out}")
    with open(args.out, "w", encoding="ascii") as stream:
        for rank, scale, index, diag, off, noise in cases:
            score, _pivots = candidate_score(rank, diag, off, scale, noise)
            other = rng.getrandbits(CTX_W - 24)
            ctx = (noise << (CTX_W - 24)) | other
            word = field(1, 1, VALID_BIT)
            word |= field(random_gap(rng), 8, GAP_LSB)
            word |= field(score, 15, SCORE_LSB)
            word |= field(ctx, CTX_W, CTX_LSB)
            word |= field(index, 6, INDEX_LSB)
            word |= field(scale, 2, SCALE_LSB)
            word |= field(rank - 1, 2, RANK_LSB)
            for k in range(4):
                word |= field(diag[k], A_W, DIAG_LSB + k * A_W)
            for position in range(6):
                word |= field(off[position][0], A_W, RE_LSB + position * A_W)
                word |= field(off[position][1], A_W, IM_LSB + position * A_W)
            stream.write(f"{word:0{WORD_W // 4}x}\n")
    ranks = [sum(1 for c in cases if c[0] == rank) for rank in range(1, 5)]
    print(f"ranks 1 to 4: {ranks[0]}, {ranks[1]}, {ranks[2]}, {ranks[3]}")


if __name__ == "__main__":
    main()
