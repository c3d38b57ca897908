# =============================================================================
# grading.py  -  Locator agreement, pair causes and record words
# =============================================================================

from dataclasses import dataclass

from . import locator, rs
from .compare import CompareResult, compare_pair
from .pairs import deinterleave

# Cause mask bits
SYMBOLS  = 1 << 0
BURST    = 1 << 1
DISAGREE = 1 << 2
CUT      = 1 << 3
UNREAD   = 1 << 4

CAUSE_NAMES = ((SYMBOLS, "SYMBOLS"), (BURST, "BURST"), (DISAGREE, "DISAGREE"),
               (CUT, "CUT"), (UNREAD, "UNREAD"))

# Reset values of the thresholds
SYM_LIMIT_RESET   = 2
BURST_LIMIT_RESET = 4


def cause_names(causes):
    return [name for bit, name in CAUSE_NAMES if causes & bit]


def agrees(count, positions, location):
    if count == 0:
        return location.outcome == locator.NONE
    if count == 1:
        return location.outcome == locator.ONE and location.positions == tuple(positions[:1])
    if count == 2:
        return location.outcome == locator.TWO and location.positions == tuple(positions[:2])
    return location.outcome == locator.FAIL


@dataclass(frozen=True)
class PairGrade:
    compare: CompareResult
    syndromes: tuple     # S_0..S_9 of codeword 0 and codeword 1
    locations: tuple
    agreement: tuple
    causes: int


def grade_result(compare, locations, sym_limit=SYM_LIMIT_RESET, burst_limit=BURST_LIMIT_RESET):
    agreement = tuple(agrees(compare.counts[c], compare.positions[c], locations[c])
                      for c in range(2))
    causes = 0
    if max(compare.counts) > sym_limit:
        causes |= SYMBOLS
    if compare.burst > burst_limit:
        causes |= BURST
    if not all(agreement):
        causes |= DISAGREE
    return agreement, causes


def grade_pair(read, reference, sym_limit=SYM_LIMIT_RESET, burst_limit=BURST_LIMIT_RESET):
    """Grade one pair from its read-back and reference bytes (pair byte order)."""
    compare = compare_pair(read, reference)
    syndromes = tuple(tuple(rs.syndromes(codeword)) for codeword in deinterleave(read))
    locations = tuple(locator.locate(s) for s in syndromes)
    agreement, causes = grade_result(compare, locations, sym_limit, burst_limit)
    return PairGrade(compare, syndromes, locations, agreement, causes)


# -----------------------------------------------------------------------------
# Record word
# -----------------------------------------------------------------------------

def record_word(track, pair, causes):
    if not 0 <= track < 16 or not 0 <= pair < 1 << 16 or not 0 <= causes < 1 << 12:
        raise ValueError("record field out of range")
    return track << 28 | pair << 12 | causes


def split_record(word):
    return word >> 28 & 0xF, word >> 12 & 0xFFFF, word & 0xFFF
