import numpy as np

from .gf import GF11, gf2_mod, gf2_mul

LENGTH = 2040
INFORMATION = 1952
PARITY = 88
T = 8
FIELD = GF11

CLEAN = 0
CORRECTED = 1
UNCORRECTABLE = 2


def _generator():
    generator = 1
    for power in range(1, 2 * T, 2):
        generator = gf2_mul(generator, FIELD.minimal_polynomial(power))
    return generator


GENERATOR = _generator()


# bit e of a codeword is the coefficient of x^e
def encode(message):
    if message >> INFORMATION:
        raise ValueError("message longer than 1952 bits")
    shifted = message << PARITY
    return shifted | gf2_mod(shifted, GENERATOR)


def syndromes(received):
    remainder = gf2_mod(received, GENERATOR)
    exponents = [e for e in range(PARITY) if remainder >> e & 1]
    result = []
    for i in range(1, 2 * T + 1):
        value = 0
        for e in exponents:
            value ^= FIELD.alpha(i * e)
        result.append(value)
    return result


def berlekamp_massey(syndrome, field):
    locator = [1]
    previous = [1]
    length = 0
    shift = 1
    previous_discrepancy = 1
    for n in range(len(syndrome)):
        discrepancy = syndrome[n]
        for i in range(1, length + 1):
            if i < len(locator):
                discrepancy ^= field.mul(locator[i], syndrome[n - i])
        if discrepancy == 0:
            shift += 1
            continue
        scale = field.div(discrepancy, previous_discrepancy)
        update = [0] * shift + [field.mul(scale, c) for c in previous]
        candidate = [a ^ b for a, b in zip(locator + [0] * len(update), update + [0] * len(locator))]
        if 2 * length <= n:
            previous = locator
            length = n + 1 - length
            previous_discrepancy = discrepancy
            shift = 1
        else:
            shift += 1
        locator = candidate
    while len(locator) > 1 and locator[-1] == 0:
        locator.pop()
    return locator, length


def locator_roots(locator, field, exponents):
    exponents = np.asarray(exponents)
    total = np.zeros(len(exponents), dtype=np.int64)
    exp_table = np.array(field.exp[:field.order], dtype=np.int64)
    for j, coefficient in enumerate(locator):
        if coefficient == 0:
            continue
        powers = (field.log[coefficient] - j * exponents) % field.order
        total ^= exp_table[powers]
    return [int(e) for e in exponents[total == 0]]


def decode_syndromes(syndrome):
    if not any(syndrome):
        return CLEAN, []
    locator, length = berlekamp_massey(syndrome, FIELD)
    degree = len(locator) - 1
    if degree > T or degree != length:
        return UNCORRECTABLE, []
    roots = locator_roots(locator, FIELD, range(LENGTH))
    if len(roots) != degree:
        return UNCORRECTABLE, []
    return CORRECTED, sorted(roots, reverse=True)


def decode(received):
    return decode_syndromes(syndromes(received))
