# =============================================================================
# exhaustive.py  -  Exhaustive one- and two-error search
# =============================================================================

from rwv_model import gf

POSITIONS = 240
CHECK     = 10

# Column of every position, X^j for j = 0..9, written out from the definition
# of the locator value and not from the model's own mapping.
COLUMNS = []
for _position in range(POSITIONS):
    _value = 1
    for _ in range(POSITIONS - 1 - _position):
        _value = gf.mul(_value, gf.ALPHA)
    _column = [1]
    for _ in range(CHECK - 1):
        _column.append(gf.mul(_column[-1], _value))
    COLUMNS.append(tuple(_column))


def _product(a, b, exp=gf.EXP, log=gf.LOG):
    if a == 0 or b == 0:
        return 0
    return exp[log[a] + log[b]]


def search(syndromes):
    """Every pattern of one or two errors whose ten syndromes match."""
    s = tuple(syndromes)
    if not any(s):
        return [()]
    found = []

    for position in range(POSITIONS):
        column = COLUMNS[position]
        if all(_product(s[0], column[j]) == s[j] for j in range(CHECK)):
            found.append(((position, s[0]),))

    for first in range(POSITIONS):
        column1 = COLUMNS[first]
        value1 = column1[1]
        for second in range(first + 1, POSITIONS):
            column2 = COLUMNS[second]
            value2 = column2[1]
            magnitude1 = gf.div(s[1] ^ _product(value2, s[0]), value1 ^ value2)
            magnitude2 = s[0] ^ magnitude1
            if magnitude1 == 0 or magnitude2 == 0:
                continue
            for j in range(2, CHECK):
                if _product(magnitude1, column1[j]) ^ _product(magnitude2, column2[j]) != s[j]:
                    break
            else:
                found.append(((first, magnitude1), (second, magnitude2)))
    return found
