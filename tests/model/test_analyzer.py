import random

from efec import analyzer, layout

from conftest import flip


def test_inner_errors_are_corrected_and_counted(clean_stream):
    words, sofs = clean_stream
    received = list(words)
    rng = random.Random(8)
    ones = zeros = 0
    for row in range(2 * layout.MF_ROWS, 3 * layout.MF_ROWS):
        for bit in rng.sample(range(layout.ROW_BITS), 6):
            word, index = layout.word_of_bit(bit)
            flip(received, row, bit)
            if received[layout.ROW_WORDS * row + word] >> index & 1:
                ones += 1
            else:
                zeros += 1
    result = analyzer.analyze(received, sofs)
    assert all(sent == original for sent, original in zip(result.tx, words) if sent is not None)
    assert result.counters["inner_ones"] == ones and result.counters["inner_zeros"] == zeros
    assert result.counters["outer_ones"] + result.counters["outer_zeros"] == 0
    assert result.counters["inner_uncorrectable"] == 0
    assert len(result.log) == len(result.events) > 0
    entry = result.log[0]
    assert entry >> 31 == 0 and entry >> 29 & 3 == analyzer.CORRECTED and entry & 0xFFFF == 2


def test_burst_goes_to_the_outer_code(clean_stream):
    words, sofs = clean_stream
    received = list(words)
    row = 2 * layout.MF_ROWS + 12
    for bit in range(5000, 5040):
        flip(received, row, bit)
    result = analyzer.analyze(received, sofs)
    assert all(sent == original for sent, original in zip(result.tx, words) if sent is not None)
    assert result.counters["inner_uncorrectable"] == 1
    outer = [e for e in result.events if e.code == 1]
    assert len(outer) == 4 and all(e.status == analyzer.CORRECTED and e.count == 1 for e in outer)
    assert result.counters["outer_ones"] + result.counters["outer_zeros"] == 40


def test_errors_before_lock_pass_unchanged(clean_stream):
    words, sofs = clean_stream
    received = list(words)
    for bit in (10, 20000, 31500):
        flip(received, 3, bit)
    result = analyzer.analyze(received, sofs)
    assert result.tx[:layout.MF_WORDS] == received[:layout.MF_WORDS]
    assert not result.events and not any(result.counter_list())


def test_latency_and_sof(clean_stream):
    words, sofs = clean_stream
    result = analyzer.analyze(words, sofs)
    assert result.tx_sof == list(sofs)
    assert len(result.tx) == len(words)


def test_lists_beyond_the_row_store_are_overload(clean_stream):
    words, sofs = clean_stream
    received = list(words)
    row = 2 * layout.MF_ROWS + 3
    for k in range(5):
        flip(received, row, layout.INNER_INFO_BITS * k + 7)
    result = analyzer.analyze(received, sofs, chien_positions=40)
    inner = [e for e in result.events if e.code == 0]
    assert sorted(e.status for e in inner) == [analyzer.CORRECTED] * 3 + [analyzer.OVERLOAD] * 2
    assert result.counters["inner_overload"] == 2
    assert result.counters["inner_ones"] + result.counters["inner_zeros"] == 3
