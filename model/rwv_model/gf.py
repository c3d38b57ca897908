# =============================================================================
# gf.py  -  GF(2^8) arithmetic over 0x11D
# =============================================================================

PRIMITIVE = 0x11D
ALPHA     = 0x02
ORDER     = 255

# -----------------------------------------------------------------------------
# Log and antilog tables
# -----------------------------------------------------------------------------

EXP = [0] * (2 * ORDER)
LOG = [0] * 256

_value = 1
for _power in range(ORDER):
    EXP[_power] = _value
    LOG[_value] = _power
    _value <<= 1
    if _value & 0x100:
        _value ^= PRIMITIVE
for _power in range(ORDER, 2 * ORDER):
    EXP[_power] = EXP[_power - ORDER]
del _value, _power


def mul(a, b):
    if a == 0 or b == 0:
        return 0
    return EXP[LOG[a] + LOG[b]]


def div(a, b):
    if b == 0:
        raise ZeroDivisionError("division by zero in GF(2^8)")
    if a == 0:
        return 0
    return EXP[LOG[a] - LOG[b] + ORDER]


def inv(a):
    return div(1, a)


def power(a, exponent):
    if a == 0:
        return 1 if exponent == 0 else 0
    return EXP[(LOG[a] * exponent) % ORDER]


def alpha_power(exponent):
    return EXP[exponent % ORDER]


def log(a):
    # Zero has no logarithm, and a table lookup would hide that.
    if a == 0:
        raise ValueError("log of zero")
    return LOG[a]


def parity(value):
    return bin(value).count("1") & 1


# -----------------------------------------------------------------------------
# Trace and the quadratic y^2 + y = c
# -----------------------------------------------------------------------------

def trace_by_definition(a):
    total = 0
    square = a
    for _ in range(8):
        total ^= square
        square = mul(square, square)
    return total


TRACE_MASK = sum(1 << bit for bit in range(8) if trace_by_definition(1 << bit))


def trace(a):
    return parity(a & TRACE_MASK)


def _quadratic_columns():
    # Map every basis bit k to a y with y^2 + y = b_k, where b_k is bit k
    # itself when its trace is 0, or bit k plus the lowest trace-1 bit. The
    # trace-1 bit maps to 0, so the XOR network solves every trace-0 input.
    pivot = min(bit for bit in range(8) if TRACE_MASK >> bit & 1)
    solutions = {}
    for y in range(256):
        solutions.setdefault(mul(y, y) ^ y, y)
    columns = []
    for bit in range(8):
        if bit == pivot:
            columns.append(0)
            continue
        target = 1 << bit
        if trace(target):
            target ^= 1 << pivot
        columns.append(solutions[target])
    return tuple(columns)


QUADRATIC_COLUMNS = _quadratic_columns()


def solve_quadratic(c):
    """One root y of y^2 + y = c by the fixed linear map (valid when trace(c) is 0)."""
    y = 0
    for bit in range(8):
        if c >> bit & 1:
            y ^= QUADRATIC_COLUMNS[bit]
    return y
