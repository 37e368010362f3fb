from efec import schedule


def test_full_load_at_320_positions():
    overloads, latest, peak = schedule.chien_load(320, 64, 1.0)
    assert overloads == 0
    assert latest <= 120
    assert peak <= 8


def test_proportional_load_at_lower_positions():
    for positions in (96, 120, 160):
        overloads, latest, _ = schedule.chien_load(positions, 64, positions / 320)
        assert overloads == 0, positions
        assert latest <= 140, positions


def test_overload_beyond_proportional_load():
    overloads, _, _ = schedule.chien_load(120, 64, 1.0)
    assert overloads > 0
