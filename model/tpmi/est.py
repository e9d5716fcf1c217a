"""SRS estimator"""

from fractions import Fraction
import math

from .fixed import rnd, round_half_up, sat
from .gram import pack_word

SINE_TABLE = tuple(round_half_up(32767 * math.sin(2 * math.pi * (o + 0.5) / 1024)) for o in range(256))

# Set RB(0) to 0, because a group without blocks has a zero sum anyway.
BLOCK_RECIP = (0,) + tuple(round_half_up(Fraction(1 << 16, nb)) for nb in range(1, 65))


def sine(index):
    quadrant = (index >> 8) & 3
    offset = index & 0xFF
    if quadrant == 0:
        return SINE_TABLE[offset]
    if quadrant == 1:
        return SINE_TABLE[255 - offset]
    if quadrant == 2:
        return -SINE_TABLE[offset]
    return -SINE_TABLE[255 - offset]


def cosine(index):
    return sine((index + 256) & 0x3FF)


def shift_phase(c, modulus):
    return round_half_up(Fraction(1024 * c, modulus))


def reference(n_count, q, n_zc, zc_recip, n_cs, comb4):
    if n_zc < 1:
        raise ValueError("N_ZC must be at least 1")
    modulus = 12 if comb4 else 8
    phases = []
    m = 0
    p_value = 0
    d_value = q % n_zc
    shift = 0
    for _ in range(n_count):
        psi = (rnd(p_value * zc_recip, 14) - shift_phase(shift, modulus)) % 1024
        phases.append((psi, cosine(psi), sine(psi)))

        # step the Zadoff-Chu and cyclic-shift recurrences
        m += 1
        if m == n_zc:
            m = 0
            p_value = 0
            d_value = q % n_zc
        else:
            p_value = (p_value + d_value) % n_zc
            d_value = (d_value + q) % n_zc
        shift = (shift + n_cs) % modulus
    return phases


def conj_multiply(y, c, s):
    yr, yi = y
    return rnd(yr * c - yi * s, 15), rnd(yr * s + yi * c, 15)


# (-j)^(pk) as (re, im)
_TWIDDLE = ((1, 0), (0, -1), (-1, 0), (0, 1))


def separate(block):
    terms = []
    for p in range(4):
        re = 0
        im = 0
        for k, (zr, zi) in enumerate(block):
            wr, wi = _TWIDDLE[(p * k) % 4]
            re += zr * wr - zi * wi
            im += zr * wi + zi * wr
        terms.append((re, im))
    return terms


def group_sums(z, groups, res_per_group):
    sums = [[(0, 0)] * 4 for _ in range(groups)]
    counts = [0] * groups
    for b in range(len(z) // 4):
        g = (4 * b) // res_per_group
        if g >= groups:
            break
        terms = separate(z[4 * b:4 * b + 4])
        sums[g] = [(s[0] + t[0], s[1] + t[1]) for s, t in zip(sums[g], terms)]
        counts[g] += 1
    return sums, counts


def average(sums, count):
    factor = BLOCK_RECIP[count]
    return [(sat(rnd(re * factor, 18), 16), sat(rnd(im * factor, 18), 16)) for re, im in sums]


def estimate_run(res, q, n_zc, zc_recip, n_cs, comb4, groups, res_per_group):
    if len(res) != groups * res_per_group:
        raise ValueError(f"{len(res)} REs for {groups} groups of {res_per_group}")
    phases = reference(len(res), q, n_zc, zc_recip, n_cs, comb4)
    z = [conj_multiply(y, c, s) for y, (_, c, s) in zip(res, phases)]
    sums, counts = group_sums(z, groups, res_per_group)
    return [pack_word(average(sums[g], counts[g])) for g in range(groups)]
