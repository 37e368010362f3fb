import numpy as np

from .bch import CLEAN, CORRECTED, UNCORRECTABLE, berlekamp_massey, locator_roots
from .gf import GF10

LENGTH = 976
DATA = 960
PARITY = 16
T = 8
FIELD = GF10


def _generator():
    generator = [1]
    for i in range(PARITY):
        generator = FIELD.poly_mul(generator, [FIELD.alpha(i), 1])
    return generator


GENERATOR = _generator()


def encode(data):
    if len(data) != DATA:
        raise ValueError("need 960 data symbols")
    register = [0] * PARITY
    for symbol in data:
        feedback = symbol ^ register[0]
        register = register[1:] + [0]
        if feedback:
            for k in range(PARITY):
                register[k] ^= FIELD.mul(feedback, GENERATOR[PARITY - 1 - k])
    return register


def syndromes(codeword):
    symbols = np.asarray(codeword, dtype=np.int64)
    positions = np.nonzero(symbols)[0]
    logs = np.array([FIELD.log[int(s)] for s in symbols[positions]], dtype=np.int64)
    exponents = LENGTH - 1 - positions
    exp_table = np.array(FIELD.exp[:FIELD.order], dtype=np.int64)
    result = []
    for i in range(PARITY):
        terms = exp_table[(logs + i * exponents) % FIELD.order]
        result.append(int(np.bitwise_xor.reduce(terms)) if len(terms) else 0)
    return result


def error_values(syndrome, locator, roots):
    evaluator = FIELD.poly_mul(syndrome, locator)[:PARITY]
    derivative = [locator[j] if j % 2 else 0 for j in range(1, len(locator))]
    values = []
    for e in roots:
        inverse = FIELD.alpha(-e)
        numerator = FIELD.mul(FIELD.alpha(e), FIELD.poly_eval(evaluator, inverse))
        values.append(FIELD.div(numerator, FIELD.poly_eval(derivative, inverse)))
    return values


def decode_syndromes(syndrome, positions=LENGTH):
    if not any(syndrome):
        return CLEAN, {}
    locator, length = berlekamp_massey(syndrome, FIELD)
    degree = len(locator) - 1
    if degree > T or degree != length:
        return UNCORRECTABLE, {}
    roots = locator_roots(locator, FIELD, range(positions))
    if len(roots) != degree:
        return UNCORRECTABLE, {}
    return CORRECTED, dict(zip(roots, error_values(syndrome, locator, roots)))


def decode(codeword):
    return decode_syndromes(syndromes(codeword))
