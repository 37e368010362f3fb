from efec import schedule


def test_full_load_at_320_positions():
    overloads, latest, peak = schedule.chien_load(320, 64, 1.0)
    assert overloads == 0
    assert latest <= schedule.INNER_BUDGET
    assert peak <= 8


def test_proportional_load_at_lower_positions():
    for positions in (96, 120, 160):
        overloads, latest, _ = schedule.chien_load(positions, 64, positions / 320)
        assert overloads == 0, positions
        assert latest <= schedule.INNER_BUDGET, positions


def test_overload_beyond_proportional_load():
    overloads, _, _ = schedule.chien_load(120, 64, 1.0)
    assert overloads > 0


def test_workload_at_40_positions():
    overloads, latest, _ = schedule.chien_load(40, 64, 40 / 320)
    assert overloads == 0
    assert latest <= schedule.INNER_BUDGET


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
