# =============================================================================
# locator.py  -  Closed-form locator for up to two errors
# =============================================================================

from dataclasses import dataclass

from . import gf
from .rs import CHECK_BYTES, position_of

NONE = 0
ONE  = 1
TWO  = 2
FAIL = 3

OUTCOME_NAMES = {NONE: "NONE", ONE: "ONE", TWO: "TWO", FAIL: "FAIL"}


@dataclass(frozen=True)
class Location:
    outcome: int
    positions: tuple = ()
    magnitudes: tuple = ()

    @property
    def name(self):
        return OUTCOME_NAMES[self.outcome]


FAILED = Location(FAIL)


def locate(syndromes):
    """Outcome of one codeword from S_0..S_9, positions in increasing order."""
    s = list(syndromes)
    if len(s) != CHECK_BYTES:
        raise ValueError("expected ten syndromes")

    if not any(s):
        return Location(NONE)

    single = _locate_one(s)
    if single is not None:
        return single

    double = _locate_two(s)
    if double is not None:
        return double

    return FAILED


# -----------------------------------------------------------------------------
# One error
# -----------------------------------------------------------------------------

def _locate_one(s):
    if s[0] == 0:
        return None
    value = gf.div(s[1], s[0])
    for j in range(CHECK_BYTES - 1):
        if s[j + 1] != gf.mul(value, s[j]):
            return None

    # S0 alone gives X = 0, which has no position. A log table that returns
    # 0 for it would report position 239, so X = 0 is rejected here.
    position = position_of(value)
    if position is None:
        return None
    return Location(ONE, (position,), (s[0],))


# -----------------------------------------------------------------------------
# Two errors
# -----------------------------------------------------------------------------

def _locate_two(s):
    determinant = gf.mul(s[0], s[2]) ^ gf.mul(s[1], s[1])
    if determinant == 0:
        return None
    sigma1 = gf.div(gf.mul(s[0], s[3]) ^ gf.mul(s[1], s[2]), determinant)
    sigma2 = gf.div(gf.mul(s[1], s[3]) ^ gf.mul(s[2], s[2]), determinant)
    if sigma1 == 0 or sigma2 == 0:
        return None

    # Newton recurrence over all ten syndromes
    for j in range(CHECK_BYTES - 2):
        predicted = gf.mul(sigma1, s[j + 1]) ^ gf.mul(sigma2, s[j])
        if s[j + 2] != predicted:
            return None

    # Roots z = sigma1*y with y^2 + y = sigma2/sigma1^2
    constant = gf.div(sigma2, gf.mul(sigma1, sigma1))
    if gf.trace(constant):
        return None
    y = gf.solve_quadratic(constant)
    value1 = gf.mul(sigma1, y)
    value2 = value1 ^ sigma1

    position1 = position_of(value1)
    position2 = position_of(value2)
    if position1 is None or position2 is None:
        return None

    # Magnitudes
    magnitude1 = gf.div(s[1] ^ gf.mul(value2, s[0]), sigma1)
    magnitude2 = s[0] ^ magnitude1
    if magnitude1 == 0 or magnitude2 == 0:
        return None

    if position1 > position2:
        position1, position2 = position2, position1
        magnitude1, magnitude2 = magnitude2, magnitude1
    return Location(TWO, (position1, position2), (magnitude1, magnitude2))
