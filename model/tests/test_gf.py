# =============================================================================
# test_gf.py  -  GF(2^8) tables, trace and quadratic map
# =============================================================================

import pytest

from rwv_model import gf


def slow_multiply(a, b):
    product = 0
    while b:
        if b & 1:
            product ^= a
        a <<= 1
        if a & 0x100:
            a ^= gf.PRIMITIVE
        b >>= 1
    return product


def test_antilog_table_covers_every_nonzero_element():
    assert sorted(gf.EXP[:gf.ORDER]) == list(range(1, 256))
    assert gf.EXP[0] == 1 and gf.EXP[1] == gf.ALPHA
    assert slow_multiply(gf.EXP[254], gf.ALPHA) == 1


def test_log_inverts_antilog():
    for value in range(1, 256):
        assert gf.EXP[gf.log(value)] == value
    with pytest.raises(ValueError):
        gf.log(0)


def test_multiply_matches_shift_and_add():
    for a in range(256):
        for b in range(256):
            assert gf.mul(a, b) == slow_multiply(a, b)


def test_divide_and_inverse():
    for a in range(256):
        for b in range(1, 256):
            assert gf.mul(gf.div(a, b), b) == a
    for a in range(1, 256):
        assert gf.mul(a, gf.inv(a)) == 1
    with pytest.raises(ZeroDivisionError):
        gf.div(1, 0)


def test_power():
    for a in (0, 1, 2, 0x53, 0xFF):
        expected = 1
        for exponent in range(300):
            assert gf.power(a, exponent) == expected
            expected = slow_multiply(expected, a)


def test_trace_mask_matches_definition():
    for value in range(256):
        assert gf.trace(value) == gf.trace_by_definition(value)
        assert gf.trace_by_definition(value) in (0, 1)
    assert sum(gf.trace(value) for value in range(256)) == 128


def test_quadratic_map_solves_every_trace_zero_constant():
    images = {gf.mul(y, y) ^ y for y in range(256)}
    for constant in range(256):
        if gf.trace(constant):
            assert constant not in images
            continue
        y = gf.solve_quadratic(constant)
        assert gf.mul(y, y) ^ y == constant


def test_quadratic_map_is_linear():
    for a in range(256):
        for b in (0x01, 0x20, 0x5A, 0xFF):
            assert gf.solve_quadratic(a ^ b) == gf.solve_quadratic(a) ^ gf.solve_quadratic(b)
