"""Codebook tests"""

from tpmi.codebook import CANDIDATES, subset

S_TABLE = {
    1: {tpmi: 4 for tpmi in range(28)},
    2: {tpmi: 4 if tpmi < 14 else 8 for tpmi in range(22)},
    3: {tpmi: 4 if tpmi < 3 else 12 for tpmi in range(7)},
    4: {0: 4, 1: 8, 2: 8, 3: 16, 4: 16},
}

UNIT_ENTRIES = {(0, 0), (1, 0), (-1, 0), (0, 1), (0, -1)}


def gram_of(v):
    rank = len(v[0])
    result = [[0j] * rank for _ in range(rank)]
    for i in range(rank):
        for k in range(rank):
            result[i][k] = sum(complex(*v[a][i]).conjugate() * complex(*v[a][k]) for a in range(4))
    return result


def test_count_and_order():
    print(f"{len(CANDIDATES)} candidates")
    assert len(CANDIDATES) == 62
    assert [c[0] for c in CANDIDATES] == list(range(62))
    ranks = [c[1] for c in CANDIDATES]
    assert ranks == [1] * 28 + [2] * 22 + [3] * 7 + [4] * 5
    for index, rank, tpmi, s, v in CANDIDATES:
        assert S_TABLE[rank][tpmi] == s
        assert len(v) == 4
        assert all(len(row) == rank for row in v)
        assert all(entry in UNIT_ENTRIES for row in v for entry in row)


def test_distinct_precoders():
    shapes = {(c[1], tuple(tuple(row) for row in c[4])) for c in CANDIDATES}
    assert len(shapes) == 62


def test_orthogonal_columns_and_power():
    for index, rank, tpmi, s, v in CANDIDATES:
        product = gram_of(v)
        for i in range(rank):
            for k in range(rank):
                if i != k:
                    assert product[i][k] == 0, index
        # Total power is at most 1 after the normalization 1 / sqrt(s).
        total = sum(product[k][k].real for k in range(rank)) / s
        assert total <= 1, index


def nonzero_ports(column):
    return {port for port, entry in enumerate(column) if entry != (0, 0)}


def test_coherence_structure():
    non_coherent = set(subset(0))
    partial = set(subset(1))
    for index, rank, tpmi, s, v in CANDIDATES:
        columns = [[v[a][k] for a in range(4)] for k in range(rank)]
        if index in non_coherent:
            assert all(len(nonzero_ports(column)) == 1 for column in columns), index
            ports = [nonzero_ports(column).pop() for column in columns]
            assert len(set(ports)) == rank
        elif index in partial:
            for column in columns:
                ports = nonzero_ports(column)
                assert ports <= {0, 2} or ports <= {1, 3}, index
            assert any(len(nonzero_ports(column)) == 2 for column in columns), index
        else:
            assert all(len(nonzero_ports(column)) == 4 for column in columns), index
            assert rank * gram_of(v)[0][0].real == s


def test_subsets():
    sizes = [len(subset(coherence)) for coherence in range(4)]
    print(f"subset sizes {sizes}")
    assert sizes == [12, 32, 62, 62]
    assert subset(0) == [0, 1, 2, 3, 28, 29, 30, 31, 32, 33, 50, 57]
    assert subset(1) == list(range(12)) + list(range(28, 42)) + [50, 51, 52, 57, 58, 59]
    assert subset(2) == list(range(62))
    assert set(subset(0)) < set(subset(1)) < set(subset(2))
