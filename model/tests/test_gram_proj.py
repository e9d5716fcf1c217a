"""Gram and projection tests"""

import random

import numpy as np

from tpmi.codebook import CANDIDATES
from tpmi.engine import LOWER
from tpmi.fixed import rnd
from tpmi.gram import UPPER, gram, pack_read, pack_word, unpack_read, unpack_word
from tpmi.proj import project


def random_h(generator, limit=32768):
    return [[(generator.randrange(-limit, limit), generator.randrange(-limit, limit)) for _ in range(4)]
            for _ in range(4)]


def to_array(h):
    return np.array([[complex(*entry) for entry in row] for row in h])


def test_word_packing():
    generator = random.Random(11)
    for _ in range(200):
        h = random_h(generator)
        words = [pack_word(row) for row in h]
        assert all(0 <= word < 1 << 128 for word in words)
        assert unpack_word(words) == h
        assert unpack_word(words[2]) == h[2]
        combined = pack_read(h)
        assert combined >> 128 * 3 == words[3]
        assert unpack_read(combined) == h
    assert pack_word([(-1, 0), (0, 0), (0, 0), (0, 0)]) == 0xFFFF
    assert pack_word([(0, 0), (0, 0), (0, 0), (0, -2)]) == 0xFFFE << 112


def test_gram_against_numpy():
    generator = random.Random(12)
    for _ in range(300):
        h = random_h(generator)
        diag, off = gram(h)
        exact = to_array(h).conj().T @ to_array(h)
        for i in range(4):
            assert diag[i] == rnd(int(exact[i, i].real), 8)
        for position, (i, j) in enumerate(UPPER):
            assert off[position] == (rnd(int(exact[i, j].real), 8), rnd(int(exact[i, j].imag), 8))


def test_gram_extremes_fit_27_bits():
    h = [[(-32768, -32768)] * 4 for _ in range(4)]
    diag, off = gram(h)
    assert max(diag) < 1 << 26
    assert all(abs(part) < 1 << 26 for entry in off for part in entry)


def test_projection_against_numpy():
    generator = random.Random(13)
    for trial in range(20):
        h = random_h(generator)
        diag, off = gram(h)
        g = np.zeros((4, 4), dtype=complex)
        for i in range(4):
            g[i, i] = diag[i]
        for position, (i, j) in enumerate(UPPER):
            g[i, j] = complex(*off[position])
            g[j, i] = g[i, j].conjugate()
        for index, rank, tpmi, s, v in CANDIDATES:
            a = to_array(v).conj().T @ g @ to_array(v)
            adiag, aoff = project(diag, off, v)
            for k in range(4):
                assert adiag[k] == (int(a[k, k].real) if k < rank else 0)
            for position, (i, k) in enumerate(LOWER):
                expected = (int(a[i, k].real), int(a[i, k].imag)) if i < rank else (0, 0)
                assert aoff[position] == expected
            assert all(abs(value) < 1 << 30 for value in adiag)
            assert all(abs(part) < 1 << 30 for entry in aoff for part in entry)
