import random

from efec import analyzer, bch, layout, line, rs
from efec.gf import GF10

from conftest import flip

FULL_LENGTH = 1023


# values on 17 exponents whose syndromes S0..S15 all vanish
def null_vector(exponents):
    columns = len(exponents)
    matrix = [[GF10.alpha(i * e) for e in exponents] for i in range(rs.PARITY)]
    pivots = []
    row = 0
    for column in range(columns):
        pivot = next((r for r in range(row, rs.PARITY) if matrix[r][column]), None)
        if pivot is None:
            continue
        matrix[row], matrix[pivot] = matrix[pivot], matrix[row]
        scale = GF10.inv(matrix[row][column])
        matrix[row] = [GF10.mul(scale, value) for value in matrix[row]]
        for other in range(rs.PARITY):
            if other != row and matrix[other][column]:
                factor = matrix[other][column]
                matrix[other] = [a ^ GF10.mul(factor, b) for a, b in zip(matrix[other], matrix[row])]
        pivots.append(column)
        row += 1
    free = next(c for c in range(columns) if c not in pivots)
    values = [0] * columns
    values[free] = 1
    for r, column in enumerate(pivots):
        values[column] = matrix[r][free]
    return values


# nine of the sixteen inside symbols of a weight-17 codeword of the parent code that has one symbol outside
def outside_root_pattern(seed=5, window=range(0, 48)):
    rng = random.Random(seed)
    while True:
        inside = sorted(rng.sample([layout.OUTER_LENGTH - 1 - n for n in window], 16))
        outside = rng.randrange(layout.OUTER_LENGTH, FULL_LENGTH)
        values = null_vector(inside + [outside])
        if 0 in values:
            continue
        chosen = rng.sample(range(16), 9)
        pattern = {inside[i]: values[i] for i in chosen}
        syndrome = [0] * rs.PARITY
        for e, v in pattern.items():
            for i in range(rs.PARITY):
                syndrome[i] ^= GF10.mul(v, GF10.alpha(i * e))
        status, errors = rs.decode_syndromes(syndrome, positions=FULL_LENGTH)
        if status == rs.CORRECTED and outside in errors:
            return pattern, outside


def test_root_outside_the_code_is_uncorrectable():
    pattern, outside = outside_root_pattern()
    assert len(pattern) == 9
    assert all(e < layout.OUTER_LENGTH for e in pattern)
    received = [0] * layout.OUTER_LENGTH
    for e, v in pattern.items():
        received[layout.OUTER_LENGTH - 1 - e] = v
    assert rs.decode(received) == (rs.UNCORRECTABLE, {})


def test_outside_root_through_the_analyzer(clean_stream):
    pattern, _ = outside_root_pattern()
    words, sofs = clean_stream
    words = list(words)
    codeword = 2 * layout.OUTER_CODEWORDS + 20
    touched_rows = set()
    for e, value in pattern.items():
        row, lane = layout.outer_data_locations(codeword)[layout.OUTER_LENGTH - 1 - e]
        touched_rows.add(row)
        for b in range(layout.LANE_BITS):
            if value >> (layout.LANE_BITS - 1 - b) & 1:
                flip(words, row, layout.LANE_BITS * lane + b)
    assert len(touched_rows) == 1
    row = touched_rows.pop()
    for k in range(layout.INNER_CODEWORDS):
        status, _ = bch.decode(line.inner_codeword(line.row_from_words(
            words[layout.ROW_WORDS * row:layout.ROW_WORDS * (row + 1)]), k))
        assert status != bch.CORRECTED

    result = analyzer.analyze(words, sofs)
    outer = [(e.codeword, e.status) for e in result.events if e.code == 1]
    assert outer == [(codeword % layout.OUTER_CODEWORDS, analyzer.UNCORRECTABLE)]
    assert result.counters["outer_uncorrectable"] == 1
    assert result.counters["inner_uncorrectable"] >= 1
    for name in ("inner_ones", "inner_zeros", "outer_ones", "outer_zeros"):
        assert result.counters[name] == 0
    first = layout.ROW_WORDS * row
    last, _ = layout.word_of_bit(layout.INFO_BITS - 1)
    assert result.tx[first:first + last] == words[first:first + last]
