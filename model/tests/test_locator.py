# =============================================================================
# test_locator.py  -  Closed-form locator against exhaustive search
# =============================================================================

import random

import pytest

import exhaustive
from rwv_model import gf, locator, rs


def received_with(errors, rng):
    codeword = rs.encode([rng.randrange(256) for _ in range(rs.DATA_BYTES)])
    for position, magnitude in errors.items():
        codeword[position] ^= magnitude
    return codeword


def random_errors(rng, count):
    positions = rng.sample(range(rs.CODEWORD_BYTES), count)
    return {position: rng.randrange(1, 256) for position in positions}


def as_search_result(location):
    if location.outcome == locator.NONE:
        return [()]
    if location.outcome == locator.FAIL:
        return []
    return [tuple(zip(location.positions, location.magnitudes))]


def check_against_search(syndromes):
    location = locator.locate(syndromes)
    found = exhaustive.search(syndromes)
    assert len(found) <= 1
    assert as_search_result(location) == found
    return location


# -----------------------------------------------------------------------------
# Directed outcomes
# -----------------------------------------------------------------------------

def test_no_error():
    assert locator.locate([0] * 10) == locator.Location(locator.NONE)


def test_every_single_position():
    rng = random.Random(10)
    for position in range(rs.CODEWORD_BYTES):
        magnitude = rng.randrange(1, 256)
        syndromes = rs.syndromes(received_with({position: magnitude}, rng))
        location = locator.locate(syndromes)
        assert location.outcome == locator.ONE
        assert location.positions == (position,)
        assert location.magnitudes == (magnitude,)


def test_pairs_at_the_ends_and_adjacent():
    rng = random.Random(11)
    for first, second in ((0, 1), (0, 239), (238, 239), (119, 120), (5, 200)):
        errors = {first: rng.randrange(1, 256), second: rng.randrange(1, 256)}
        location = locator.locate(rs.syndromes(received_with(errors, rng)))
        assert location.outcome == locator.TWO
        assert location.positions == (first, second)
        assert location.magnitudes == (errors[first], errors[second])


def test_zero_locator_value_is_not_position_239():
    # S0 alone gives X = S1/S0 = 0
    assert locator.locate([0x5A] + [0] * 9).outcome == locator.FAIL
    assert exhaustive.search([0x5A] + [0] * 9) == []


def test_values_past_the_shortened_code_fail():
    for exponent in range(240, 255):
        value = gf.alpha_power(exponent)
        syndromes = [gf.mul(0x21, gf.power(value, j)) for j in range(10)]
        assert check_against_search(syndromes).outcome == locator.FAIL
        paired = [s ^ gf.mul(0x07, gf.power(rs.position_value(30), j))
                  for j, s in enumerate(syndromes)]
        assert check_against_search(paired).outcome == locator.FAIL


def test_quadratic_without_roots_fails():
    rng = random.Random(12)
    checked = 0
    while checked < 5:
        sigma1, sigma2 = rng.randrange(1, 256), rng.randrange(1, 256)
        if not gf.trace(gf.div(sigma2, gf.mul(sigma1, sigma1))):
            continue
        syndromes = [rng.randrange(1, 256), rng.randrange(256)]
        while len(syndromes) < 10:
            syndromes.append(gf.mul(sigma1, syndromes[-1]) ^ gf.mul(sigma2, syndromes[-2]))
        if gf.mul(syndromes[0], syndromes[2]) ^ gf.mul(syndromes[1], syndromes[1]) == 0:
            continue
        assert check_against_search(syndromes).outcome == locator.FAIL
        checked += 1


def test_last_syndrome_is_checked():
    rng = random.Random(13)
    for count in (1, 2):
        syndromes = rs.error_syndromes(random_errors(rng, count))
        syndromes[9] ^= 0x01
        assert check_against_search(syndromes).outcome == locator.FAIL


# -----------------------------------------------------------------------------
# Exhaustive comparison
# -----------------------------------------------------------------------------

@pytest.mark.parametrize("count", [0, 1, 2])
def test_up_to_two_errors_match_search(count):
    rng = random.Random(20 + count)
    for _ in range(25):
        errors = random_errors(rng, count)
        location = check_against_search(rs.syndromes(received_with(errors, rng)))
        assert location.positions == tuple(sorted(errors))


@pytest.mark.parametrize("count", [3, 4, 5, 6, 7, 8])
def test_three_to_eight_errors_always_fail(count):
    rng = random.Random(30 + count)
    for _ in range(15):
        errors = random_errors(rng, count)
        location = check_against_search(rs.syndromes(received_with(errors, rng)))
        assert location.outcome == locator.FAIL


def test_random_syndromes_match_search():
    rng = random.Random(40)
    for _ in range(40):
        check_against_search([rng.randrange(256) for _ in range(10)])


def test_nine_or_more_errors_match_search():
    # Only agreement with the search is required here. Nine or more errors
    # may sit within two symbols of another codeword and are then located.
    rng = random.Random(41)
    for count in (9, 10, 12, 20):
        for _ in range(5):
            check_against_search(rs.error_syndromes(random_errors(rng, count)))


def test_nine_errors_can_be_miscorrected():
    errors = {229 + index: rs.GENERATOR[index] for index in range(9)}
    location = check_against_search(rs.error_syndromes(errors))
    assert location.outcome == locator.TWO
    assert location.positions == (238, 239)
    assert location.magnitudes == rs.GENERATOR[9:]

    errors[238] = rs.GENERATOR[9]
    location = check_against_search(rs.error_syndromes(errors))
    assert location.outcome == locator.ONE and location.positions == (239,)


def test_search_rejects_a_four_syndrome_fit():
    # A fit from S0..S3 alone, checked against the search on three errors,
    # must be caught placing two wrong positions.
    def four_syndrome_fit(s):
        determinant = gf.mul(s[0], s[2]) ^ gf.mul(s[1], s[1])
        if determinant == 0:
            return []
        sigma1 = gf.div(gf.mul(s[0], s[3]) ^ gf.mul(s[1], s[2]), determinant)
        sigma2 = gf.div(gf.mul(s[1], s[3]) ^ gf.mul(s[2], s[2]), determinant)
        values = [rs.position_value(n) for n in range(rs.CODEWORD_BYTES)]
        roots = [value for value in values
                 if gf.mul(value, value) ^ gf.mul(sigma1, value) ^ sigma2 == 0]
        return roots if len(roots) == 2 else []

    rng = random.Random(42)
    wrong = 0
    for _ in range(40):
        syndromes = rs.error_syndromes(random_errors(rng, 3))
        if four_syndrome_fit(syndromes) and not exhaustive.search(syndromes):
            wrong += 1
    assert wrong > 5
