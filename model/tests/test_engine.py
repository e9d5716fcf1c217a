"""Inverse engine tests"""

import math
import random

import numpy as np

from tpmi.engine import LOWER, candidate_score, log2_q8, recip

RECIP_BOUND = 2.0 ** -15
LOG_BOUND = 2.0
LAYER_BOUND = 4.0
SMALL_NOISE_TERM = 64
SMALL_NOISE_BOUND = 205.0
HIGH_P99_BOUND = 8.0
HIGH_WORST_BOUND = 128.0


def test_recip_and_log_over_every_pivot():
    print("sweeping 2^19 - 1 pivots")
    worst_recip = 0.0
    worst_log = 0.0
    for d in range(1, 1 << 19):
        e, rho = recip(d)
        assert 1 <= rho <= 1 << 17
        worst_recip = max(worst_recip, abs(rho * 2.0 ** -(17 + e) * d - 1))
        worst_log = max(worst_log, abs(log2_q8(d) - 256 * math.log2(d)))
    print(f"recip relative error {worst_recip:.3e}, log error {worst_log:.3f} / 256")
    assert worst_recip < RECIP_BOUND
    assert worst_log < LOG_BOUND


def test_log_table_points():
    assert log2_q8(1) == 0 + 1
    assert log2_q8(2) == 256 + 1
    assert log2_q8((1 << 19) - 1) == 256 * 18 + 255


def random_case(generator, rank, scale=None):
    h = generator.standard_normal((4, rank)) + 1j * generator.standard_normal((4, rank))
    h *= 10 ** generator.uniform(1.0, 3.5) if scale is None else scale
    a = h.conj().T @ h
    diag = [0] * 4
    off = [(0, 0)] * 6
    for k in range(rank):
        diag[k] = int(round(a[k, k].real))
    for position, (i, k) in enumerate(LOWER):
        if i < rank:
            off[position] = (int(round(a[i, k].real)), int(round(a[i, k].imag)))
    return diag, off


def float_score(rank, diag, off, s, noise):
    a = np.zeros((rank, rank), dtype=complex)
    for k in range(rank):
        a[k, k] = diag[k]
    for position, (i, k) in enumerate(LOWER):
        if i < rank:
            a[i, k] = complex(*off[position])
            a[k, i] = complex(off[position][0], -off[position][1])
    noise_term = s * max(noise, 1)
    sign, logdet = np.linalg.slogdet(np.eye(rank) + a / noise_term)
    assert sign > 0
    return 256 * logdet / math.log(2)


def test_scores_against_float():
    # Compare with 256 log2 det(I + A / (s sigma^2)). Below a layer SINR of 2^5, with a noise
    # term s max(sigma^2, 1) of at least SMALL_NOISE_TERM, each layer is within LAYER_BOUND. Up
    # to 2^10 a badly conditioned candidate can lose more, because the elimination factor keeps
    # 9 fraction bits, so only the 99th percentile is held there.
    generator = np.random.default_rng(7)
    for rank in range(1, 5):
        low_errors = []
        high_errors = []
        for _ in range(500):
            diag, off = random_case(generator, rank)
            scale = int(generator.integers(0, 4))
            s = 4 * (scale + 1)
            snr_bits = generator.uniform(0, 10)
            noise = int(max(diag[:rank]) / s / 2 ** snr_bits) + 1
            if noise >= 1 << 24:
                continue
            score, pivots = candidate_score(rank, diag, off, scale, noise)
            assert len(pivots) == rank
            error = abs(score - float_score(rank, diag, off, s, noise))
            if snr_bits < 5 and s * max(noise, 1) >= SMALL_NOISE_TERM:
                low_errors.append(error)
                assert error <= LAYER_BOUND * rank, (rank, diag, off, scale, noise)
            elif snr_bits < 5:
                assert error <= SMALL_NOISE_BOUND, (rank, diag, off, scale, noise)
            else:
                high_errors.append(error)
        high_p99 = float(np.percentile(high_errors, 99))
        print(f"rank {rank}: {len(low_errors)} + {len(high_errors)} candidates, "
              f"worst {max(low_errors):.2f} below 2^5, "
              f"p99 {high_p99:.2f} and worst {max(high_errors):.2f} above")
        assert len(low_errors) > 200 and len(high_errors) > 200
        assert high_p99 <= HIGH_P99_BOUND * rank
        assert max(high_errors) <= HIGH_WORST_BOUND


def test_small_noise_term():
    # Below a noise term of SMALL_NOISE_TERM the normalization can't scale up, so the pivots of
    # weak rank-2 to rank-4 candidates are integers of a few LSBs that the elimination rounds by
    # whole LSBs. Hold those candidates to SMALL_NOISE_BOUND below a layer SINR of 2^5.
    generator = np.random.default_rng(11)
    for rank in range(1, 5):
        errors = []
        while len(errors) < 1000:
            scale = int(generator.integers(0, 4))
            s = 4 * (scale + 1)
            noise = int(generator.integers(0, 16))
            noise_term = s * max(noise, 1)
            if noise_term >= SMALL_NOISE_TERM:
                continue
            diag, off = random_case(generator, rank, math.sqrt(noise_term) * 10 ** generator.uniform(-0.5, 1.0) / 2)
            if max(diag[:rank]) >= 32 * noise_term or min(diag[:rank]) < 1:
                continue
            score, _ = candidate_score(rank, diag, off, scale, noise)
            errors.append(abs(score - float_score(rank, diag, off, s, noise)))
        print(f"rank {rank}: worst {max(errors):.1f} / 256 over {len(errors)} candidates")
        assert max(errors) <= SMALL_NOISE_BOUND


def test_saturated_layer():
    score, pivots = candidate_score(1, [1 << 29, 0, 0, 0], [(0, 0)] * 6, 0, 1)
    assert score == 4096
    assert pivots[0] == 1 << 17


def test_entries_past_rank_are_ignored():
    generator = random.Random(3)
    diag = [5000, 7000, 9000, 11000]
    off = [(generator.randint(-999, 999), generator.randint(-999, 999)) for _ in range(6)]
    for rank in range(1, 4):
        noisy_diag = diag[:rank] + [generator.randint(-(1 << 30), 1 << 30) for _ in range(4 - rank)]
        noisy_off = [value if i < rank else (generator.randint(-(1 << 30), 1 << 30), 7)
                     for value, (i, _) in zip(off, LOWER)]
        assert candidate_score(rank, diag, off, 1, 50) == candidate_score(rank, noisy_diag, noisy_off, 1, 50)


def test_zero_noise_counts_as_one():
    diag = [300, 200, 100, 50]
    off = [(10, -3), (4, 4), (0, 1), (7, 0), (1, 1), (2, -2)]
    assert candidate_score(4, diag, off, 2, 0) == candidate_score(4, diag, off, 2, 1)
