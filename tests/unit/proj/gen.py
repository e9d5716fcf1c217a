#!/usr/bin/env python3
"""Stimulus and expected results for the projection and scorer test"""

import argparse
import os
import random
import sys

REPO = os.path.dirname(os.path.dirname(os.path.dirname(os.path.dirname(os.path.abspath(__file__)))))
sys.path.insert(0, os.path.join(REPO, "model"))

from tpmi.block import pack_report  # noqa: E402
from tpmi.codebook import CANDIDATES, scale_code, subset  # noqa: E402
from tpmi.engine import candidate_score  # noqa: E402
from tpmi.fixed import to_unsigned  # noqa: E402
from tpmi.gram import gram  # noqa: E402
from tpmi.proj import project  # noqa: E402

G_W = 27
A_W = 31
SCORE_W = 15
SUM_W = 19
CTX_W = 39
G_LIMIT = (1 << (G_W - 1)) - 1

# engine ready modes of the testbench
ENGINES_BOTH, ENGINE_LOW, ENGINE_HIGH, ENGINES_RANDOM = range(4)
# report ready modes
LOC_ALWAYS, LOC_RANDOM, LOC_BLOCKED = range(3)
# segment kinds
KIND_CHAINED, KIND_RESET, KIND_DIRECT, KIND_THROUGHPUT = range(4)

CODES = {(0, 0): 0b000, (1, 0): 0b001, (-1, 0): 0b011, (0, 1): 0b101, (0, -1): 0b111}


def pack_ctx(user, group, last, bank, coherence, carrier, noise):
    value = user & 0xF
    value |= (group & 0xF) << 4
    value |= (last & 1) << 8
    value |= (bank & 1) << 9
    value |= (coherence & 3) << 10
    value |= (carrier & 7) << 12
    value |= (noise & 0xFFFFFF) << 15
    return value


def channel(rng, kind):
    low, high = -32768, 32767
    if kind == "max":
        return [[(low, low)] * 4 for _ in range(4)]
    if kind == "min":
        return [[(low, low) if p % 2 == 0 else (high, high) for p in range(4)] for _ in range(4)]
    if kind == "edge":
        pick = (low, low + 1, -1, 0, 1, high - 1, high)
        return [[(rng.choice(pick), rng.choice(pick)) for _ in range(4)] for _ in range(4)]
    if kind == "small":
        return [[(rng.randint(-40, 40), rng.randint(-40, 40)) for _ in range(4)] for _ in range(4)]
    return [[(rng.randint(low, high), rng.randint(low, high)) for _ in range(4)] for _ in range(4)]


def gram_matrix(rng, kind):
    # Gram entries of a real channel, or raw 27-bit values that no channel gives
    if kind == "raw":
        diag = [rng.randint(-G_LIMIT, G_LIMIT) for _ in range(4)]
        off = [(rng.randint(-G_LIMIT, G_LIMIT), rng.randint(-G_LIMIT, G_LIMIT)) for _ in range(6)]
        return diag, off
    if kind in ("plus", "minus", "mixed"):
        sign = {"plus": 1, "minus": -1}.get(kind)
        values = [G_LIMIT * (sign if sign else rng.choice((-1, 1))) for _ in range(16)]
        return values[:4], [(values[4 + 2 * k], values[5 + 2 * k]) for k in range(6)]
    if kind == "zero":
        return [0] * 4, [(0, 0)] * 6
    return gram(channel(rng, kind))


def pack_group(diag, off, ctx):
    value = 0
    for k, entry in enumerate(diag):
        value |= to_unsigned(entry, G_W) << (G_W * k)
    for k, (re, im) in enumerate(off):
        value |= to_unsigned(re, G_W) << (G_W * (4 + k))
        value |= to_unsigned(im, G_W) << (G_W * (10 + k))
    return value | ctx << (16 * G_W)


def pack_candidate(rank, s, adiag, aoff):
    value = 0
    for k, entry in enumerate(adiag):
        value |= to_unsigned(entry, A_W) << (A_W * k)
    for k, (re, im) in enumerate(aoff):
        value |= to_unsigned(re, A_W) << (A_W * (4 + k))
        value |= to_unsigned(im, A_W) << (A_W * (10 + k))
    return value | scale_code(s) << (16 * A_W) | (rank - 1) << (16 * A_W + 2)


def pack_codebook(rank, s, v):
    value = 0
    for row in range(4):
        for column in range(4):
            code = CODES[v[row][column]] if column < rank else 0
            value |= code << (45 - 3 * (4 * row + column))
    return value | scale_code(s) << 48 | (rank - 1) << 50


