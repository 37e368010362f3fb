import random

from efec import bch, rs
from efec.gf import GF10, GF11, gf2_mod


def slow_multiply(a, b, degree, polynomial):
    product = 0
    for _ in range(degree):
        if b & 1:
            product ^= a
        b >>= 1
        a <<= 1
        if a >> degree:
            a ^= polynomial
    return product


def slow_power(degree, polynomial, exponent):
    value = 1
    for _ in range(exponent):
        value = slow_multiply(value, 2, degree, polynomial)
    return value


def test_fields_are_primitive():
    assert GF11.polynomial == 0x805 and GF10.polynomial == 0x409
    assert slow_power(11, 0x805, 2047) == 1
    assert all(slow_power(11, 0x805, 2047 // p) != 1 for p in (23, 89))
    assert slow_power(10, 0x409, 1023) == 1
    assert all(slow_power(10, 0x409, 1023 // p) != 1 for p in (3, 11, 31))
    for exponent in (1, 7, 100, 2000):
        assert GF11.alpha(exponent) == slow_power(11, 0x805, exponent)
    for exponent in (1, 9, 500, 1000):
        assert GF10.alpha(exponent) == slow_power(10, 0x409, exponent)


def test_bch_generator_from_roots():
    generator = bch.GENERATOR
    assert generator.bit_length() - 1 == 88
    assert gf2_mod((1 << 2047) | 1, generator) == 0
    for i in range(1, 17):
        root = slow_power(11, 0x805, i)
        value, power = 0, 1
        for e in range(89):
            if generator >> e & 1:
                value ^= power
            power = slow_multiply(power, root, 11, 0x805)
        assert value == 0, i
    assert generator & 1 and not gf2_mod(generator, 0x805)


def test_bch_codeword_by_evaluation():
    rng = random.Random(11)
    codeword = bch.encode(rng.getrandbits(1952))
    assert codeword >> 88 and codeword.bit_length() <= 2040
    for i in (1, 3, 5, 7, 9, 11, 13, 15):
        root = slow_power(11, 0x805, i)
        value = 0
        for e in range(2039, -1, -1):
            value = slow_multiply(value, root, 11, 0x805) ^ (codeword >> e & 1)
        assert value == 0, i


def test_bch_round_trip_up_to_t():
    rng = random.Random(1)
    for trial in range(40):
        codeword = bch.encode(rng.getrandbits(1952))
        errors = rng.sample(range(2040), 1 + trial % 8)
        received = codeword
        for e in errors:
            received ^= 1 << e
        status, found = bch.decode(received)
        assert status == bch.CORRECTED
        assert sorted(found) == sorted(errors)
    assert bch.decode(codeword) == (bch.CLEAN, [])


def test_bch_beyond_t():
    rng = random.Random(2)
    failures = 0
    for _ in range(40):
        codeword = bch.encode(rng.getrandbits(1952))
        received = codeword
        errors = rng.sample(range(2040), rng.choice((9, 10, 12, 16)))
        for e in errors:
            received ^= 1 << e
        status, found = bch.decode(received)
        if status == bch.UNCORRECTABLE:
            failures += 1
            assert found == []
        else:
            corrected = received
            for e in found:
                corrected ^= 1 << e
            assert corrected != codeword and not any(bch.syndromes(corrected))
    assert failures >= 30


def test_bch_root_outside_the_code_is_uncorrectable():
    errors = [5, 300, 777, 1200, 1500, 1999, 2039, 2045]
    syndrome = [0] * 16
    for i in range(1, 17):
        for e in errors:
            syndrome[i - 1] ^= GF11.alpha(i * e)
    assert bch.decode_syndromes(syndrome) == (bch.UNCORRECTABLE, [])
    inside = [0] * 16
    for i in range(1, 17):
        for e in errors[:-1]:
            inside[i - 1] ^= GF11.alpha(i * e)
    assert bch.decode_syndromes(inside) == (bch.CORRECTED, sorted(errors[:-1], reverse=True))


def test_rs_generator_roots_and_systematic_encoder():
    generator = rs.GENERATOR
    assert len(generator) == 17 and generator[16] == 1
    for i in range(16):
        assert GF10.poly_eval(generator, slow_power(10, 0x409, i)) == 0
    assert GF10.poly_eval(generator, slow_power(10, 0x409, 16)) != 0

    rng = random.Random(3)
    data = [rng.randrange(1024) for _ in range(960)]
    parity = rs.encode(data)

    # long division of x^16 d(x) by g(x), highest coefficient first
    remainder = list(data) + [0] * 16
    for n in range(960):
        factor = remainder[n]
        if factor:
            for j in range(17):
                remainder[n + j] ^= GF10.mul(factor, generator[16 - j])
    assert remainder[960:] == parity

    # a product with the generator is a codeword
    message = [rng.randrange(1024) for _ in range(960)]
    product = GF10.poly_mul(message, generator)
    assert not any(rs.syndromes(list(reversed(product))))
    assert not any(rs.syndromes(data + parity))


def test_rs_round_trip_up_to_t():
    rng = random.Random(4)
    for trial in range(30):
        data = [rng.randrange(1024) for _ in range(960)]
        codeword = data + rs.encode(data)
        received = list(codeword)
        expected = {}
        for n in rng.sample(range(976), 1 + trial % 8):
            value = rng.randrange(1, 1024)
            received[n] ^= value
            expected[975 - n] = value
        status, errors = rs.decode(received)
        assert status == rs.CORRECTED and errors == expected


def test_rs_beyond_t():
    rng = random.Random(5)
    failures = 0
    for _ in range(30):
        data = [rng.randrange(1024) for _ in range(960)]
        received = data + rs.encode(data)
        for n in rng.sample(range(976), 9):
            received[n] ^= rng.randrange(1, 1024)
        status, errors = rs.decode(received)
        if status == rs.UNCORRECTABLE:
            failures += 1
            assert errors == {}
    assert failures >= 25
