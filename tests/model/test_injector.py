from efec import injector
from efec.gf import gf2_mod, gf2_mul

POLYNOMIAL = (1 << 48) | (1 << 28) | (1 << 27) | (1 << 1) | 1


def test_word_step_is_multiplication_by_x48():
    state = injector.load_value(0x12345678, 2)
    assert injector.advance(state) == gf2_mod(gf2_mul(state, 1 << 48), POLYNOMIAL)


def test_load_values():
    keys = [0x00000000, 0x9E3779B9, 0x3C6EF372, 0xDAA66D2B]
    for slot, key in enumerate(keys):
        assert injector.load_value(0xFFFFFFFF, slot) == ((0xFFFFFFFF ^ key) << 16 | (slot + 1))
    assert injector.load_value(0, 0) != 0


def test_rate_and_limits():
    threshold = 1 << 30
    masks = injector.decisions(0xCAFE, threshold, 2000)
    flips = [bin(mask).count("1") for mask in masks]
    assert max(flips) <= 4
    for mask in masks:
        for slot in range(4):
            assert bin(mask >> (240 - 80 * slot) & ((1 << 80) - 1)).count("1") <= 1
    assert 1800 < sum(flips) < 2200
    assert not any(injector.decisions(0xCAFE, 0, 100))


def test_enable_window():
    tx = [0] * 40
    rise = 5 + injector.OUTPUT_EDGE_OFFSET
    result = injector.Injection(seed=1, threshold=0xFFFFFFFF, rise=rise, fall=rise + 10).apply(tx)
    hit = [t for t, word in enumerate(result) if word]
    assert hit[0] == 7 and hit[-1] <= 15
