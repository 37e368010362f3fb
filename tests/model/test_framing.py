from efec import framing, layout

from conftest import flip


def test_lock_at_the_second_multiframe(clean_stream):
    words, sofs = clean_stream
    positions, events = framing.flywheel(words, sofs)
    assert positions[0].frame_locked and not positions[0].mf_locked
    first = next(t for t, p in enumerate(positions) if p.mf_locked)
    assert first == layout.MF_WORDS
    assert (positions[first].row, positions[first].word_index, positions[first].mf_count) == (0, 0, 1)
    assert positions[first + 5 * layout.ROW_WORDS + 7].row == 5
    assert positions[-1].mf_count == 4
    assert not any(e.slip or e.lock_loss for e in events)


def test_single_misplaced_sof_only_slips(clean_stream):
    words, sofs = clean_stream
    sofs = list(sofs)
    sofs[2 * layout.MF_WORDS + 37] = 1
    positions, events = framing.flywheel(words, sofs)
    assert sum(e.slip for e in events) == 1
    assert not any(e.realign or e.lock_loss for e in events)
    assert all(p.mf_locked for p in positions[layout.MF_WORDS:])


def test_repeated_offset_realigns(clean_stream):
    words, sofs = clean_stream
    sofs = list(sofs)
    t = 2 * layout.MF_WORDS + 37
    sofs[t] = sofs[t + layout.FRAME_WORDS] = 1
    positions, events = framing.flywheel(words, sofs)
    realign = t + layout.FRAME_WORDS
    assert events[realign].realign and events[realign].lock_loss
    assert (positions[realign].row, positions[realign].word_index) == (0, 0)
    assert not positions[realign].mf_locked


def test_three_mfas_misses_lose_lock(clean_stream):
    words, sofs = clean_stream
    words = list(words)
    for frame in (9, 10):
        flip(words, layout.FRAME_ROWS * frame, 55)
    positions, events = framing.flywheel(words, sofs)
    assert not any(e.lock_loss for e in events)
    flip(words, layout.FRAME_ROWS * 11, 55)
    positions, events = framing.flywheel(words, sofs)
    loss = [t for t, e in enumerate(events) if e.lock_loss]
    assert loss == [11 * layout.FRAME_WORDS]
    assert not positions[loss[0]].mf_locked
