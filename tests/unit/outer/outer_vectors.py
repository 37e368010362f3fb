#!/usr/bin/env python3
import argparse
import os
import random
import sys

sys.path.insert(0, os.path.join(os.path.dirname(__file__), "..", "..", "..", "model"))

from efec import layout, rs  # noqa: E402
from efec.bch import CORRECTED, UNCORRECTABLE  # noqa: E402
from efec.gf import GF10  # noqa: E402

MULTIFRAMES = 5
WORDS = MULTIFRAMES * layout.MF_WORDS
RUN_OUT = 600
CYCLES = WORDS + RUN_OUT
QUERY_DELAY = 496
MASK_LATENCY = 2
KE_FIRST_START = 436
KE_PERIOD = 32
FOLD_MARGIN = 64


def ke_start(codeword):
    return KE_FIRST_START + KE_PERIOD * codeword


def lane_cycle(row, lane):
    return layout.ROW_WORDS * row + lane // layout.WORD_LANES


def codeword_lanes(codeword):
    """(global row, lane) of the 976 symbols of a global codeword in transmitted order."""
    places = [layout.data_location(layout.outer_data_index(codeword, n)) for n in range(rs.DATA)]
    return places + layout.parity_lanes(codeword)


def first_cycle(codeword):
    return lane_cycle(*layout.data_location(layout.outer_data_index(codeword, 0)))


def last_cycle(codeword):
    return max(lane_cycle(r, l) for r, l in layout.parity_lanes(codeword))


def checkable(codeword):
    return (codeword >= 0 and last_cycle(codeword) + QUERY_DELAY + MASK_LATENCY + 4 < CYCLES
            and last_cycle(codeword) < WORDS)


def weight17_pattern(rng):
    """Nine received symbols of a weight-17 word of the unshortened code, which has a symbol outside the 976.

    The nine are at distance 8 from that word, so a search over all 1023 positions would accept a
    degree-8 locator, one of whose roots lies outside the shortened code.
    """
    while True:
        received = rng.sample(range(rs.LENGTH), 9)
        inside = [e for e in range(rs.LENGTH) if e not in received]
        others = rng.sample(range(rs.LENGTH, GF10.order), 1) + rng.sample(inside, 7)
        exponents = received + others
        matrix = [[GF10.alpha(j * e) for e in exponents] for j in range(rs.PARITY)]
        values = _null_vector(matrix)
        if values is None or any(v == 0 for v in values):
            continue
        pattern = {rs.LENGTH - 1 - e: v for e, v in zip(received, values)}
        syndrome = rs.syndromes([pattern.get(n, 0) for n in range(rs.LENGTH)])
        status, _ = rs.decode_syndromes(syndrome)
        wide_status, corrections = rs.decode_syndromes(syndrome, positions=GF10.order)
        if status == UNCORRECTABLE and wide_status == CORRECTED and max(corrections) >= rs.LENGTH:
            return pattern


