# =============================================================================
# test_grading.py  -  Compare, agreement, causes and record words
# =============================================================================

import random

import pytest

from rwv_model import grading, locator, pairs, rs
from rwv_model.compare import compare_pair
from rwv_model.grading import BURST, DISAGREE, SYMBOLS


def random_pair(rng):
    return pairs.interleave(*(rs.encode([rng.randrange(256) for _ in range(230)])
                              for _ in range(2)))


def corrupt(pair, byte_indices, value=0x5C):
    pair = list(pair)
    for index in byte_indices:
        pair[index] ^= value
    return pair


@pytest.fixture
def reference():
    return random_pair(random.Random(50))


# -----------------------------------------------------------------------------
# Pair format
# -----------------------------------------------------------------------------

def test_word_layout():
    pair = list(range(256)) + list(range(224))
    words = pairs.to_words(pair)
    assert len(words) == 60
    assert words[0] == 0x0706050403020100
    assert words[1] == 0x0F0E0D0C0B0A0908
    assert pairs.from_words(words) == pair


def test_interleave():
    codeword0, codeword1 = [0] * 240, [1] * 240
    pair = pairs.interleave(codeword0, codeword1)
    assert pair[0::2] == codeword0 and pair[1::2] == codeword1
    assert pairs.deinterleave(pair) == (codeword0, codeword1)
    assert pairs.position_of_byte(479) == 239 and pairs.codeword_of(479) == 1


# -----------------------------------------------------------------------------
# Compare
# -----------------------------------------------------------------------------

def test_compare_counts_and_positions(reference):
    result = compare_pair(corrupt(reference, [0, 5, 9, 100, 479]), reference)
    assert result.counts == (2, 3)
    assert result.positions == ((0, 50), (2, 4))
    assert result.burst == 1
    assert result.errors == (0, 5, 9, 100, 479)


def test_burst_runs_across_the_interleave(reference):
    assert compare_pair(reference, reference).burst == 0
    assert compare_pair(corrupt(reference, range(475, 480)), reference).burst == 5
    read = corrupt(reference, [10, 11, 12, 14, 15, 16, 17, 18, 19])
    result = compare_pair(read, reference)
    assert result.burst == 6
    assert result.counts == (5, 4)


def test_count_reaches_240(reference):
    result = compare_pair([byte ^ 1 for byte in reference], reference)
    assert result.counts == (240, 240)
    assert result.burst == 480


# -----------------------------------------------------------------------------
# Agreement
# -----------------------------------------------------------------------------

ONE_AT_7 = locator.Location(locator.ONE, (7,), (1,))
TWO_AT_7_9 = locator.Location(locator.TWO, (7, 9), (1, 1))


@pytest.mark.parametrize("count, positions, location, expected", [
    (0, (), locator.Location(locator.NONE), True),
    (0, (), ONE_AT_7, False),
    (1, (7,), ONE_AT_7, True),
    (1, (8,), ONE_AT_7, False),
    (1, (7,), locator.FAILED, False),
    (2, (7, 9), TWO_AT_7_9, True),
    (2, (7, 10), TWO_AT_7_9, False),
    (2, (7, 9), ONE_AT_7, False),
    (3, (7, 9), locator.FAILED, True),
    (3, (7, 9), TWO_AT_7_9, False),
    (11, (1, 2), locator.Location(locator.NONE), False),
])
def test_agreement(count, positions, location, expected):
    assert grading.agrees(count, positions, location) == expected


# -----------------------------------------------------------------------------
# Causes
# -----------------------------------------------------------------------------

def test_clean_pair_passes(reference):
    grade = grading.grade_pair(reference, reference)
    assert grade.causes == 0
    assert [location.outcome for location in grade.locations] == [locator.NONE] * 2


def test_symbol_threshold_edge(reference):
    assert grading.grade_pair(corrupt(reference, [0, 100]), reference).causes == 0
    assert grading.grade_pair(corrupt(reference, [0, 100, 200]), reference).causes == SYMBOLS
    assert grading.grade_pair(corrupt(reference, [1, 101, 201]), reference).causes == SYMBOLS


def test_burst_threshold_edge(reference):
    assert grading.grade_pair(corrupt(reference, range(40, 44)), reference).causes == 0
    assert grading.grade_pair(corrupt(reference, range(41, 45)), reference).causes == 0
    # Five bytes in a row always put three into one codeword.
    assert grading.grade_pair(corrupt(reference, range(40, 45)), reference).causes == SYMBOLS | BURST


def test_limits_other_than_reset(reference):
    read = corrupt(reference, range(40, 45))
    assert grading.grade_pair(read, reference, sym_limit=3).causes == BURST
    assert grading.grade_pair(read, reference, sym_limit=3, burst_limit=5).causes == 0
    assert grading.grade_pair(read, reference, sym_limit=0, burst_limit=0).causes == SYMBOLS | BURST


def test_corrupted_reference_disagrees(reference):
    bad_reference = corrupt(reference, [30])
    grade = grading.grade_pair(reference, bad_reference)
    assert grade.compare.counts == (1, 0)
    assert grade.locations[0].outcome == locator.NONE
    assert grade.causes == DISAGREE


def test_syndrome_without_compare_error(reference):
    read = corrupt(reference, [31])
    grade = grading.grade_pair(read, read)
    assert grade.compare.counts == (0, 0)
    assert grade.locations[1].outcome == locator.ONE
    assert grade.causes == DISAGREE


def test_miscorrected_codeword_still_disagrees(reference):
    read = list(reference)
    for index in range(9):
        read[2 * (229 + index)] ^= rs.GENERATOR[index]
    grade = grading.grade_pair(read, reference)
    assert grade.compare.counts == (9, 0)
    assert grade.locations[0].outcome == locator.TWO
    assert grade.causes == SYMBOLS | DISAGREE


def test_random_errors_never_disagree():
    rng = random.Random(51)
    for _ in range(30):
        reference = random_pair(rng)
        counts = (rng.randrange(7), rng.randrange(7))
        indices = []
        for codeword, count in enumerate(counts):
            indices += [2 * n + codeword for n in rng.sample(range(240), count)]
        read = list(reference)
        for index in indices:
            read[index] ^= rng.randrange(1, 256)
        grade = grading.grade_pair(read, reference)
        assert grade.compare.counts == counts
        assert all(grade.agreement)
        assert bool(grade.causes & SYMBOLS) == (max(counts) > 2)


# -----------------------------------------------------------------------------
# Record word
# -----------------------------------------------------------------------------

def test_record_word_fields():
    word = grading.record_word(13, 0xBEEF, grading.UNREAD)
    assert word == 0xDBEEF010
    assert grading.split_record(word) == (13, 0xBEEF, grading.UNREAD)
    with pytest.raises(ValueError):
        grading.record_word(16, 0, 0)
    with pytest.raises(ValueError):
        grading.record_word(0, 0x10000, 0)
