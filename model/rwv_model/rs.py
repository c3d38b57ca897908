# =============================================================================
# rs.py  -  RS(240,230) encoder, syndromes and position mapping
# =============================================================================

from . import gf

CODEWORD_BYTES = 240
DATA_BYTES     = 230
CHECK_BYTES    = 10
LAST_POSITION  = CODEWORD_BYTES - 1


def _generator():
    # Coefficients from x^10 down to x^0
    poly = [1]
    for root_power in range(CHECK_BYTES):
        root = gf.alpha_power(root_power)
        shifted = poly + [0]
        for index, coefficient in enumerate(poly):
            shifted[index + 1] ^= gf.mul(coefficient, root)
        poly = shifted
    return tuple(poly)


GENERATOR = _generator()


def encode(data):
    """Codeword bytes n = 0..239 for 230 data bytes, check bytes last."""
    data = list(data)
    if len(data) != DATA_BYTES:
        raise ValueError("expected %d data bytes, got %d" % (DATA_BYTES, len(data)))
    remainder = [0] * CHECK_BYTES
    for byte in data:
        feedback = byte ^ remainder[0]
        remainder = remainder[1:] + [0]
        if feedback:
            for index in range(CHECK_BYTES):
                remainder[index] ^= gf.mul(feedback, GENERATOR[index + 1])
    return data + remainder


def syndromes(received):
    """S_0..S_9 by Horner over the bytes in order, n = 0 first."""
    received = list(received)
    if len(received) != CODEWORD_BYTES:
        raise ValueError("expected %d bytes, got %d" % (CODEWORD_BYTES, len(received)))
    roots = [gf.alpha_power(j) for j in range(CHECK_BYTES)]
    result = [received[0]] * CHECK_BYTES
    for byte in received[1:]:
        for j in range(CHECK_BYTES):
            result[j] = gf.mul(result[j], roots[j]) ^ byte
    return result


def error_syndromes(errors):
    """Syndromes of an error pattern given as {position: magnitude}."""
    result = [0] * CHECK_BYTES
    for position, magnitude in errors.items():
        value = position_value(position)
        term = magnitude
        for j in range(CHECK_BYTES):
            result[j] ^= term
            term = gf.mul(term, value)
    return result


def position_value(position):
    """Locator value X = alpha^(239 - n) of position n."""
    if not 0 <= position <= LAST_POSITION:
        raise ValueError("position %r out of range" % (position,))
    return gf.alpha_power(LAST_POSITION - position)


def position_of(value):
    """Position n of a locator value, or None when log(X) > 239 or X = 0."""
    if value == 0:
        return None
    exponent = gf.LOG[value]
    if exponent > LAST_POSITION:
        return None
    return LAST_POSITION - exponent
