"""Estimator tests"""

import cmath
import math
import random

from srsgen import received, zc_length, zc_recip, zc_root
from tpmi.est import conj_multiply, cosine, estimate_run, group_sums, reference, sine
from tpmi.gram import unpack_word

# estimates come out turned by the table's half step
HALF_STEP = cmath.exp(1j * math.pi / 1024)

ESTIMATE_BOUND = 4.0


def test_sine_table():
    worst = 0.0
    for index in range(1024):
        angle = 2 * math.pi * (index + 0.5) / 1024
        worst = max(worst, abs(sine(index) - 32767 * math.sin(angle)))
        worst = max(worst, abs(cosine(index) - 32767 * math.cos(angle)))
    print(f"table error {worst:.3f} LSB")
    assert worst <= 0.5


def test_reference_phase():
    cases = [(25, 139, 1, True), (7, 89, 3, False), (1, 11, 0, False), (810, 811, 11, True),
             (1000, 1627, 7, False)]
    for q, n_zc, n_cs, comb4 in cases:
        modulus = 12 if comb4 else 8
        length = 2 * n_zc + 5
        phases = reference(length, q, n_zc, zc_recip(n_zc), n_cs, comb4)
        assert len(phases) == length
        for n, (psi, c, s) in enumerate(phases):
            m = n % n_zc
            turns = q * m * (m + 1) / 2 / n_zc - n_cs * n / modulus
            distance = (psi - 1024 * turns) % 1024
            assert min(distance, 1024 - distance) < 1, (q, n_zc, n)
            assert (c, s) == (cosine(psi), sine(psi))
    print(f"{len(cases)} reference cases")


def test_conj_multiply():
    generator = random.Random(5)
    for _ in range(1000):
        y = (generator.randrange(-32768, 32768), generator.randrange(-32768, 32768))
        psi = generator.randrange(1024)
        zr, zi = conj_multiply(y, cosine(psi), sine(psi))
        exact = complex(*y) * complex(cosine(psi), sine(psi)) / 32768
        assert abs(zr - exact.real) <= 0.5 and abs(zi - exact.imag) <= 0.5
        assert -(1 << 17) <= zr < 1 << 17 and -(1 << 17) <= zi < 1 << 17


def block_counts(groups, res_per_group):
    z = [(1, 0)] * (groups * res_per_group)
    _, counts = group_sums(z, groups, res_per_group)
    return counts


def test_blocks_follow_their_first_re():
    counts = block_counts(4, 51)
    print(f"51 REs per group: {counts} blocks")
    assert counts == [13, 13, 13, 12]
    counts = block_counts(2, 102)
    print(f"102 REs per group: {counts} blocks")
    assert counts == [26, 25]
    assert block_counts(1, 51) == [12]
    assert block_counts(3, 8) == [2, 2, 2]


def test_block_crossing_a_boundary():
    # Give every block its own value so that a misplaced block shows in the sums.
    res_per_group = 51
    z = []
    for n in range(2 * res_per_group):
        z.append((n // 4 + 1, 0))
    sums, counts = group_sums(z, 2, res_per_group)
    assert counts == [13, 12]
    assert sums[0][0] == (4 * sum(range(1, 14)), 0)
    assert sums[1][0] == (4 * sum(range(14, 26)), 0)
    assert all(term == (0, 0) for term in sums[0][1:] + sums[1][1:])


def random_channel(seed, magnitude):
    generator = random.Random(seed)
    return [[cmath.rect(magnitude * generator.uniform(0.3, 1.0), generator.uniform(-math.pi, math.pi))
             for _ in range(4)] for _ in range(4)]


def estimate_error(h, length, groups, res_per_group, n_cs, comb4, seed):
    n_zc = zc_length(length)
    q = zc_root(seed % 30, n_zc)
    runs = received(h, length, q, n_zc, n_cs, comb4)
    worst = 0.0
    for r in range(4):
        words = estimate_run(runs[r], q, n_zc, zc_recip(n_zc), n_cs, comb4, groups, res_per_group)
        assert len(words) == groups
        for word in words:
            row = unpack_word(word)
            for p in range(4):
                assert abs(complex(*row[p])) > 0.25 * abs(h[r][p])
                worst = max(worst, abs(complex(*row[p]) - h[r][p] * HALF_STEP))
    return worst


def test_single_shift_on_comb_4():
    # n_cs = 1 on comb 4 puts the UE ports at shifts 1, 4, 7 and 10 of 12.
    h = random_channel(21, 2000)
    worst = estimate_error(h, 204, 4, 51, 1, True, 21)
    print(f"comb 4, n_cs 1: worst estimate error {worst:.2f} LSB")
    assert worst <= ESTIMATE_BOUND


def test_shifts_and_combs():
    cases = [(96, 4, 24, 0, False), (96, 4, 24, 3, False), (816, 16, 51, 5, True), (1632, 16, 102, 2, False)]
    for length, groups, res_per_group, n_cs, comb4 in cases:
        h = random_channel(length + n_cs, 1500)
        worst = estimate_error(h, length, groups, res_per_group, n_cs, comb4, length)
        print(f"{length} REs, n_cs {n_cs}, comb {4 if comb4 else 2}: worst error {worst:.2f} LSB")
        assert worst <= ESTIMATE_BOUND
