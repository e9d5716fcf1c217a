"""Uplink codebook"""

# Precoders of 3GPP TS 38.211, clause 6.3.1.5, four antenna ports with
# transform precoding disabled: Table 6.3.1.5-3 (rank 1), Table 6.3.1.5-5
# (rank 2), Table 6.3.1.5-6 (rank 3) and Table 6.3.1.5-7 (rank 4). The
# normalization factor is left out and kept as s = 1 / factor^2.

# parse one symbol
def _entry(symbol):
    values = {"0": (0, 0), "1": (1, 0), "-1": (-1, 0), "j": (0, 1), "-j": (0, -1)}
    return values[symbol]


# parse rows separated by semicolons, row = antenna port
def _matrix(text):
    return [[_entry(symbol) for symbol in row.split()] for row in text.split(";")]


# build a column vector
def _column(text):
    return [[_entry(symbol)] for symbol in text.split()]


RANK1 = [
    (4, "1 0 0 0"), (4, "0 1 0 0"), (4, "0 0 1 0"), (4, "0 0 0 1"),
    (4, "1 0 1 0"), (4, "1 0 -1 0"), (4, "1 0 j 0"), (4, "1 0 -j 0"),
    (4, "0 1 0 1"), (4, "0 1 0 -1"), (4, "0 1 0 j"), (4, "0 1 0 -j"),
    (4, "1 1 1 1"), (4, "1 1 j j"), (4, "1 1 -1 -1"), (4, "1 1 -j -j"),
    (4, "1 j 1 j"), (4, "1 j j -1"), (4, "1 j -1 -j"), (4, "1 j -j 1"),
    (4, "1 -1 1 -1"), (4, "1 -1 j -j"), (4, "1 -1 -1 1"), (4, "1 -1 -j j"),
    (4, "1 -j 1 -j"), (4, "1 -j j 1"), (4, "1 -j -1 j"), (4, "1 -j -j -1"),
]

RANK2 = [
    (4, "1 0; 0 1; 0 0; 0 0"),
    (4, "1 0; 0 0; 0 1; 0 0"),
    (4, "1 0; 0 0; 0 0; 0 1"),
    (4, "0 0; 1 0; 0 1; 0 0"),
    (4, "0 0; 1 0; 0 0; 0 1"),
    (4, "0 0; 0 0; 1 0; 0 1"),
    (4, "1 0; 0 1; 1 0; 0 -j"),
    (4, "1 0; 0 1; 1 0; 0 j"),
    (4, "1 0; 0 1; -j 0; 0 1"),
    (4, "1 0; 0 1; -j 0; 0 -1"),
    (4, "1 0; 0 1; -1 0; 0 -j"),
    (4, "1 0; 0 1; -1 0; 0 j"),
    (4, "1 0; 0 1; j 0; 0 1"),
    (4, "1 0; 0 1; j 0; 0 -1"),
    (8, "1 1; 1 1; 1 -1; 1 -1"),
    (8, "1 1; 1 1; j -j; j -j"),
    (8, "1 1; j j; 1 -1; j -j"),
    (8, "1 1; j j; j -j; -1 1"),
    (8, "1 1; -1 -1; 1 -1; -1 1"),
    (8, "1 1; -1 -1; j -j; -j j"),
    (8, "1 1; -j -j; 1 -1; -j j"),
    (8, "1 1; -j -j; j -j; 1 -1"),
]

RANK3 = [
    (4, "1 0 0; 0 1 0; 0 0 1; 0 0 0"),
    (4, "1 0 0; 0 1 0; 1 0 0; 0 0 1"),
    (4, "1 0 0; 0 1 0; -1 0 0; 0 0 1"),
    (12, "1 1 1; 1 -1 1; 1 1 -1; 1 -1 -1"),
    (12, "1 1 1; 1 -1 1; j j -j; j -j -j"),
    (12, "1 1 1; -1 1 -1; 1 1 -1; -1 1 1"),
    (12, "1 1 1; -1 1 -1; j j -j; -j j j"),
]

RANK4 = [
    (4, "1 0 0 0; 0 1 0 0; 0 0 1 0; 0 0 0 1"),
    (8, "1 1 0 0; 0 0 1 1; 1 -1 0 0; 0 0 1 -1"),
    (8, "1 1 0 0; 0 0 1 1; j -j 0 0; 0 0 j -j"),
    (16, "1 1 1 1; 1 -1 1 -1; 1 1 -1 -1; 1 -1 -1 1"),
    (16, "1 1 1 1; 1 -1 1 -1; j j -j -j; j -j -j j"),
]

# TPMI count kept by each coherence capability, per rank
SUBSET_SIZES = {
    0: (4, 6, 1, 1),
    1: (12, 14, 3, 3),
    2: (28, 22, 7, 5),
}


# list the candidates in index order
def _build():
    candidates = []
    tables = (
        (1, [(s, _column(text)) for s, text in RANK1]),
        (2, [(s, _matrix(text)) for s, text in RANK2]),
        (3, [(s, _matrix(text)) for s, text in RANK3]),
        (4, [(s, _matrix(text)) for s, text in RANK4]),
    )
    for rank, table in tables:
        for tpmi, (s, matrix) in enumerate(table):
            candidates.append((len(candidates), rank, tpmi, s, matrix))
    return candidates


CANDIDATES = _build()

RANK_START = (0, 28, 50, 57)


def subset(coherence):
    sizes = SUBSET_SIZES[min(coherence & 3, 2)]
    indices = []
    for rank_index, count in enumerate(sizes):
        start = RANK_START[rank_index]
        indices.extend(range(start, start + count))
    return indices


def scale_code(s):
    return s // 4 - 1
