"""Gram matrix and channel-buffer words"""

from .fixed import rnd, to_signed, to_unsigned

# (i, j) of each upper entry, in the order of the off-diagonal lists
UPPER = ((0, 1), (0, 2), (0, 3), (1, 2), (1, 3), (2, 3))


def pack_word(row):
    word = 0
    for p, (re, im) in enumerate(row):
        word |= (to_unsigned(re, 16) | to_unsigned(im, 16) << 16) << (32 * p)
    return word


def _unpack_one(word):
    row = []
    for p in range(4):
        part = (word >> (32 * p)) & 0xFFFFFFFF
        row.append((to_signed(part, 16), to_signed(part >> 16, 16)))
    return row


def unpack_word(words):
    # Take one 128-bit word (one receive port) or a list of four (H).
    if isinstance(words, int):
        return _unpack_one(words)
    return [_unpack_one(word) for word in words]


def pack_read(h):
    value = 0
    for r, row in enumerate(h):
        value |= pack_word(row) << (128 * r)
    return value


def unpack_read(value):
    mask = (1 << 128) - 1
    return [_unpack_one((value >> (128 * r)) & mask) for r in range(4)]


def gram(h):
    diag = []
    for i in range(4):
        total = sum(h[r][i][0] * h[r][i][0] + h[r][i][1] * h[r][i][1] for r in range(4))
        diag.append(rnd(total, 8))

    # conj(H_ri) H_rj, part by part
    off = []
    for i, j in UPPER:
        total_re = 0
        total_im = 0
        for r in range(4):
            ar, ai = h[r][i]
            br, bi = h[r][j]
            total_re += ar * br + ai * bi
            total_im += ar * bi - ai * br
        off.append((rnd(total_re, 8), rnd(total_im, 8)))
    return diag, off


def full_matrix(diag, off):
    matrix = [[(0, 0)] * 4 for _ in range(4)]
    for i in range(4):
        matrix[i][i] = (diag[i], 0)
    for position, (i, j) in enumerate(UPPER):
        re, im = off[position]
        matrix[i][j] = (re, im)
        matrix[j][i] = (re, -im)
    return matrix
