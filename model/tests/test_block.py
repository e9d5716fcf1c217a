"""Block model tests"""

import cmath
import math

import numpy as np

from srsgen import re32, received, zc_length, zc_recip, zc_root
from tpmi.block import (ADDR_CLEAR, ADDR_CTRL, ADDR_ID, ADDR_OCC_DROPS, ADDR_REPORTS, ADDR_RUN_DROPS,
                        ADDR_STATUS, ADDR_USER_EN, Block, score_user, unpack_report)
from tpmi.codebook import CANDIDATES, scale_code, subset
from tpmi.engine import candidate_score
from tpmi.est import estimate_run
from tpmi.gram import gram, pack_word, unpack_word
from tpmi.proj import project


def user_address(user, offset):
    return 0x100 + 0x20 * user + offset


def configure(block, user, groups=2, res_per_group=12, n_cs=0, comb4=False, noise=64, coherence=2,
              n_zc=23, q=5):
    block.write(user_address(user, 0x00), q | n_zc << 16)
    block.write(user_address(user, 0x04), zc_recip(n_zc))
    block.write(user_address(user, 0x08), n_cs | int(comb4) << 8 | (groups - 1) << 16 | res_per_group << 24)
    block.write(user_address(user, 0x0C), noise)
    block.write(user_address(user, 0x10), coherence)
    block.write(ADDR_USER_EN, block.read(ADDR_USER_EN) | 1 << user)


def ramp(length, seed=0):
    return [((37 * n + seed) % 2001 - 1000, (53 * n + 3 * seed) % 1801 - 900) for n in range(length)]


def send(block, user, port, res, carrier=0, sop=True, eop=True):
    for n, value in enumerate(res):
        block.sample(1, sop and n == 0, eop and n == len(res) - 1, carrier, user, port, re32(value))


def send_occasion(block, user, length, carrier=0, seed=0):
    for port in range(4):
        send(block, user, port, ramp(length, seed + port), carrier)


def counters(block):
    return block.read(ADDR_RUN_DROPS), block.read(ADDR_OCC_DROPS), block.read(ADDR_REPORTS)


def test_registers():
    block = Block()
    assert block.read(ADDR_ID) == 0x54504D49
    block.write(ADDR_CTRL, 0xFFFFFFFF)
    assert block.read(ADDR_CTRL) == 7
    block.write(ADDR_USER_EN, 0x12345678, strobe=0x1)
    assert block.read(ADDR_USER_EN) == 0x78
    block.write(ADDR_USER_EN, 0x12345678, strobe=0x2)
    assert block.read(ADDR_USER_EN) == 0x5678
    block.write(user_address(3, 0x08), 0xFFFFFFFF)
    assert block.read(user_address(3, 0x08)) == 0xFF0F010F
    block.write(user_address(15, 0x00), 0xFFFFFFFF)
    assert block.read(user_address(15, 0x00)) == 0x07FF07FF
    block.write(user_address(15, 0x04), 0xFFFFFFFF, strobe=0x8)
    assert block.read(user_address(15, 0x04)) == 0
    assert block.read(user_address(2, 0x14)) == 0
    assert block.read(0x020) == 0
    assert block.read(ADDR_CLEAR) == 0
    block.write(0x300, 0xFFFFFFFF)
    assert block.read(0x300) == 0


def test_occasion_and_report():
    block = Block()
    block.write(ADDR_CTRL, 5)
    configure(block, 9, groups=2, res_per_group=12, noise=64, coherence=1)
    send_occasion(block, 9, 24, carrier=5)
    assert block.read(ADDR_STATUS) == 1 << 9 | 1 << 16
    words = block.complete()
    assert len(words) == 1 and block.reports() == words
    fields = unpack_report(words[0])
    print(f"report {words[0]:#018x}: {fields}")
    assert fields["carrier"] == 5 and fields["user"] == 9
    assert fields["groups_m1"] == 1 and fields["coherence"] == 1 and fields["zero"] == 0
    assert fields["index"] in subset(1)
    _, rank, tpmi, _, _ = CANDIDATES[fields["index"]]
    assert fields["rank_m1"] == rank - 1 and fields["tpmi"] == tpmi
    assert counters(block) == (0, 0, 1)

    # check the channel buffer and the score by hand
    per_port = [estimate_run(ramp(24, port), 5, 23, zc_recip(23), 0, False, 2, 12) for port in range(4)]
    for port in range(4):
        for g in range(2):
            assert block.chbuf[(port, 9, g)] == per_port[port][g]
    totals = {}
    for g in range(2):
        diag, off = gram(unpack_word([per_port[r][g] for r in range(4)]))
        for index in subset(1):
            _, rank, _, s, v = CANDIDATES[index]
            adiag, aoff = project(diag, off, v)
            totals[index] = totals.get(index, 0) + candidate_score(rank, adiag, aoff, scale_code(s), 64)[0]
    best = max(subset(1), key=lambda index: (totals[index], -index))
    assert fields["index"] == best and fields["score"] == totals[best]

    block.finish_scoring(9)
    assert block.read(ADDR_STATUS) == 0


