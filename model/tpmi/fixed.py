"""Fixed-point arithmetic"""

from fractions import Fraction
import math


def rnd(x, k):
    if k < 0:
        raise ValueError("negative rounding shift")
    if k == 0:
        return x
    return (x + (1 << (k - 1))) >> k


def sat(x, bits):
    high = (1 << (bits - 1)) - 1
    low = -(1 << (bits - 1))
    return min(high, max(low, x))


def usat(x, bits):
    return min((1 << bits) - 1, max(0, x))


def bitlen(x):
    if x < 0:
        raise ValueError("bitlen of a negative value")
    return x.bit_length()


def round_half_up(value):
    # Keep exact ratios exact so that table constants never depend on float rounding.
    if isinstance(value, (int, Fraction)):
        return math.floor(Fraction(value) + Fraction(1, 2))
    return math.floor(value + 0.5)


def crnd(z, k):
    return (rnd(z[0], k), rnd(z[1], k))


def csat(z, bits):
    return (sat(z[0], bits), sat(z[1], bits))


def to_signed(value, bits):
    value &= (1 << bits) - 1
    if value >> (bits - 1):
        value -= 1 << bits
    return value


def to_unsigned(value, bits):
    return value & ((1 << bits) - 1)
