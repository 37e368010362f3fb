import numpy as np

from . import bch, layout, rs

ROW_MASK = (1 << layout.ROW_BITS) - 1
LANE_MASK = (1 << layout.LANE_BITS) - 1
ZERO_BITS_MASK = ((1 << 8) - 1) << (layout.ROW_BITS - layout.OUTER_FIELD_FIRST_LANE * layout.LANE_BITS)
LANE_WEIGHTS = 1 << np.arange(layout.LANE_BITS - 1, -1, -1)


# bit 32639 - b of a row is row bit b
def row_from_words(words):
    row = 0
    for word in words:
        row = row << layout.WORD_BITS | word
    return row


def words_from_row(row):
    mask = (1 << layout.WORD_BITS) - 1
    return [row >> (layout.WORD_BITS * (layout.ROW_WORDS - 1 - w)) & mask for w in range(layout.ROW_WORDS)]


def bit_mask(bit):
    return 1 << (layout.ROW_BITS - 1 - bit)


def get_bit(row, bit):
    return row >> (layout.ROW_BITS - 1 - bit) & 1


def lane_shift(lane):
    return layout.ROW_BITS - layout.LANE_BITS * (lane + 1)


def get_lane(row, lane):
    return row >> lane_shift(lane) & LANE_MASK


def set_lane(row, lane, value):
    shift = lane_shift(lane)
    return row & ~(LANE_MASK << shift) | value << shift


def lanes(row):
    bits = np.unpackbits(np.frombuffer(row.to_bytes(layout.ROW_BITS // 8, "big"), dtype=np.uint8))
    return bits.reshape(layout.ROW_LANES, layout.LANE_BITS).astype(np.int64) @ LANE_WEIGHTS


def inner_codeword(row, k):
    last_information = layout.INNER_INFO_BITS * (k + 1) - 1
    information = row >> (layout.ROW_BITS - 1 - last_information) & ((1 << layout.INNER_INFO_BITS) - 1)
    last_zone = layout.INNER_PARITY_FIRST_BIT + layout.INNER_ZONE_BITS * (k + 1) - 1
    zone = row >> (layout.ROW_BITS - 1 - last_zone) & ((1 << layout.INNER_ZONE_BITS) - 1)
    return information << layout.INNER_ZONE_BITS | zone


def set_inner_zone(row, k, zone):
    last_zone = layout.INNER_PARITY_FIRST_BIT + layout.INNER_ZONE_BITS * (k + 1) - 1
    shift = layout.ROW_BITS - 1 - last_zone
    return row & ~(((1 << layout.INNER_ZONE_BITS) - 1) << shift) | zone << shift


def inner_encode_row(row):
    for k in range(layout.INNER_CODEWORDS):
        message = inner_codeword(row, k) >> bch.PARITY
        message &= ~0b11
        row = set_inner_zone(row, k, bch.encode(message) & ((1 << bch.PARITY) - 1))
    return row


def outer_symbols(rows, codeword):
    locations = layout.outer_data_locations(codeword) + layout.parity_lanes(codeword)
    symbols = []
    for row_index, lane in locations:
        if row_index not in rows:
            return None
        symbols.append(get_lane(rows[row_index], lane))
    return symbols


def outer_data(rows, codeword, missing=0):
    data = []
    for row_index, lane in layout.outer_data_locations(codeword):
        data.append(get_lane(rows[row_index], lane) if row_index in rows else missing)
    return data


def frame_info(frame_number):
    return (frame_number & 0xFF) << (layout.ROW_BITS - 1 - (layout.MFAS_FIRST_BIT + 7))


# codewords that begin before the first row take zeros for the missing symbols
def encode_stream(information_rows, first_row=0):
    information_mask = ((1 << layout.INFO_BITS) - 1) << (layout.ROW_BITS - layout.INFO_BITS)
    rows = {first_row + i: row & information_mask for i, row in enumerate(information_rows)}
    last_row = first_row + len(information_rows) - 1
    first_codeword = layout.outer_position(first_row, 0)[0] - layout.OUTER_DEPTH
    last_codeword = layout.outer_position(last_row, layout.DATA_LANES - 1)[0]
    for codeword in range(first_codeword, last_codeword + 1):
        parity = rs.encode(outer_data(rows, codeword))
        for value, (row_index, lane) in zip(parity, layout.parity_lanes(codeword)):
            if row_index in rows:
                rows[row_index] = set_lane(rows[row_index], lane, value)
    return [inner_encode_row(rows[first_row + i]) for i in range(len(information_rows))]


def random_information(rng, rows, first_row=0):
    result = []
    for i in range(rows):
        row = rng.getrandbits(layout.INFO_BITS) << (layout.ROW_BITS - layout.INFO_BITS)
        row_index = first_row + i
        if row_index % layout.FRAME_ROWS == 0:
            shift = layout.ROW_BITS - 1 - (layout.MFAS_FIRST_BIT + 7)
            row = row & ~(0xFF << shift) | frame_info(row_index // layout.FRAME_ROWS)
        result.append(row)
    return result
