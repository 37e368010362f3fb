class GaloisField:

    def __init__(self, degree, polynomial):
        self.degree = degree
        self.polynomial = polynomial
        self.size = 1 << degree
        self.order = self.size - 1
        self.exp = [0] * (2 * self.order)
        self.log = [-1] * self.size
        value = 1
        for power in range(self.order):
            self.exp[power] = value
            self.exp[power + self.order] = value
            self.log[value] = power
            value <<= 1
            if value & self.size:
                value ^= polynomial
        if value != 1 or len(set(self.exp[:self.order])) != self.order:
            raise ValueError("polynomial is not primitive")

    def alpha(self, power):
        return self.exp[power % self.order]

    def mul(self, a, b):
        if a == 0 or b == 0:
            return 0
        return self.exp[self.log[a] + self.log[b]]

    def div(self, a, b):
        if b == 0:
            raise ZeroDivisionError("division by zero in GF(2^m)")
        if a == 0:
            return 0
        return self.exp[(self.log[a] - self.log[b]) % self.order]

    def inv(self, a):
        return self.div(1, a)

    def pow(self, a, power):
        if a == 0:
            return 0 if power else 1
        return self.exp[(self.log[a] * power) % self.order]

    def poly_eval(self, coefficients, x):
        result = 0
        for coefficient in reversed(coefficients):
            result = self.mul(result, x) ^ coefficient
        return result

    def poly_mul(self, a, b):
        product = [0] * (len(a) + len(b) - 1)
        for i, ai in enumerate(a):
            if ai == 0:
                continue
            for j, bj in enumerate(b):
                product[i + j] ^= self.mul(ai, bj)
        return product

    def minimal_polynomial(self, power):
        conjugates = []
        exponent = power % self.order
        while exponent not in conjugates:
            conjugates.append(exponent)
            exponent = (exponent * 2) % self.order
        coefficients = [1]
        for exponent in conjugates:
            coefficients = self.poly_mul(coefficients, [self.alpha(exponent), 1])
        if any(c not in (0, 1) for c in coefficients):
            raise ArithmeticError("minimal polynomial is not binary")
        return sum(c << i for i, c in enumerate(coefficients))


def gf2_mul(a, b):
    product = 0
    while b:
        if b & 1:
            product ^= a
        a <<= 1
        b >>= 1
    return product


def gf2_mod(a, modulus):
    degree = modulus.bit_length() - 1
    while a.bit_length() - 1 >= degree:
        a ^= modulus << (a.bit_length() - 1 - degree)
    return a


GF11 = GaloisField(11, (1 << 11) | (1 << 2) | 1)
GF10 = GaloisField(10, (1 << 10) | (1 << 3) | 1)
