WORD_BITS = 320
ROW_WORDS = 102
ROW_BITS = WORD_BITS * ROW_WORDS
LANE_BITS = 10
WORD_LANES = WORD_BITS // LANE_BITS
ROW_LANES = ROW_BITS // LANE_BITS
FRAME_ROWS = 4
FRAME_WORDS = FRAME_ROWS * ROW_WORDS
MF_FRAMES = 4
MF_ROWS = FRAME_ROWS * MF_FRAMES
MF_WORDS = MF_ROWS * ROW_WORDS

# row layout
INFO_BITS = 30592
DATA_LANES = 3060
OUTER_FIELD_FIRST_LANE = 3060
OUTER_FIELD_LANES = 60
INNER_PARITY_FIRST_BIT = 31200

# inner code placement
INNER_CODEWORDS = 16
INNER_INFO_BITS = 1950
INNER_ZONE_BITS = 90
INNER_LENGTH = 2040

# outer code placement
OUTER_CODEWORDS = 51
OUTER_DATA = 960
OUTER_PARITY = 16
OUTER_LENGTH = OUTER_DATA + OUTER_PARITY
OUTER_DEPTH = 4
GROUP_SYMBOLS = OUTER_DATA // OUTER_DEPTH
MF_DATA_SYMBOLS = MF_ROWS * DATA_LANES
MF_QUADS = MF_DATA_SYMBOLS // OUTER_DEPTH

# multiframe alignment signal
MFAS_FIRST_BIT = 48


def word_of_bit(bit):
    return bit // WORD_BITS, WORD_BITS - 1 - bit % WORD_BITS


def word_of_lane(lane):
    return lane // WORD_LANES


def lane_slice(lane):
    return WORD_BITS - 1 - LANE_BITS * (lane % WORD_LANES)


def is_information_bit(bit):
    return 0 <= bit < INFO_BITS


def row_region(bit):
    if bit < INFO_BITS:
        return "information"
    if bit < OUTER_FIELD_FIRST_LANE * LANE_BITS:
        return "zero"
    if bit < INNER_PARITY_FIRST_BIT:
        return "outer"
    if bit < ROW_BITS:
        return "inner"
    raise ValueError(bit)


# inner codewords

def inner_codeword_bits(k):
    information = range(INNER_INFO_BITS * k, INNER_INFO_BITS * (k + 1))
    zone_start = INNER_PARITY_FIRST_BIT + INNER_ZONE_BITS * k
    return list(information) + list(range(zone_start, zone_start + INNER_ZONE_BITS))


def inner_position(bit):
    if bit < INNER_PARITY_FIRST_BIT:
        k, offset = divmod(bit, INNER_INFO_BITS)
        return k, INNER_LENGTH - 1 - offset
    k, offset = divmod(bit - INNER_PARITY_FIRST_BIT, INNER_ZONE_BITS)
    return k, INNER_ZONE_BITS - 1 - offset


def inner_bit(k, exponent):
    if exponent >= INNER_ZONE_BITS:
        return INNER_INFO_BITS * k + INNER_LENGTH - 1 - exponent
    return INNER_PARITY_FIRST_BIT + INNER_ZONE_BITS * k + INNER_ZONE_BITS - 1 - exponent


# outer data symbols, with global rows R = 16 x multiframe + row

def data_index(row, lane):
    return DATA_LANES * row + lane


def data_location(index):
    return divmod(index, DATA_LANES)


# position n is the coefficient of x^(975 - n)
def outer_position(row, lane):
    index = data_index(row, lane)
    quad = index // OUTER_DEPTH
    group = index % OUTER_DEPTH
    block = index // OUTER_DATA
    codeword = block - group
    return codeword, quad - GROUP_SYMBOLS * codeword


def outer_data_index(codeword, position):
    group = position // GROUP_SYMBOLS
    quad = GROUP_SYMBOLS * codeword + position
    return OUTER_DEPTH * quad + group


def outer_data_locations(codeword):
    return [data_location(outer_data_index(codeword, n)) for n in range(OUTER_DATA)]


def _assign_parity(codewords):
    assignment = []
    row, lane = 0, OUTER_FIELD_FIRST_LANE
    for codeword in range(codewords):
        last_row, _ = data_location(outer_data_index(codeword, OUTER_DATA - 1))
        if (row, lane) < (last_row, OUTER_FIELD_FIRST_LANE):
            row, lane = last_row, OUTER_FIELD_FIRST_LANE
        lanes = []
        for _ in range(OUTER_PARITY):
            lanes.append((row, lane))
            lane += 1
            if lane == OUTER_FIELD_FIRST_LANE + OUTER_FIELD_LANES:
                row, lane = row + 1, OUTER_FIELD_FIRST_LANE
        assignment.append(lanes)
    return assignment


# the greedy assignment starts from an empty line, so a multiframe well after the start is taken
def _periodic_parity():
    multiframes = 8
    assignment = _assign_parity(OUTER_CODEWORDS * multiframes)
    last = assignment[-2 * OUTER_CODEWORDS:-OUTER_CODEWORDS]
    previous = assignment[-3 * OUTER_CODEWORDS:-2 * OUTER_CODEWORDS]
    for now, before in zip(last, previous):
        if [(r - MF_ROWS, l) for r, l in now] != before:
            raise ArithmeticError("parity assignment is not periodic")
    base = (multiframes - 2) * MF_ROWS
    return [[(r - base, l) for r, l in lanes] for lanes in last]


PARITY_LANES = _periodic_parity()


def parity_lanes(codeword):
    multiframe, index = divmod(codeword, OUTER_CODEWORDS)
    return [(r + MF_ROWS * multiframe, l) for r, l in PARITY_LANES[index]]


def outer_field_table():
    table = {}
    for row in range(MF_ROWS):
        for lane in range(OUTER_FIELD_FIRST_LANE, OUTER_FIELD_FIRST_LANE + OUTER_FIELD_LANES):
            table[row, lane] = (0, 0, False, False)
    for index, lanes in enumerate(PARITY_LANES):
        for parity, (row, lane) in enumerate(lanes):
            previous = row >= MF_ROWS
            table[row % MF_ROWS, lane] = (index, parity, True, previous)
    return table


def outer_lane_owner(row, lane):
    multiframe, mf_row = divmod(row, MF_ROWS)
    index, parity, used, previous = OUTER_FIELD[mf_row, lane]
    if not used:
        return None
    return OUTER_CODEWORDS * (multiframe - previous) + index, parity


OUTER_FIELD = outer_field_table()
