"""Fixed-point tests"""

from tpmi.fixed import bitlen, rnd, sat, usat


def test_rnd_half_up():
    assert rnd(5, 0) == 5
    assert rnd(3, 1) == 2
    assert rnd(-3, 1) == -1
    assert rnd(-5, 1) == -2
    assert rnd(0x17F, 8) == 1
    assert rnd(0x180, 8) == 2
    assert rnd(-0x180, 8) == -1
    assert rnd(-0x181, 8) == -2


def test_saturation():
    assert sat(40000, 16) == 32767
    assert sat(-40000, 16) == -32768
    assert sat(-5, 16) == -5
    assert usat(-1, 19) == 0
    assert usat(1 << 19, 19) == (1 << 19) - 1
    assert usat(1234, 19) == 1234


def test_bitlen():
    assert bitlen(0) == 0
    assert bitlen(1) == 1
    assert bitlen(255) == 8
    assert bitlen(256) == 9