def test_short_long_and_unterminated_runs():
    block = Block()
    configure(block, 1, groups=1, res_per_group=8)

    # short
    send(block, 1, 0, ramp(7))
    assert counters(block) == (1, 1, 0)

    # long: dropped once, the rest of the run ignored up to its eop
    send(block, 1, 0, ramp(12))
    assert counters(block) == (2, 2, 0)

    # an RE past the count that carries the eop is long as well
    send(block, 1, 0, ramp(9))
    assert counters(block) == (3, 3, 0)

    # no eop: the next sop drops the open run and starts its own
    send(block, 1, 0, ramp(5), eop=False)
    send(block, 1, 0, ramp(8))
    assert counters(block) == (4, 4, 0)
    for port in range(1, 4):
        send(block, 1, port, ramp(8))
    assert counters(block) == (4, 4, 0)
    assert len(block.complete()) == 1


def test_eop_without_sop():
    block = Block()
    configure(block, 2, groups=1, res_per_group=8)
    send(block, 2, 0, ramp(8), sop=False, eop=False)
    assert counters(block) == (0, 0, 0)
    send(block, 2, 0, ramp(3), sop=False)
    assert counters(block) == (1, 0, 0)

    # a stray eop discards the open occasion of its user
    send(block, 2, 0, ramp(8))
    send(block, 2, 1, ramp(8), sop=False)
    assert counters(block) == (2, 1, 0)


def test_port_order():
    block = Block()
    configure(block, 4, groups=1, res_per_group=8)
    send(block, 4, 0, ramp(8))
    send(block, 4, 2, ramp(8))
    assert counters(block) == (1, 1, 0)
    send(block, 4, 3, ramp(8))
    assert counters(block) == (2, 1, 0)

    # a port-0 sop restarts a half-done occasion
    send(block, 4, 0, ramp(8))
    send(block, 4, 1, ramp(8))
    send_occasion(block, 4, 8)
    assert counters(block) == (2, 2, 0)
    assert len(block.complete()) == 1


def test_busy_user():
    block = Block()
    configure(block, 6, groups=1, res_per_group=8)
    send_occasion(block, 6, 8)
    words_before = {key: word for key, word in block.chbuf.items()}
    send_occasion(block, 6, 8, seed=40)
    assert counters(block) == (4, 1, 0)
    assert block.chbuf == words_before
    block.finish_all()
    send_occasion(block, 6, 8, seed=40)
    assert counters(block) == (4, 1, 0)
    assert len(block.complete()) == 2


def test_disabled_user():
    block = Block()
    configure(block, 7, groups=1, res_per_group=8)
    block.write(ADDR_USER_EN, 0)
    send_occasion(block, 7, 8)
    assert counters(block) == (0, 0, 0)

    # enabling between runs drops the rest of that SRS occasion
    send(block, 7, 0, ramp(8))
    block.write(ADDR_USER_EN, 1 << 7)
    for port in range(1, 4):
        send(block, 7, port, ramp(8))
    assert counters(block) == (3, 0, 0)

    # disabling during an occasion lets it finish
    send(block, 7, 0, ramp(8))
    block.write(ADDR_USER_EN, 0)
    for port in range(1, 4):
        send(block, 7, port, ramp(8))
    assert counters(block) == (3, 0, 0)
    assert len(block.complete()) == 1
    block.finish_all()

    # A port-0 sop of a disabled user discards its open occasion and is not counted as a run.
    block.write(ADDR_USER_EN, 1 << 7)
    send(block, 7, 0, ramp(8))
    block.write(ADDR_USER_EN, 0)
    send_occasion(block, 7, 8)
    assert counters(block) == (3, 1, 1)


def test_carrier_filter_and_capture():
    block = Block()
    block.write(ADDR_CTRL, 2)
    configure(block, 3, groups=1, res_per_group=8, coherence=0)
    res = ramp(8)
    for port in range(4):
        for n, value in enumerate(res):
            block.sample(1, n == 0, n == 7, 2, 3, port, re32(value))
            # words of other carriers and idle cycles in between
            block.sample(1, True, True, 1, 3, port, 0)
            block.sample(0, True, False, 2, 3, port, 0)
        if port == 1:
            block.write(user_address(3, 0x10), 2)
            block.write(user_address(3, 0x08), 0x07010000)
    assert counters(block) == (0, 0, 0)
    block.write(ADDR_CTRL, 6)
    fields = unpack_report(block.complete()[0])
    assert fields["carrier"] == 2 and fields["coherence"] == 0 and fields["groups_m1"] == 0
    assert fields["index"] in subset(0)


def test_clear_and_order():
    block = Block()
    for user in (11, 5):
        configure(block, user, groups=1, res_per_group=8)
    send_occasion(block, 11, 8)
    send_occasion(block, 5, 8)
    completion = [unpack_report(word)["user"] for word in block.complete()]
    assert completion == [11, 5]
    block.finish_all()
    send_occasion(block, 11, 8)
    send_occasion(block, 5, 8)
    by_index = [unpack_report(word)["user"] for word in block.complete(order="index")]
    assert by_index == [5, 11]
    assert counters(block) == (0, 0, 4)
    send(block, 5, 0, ramp(3))
    block.write(ADDR_CLEAR, 1)
    assert counters(block) == (0, 0, 0)
    block.reset_core()
    assert block.read(ADDR_STATUS) == 0


