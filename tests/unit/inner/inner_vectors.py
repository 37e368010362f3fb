"""Inner decoder vectors from the reference model.

Arguments: output folder, rows, bank width P (the rows then need correction in P/320 of their codewords,
spread evenly) or -1 for a heavy mix with uncorrectable codewords, seed, and the placement of the errors
in a codeword that needs correction: random (default) or grouped, which gives every such codeword eight
errors, seven within one group of 40 transmitted bits and one on its last bit.

key.hex     {positions j 8 x 11, count 4, status 4, syndromes S15..S1 8 x 11} a codeword
rows.hex    one 320-bit line word a line, rx_data order
expect.hex  {syndromes S15..S1 8 x 11, row bits 8 x 15, count 4, status 4} a codeword of rows.hex
"""

import os
import random
import sys

here = os.path.dirname(os.path.abspath(__file__))
root = os.path.abspath(os.path.join(here, "..", "..", ".."))
sys.path.insert(0, os.path.join(root, "model"))

from efec import bch, layout, line  # noqa: E402

LENGTH = bch.LENGTH


def syndromes_of(positions):
    values = []
    for i in range(1, 17):
        s = 0
        for position in positions:
            s ^= bch.FIELD.alpha(i * (LENGTH - 1 - position))
        values.append(s)
    return values


def row_bit(codeword, position):
    return layout.inner_bit(codeword, LENGTH - 1 - position)


def expected(positions):
    status, exponents = bch.decode_syndromes(syndromes_of(positions))
    found = sorted(LENGTH - 1 - e for e in exponents)
    if status == bch.CORRECTED:
        assert found == sorted(positions)
    return status, found


def key_line(positions):
    status, found = expected(positions)
    odd = syndromes_of(positions)[0::2]
    value = 0
    for j in reversed(found + [0] * (8 - len(found))):
        value = (value << 11) | j
    value = (value << 4) | len(found)
    value = (value << 4) | status
    for s in reversed(odd):
        value = (value << 11) | s
    return "%046x" % value, status


def key_cases(rng, count):
    cases = []
    # every weight, errors anywhere
    for index in range(count):
        weight = index % 13
        cases.append(rng.sample(range(LENGTH), weight))
    # errors in one segment, at both ends of the codeword and on the zero bits
    cases.append(list(range(0, 8)))
    cases.append(list(range(2032, 2040)))
    cases.append([0, 2039])
    cases.append([1950, 1951])
    cases.append(list(range(100, 106)) + [1999, 2000])
    cases.append([39, 40, 41, 79, 80, 81, 119, 120])
    # last: one error in the last position, which no pass can end early on
    cases.append([2039])
    return cases


def write_key(path, rng, count):
    texts = []
    statuses = [0, 0, 0]
    for positions in key_cases(rng, count):
        text, status = key_line(positions)
        texts.append(text)
        statuses[status] += 1
    with open(path, "w") as handle:
        handle.write("\n".join(texts) + "\n")
    return len(texts), statuses


def row_weights(rng, corrected):
    """Error weights of a row's 16 codewords: `corrected` codewords with 1 to 8 errors spread over the
    row, or, with corrected < 0, a heavy mix with uncorrectable codewords that overloads a small bank."""
    if corrected >= 0:
        weights = [0] * 16
        for index in range(corrected):
            weights[(index * 16) // corrected] = rng.randint(1, 8)
        return weights
    weights = []
    for _ in range(16):
        draw = rng.random()
        if draw < 0.25:
            weights.append(0)
        elif draw < 0.85:
            weights.append(rng.randint(1, 8))
        else:
            weights.append(rng.randint(9, 12))
    return weights


def error_positions(rng, weight, placement):
    if placement == "grouped" and weight > 0:
        group = rng.randrange(LENGTH // 40 - 1)
        return rng.sample(range(40 * group, 40 * group + 40), 7) + [LENGTH - 1]
    return rng.sample(range(LENGTH), weight)


def write_rows(words_path, expect_path, rng, rows, bank, placement):
    words = []
    outcomes = []
    for row in range(rows):
        # P/320 of the codewords need correction, spread evenly over rows and codewords
        corrected = -1 if bank < 0 else (16 * (row + 1) * bank) // 320 - (16 * row * bank) // 320
        information = rng.getrandbits(layout.INNER_PARITY_FIRST_BIT)
        row_value = information << (layout.ROW_BITS - layout.INNER_PARITY_FIRST_BIT) & ~line.ZERO_BITS_MASK
        row_value = line.inner_encode_row(row_value)
        weights = row_weights(rng, corrected)
        for codeword in range(16):
            weight = weights[codeword]
            positions = error_positions(rng, weight, placement)
            for position in positions:
                row_value ^= line.bit_mask(row_bit(codeword, position))
            status, found = expected(positions)
            bits = [row_bit(codeword, j) for j in found]
            value = 0
            for s in reversed(syndromes_of(positions)[0::2]):
                value = (value << 11) | s
            for bit in reversed(bits + [0] * (8 - len(bits))):
                value = (value << 15) | bit
            value = (value << 4) | len(found)
            value = (value << 4) | status
            outcomes.append("%054x" % value)
        for word in line.words_from_row(row_value):
            words.append("%080x" % word)
    with open(words_path, "w") as handle:
        handle.write("\n".join(words) + "\n")
    with open(expect_path, "w") as handle:
        handle.write("\n".join(outcomes) + "\n")


def main():
    out = sys.argv[1]
    rows = int(sys.argv[2]) if len(sys.argv) > 2 else 20
    bank = int(sys.argv[3]) if len(sys.argv) > 3 else -1
    seed = int(sys.argv[4]) if len(sys.argv) > 4 else 2040
    placement = sys.argv[5] if len(sys.argv) > 5 else "random"
    if placement not in ("random", "grouped"):
        sys.exit("unknown placement " + placement)
    os.makedirs(out, exist_ok=True)
    rng = random.Random(seed)
    cases, statuses = write_key(os.path.join(out, "key.hex"), rng, 260)
    write_rows(os.path.join(out, "rows.hex"), os.path.join(out, "expect.hex"), rng, rows, bank, placement)
    print("inner vectors in %s: %d key cases (clean %d, corrected %d, uncorrectable %d), %d rows, %s, %s errors"
          % (out, cases, statuses[0], statuses[1], statuses[2], rows,
             "heavy load" if bank < 0 else "load of a %d-position bank" % bank, placement))


if __name__ == "__main__":
    main()
