from efec import analyzer, layout


def test_information_bits_map_to_information_positions():
    seen = set()
    for row in range(layout.MF_ROWS):
        for bit in range(layout.INFO_BITS):
            k, exponent = layout.inner_position(bit)
            assert exponent >= layout.INNER_ZONE_BITS
            assert layout.inner_bit(k, exponent) == bit
            lane = bit // layout.LANE_BITS
            assert lane < layout.DATA_LANES
            codeword, position = layout.outer_position(row, lane)
            assert 0 <= position < layout.OUTER_DATA
            seen.add((row, lane))
    assert len(seen) == layout.MF_ROWS * layout.DATA_LANES
    assert layout.MF_ROWS * layout.INFO_BITS == 489472


def test_redundancy_lies_outside_the_information():
    table = layout.outer_field_table()
    for (row, lane), (codeword, parity, used, previous) in table.items():
        assert lane * layout.LANE_BITS >= layout.INFO_BITS + 8
    for k in range(layout.INNER_CODEWORDS):
        bits = layout.inner_codeword_bits(k)
        assert len(bits) == layout.INNER_LENGTH
        for exponent in range(layout.INNER_ZONE_BITS):
            assert layout.inner_bit(k, exponent) >= layout.INNER_PARITY_FIRST_BIT
    assert layout.row_region(30591) == "information"
    assert layout.row_region(30592) == layout.row_region(30599) == "zero"


def test_outer_interleave_and_parity_table():
    owners = {}
    for codeword in range(2 * layout.OUTER_CODEWORDS):
        locations = layout.outer_data_locations(codeword)
        assert len(set(locations)) == layout.OUTER_DATA
        for n, (row, lane) in enumerate(locations):
            assert layout.outer_position(row, lane) == (codeword, n)
            assert lane % layout.OUTER_DEPTH == n // layout.GROUP_SYMBOLS
        last = max(locations)
        parity = layout.parity_lanes(codeword)
        assert parity == sorted(parity)
        assert all(place > last for place in parity)
        for index, place in enumerate(parity):
            assert place not in owners
            owners[place] = (codeword, index)
            assert layout.outer_lane_owner(*place) == (codeword, index)
    used = sum(entry[2] for entry in layout.outer_field_table().values())
    assert used == layout.OUTER_CODEWORDS * layout.OUTER_PARITY == 816


def test_error_free_multiframes_pass_unchanged(clean_stream):
    words, sofs = clean_stream
    result = analyzer.analyze(words, sofs)
    checked = 0
    for t, (sent, received) in enumerate(zip(result.tx, words)):
        if sent is not None:
            assert sent == received, t
            checked += 1
    locked = sum(p.mf_locked for p in result.positions)
    assert locked >= 4 * layout.MF_WORDS - 1
    assert checked >= len(words) - layout.MF_WORDS
    assert not result.events and not any(result.counter_list())
