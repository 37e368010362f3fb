from efec import schedule


def test_full_load_at_320_positions():
    result = schedule.chien_load(320, 64, 1.0)
    assert result.overloads == 0
    assert result.latest <= schedule.INNER_BUDGET
    assert result.queue <= 8


def test_proportional_load_at_lower_positions():
    for positions in (96, 120, 160):
        result = schedule.chien_load(positions, 64, positions / 320)
        assert result.overloads == 0, positions
        assert result.latest <= schedule.INNER_BUDGET, positions


def test_overload_beyond_proportional_load():
    assert schedule.chien_load(120, 64, 1.0).overloads > 0


def test_workload_at_40_positions():
    result = schedule.chien_load(40, 64, 40 / 320)
    assert result.overloads == 0
    assert result.latest <= schedule.INNER_BUDGET


# the fold takes 16 lists of eight corrections a row, one every 6.4 cycles, from a bank at P = 320
def test_fold_keeps_up_at_every_specified_load():
    for positions in (96, 120, 160, 240, 280, 320):
        result = schedule.chien_load(positions, 64, positions / 320)
        assert result.overloads == 0, positions
        assert result.latest_answer - result.latest <= 3 * schedule.FOLD_DECODE_STEPS, positions
        assert result.check_lead >= schedule.FOLD_MARGIN, positions


# the intake takes a list of eight every five cycles and the fifth list waits for the first slot
def test_fold_path_timing():
    path = schedule.FoldPath()
    first = path.take(100, 8, [0, 1, 0, 1, 0, 1, 0, 1])
    assert (first.answer, first.folded) == (114, 121)
    assert path.earliest(0) == 105
    second = path.take(105, 8, [0] * 8)
    assert (second.answer, second.folded) == (119, 130)
    assert path.take(path.earliest(0), 2, [1, 1]).take == 110
    assert path.take(path.earliest(0), 2, [1, 1]).take == 112
    assert path.earliest(0) == 119


def test_lists_stored_per_row():
    assert schedule.lists_per_row(320) == 16
    assert schedule.lists_per_row(96) == 6
    assert schedule.lists_per_row(40) == 3


def test_dispatch_budget_drops_a_full_row():
    decoder = schedule.InnerDecoder(40)
    outcomes = {k: (True, [1000]) for k in range(16)}
    locators = schedule.row_locators(0, outcomes)
    decoder.solve(locators)
    late = [locator for locator in locators if locator.overload]
    assert late and len(late) < 16
    assert all(locator.ke_start > locator.dispatch_deadline or
               locator.start + decoder.full_pass + schedule.CHIEN_PIPELINE > locator.deadline
               for locator in late)
