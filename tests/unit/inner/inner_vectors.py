"""Vectors for the inner decoder unit tests.

key.hex      one line per codeword case: {positions j 8 x 11, count 4, status 4, syndromes S15..S1 8 x 11}
rows.hex     one line per line word of the decoder run, 320 bits, rx_data order
             (arguments: output folder, rows, bank width P whose load P/320 is generated or -1 for a
             heavy mix, seed)
expect.hex   one line per (row, codeword) of that run: {row bits 8 x 15, count 4, status 4}

Expected outcomes come from the reference model (model/efec/bch.py); the line rows are encoded with
tests/unit/inner/bch_reference.py, which the model's decoder checks in turn.
"""

import os
import random
import sys

here = os.path.dirname(os.path.abspath(__file__))
root = os.path.abspath(os.path.join(here, "..", "..", ".."))
sys.path.insert(0, here)
sys.path.insert(0, os.path.join(root, "model"))

import bch_reference as ref  # noqa: E402
from efec import bch  # noqa: E402

CORRECTED = 1
UNCORRECTABLE = 2


def syndromes_of(positions):
    values = []
    for i in range(1, 17):
        s = 0
        for position in positions:
            s ^= ref.power(i * (ref.CODEWORD_BITS - 1 - position))
        values.append(s)
    return values


def expected(positions):
    status, exponents = bch.decode_syndromes(syndromes_of(positions))
    found = sorted(ref.CODEWORD_BITS - 1 - e for e in exponents)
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
        cases.append(rng.sample(range(ref.CODEWORD_BITS), weight))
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
    lines = []
    statuses = [0, 0, 0]
    for positions in key_cases(rng, count):
        line, status = key_line(positions)
        lines.append(line)
        statuses[status] += 1
    with open(path, "w") as handle:
        handle.write("\n".join(lines) + "\n")
    return len(lines), statuses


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


def write_rows(words_path, expect_path, rng, rows, bank):
    words = []
    outcomes = []
    for row in range(rows):
        # P/320 of the codewords need correction, spread evenly over rows and codewords
        corrected = -1 if bank < 0 else (16 * (row + 1) * bank) // 320 - (16 * row * bank) // 320
        info = [rng.getrandbits(1) for _ in range(31200)]
        for bit in range(30592, 30600):
            info[bit] = 0
        line = ref.encode_row(info)
        weights = row_weights(rng, corrected)
        for codeword in range(16):
            weight = weights[codeword]
            positions = rng.sample(range(ref.CODEWORD_BITS), weight)
            for position in positions:
                line[ref.row_bit(codeword, position)] ^= 1
            status, found = expected(positions)
            bits = [ref.row_bit(codeword, j) for j in found]
            value = 0
            for bit in reversed(bits + [0] * (8 - len(bits))):
                value = (value << 15) | bit
            value = (value << 4) | len(found)
            value = (value << 4) | status
            outcomes.append("%032x" % value)
        for word in range(102):
            value = 0
            for bit in line[320 * word:320 * (word + 1)]:
                value = (value << 1) | bit
            words.append("%080x" % value)
    with open(words_path, "w") as handle:
        handle.write("\n".join(words) + "\n")
    with open(expect_path, "w") as handle:
        handle.write("\n".join(outcomes) + "\n")


def main():
    out = sys.argv[1]
    rows = int(sys.argv[2]) if len(sys.argv) > 2 else 20
    bank = int(sys.argv[3]) if len(sys.argv) > 3 else -1
    seed = int(sys.argv[4]) if len(sys.argv) > 4 else 2040
    os.makedirs(out, exist_ok=True)
    rng = random.Random(seed)
    cases, statuses = write_key(os.path.join(out, "key.hex"), rng, 260)
    write_rows(os.path.join(out, "rows.hex"), os.path.join(out, "expect.hex"), rng, rows, bank)
    print("inner vectors in %s: %d key cases (clean %d, corrected %d, uncorrectable %d), %d rows, %s"
          % (out, cases, statuses[0], statuses[1], statuses[2], rows,
             "heavy load" if bank < 0 else "load of a %d-position bank" % bank))


if __name__ == "__main__":
    main()