def identity_words(value):
    return [pack_word([(value if p == r else 0, 0) for p in range(4)]) for r in range(4)]


def test_power_scale_tie():
    # G = 4 sigma^2 I: every layer of rank 4 TPMI 0 and of TPMI 3 has 1 + SINR = 2.
    words = [identity_words(1024)]
    index, score, sums = score_user(words, 2, 1024)
    print(f"rank 4 sums {[sums[c] for c in range(57, 62)]}")
    assert sums[57] == sums[60] == 1024
    assert max(sums.values()) == 1024
    assert index == 57 and score == 1024


def test_zero_noise_rank_one_channel():
    h = [[(1000, 0)] * 4 for _ in range(4)]
    diag, off = gram(h)
    _, rank, _, s, v = CANDIDATES[57]
    adiag, aoff = project(diag, off, v)
    score, pivots = candidate_score(rank, adiag, aoff, scale_code(s), 0)
    print(f"rank-4 candidate on a rank-1 channel: score {score}, pivots {pivots}")
    assert 0 < score <= 4 * 4096
    assert min(pivots) >= 1
    single, _ = candidate_score(1, adiag, aoff, scale_code(s), 0)
    assert abs(score - single) <= 8
    index, total, _ = score_user([[pack_word(row) for row in h]], 2, 0)
    assert 0 < total < 1 << 19


def srs_block(h, groups, res_per_group, n_cs, comb4, noise, noise_rms, coherence=2, user=0):
    length = groups * res_per_group
    n_zc = zc_length(length)
    q = zc_root(17, n_zc)
    block = Block()
    configure(block, user, groups, res_per_group, n_cs, comb4, noise, coherence, n_zc, q)
    runs = received(h, length, q, n_zc, n_cs, comb4, noise_rms, seed=groups)
    for port in range(4):
        send(block, user, port, runs[port])
    return block


def float_capacity(h, noise, index):
    _, rank, _, s, v = CANDIDATES[index]
    channel = np.array(h) * cmath.exp(1j * math.pi / 1024)
    precoder = np.array([[complex(*entry) for entry in row] for row in v])
    a = precoder.conj().T @ (channel.conj().T @ channel / 256) @ precoder
    sign, logdet = np.linalg.slogdet(np.eye(rank) + a / (s * max(noise, 1)))
    return 256 * logdet / math.log(2)


def test_end_to_end_identity_channel():
    # a near-identity channel at high SNR, 16 groups of 51 REs on comb 4
    h = [[cmath.rect(3000 if r == p else 150, 0.7 * r + 1.3 * p) for p in range(4)] for r in range(4)]
    block = srs_block(h, 16, 51, 2, True, noise=16, noise_rms=8.0)
    assert counters(block) == (0, 0, 0)
    worst = 0.0
    for r in range(4):
        for g in range(16):
            row = unpack_word(block.chbuf[(r, 0, g)])
            for p in range(4):
                worst = max(worst, abs(complex(*row[p]) - h[r][p] * cmath.exp(1j * math.pi / 1024)))
    fields = unpack_report(block.complete()[0])
    print(f"worst estimate error {worst:.2f} LSB, report {fields}")
    assert worst <= 8
    assert fields["rank_m1"] == 3
    capacities = {index: float_capacity(h, 16, index) for index in range(62)}
    assert capacities[fields["index"]] >= 0.99 * max(capacities.values())
    assert fields["groups_m1"] == 15
    assert fields["score"] > 16 * 4 * 256 * 6


def test_end_to_end_coherent_rank_one():
    # every receive port sees the UE ports in phase, which is rank 1 TPMI 12
    gains = [cmath.rect(1200, 0.9 * r) for r in range(4)]
    h = [[gains[r] for _ in range(4)] for r in range(4)]
    block = srs_block(h, 4, 24, 1, False, noise=4000, noise_rms=30.0)
    fields = unpack_report(block.complete()[0])
    print(f"report {fields}")
    assert (fields["rank_m1"], fields["tpmi"], fields["index"]) == (0, 12, 12)


def test_end_to_end_partial_coherence():
    # The in-phase channel under partial coherence: the choice must be within 1% of the best
    # candidate of the subset by floating-point capacity.
    gains = [cmath.rect(1200, 0.9 * r) for r in range(4)]
    h = [[gains[r] for _ in range(4)] for r in range(4)]
    block = srs_block(h, 4, 24, 1, False, noise=4000, noise_rms=30.0, coherence=1)
    fields = unpack_report(block.complete()[0])
    capacities = {index: float_capacity(h, 4000, index) for index in subset(1)}
    best = max(capacities, key=capacities.get)
    print(f"report {fields}, best by float capacity {best}")
    assert fields["index"] in subset(1)
    assert capacities[fields["index"]] >= 0.99 * capacities[best]
    assert abs(fields["score"] - 4 * capacities[fields["index"]]) <= 0.02 * fields["score"]
