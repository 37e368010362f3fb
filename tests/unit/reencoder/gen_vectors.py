#!/usr/bin/env python3
"""Stimulus and expected output of the re-encoder and injector unit benches, from the reference model."""
import argparse
import pathlib
import random
import sys

ROOT = pathlib.Path(__file__).resolve().parents[3]
sys.path.insert(0, str(ROOT / "model"))

from efec import injector, layout, line, rs  # noqa: E402

WORD_MASK = (1 << layout.WORD_BITS) - 1

# global rows of the stream; the multiframe flywheel locks at row 0, loses lock at row 36 and locks again at row 48
FIRST_ROW = -2
LAST_ROW = 53
LOCKED_ROWS = set(range(0, 36)) | set(range(48, 54))


def position_word(sof, mf_locked, row, word_index, mf_count):
    return sof << 29 | 1 << 28 | mf_locked << 27 | (row % 16) << 23 | word_index << 16 | mf_count & 0xFFFF


def corrupt(rng, row):
    """Random flips anywhere in the row, and more in the fields the re-encoder writes."""
    for _ in range(40):
        row ^= line.bit_mask(rng.randrange(layout.ROW_BITS))
    for _ in range(40):
        row ^= line.bit_mask(rng.randrange(layout.INFO_BITS, layout.ROW_BITS))
    return row


def first_data_row(codeword):
    return layout.data_location(layout.outer_data_index(codeword, 0))[0]


def last_data_row(codeword):
    return layout.data_location(layout.outer_data_index(codeword, layout.OUTER_DATA - 1))[0]


def expected_row(received, row_index, parity_cache):
    """Re-encoded row: a codeword's parity is rewritten only if all its data left locked."""
    value = received[row_index] & ~line.ZERO_BITS_MASK
    for lane in range(layout.OUTER_FIELD_FIRST_LANE, layout.OUTER_FIELD_FIRST_LANE + layout.OUTER_FIELD_LANES):
        owner = layout.outer_lane_owner(row_index, lane)
        if owner is None:
            value = line.set_lane(value, lane, 0)
            continue
        codeword, index = owner
        if not all(row in LOCKED_ROWS for row in range(first_data_row(codeword), last_data_row(codeword) + 1)):
            continue
        if codeword not in parity_cache:
            data = []
            for data_row, data_lane in layout.outer_data_locations(codeword):
                symbol = line.get_lane(received[data_row], data_lane)
                if data_lane == layout.DATA_LANES - 1:
                    symbol &= 0x300
                data.append(symbol)
            parity_cache[codeword] = rs.encode(data)
        value = line.set_lane(value, lane, parity_cache[codeword][index])
    return line.inner_encode_row(value)


def check_parity_table():
    """The outer encoder writes a codeword's 16 parity lanes as one run that starts in the row of its last
    data symbol, at least two words after that symbol, and may run on into lanes 3060.. of the next row."""
    last_field_lane = layout.OUTER_FIELD_FIRST_LANE + layout.OUTER_FIELD_LANES - 1
    for codeword, lanes in enumerate(layout.PARITY_LANES):
        last_row, last_lane = layout.data_location(layout.outer_data_index(codeword, layout.OUTER_DATA - 1))
        first_row, first_lane = lanes[0]
        if first_row != last_row or first_lane // layout.WORD_LANES - last_lane // layout.WORD_LANES < 2:
            raise SystemExit(f"codeword {codeword}: parity at {lanes[0]} too close to its last data lane {last_lane}")
        for (row, lane), (next_row, next_lane) in zip(lanes, lanes[1:]):
            following = (row + 1, layout.OUTER_FIELD_FIRST_LANE) if lane == last_field_lane else (row, lane + 1)
            if (next_row, next_lane) != following:
                raise SystemExit(f"codeword {codeword}: parity lanes are not one run")


def reencoder_vectors(directory, seed):
    rng = random.Random(seed)
    rows = LAST_ROW - FIRST_ROW + 1
    information = [rng.getrandbits(layout.INFO_BITS) << (layout.ROW_BITS - layout.INFO_BITS) for _ in range(rows)]
    encoded = line.encode_stream(information, first_row=FIRST_ROW)
    received = {FIRST_ROW + i: corrupt(rng, row) for i, row in enumerate(encoded)}

    stimulus, positions, expected = [], [], []
    parity_cache = {}
    for row_index in range(FIRST_ROW, LAST_ROW + 1):
        locked = row_index in LOCKED_ROWS
        leaving = expected_row(received, row_index, parity_cache) if locked else received[row_index]
        mf_count = row_index // 16 + 1 if locked else 0
        for word_index, (word_in, word_out) in enumerate(zip(line.words_from_row(received[row_index]),
                                                             line.words_from_row(leaving))):
            sof = int(row_index % 4 == 0 and word_index == 0)
            stimulus.append(word_in)
            positions.append(position_word(sof, int(locked), row_index, word_index, mf_count))
            expected.append(word_out)

    write_hex(directory / "reencoder_stimulus.hex", stimulus, 80)
    write_hex(directory / "reencoder_position.hex", positions, 8)
    write_hex(directory / "reencoder_expected.hex", expected, 80)
    write_hex(directory / "reencoder_count.hex", [len(stimulus)], 8)


def injector_vectors(directory, seed):
    rng = random.Random(seed + 1)
    # (first cycle, last cycle, seed, threshold) of each enable window
    windows = [(10, 400, 0x12345678, 0x40000000), (420, 520, 0xCAFEF00D, 0xFFFFFFFF), (530, 560, 0x0BADBEEF, 0)]
    cycles = 600
    control, stimulus, expected, counts = [], [], [], []
    enable = [False] * cycles
    seeds = [rng.getrandbits(32) for _ in range(cycles)]
    thresholds = [0] * cycles
    flips = [0] * cycles
    for first, last, window_seed, threshold in windows:
        for cycle in range(first, last + 1):
            enable[cycle] = True
            thresholds[cycle] = threshold
        seeds[first] = window_seed
        # the word driven k + 1 cycles after the rise takes state k, up to the word of the fall cycle
        masks = injector.decisions(window_seed, threshold, last - first)
        for cycle in range(first + 2, last + 2):
            flips[cycle] = masks[cycle - first - 2]
    for cycle in range(cycles):
        data = rng.getrandbits(layout.WORD_BITS)
        control.append(int(enable[cycle]) << 64 | thresholds[cycle] << 32 | seeds[cycle])
        stimulus.append(data)
        expected.append(data ^ flips[cycle])
        counts.append(bin(flips[cycle]).count("1"))
    write_hex(directory / "injector_control.hex", control, 17)
    write_hex(directory / "injector_stimulus.hex", stimulus, 80)
    write_hex(directory / "injector_expected.hex", expected, 80)
    write_hex(directory / "injector_count.hex", counts, 1)
    write_hex(directory / "injector_cycles.hex", [cycles], 8)


def write_hex(path, values, digits):
    lines = [f"// generated by tests/unit/reencoder/gen_vectors.py"]
    lines += [f"{value:0{digits}x}" for value in values]
    path.write_text("\n".join(lines) + "\n")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("directory", type=pathlib.Path)
    parser.add_argument("--seed", type=int, default=1)
    arguments = parser.parse_args()
    arguments.directory.mkdir(parents=True, exist_ok=True)
    check_parity_table()
    reencoder_vectors(arguments.directory, arguments.seed)
    injector_vectors(arguments.directory, arguments.seed)


if __name__ == "__main__":
    main()
