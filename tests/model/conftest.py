import pathlib
import random
import sys

import pytest

sys.path.insert(0, str(pathlib.Path(__file__).resolve().parents[2] / "model"))

from efec import layout, line  # noqa: E402


def stream_from_rows(rows, first_row=0):
    words, sofs = [], []
    for index, row in enumerate(rows, start=first_row):
        words += line.words_from_row(row)
        sofs += [int(index % layout.FRAME_ROWS == 0 and w == 0) for w in range(layout.ROW_WORDS)]
    return words, sofs


def flip(words, row, bit):
    word, index = layout.word_of_bit(bit)
    words[layout.ROW_WORDS * row + word] ^= 1 << index


@pytest.fixture(scope="session")
def clean_stream():
    rows = line.encode_stream(line.random_information(random.Random(2024), 5 * layout.MF_ROWS))
    return stream_from_rows(rows)