class Test:
    def __init__(self, rng):
        self.rng = rng
        self.groups = []
        self.candidates = []
        self.scores = []
        self.reports = []
        self.segments = []
        self.direct = []
        self.users = 0
        self.ties = 0

    def scores_for(self, mode, rank, adiag, aoff, s, noise):
        if mode == "model":
            score, _ = candidate_score(rank, adiag, aoff, scale_code(s), noise)
            return score
        if mode == "ties":
            return self.rng.choice((0, 700, 700, 1400))
        if mode == "flat":
            return 1234
        if mode == "max":
            return (1 << SCORE_W) - 1
        return self.rng.randrange(1 << SCORE_W)

    # one user of the chained segments, all its groups
    def user(self, groups, coherence, kinds, mode):
        user = self.rng.randrange(16)
        bank = self.users % 2
        self.users += 1
        carrier = self.rng.randrange(8)
        noise = self.rng.choice((0, 1, self.rng.randrange(1 << 24), (1 << 24) - 1))
        indices = subset(coherence)
        sums = {}
        for g in range(groups):
            diag, off = gram_matrix(self.rng, self.rng.choice(kinds))
            ctx = pack_ctx(user, g, g == groups - 1, bank, coherence, carrier, noise)
            self.groups.append(pack_group(diag, off, ctx))
            candidate_words = [0] * 64
            score_words = [0] * 64
            for index in indices:
                _, rank, _, s, v = CANDIDATES[index]
                adiag, aoff = project(diag, off, v)
                for value in adiag + [part for entry in aoff for part in entry]:
                    assert -(1 << (A_W - 1)) <= value < 1 << (A_W - 1)
                candidate_words[index] = pack_candidate(rank, s, adiag, aoff)
                score = self.scores_for(mode, rank, adiag, aoff, s, noise)
                score_words[index] = score
                sums[index] = sums.get(index, 0) + score if g else score
            self.candidates += candidate_words
            self.scores += score_words
        self.report(sums, indices, carrier, user, groups, coherence, bank)

    def report(self, sums, indices, carrier, user, groups, coherence, bank):
        best = indices[0]
        for index in indices:
            assert sums[index] < 1 << SUM_W
            if sums[index] > sums[best]:
                best = index
        if [sums[index] for index in indices].count(sums[best]) > 1:
            self.ties += 1
        word = pack_report(carrier, user, best, sums[best], groups, coherence)
        self.reports.append(word | bank << 64 | user << 65)

    def segment(self, kind, engines, loc, gap, users, reset_after=0):
        first_group = len(self.groups)
        first_report = len(self.reports)
        for groups, coherence, kinds, mode in users:
            self.user(groups, coherence, kinds, mode)
        self.segments.append((kind, len(self.groups) - first_group, first_group, len(self.reports) - first_report,
                              first_report, engines, loc, gap, reset_after))

    def event(self, time, engine, index, g, groups, user, bank, coherence, carrier, sums):
        score = self.rng.choice((self.rng.randrange(1 << SCORE_W), 500, 500))
        ctx = pack_ctx(user, g, g == groups - 1, bank, coherence, carrier, 0)
        sums[index] = sums.get(index, 0) + score if g else score
        return time, engine, index, score, ctx

    # results driven straight into the scorer, cycle by cycle
    def direct_segment(self, loc, users):
        first_report = len(self.reports)
        first_cycle = len(self.direct)
        events = []
        cycle = 4
        for number, (groups, coherence, spacing) in enumerate(users):
            user = self.rng.randrange(16)
            bank = self.users % 2
            self.users += 1
            carrier = self.rng.randrange(8)
            indices = subset(coherence)
            sums = {}
            # With a spacing, group g+1 of a candidate follows group g after
            # that many cycles on the other engine, every second group, so
            # the interlock is exercised (in a shared cycle the lower engine
            # holds the earlier group). Without one, both engines give a
            # result every 6 cycles, group by group.
            order = list(indices)
            self.rng.shuffle(order)
            if spacing is None:
                slots = [(g, index) for g in range(groups) for index in order]
                for position, (g, index) in enumerate(slots):
                    time = cycle + 6 * (position // 2)
                    events.append(self.event(time, position % 2, index, g, groups, user, bank, coherence, carrier,
                                             sums))
                engine_free = [time + 6, time + 6]
            else:
                engine_free = [cycle, cycle]
                for index in order:
                    previous = None
                    for g in range(groups):
                        engine = g % 2
                        time = engine_free[engine]
                        if previous is not None:
                            time = max(time, previous + (spacing if g % 2 else 8))
                            if time == previous and engine == 0:
                                time += 1
                        engine_free[engine] = time + 6
                        previous = time
                        events.append(self.event(time, engine, index, g, groups, user, bank, coherence, carrier,
                                                 sums))
            self.report(sums, indices, carrier, user, groups, coherence, bank)
            cycle = max(engine_free) + (2 if number % 2 == 0 else 300)
        length = max(time for time, *_ in events) + 1
        lines = [[0, 0, 0, 0, 0, 0, 0] for _ in range(length)]
        for time, engine, index, score, ctx in events:
            line = lines[time]
            assert not line[0] & (1 << engine)
            line[0] |= 1 << engine
            line[1 + 3 * engine:4 + 3 * engine] = [index, score, ctx]
        for valid, index0, score0, ctx0, index1, score1, ctx1 in lines:
            value = valid
            value |= index0 << 2 | score0 << 8 | ctx0 << 23
            value |= index1 << 62 | score1 << 68 | ctx1 << 83
            self.direct.append(value)
        self.segments.append((KIND_DIRECT, 0, 0, len(self.reports) - first_report, first_report, ENGINES_BOTH, loc,
                              0, first_cycle << 16 | length))


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("out")
    parser.add_argument("--seed", type=int, default=1)
    args = parser.parse_args()
    rng = random.Random(args.seed)
    os.makedirs(args.out, exist_ok=True)
    test = Test(rng)

    channels = ["random", "random", "small", "edge", "max", "min"]
    extremes = ["raw", "plus", "minus", "mixed", "max", "min", "edge", "zero"]

    # every subset with model scores, one and several groups
    test.segment(KIND_CHAINED, ENGINES_BOTH, LOC_ALWAYS, 0,
                 [(1, 0, channels, "model"), (1, 1, channels, "model"), (1, 2, channels, "model"),
                  (1, 3, channels, "model"), (3, 0, channels, "model"), (2, 2, channels, "model"),
                  (16, 1, channels, "random"), (4, 0, channels, "max")])
    # extreme and raw Gram matrices
    test.segment(KIND_CHAINED, ENGINES_BOTH, LOC_ALWAYS, 30,
                 [(rng.randint(1, 3), coherence, extremes, "random") for coherence in (2, 0, 1, 3, 2, 2)])
    # engine ready patterns
    test.segment(KIND_CHAINED, ENGINE_LOW, LOC_ALWAYS, 5,
                 [(2, 2, channels, "model"), (1, 0, channels, "ties")])
    test.segment(KIND_CHAINED, ENGINE_HIGH, LOC_ALWAYS, 0,
                 [(1, 1, channels, "model"), (2, 2, channels, "random")])
    test.segment(KIND_CHAINED, ENGINES_RANDOM, LOC_RANDOM, 12,
                 [(rng.randint(1, 4), rng.randrange(4), channels, rng.choice(("model", "random", "ties")))
                  for _ in range(6)])
    # ties, lowest index wins
    test.segment(KIND_CHAINED, ENGINES_BOTH, LOC_ALWAYS, 0,
                 [(1, 2, channels, "flat"), (2, 0, channels, "flat"), (3, 1, channels, "ties"),
                  (1, 2, channels, "ties")])
    # report back-pressure: the queue fills and the banks are held
    test.segment(KIND_CHAINED, ENGINES_BOTH, LOC_BLOCKED, 0,
                 [(1, 0, channels, "random") for _ in range(5)] + [(1, 2, channels, "model")])
    # reset in mid-traffic, then clean users
    test.segment(KIND_RESET, ENGINES_BOTH, LOC_ALWAYS, 0,
                 [(2, 2, channels, "random"), (1, 2, channels, "random"), (1, 0, channels, "random")],
                 reset_after=260)
    test.segment(KIND_CHAINED, ENGINES_BOTH, LOC_ALWAYS, 0,
                 [(1, 0, channels, "model"), (2, 2, channels, "model")])
    # scorer alone: interlock at each spacing, two results in one cycle
    test.direct_segment(LOC_ALWAYS, [(3, 0, 0), (3, 0, 1), (4, 1, 2), (2, 0, 3), (5, 0, 4), (16, 0, 1),
                                     (2, 2, 2), (1, 0, 0), (3, 2, None), (16, 1, None), (1, 0, None)])
    test.direct_segment(LOC_RANDOM, [(2, 0, 1), (2, 0, 3), (1, 0, None), (3, 1, 2)])
    # back-to-back single-group users of 62 candidates
    test.segment(KIND_THROUGHPUT, ENGINES_BOTH, LOC_ALWAYS, 0,
                 [(1, 2, channels, "random") for _ in range(8)])

    print(f"gen: {len(test.segments)} segments, {len(test.groups)} groups, {len(test.reports)} reports, "
          f"{len(test.direct)} direct cycles, {test.ties} reports won on a tie, seed {args.seed}")

    def write(name, values, digits):
        with open(os.path.join(args.out, name), "w") as handle:
            handle.write("".join(f"{value:0{digits}x}\n" for value in values))

    write("segments.hex", [kind | count << 4 | first << 16 | reports << 32 | first_report << 40 | engines << 48
                           | loc << 52 | gap << 56 | extra << 64
                           for kind, count, first, reports, first_report, engines, loc, gap, extra
                           in test.segments], 24)
    write("groups.hex", test.groups, 118)
    write("candidates.hex", test.candidates, 125)
    write("scores.hex", test.scores, 4)
    write("reports.hex", test.reports, 18)
    write("direct.hex", test.direct, 31)
    write("codebook.hex", [pack_codebook(rank, s, v) for _, rank, _, s, v in CANDIDATES], 13)
    write("subsets.hex", [sum(1 << index for index in subset(coherence)) for coherence in range(4)], 16)
    with open(os.path.join(args.out, "counts.hex"), "w") as handle:
        for value in (len(test.segments), len(test.groups), len(test.reports), len(test.direct)):
            handle.write(f"{value:08x}\n")


if __name__ == "__main__":
    main()
