# =============================================================================
# pairs.py  -  Pair byte order, interleave and 64-bit words
# =============================================================================

PAIR_BYTES = 480
PAIR_WORDS = 60
WORD_BYTES = 8


def interleave(codeword0, codeword1):
    """Pair bytes b = 0..479, even bytes from codeword 0."""
    if len(codeword0) != PAIR_BYTES // 2 or len(codeword1) != PAIR_BYTES // 2:
        raise ValueError("codewords must hold 240 bytes each")
    pair = []
    for byte0, byte1 in zip(codeword0, codeword1):
        pair.extend((byte0, byte1))
    return pair


def deinterleave(pair):
    pair = list(pair)
    if len(pair) != PAIR_BYTES:
        raise ValueError("a pair holds 480 bytes")
    return pair[0::2], pair[1::2]


def codeword_of(byte_index):
    return byte_index % 2


def position_of_byte(byte_index):
    return byte_index // 2


def to_words(pair):
    """Words w = 0..59, pair byte 8w+k in bits [8k+7:8k]."""
    pair = list(pair)
    if len(pair) != PAIR_BYTES:
        raise ValueError("a pair holds 480 bytes")
    words = []
    for start in range(0, PAIR_BYTES, WORD_BYTES):
        word = 0
        for k in range(WORD_BYTES):
            word |= pair[start + k] << (8 * k)
        words.append(word)
    return words


def from_words(words):
    words = list(words)
    if len(words) != PAIR_WORDS:
        raise ValueError("a pair holds 60 words")
    pair = []
    for word in words:
        for k in range(WORD_BYTES):
            pair.append(word >> (8 * k) & 0xFF)
    return pair
