from efec import analyzer, layout

from conftest import flip

ROW = layout.MF_ROWS + 5
LANE = 2731 + 4 * 20
BIT = layout.LANE_BITS * LANE + 3


# every inner codeword of the row is corrected, so the list holding the data error leaves the bank last
def late_list_case(clean_stream, positions, **options):
    words, sofs = clean_stream
    words = list(words)
    flip(words, ROW, BIT)
    for k in range(layout.INNER_CODEWORDS):
        flip(words, ROW, layout.INNER_PARITY_FIRST_BIT + layout.INNER_ZONE_BITS * k + layout.INNER_ZONE_BITS - 1)
    model = analyzer.Analyzer(chien_positions=positions, **options)
    return model, model.run(words, sofs)


def test_late_list_folds_into_its_own_codeword(clean_stream):
    model, result = late_list_case(clean_stream, 320)
    k, _ = layout.inner_position(BIT)
    codeword, position = layout.outer_position(ROW, LANE)
    assert k == 14 and position >= 3 * layout.GROUP_SYMBOLS
    assert model.touched(ROW, [BIT]) == {codeword}

    release = model.inner_results[ROW, k]["locator"].release
    assert release > model.outer_start_cycle(codeword + 6)[0]
    assert model.inner_results[ROW, k]["accepted"]

    assert not [e for e in result.events if e.code == 1]
    assert all(model.outer_results[c]["status"] == 0 for c in range(codeword - 2, codeword + 12))
    inner = [e for e in result.events if e.code == 0 and e.codeword == k and e.row == ROW % layout.MF_ROWS]
    assert [(e.status, e.count) for e in inner] == [(analyzer.CORRECTED, 2)]
    assert result.counters["outer_ones"] + result.counters["outer_zeros"] == 0
    assert result.counters["inner_ones"] + result.counters["inner_zeros"] == 17
    words, _ = clean_stream
    assert all(sent == original for sent, original in zip(result.tx, words) if sent is not None)


# The inner budgets keep every list well ahead of the key equation at the real wait, so the rule is reached
# with a short one.
def test_list_later_than_the_start_is_discarded(clean_stream):
    model, result = late_list_case(clean_stream, 320, outer_wait=20)
    k, _ = layout.inner_position(BIT)
    codeword, _ = layout.outer_position(ROW, LANE)
    assert model.inner_results[ROW, k]["status"] == analyzer.OVERLOAD
    assert result.counters["inner_overload"] == 1
    outer = [(e.codeword, e.status, e.count) for e in result.events if e.code == 1]
    assert outer == [(codeword % layout.OUTER_CODEWORDS, analyzer.CORRECTED, 1)]
    words, _ = clean_stream
    assert all(sent == original for sent, original in zip(result.tx, words) if sent is not None)
