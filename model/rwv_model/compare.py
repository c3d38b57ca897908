# =============================================================================
# compare.py  -  Pair compare, error counts and longest burst
# =============================================================================

from dataclasses import dataclass

from .pairs import PAIR_BYTES, codeword_of, position_of_byte


@dataclass(frozen=True)
class CompareResult:
    counts: tuple        # errors in codeword 0 and codeword 1
    positions: tuple     # first two error positions n of each codeword
    burst: int           # longest run of error bytes in pair byte order
    errors: tuple        # pair byte indices that differ


def compare_pair(read, reference):
    read = list(read)
    reference = list(reference)
    if len(read) != PAIR_BYTES or len(reference) != PAIR_BYTES:
        raise ValueError("a pair holds 480 bytes")

    counts = [0, 0]
    positions = ([], [])
    burst = 0
    run = 0
    errors = []
    for index, (read_byte, reference_byte) in enumerate(zip(read, reference)):
        if read_byte == reference_byte:
            run = 0
            continue
        errors.append(index)
        codeword = codeword_of(index)
        counts[codeword] += 1
        if len(positions[codeword]) < 2:
            positions[codeword].append(position_of_byte(index))
        run += 1
        burst = max(burst, run)

    return CompareResult(tuple(counts), (tuple(positions[0]), tuple(positions[1])),
                         burst, tuple(errors))
