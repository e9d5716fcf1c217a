#!/usr/bin/env python3
"""Occasions, channel-buffer words and expected Gram results for the scheduler test"""

import argparse
import os
import random
import sys

sys.dont_write_bytecode = True
REPO = os.path.dirname(os.path.dirname(os.path.dirname(os.path.dirname(os.path.abspath(__file__)))))
sys.path.insert(0, os.path.join(REPO, "model"))

from tpmi.fixed import to_unsigned  # noqa: E402
from tpmi.gram import gram, pack_word  # noqa: E402

G_W = 27
GROUPS_PER_OCC = 16

# occasions of the three phases: main traffic, traffic cut by a reset, traffic after it
PHASES = (48, 6, 12)


def channel(rng, kind):
    low, high = -32768, 32767
    if kind == "max":
        return [[(low, low)] * 4 for _ in range(4)]
    if kind == "min":
        # opposite signs across columns drive the off-diagonal sums to their negative end
        return [[(low, low) if p % 2 == 0 else (high, high) for p in range(4)] for _ in range(4)]
    if kind == "zero":
        return [[(0, 0)] * 4 for _ in range(4)]
    if kind == "small":
        return [[(rng.randint(-300, 300), rng.randint(-300, 300)) for _ in range(4)] for _ in range(4)]
    if kind == "edge":
        pick = (low, low + 1, -1, 0, 1, high - 1, high)
        return [[(rng.choice(pick), rng.choice(pick)) for _ in range(4)] for _ in range(4)]
    return [[(rng.randint(low, high), rng.randint(low, high)) for _ in range(4)] for _ in range(4)]


def pack_gram(diag, off):
    value = 0
    for k, entry in enumerate(diag):
        value |= to_unsigned(entry, G_W) << (G_W * k)
    for k, (re, im) in enumerate(off):
        value |= to_unsigned(re, G_W) << (G_W * (4 + k))
        value |= to_unsigned(im, G_W) << (G_W * (10 + k))
    return value


def occasion_gap(rng, phase):
    if phase == 1:
        return 0
    roll = rng.random()
    if roll < 0.5:
        return 0
    if roll < 0.85:
        return rng.randint(1, 60)
    return rng.randint(400, 1500)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("out")
    parser.add_argument("--seed", type=int, default=1)
    args = parser.parse_args()
    rng = random.Random(args.seed)
    os.makedirs(args.out, exist_ok=True)

    kinds = ["random"] * 6 + ["small", "edge", "zero", "max", "min"]
    fields = []
    words = []
    expected = []
    total_groups = 0
    for phase, count in enumerate(PHASES):
        for number in range(count):
            if number < 4:
                groups = (1, 16, 1, 16)[number]
            else:
                groups = rng.choice((1, 1, 2, 3, 5, 8, 13, 16, 16, rng.randint(1, 16)))
            user = rng.randrange(16)
            noise = rng.choice((0, 1, rng.randrange(1 << 24), (1 << 24) - 1))
            fields += [user, groups - 1, rng.randrange(4), rng.randrange(8), noise,
                       occasion_gap(rng, phase), rng.choice((0, 0, 1, 3)), phase]
            for g in range(GROUPS_PER_OCC):
                h = channel(rng, rng.choice(kinds)) if g < groups else channel(rng, "zero")
                words += [pack_word(h[r]) for r in range(4)]
                diag, off = gram(h)
                expected.append(pack_gram(diag, off))
            total_groups += groups
    print(f"gen: {sum(PHASES)} occasions, {total_groups} groups, seed {args.seed}")

    with open(os.path.join(args.out, "meta.hex"), "w") as handle:
        handle.write("".join(f"{count:08x}\n" for count in PHASES))
    with open(os.path.join(args.out, "occasions.hex"), "w") as handle:
        handle.write("".join(f"{value:08x}\n" for value in fields))
    with open(os.path.join(args.out, "words.hex"), "w") as handle:
        handle.write("".join(f"{value:032x}\n" for value in words))
    with open(os.path.join(args.out, "expected.hex"), "w") as handle:
        handle.write("".join(f"{value:0108x}\n" for value in expected))


if __name__ == "__main__":
    main()
