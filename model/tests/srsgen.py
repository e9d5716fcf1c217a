"""Floating-point SRS generator for tests"""

import cmath
import math
import random


def is_prime(value):
    if value < 2:
        return False
    return all(value % divisor for divisor in range(2, math.isqrt(value) + 1))


def zc_length(length):
    n = length - 1
    while not is_prime(n):
        n -= 1
    return n


def zc_root(group, n_zc, v=0):
    # 3GPP TS 38.211, clause 5.2.2.1, for sequences of 72 or more
    qbar = n_zc * (group + 1) / 31
    return math.floor(qbar + 0.5) + v * (-1) ** math.floor(2 * qbar)


def zc_recip(n_zc):
    return ((1 << 25) // n_zc + 1) // 2


def port_sequence(length, q, n_zc, n_cs, comb4, port):
    # 3GPP TS 38.211, clause 6.4.1.4.2, four antenna ports
    n_cs_max = 12 if comb4 else 8
    shift = (n_cs + n_cs_max * port // 4) % n_cs_max
    alpha = 2 * math.pi * shift / n_cs_max
    values = []
    for n in range(length):
        m = n % n_zc
        base = cmath.exp(-1j * math.pi * q * m * (m + 1) / n_zc)
        values.append(cmath.exp(1j * alpha * n) * base)
    return values


def received(h, length, q, n_zc, n_cs, comb4, noise_rms=0.0, seed=1):
    # Return res[r] as (I, Q) integers for receive port r, with h[r][p] complex.
    generator = random.Random(seed)
    sequences = [port_sequence(length, q, n_zc, n_cs, comb4, p) for p in range(4)]
    runs = []
    for r in range(4):
        run = []
        for n in range(length):
            value = sum(h[r][p] * sequences[p][n] for p in range(4))
            value += complex(generator.gauss(0, noise_rms), generator.gauss(0, noise_rms))
            run.append((clip(round(value.real)), clip(round(value.imag))))
        runs.append(run)
    return runs


def clip(value):
    return max(-32768, min(32767, value))


def re32(value):
    return (value[0] & 0xFFFF) | (value[1] & 0xFFFF) << 16
