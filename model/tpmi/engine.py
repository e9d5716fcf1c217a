"""Inverse engine"""

from fractions import Fraction
import math

from .fixed import bitlen, rnd, round_half_up, sat

SCALE = (4, 8, 12, 16)

# (i, k) of each lower entry, in the order of the off-diagonal lists
LOWER = ((1, 0), (2, 0), (3, 0), (2, 1), (3, 1), (3, 2))

RECIP_TABLE = tuple(round_half_up(Fraction(1 << 25, 257 + 2 * f)) for f in range(128))
LOG_TABLE = tuple(round_half_up(256 * math.log2(1 + (f + 0.5) / 128)) for f in range(128))


def normalize(x):
    # Return e and the 19-bit mantissa with its leading one at bit 18.
    if x < 1 or x >= 1 << 19:
        raise ValueError(f"value {x} outside 1 .. 2^19 - 1")
    e = bitlen(x) - 1
    return e, x << (18 - e)


def recip(d):
    e, x = normalize(d)
    f = (x >> 11) & 0x7F
    rho0 = RECIP_TABLE[f]
    y = rnd(x * rho0, 18)
    z = (1 << 18) - y
    rho = min(1 << 17, max(1, rnd(rho0 * z, 17)))
    return e, rho


def log2_q8(x):
    e, mantissa = normalize(x)
    f = (mantissa >> 11) & 0x7F
    return 256 * e + LOG_TABLE[f]


def candidate_score(rank, diag, off, scale, noise):
    if rank < 1 or rank > 4:
        raise ValueError(f"rank {rank}")
    size = rank

    # add the scaled noise
    noise_term = SCALE[scale] * max(noise, 1)
    mkk = [diag[k] + noise_term for k in range(size)]

    # normalize to 20 bits
    largest = max(max(m, 0) for m in mkk)
    shift = max(0, bitlen(largest) - 18)
    matrix = {}
    for k in range(size):
        matrix[(k, k)] = (sat(rnd(mkk[k], shift), 20), 0)
    for position, (i, k) in enumerate(LOWER):
        if i < size:
            re, im = off[position]
            matrix[(i, k)] = (sat(rnd(re, shift), 20), sat(rnd(im, shift), 20))
    floor_term = max(1, sat(rnd(noise_term, shift), 20))

    # eliminate column by column
    pivots = []
    for k in range(size):
        pivot = max(matrix[(k, k)][0], floor_term)
        pivots.append(pivot)
        if k == size - 1:
            break
        e, rho = recip(pivot)
        factors = {}
        for i in range(k + 1, size):
            re, im = matrix[(i, k)]
            factors[i] = (sat(rnd(re * rho, 8 + e), 20), sat(rnd(im * rho, 8 + e), 20))
        for i in range(k + 1, size):
            vr, vi = factors[i]
            for j in range(k + 1, i):
                mr, mi = matrix[(j, k)]
                target_re, target_im = matrix[(i, j)]
                product_re = vr * mr + vi * mi
                product_im = vi * mr - vr * mi
                matrix[(i, j)] = (sat(target_re - rnd(product_re, 9), 20),
                                  sat(target_im - rnd(product_im, 9), 20))
            mr, mi = matrix[(i, k)]
            matrix[(i, i)] = (sat(matrix[(i, i)][0] - rnd(vr * mr + vi * mi, 9), 20), 0)

    # sum the layer scores
    floor_log = log2_q8(floor_term)
    score = 0
    for pivot in pivots:
        score += min(4096, max(0, log2_q8(pivot) - floor_log))
    return score, pivots
