"""Projection onto a precoder"""

from .engine import LOWER
from .gram import full_matrix


def _cmul(a, b):
    return (a[0] * b[0] - a[1] * b[1], a[0] * b[1] + a[1] * b[0])


def _conj(a):
    return (a[0], -a[1])


def project(diag, off, v):
    rank = len(v[0])
    g = full_matrix(diag, off)

    # form G V
    gv = []
    for a in range(4):
        row = []
        for k in range(rank):
            re = 0
            im = 0
            for b in range(4):
                product = _cmul(g[a][b], v[b][k])
                re += product[0]
                im += product[1]
            row.append((re, im))
        gv.append(row)

    # form V^H (G V)
    def entry(i, k):
        re = 0
        im = 0
        for a in range(4):
            product = _cmul(_conj(v[a][i]), gv[a][k])
            re += product[0]
            im += product[1]
        return re, im

    adiag = [entry(k, k)[0] if k < rank else 0 for k in range(4)]
    aoff = [entry(i, k) if i < rank else (0, 0) for i, k in LOWER]
    return adiag, aoff
