"""Reference arithmetic for the inner BCH code, used by the unit tests."""

import random

FIELD_POLY = 0x805
ORDER = 2047
CODEWORD_BITS = 2040
INFO_BITS = 1950
PARITY_START = 31200
ROW_BITS = 32640

EXP = [0] * (2 * ORDER)
LOG = [0] * 2048
value = 1
for power in range(ORDER):
    EXP[power] = value
    LOG[value] = power
    value <<= 1
    if value & 0x800:
        value ^= FIELD_POLY
for power in range(ORDER, 2 * ORDER):
    EXP[power] = EXP[power - ORDER]


def multiply(a, b):
    if a == 0 or b == 0:
        return 0
    return EXP[LOG[a] + LOG[b]]


def power(exponent):
    return EXP[exponent % ORDER]


def poly_multiply(a, b):
    result = 0
    while b:
        if b & 1:
            result ^= a
        a <<= 1
        b >>= 1
    return result


def poly_mod(a, m):
    degree = m.bit_length() - 1
    while a.bit_length() - 1 >= degree:
        a ^= m << (a.bit_length() - 1 - degree)
    return a


def minimal_polynomial(i):
    conjugates = []
    e = i % ORDER
    while e not in conjugates:
        conjugates.append(e)
        e = (2 * e) % ORDER
    poly = [1]
    for c in conjugates:
        root = power(c)
        next_poly = [0] * (len(poly) + 1)
        for k, coefficient in enumerate(poly):
            next_poly[k + 1] ^= coefficient
            next_poly[k] ^= multiply(coefficient, root)
        poly = next_poly
    bits = 0
    for k, coefficient in enumerate(poly):
        assert coefficient in (0, 1)
        bits |= coefficient << k
    return bits


GENERATOR = 1
for i in range(1, 16, 2):
    GENERATOR = poly_multiply(GENERATOR, minimal_polynomial(i))
assert GENERATOR.bit_length() - 1 == 88


def row_bit(codeword, position):
    if position < INFO_BITS:
        return INFO_BITS * codeword + position
    return PARITY_START + 90 * codeword + position - INFO_BITS


def encode_row(info_bits):
    """info_bits: list of 31200 bits (row bits 0..31199). Returns the 32640-bit row."""
    row = list(info_bits) + [0] * (ROW_BITS - len(info_bits))
    for codeword in range(16):
        message = 0
        for position in range(INFO_BITS):
            message = (message << 1) | row[row_bit(codeword, position)]
        message <<= 2
        remainder = poly_mod(message << 88, GENERATOR)
        for position in range(INFO_BITS, CODEWORD_BITS):
            exponent = CODEWORD_BITS - 1 - position
            row[row_bit(codeword, position)] = (remainder >> exponent) & 1 if exponent < 88 else 0
    return row


def syndromes(row, codeword):
    """Odd syndromes S1, S3, ..., S15 of one codeword."""
    result = []
    for i in range(1, 16, 2):
        s = 0
        for position in range(CODEWORD_BITS):
            if row[row_bit(codeword, position)]:
                s ^= power(i * (CODEWORD_BITS - 1 - position))
        result.append(s)
    return result


def key_equation(odd_syndromes):
    """Inversionless binary Berlekamp-Massey, as the solver runs it. Returns (sigma[0..8], degree)."""
    s = [0] * 17
    for index, value in enumerate(odd_syndromes):
        s[2 * index + 1] = value
    for j in range(1, 9):
        s[2 * j] = multiply(s[j], s[j])
    sigma = [1] + [0] * 8
    correction = [1] + [0] * 8
    gamma = 1
    degree = 0
    for r in range(8):
        n = 2 * r + 1
        delta = 0
        for i in range(9):
            if n - i >= 1:
                delta ^= multiply(sigma[i], s[n - i])
        shifted = [0] + correction[:8]
        new_sigma = [multiply(gamma, sigma[i]) ^ multiply(delta, shifted[i]) for i in range(9)]
        if delta != 0 and 2 * degree <= n - 1:
            correction = [0] + sigma[:8]
            degree = n - degree
            gamma = delta
        else:
            correction = [0, 0] + correction[:7]
        sigma = new_sigma
    return sigma, degree


def chien(sigma):
    """Positions j (transmission order) whose bit is in error."""
    found = []
    for position in range(CODEWORD_BITS):
        exponent = CODEWORD_BITS - 1 - position
        x = power(-exponent)
        total = 0
        for m, coefficient in enumerate(sigma):
            total ^= multiply(coefficient, power(m * LOG[x]) if x else 0)
        if total == 0:
            found.append(position)
    return found


def decode(odd_syndromes):
    """Returns (status, positions): status 0 clean, 1 corrected, 2 uncorrectable."""
    if not any(odd_syndromes):
        return 0, []
    sigma, degree = key_equation(odd_syndromes)
    if degree > 8:
        return 2, []
    roots = chien(sigma)
    if len(roots) != degree:
        return 2, []
    return 1, roots


if __name__ == "__main__":
    rng = random.Random(1)
    info = [rng.getrandbits(1) for _ in range(31200)]
    row = encode_row(info)
    for codeword in range(16):
        assert syndromes(row, codeword) == [0] * 8
    for weight in range(0, 12):
        for trial in range(3):
            bad = list(row)
            codeword = rng.randrange(16)
            positions = sorted(rng.sample(range(CODEWORD_BITS), weight))
            for position in positions:
                bad[row_bit(codeword, position)] ^= 1
            status, found = decode(syndromes(bad, codeword))
            if weight == 0:
                assert status == 0
            elif weight <= 8:
                assert status == 1 and found == positions, (weight, status, found, positions)
            else:
                assert not (status == 1 and found == positions)
            print(weight, status, len(found))
