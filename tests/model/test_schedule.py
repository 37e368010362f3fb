import pathlib

from efec import layout, schedule


def test_outer_wait_keeps_the_schedule_inside_every_deadline():
    timings = schedule.outer_schedule(schedule.OUTER_WAIT)
    assert schedule.OUTER_WAIT == 209
    assert min(t.margin for t in timings) == schedule.QUERY_DELAY - 496
    assert schedule.largest_outer_wait() == schedule.OUTER_WAIT + schedule.QUERY_DELAY - 496


def test_key_equation_starts_every_32_cycles():
    timings = schedule.outer_schedule(schedule.OUTER_WAIT)
    for before, after in zip(timings, timings[1:]):
        assert after.start - before.start == schedule.KE_PERIOD
    assert timings[0].start + layout.MF_WORDS == timings[-1].start + schedule.KE_PERIOD
    for t in timings:
        assert t.start >= t.last_parity + schedule.OUTER_WAIT
        assert t.first_data < t.last_data < t.last_parity


def test_parity_row_lists_fold_in_time():
    timings = schedule.outer_schedule(schedule.OUTER_WAIT)
    result = schedule.chien_load(320, 32, 1.0)
    assert result.overloads == 0
    assert result.check_lead >= schedule.FOLD_MARGIN
    for t in timings:
        row_end = (t.last_parity // layout.ROW_WORDS + 1) * layout.ROW_WORDS - 1
        assert row_end + result.latest_fold < t.start


def test_full_inner_load_keeps_pace_with_every_fold_on_one_bus():
    assert [schedule.fold_engines(p) for p in (40, 160, 200, 320)] == [1, 1, 2, 2]
    for positions, load in ((320, 1.0), (160, 0.5)):
        short = schedule.chien_load(positions, 16, load, one_bus=True)
        result = schedule.chien_load(positions, 64, load, one_bus=True)
        assert result.overloads == 0
        assert result.check_lead >= schedule.FOLD_MARGIN
        assert result.latest == short.latest
        assert result.latest_fold == short.latest_fold


def test_syndrome_sets_and_queue():
    timings = schedule.outer_schedule(schedule.OUTER_WAIT)
    assert schedule.open_sets(timings) == 14
    assert schedule.key_equation_queue(timings) == 10


def test_records_are_free_before_they_are_opened_again():
    timings = schedule.outer_schedule(schedule.OUTER_WAIT)
    lives = [last - opened for opened, last in schedule.record_lives(timings)]
    assert max(lives) == 192 and lives.index(192) == 12
    assert min(schedule.record_margins(timings, schedule.RECORD_COUNT)) == 64
    assert min(n for n in range(1, 12) if min(schedule.record_margins(timings, n)) > 0) == 7
    for t, (opened, last) in zip(timings, schedule.record_lives(timings)):
        assert opened < t.start + schedule.OUTER_LIST_DELAY <= t.deadline <= last


def test_record_follows_from_low_bits():
    for multiframe in range(24):
        for codeword in range(layout.OUTER_CODEWORDS):
            slot = layout.OUTER_CODEWORDS * multiframe + codeword
            assert slot % schedule.RECORD_COUNT == (codeword + 3 * (multiframe % 8)) % 8


def test_generated_package_is_current():
    import importlib.util
    root = pathlib.Path(__file__).resolve().parents[2]
    spec = importlib.util.spec_from_file_location("gen_tables", root / "scripts" / "gen_tables.py")
    generator = importlib.util.module_from_spec(spec)
    spec.loader.exec_module(generator)
    text = generator.package(schedule.OUTER_WAIT)
    assert (root / "rtl" / "efec_tables_pkg.sv").read_text() == text


def test_generated_vectors_are_current(tmp_path):
    import subprocess
    import sys
    root = pathlib.Path(__file__).resolve().parents[2]
    subprocess.run([sys.executable, str(root / "scripts" / "gen_vectors.py"), "--output-dir", str(tmp_path)],
                   check=True, capture_output=True)
    for name in ("vectors_rx.hex", "vectors_tx.hex", "vectors_counters.hex", "vectors_log.hex",
                 "injector_masks.hex"):
        assert (tmp_path / name).read_bytes() == (root / "tests" / "cases" / name).read_bytes(), name
