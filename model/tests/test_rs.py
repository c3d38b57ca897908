# =============================================================================
# test_rs.py  -  RS(240,230) encoder, syndromes and positions
# =============================================================================

import random

import pytest

from rwv_model import gf, rs


def evaluate(codeword, point):
    """r(point) with byte n as the coefficient of x^(239-n), term by term."""
    total = 0
    for position, byte in enumerate(codeword):
        total ^= gf.mul(byte, gf.power(point, rs.LAST_POSITION - position))
    return total


def remainder(dividend, divisor):
    dividend = list(dividend)
    for index in range(len(dividend) - len(divisor) + 1):
        factor = dividend[index]
        if factor:
            for offset, coefficient in enumerate(divisor):
                dividend[index + offset] ^= gf.mul(factor, coefficient)
    return dividend[-(len(divisor) - 1):]


def test_generator_roots_are_alpha_0_to_9():
    assert len(rs.GENERATOR) == 11 and rs.GENERATOR[0] == 1
    for j in range(rs.CHECK_BYTES):
        value = 0
        for coefficient in rs.GENERATOR:
            value = gf.mul(value, gf.alpha_power(j)) ^ coefficient
        assert value == 0
    assert all(rs.GENERATOR)


def test_encoder_is_systematic_with_zero_syndromes():
    rng = random.Random(1)
    for _ in range(20):
        data = [rng.randrange(256) for _ in range(rs.DATA_BYTES)]
        codeword = rs.encode(data)
        assert codeword[:rs.DATA_BYTES] == data
        assert rs.syndromes(codeword) == [0] * rs.CHECK_BYTES
        assert all(evaluate(codeword, gf.alpha_power(j)) == 0 for j in range(rs.CHECK_BYTES))
        assert codeword[rs.DATA_BYTES:] == remainder(data + [0] * rs.CHECK_BYTES, rs.GENERATOR)


def test_horner_matches_direct_evaluation():
    rng = random.Random(2)
    for _ in range(10):
        received = [rng.randrange(256) for _ in range(rs.CODEWORD_BYTES)]
        assert rs.syndromes(received) == [evaluate(received, gf.alpha_power(j))
                                          for j in range(rs.CHECK_BYTES)]


def test_syndromes_of_errors_are_linear():
    rng = random.Random(3)
    codeword = rs.encode([rng.randrange(256) for _ in range(rs.DATA_BYTES)])
    errors = {3: 0x11, 77: 0xE0, 239: 0x01}
    received = list(codeword)
    for position, magnitude in errors.items():
        received[position] ^= magnitude
    assert rs.syndromes(received) == rs.error_syndromes(errors)


def test_position_values():
    assert rs.position_value(239) == 1
    assert rs.position_value(0) == gf.alpha_power(239)
    for position in range(rs.CODEWORD_BYTES):
        assert rs.position_of(rs.position_value(position)) == position
    for exponent in range(240, 255):
        assert rs.position_of(gf.alpha_power(exponent)) is None
    assert rs.position_of(0) is None
    with pytest.raises(ValueError):
        rs.position_value(240)


def test_wrong_lengths_are_rejected():
    with pytest.raises(ValueError):
        rs.encode([0] * 229)
    with pytest.raises(ValueError):
        rs.syndromes([0] * 239)