def _null_vector(matrix):
    rows = [row[:] for row in matrix]
    width = len(rows[0])
    pivots = []
    r = 0
    for col in range(width):
        pivot = next((i for i in range(r, len(rows)) if rows[i][col]), None)
        if pivot is None:
            continue
        rows[r], rows[pivot] = rows[pivot], rows[r]
        inverse = GF10.inv(rows[r][col])
        rows[r] = [GF10.mul(inverse, v) for v in rows[r]]
        for i in range(len(rows)):
            if i != r and rows[i][col]:
                factor = rows[i][col]
                rows[i] = [a ^ GF10.mul(factor, b) for a, b in zip(rows[i], rows[r])]
        pivots.append(col)
        r += 1
    free = [c for c in range(width) if c not in pivots]
    if len(free) != 1:
        return None
    vector = [0] * width
    vector[free[0]] = 1
    for i, col in enumerate(pivots):
        vector[col] = rows[i][free[0]]
    return vector


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("out")
    parser.add_argument("--seed", type=int, default=976)
    parser.add_argument("--unlock", type=int, nargs=2, default=None, metavar=("FROM", "TO"),
                        help="mf_locked low for in-side words FROM..TO-1; TO must be word 0 of row 0")
    args = parser.parse_args()
    unlock = args.unlock
    rng = random.Random(args.seed)
    os.makedirs(args.out, exist_ok=True)

    rows = WORDS // layout.ROW_WORDS
    line = [[rng.getrandbits(10) for _ in range(layout.ROW_LANES)] for _ in range(rows)]

    # encode every codeword that has a symbol in the run
    codewords = range(-4, 51 * MULTIFRAMES + 4)
    data = {}
    for c in codewords:
        data[c] = [rng.getrandbits(10) for _ in range(rs.DATA)]
        symbols = data[c] + rs.encode(data[c])
        for (row, lane), symbol in zip(codeword_lanes(c), symbols):
            if 0 <= row < rows:
                line[row][lane] = symbol
    for row in range(rows):
        for lane in range(layout.OUTER_FIELD_FIRST_LANE, layout.OUTER_FIELD_FIRST_LANE + layout.OUTER_FIELD_LANES):
            if layout.outer_lane_owner(row, lane) is None:
                line[row][lane] = 0

    errors = {}      # (row, lane) -> xor value, channel errors
    folded = {}      # (row, lane) -> xor value removed by accepted inner lists
    lists = []       # (cycle, row, bit positions, expected accept)

    def add_error(codeword, n, value):
        row, lane = codeword_lanes(codeword)[n]
        errors[row, lane] = errors.get((row, lane), 0) ^ value

    def add_list(cycle, codeword_positions, accept):
        positions = []
        row = None
        for codeword, n, bit in codeword_positions:
            if codeword is None:
                row, lane = n
            else:
                row, lane = codeword_lanes(codeword)[n]
                add_error(codeword, n, 1 << bit)
                if accept:
                    folded[row, lane] = folded.get((row, lane), 0) ^ (1 << bit)
            positions.append(10 * lane + 9 - bit)
        lists.append((cycle, row, positions, accept))

    def locked_through(codeword):
        if unlock is None:
            return True
        first = first_cycle(codeword)
        entry = first if first % layout.MF_WORDS == 0 else first - 1
        return entry >= unlock[1] or ke_start(codeword) + 1 < unlock[0]

    valid = [c for c in codewords if checkable(c)]
    cases = []
    # symbol errors, 1 to 8 per codeword, bursts and scattered
    for count, c in zip([1, 2, 3, 4, 5, 6, 7, 8, 8, 1, 8, 3], valid[2:40:3]):
        if count == 8 and c % 2:
            start = rng.randrange(rs.LENGTH - 8)
            spots = list(range(start, start + 8))
        else:
            spots = rng.sample(range(rs.LENGTH), count)
        for n in spots:
            add_error(c, n, rng.randrange(1, 1024))
        cases.append((c, "errors %d" % count))
    # beyond t
    if unlock is not None:
        # errors in codewords that lose the lock: nothing may be corrected
        for c in valid:
            if not locked_through(c) and c % 2:
                for n in rng.sample(range(rs.LENGTH), 3):
                    add_error(c, n, rng.randrange(1, 1024))
                cases.append((c, "three errors, not locked"))
    c = valid[41]
    for n in rng.sample(range(rs.LENGTH), 9):
        add_error(c, n, rng.randrange(1, 1024))
    cases.append((c, "nine errors"))
    c = valid[44]
    for n, value in weight17_pattern(rng).items():
        add_error(c, n, value)
    cases.append((c, "root outside the code"))
    # an inner correction in the last data block of c, listed after c+8 opened
    c = valid[47]
    n = 900
    row, lane = codeword_lanes(c)[n]
    cycle = max(first_cycle(c + 8) + 5, lane_cycle(row, 3263) + 20)
    assert cycle < ke_start(c) - FOLD_MARGIN - 8
    add_list(cycle, [(c, n, 4)], True)
    cases.append((c, "fold after c+8 opened"))
    # a list that comes too late for its codeword
    c = valid[50]
    add_list(ke_start(c) - 20, [(c, 300, 7)], False)
    cases.append((c, "late list"))
    # folds early enough, two corrections of one row in one list, one of them in the outer field
    c = valid[53]
    row, lane = codeword_lanes(c)[970]
    assert codeword_lanes(c)[950][0] == row
    add_list(lane_cycle(row, 3263) + 30, [(c, 950, 0), (c, 970, 9)], True)
    cases.append((c, "two folds"))
    # a list that touches only the inner parity zone
    add_list(3000, [(None, (20, 3200), 3)], True)
    # one list of up to eight corrections for most rows, folded in time, so their codewords stay clean
    used_rows = {codeword_lanes(c)[n][0] for c, n in [(valid[47], 900), (valid[50], 300), (valid[53], 950)]}
    for row in range(4, rows - 12):
        if row in used_rows or row % 16 == 0:
            continue
        if unlock is not None and unlock[0] - 400 <= layout.ROW_WORDS * row < unlock[1] + 400:
            continue
        corrections = []
        for _ in range(rng.randint(1, 8)):
            lane = rng.choice([rng.randrange(3060), 3060 + rng.randrange(60), 3120 + rng.randrange(144)])
            if any(l == lane for _, (r, l), _ in corrections):
                continue
            bit = rng.randrange(10)
            if lane >= 3120:
                corrections.append((None, (row, lane), bit))
                continue
            if lane < 3060:
                owner, n = layout.outer_position(row, lane)
            else:
                place = layout.outer_lane_owner(row, lane)
                if place is None:
                    continue
                owner, k = place
                n = rs.DATA + k
            if not checkable(owner) or codeword_lanes(owner)[n] != (row, lane):
                continue
            corrections.append((owner, (row, lane), bit))
        if not corrections:
            continue
        positions = []
        for owner, (r, lane), bit in corrections:
            if owner is None:
                positions.append((None, (r, lane), bit))
            else:
                positions.append((owner, codeword_lanes(owner).index((r, lane)), bit))
        add_list(lane_cycle(row, 3263) + rng.randrange(20, 100), positions, True)

    lists.sort()
    rx = [[line[r][l] ^ errors.get((r, l), 0) for l in range(layout.ROW_LANES)] for r in range(rows)]

    # expected decode of every checkable codeword
    expect_mask = {}
    care = {}
    events = []
    starts = []
    for c in codewords:
        places = codeword_lanes(c)
        if not checkable(c):
            for row, lane in places:
                care[row, lane] = False
            continue
        if not locked_through(c):
            continue
        received = [rx[r][l] ^ folded.get((r, l), 0) for r, l in places]
        syndrome = rs.syndromes(received)
        starts.append((ke_start(c), c, syndrome))
        status, corrections = rs.decode_syndromes(syndrome)
        if status == CORRECTED:
            for exponent, value in corrections.items():
                expect_mask[places[rs.LENGTH - 1 - exponent]] = value
            events.append((c, 1, len(corrections)))
        elif status == UNCORRECTABLE:
            events.append((c, 2, 0))

    def hex_word(values):
        bits = 0
        for v in values:
            bits = (bits << 10) | v
        return "%080x" % bits

    with open(os.path.join(args.out, "words.hex"), "w") as f:
        for t in range(WORDS):
            row, word = divmod(t, layout.ROW_WORDS)
            f.write(hex_word(rx[row][32 * word:32 * word + 32]) + "\n")
    with open(os.path.join(args.out, "masks.hex"), "w") as masks, \
            open(os.path.join(args.out, "care.hex"), "w") as cares:
        for t in range(WORDS):
            row, word = divmod(t, layout.ROW_WORDS)
            lanes = range(32 * word, 32 * word + 32)
            masks.write(hex_word([expect_mask.get((row, l), 0) for l in lanes]) + "\n")
            cares.write(hex_word([1023 if care.get((row, l), True) else 0 for l in lanes]) + "\n")
    with open(os.path.join(args.out, "lists.hex"), "w") as f:
        for cycle, row, positions, accept in lists:
            mf = (row // layout.MF_ROWS + 1) % 4
            padded = positions + [0] * (8 - len(positions))
            packed = 0
            for p in padded:
                packed = (packed << 15) | p
            f.write("%04x%x%x%x%x%030x\n" % (cycle, row % 16, mf, len(positions), int(accept), packed))
    with open(os.path.join(args.out, "starts.hex"), "w") as f:
        for cycle, c, syndrome in sorted(starts):
            f.write("%02x%s\n" % (c % 51, hex_word(syndrome)[-40:]))
    with open(os.path.join(args.out, "events.hex"), "w") as f:
        for c, status, count in sorted(events):
            f.write("%04x%02x%x%x\n" % (c // 51 + 1, c % 51, status, count))
    with open(os.path.join(args.out, "counts.txt"), "w") as f:
        window = unlock if unlock is not None else (0, 0)
        last = max(c for _, c, _ in starts)
        f.write("%d %d %d %d %d %d %d\n" % (len(lists), len(starts), len(events), WORDS, window[0], window[1], last))
    for c, name in cases:
        print("codeword %d: %s" % (c, name))
    print("%d lists, %d starts, %d events" % (len(lists), len(starts), len(events)))


if __name__ == "__main__":
    main()
