"""GF(2^10) arithmetic over x^10+x^3+1, alpha = x."""

BITS = 10
SIZE = 1 << BITS
ORDER = SIZE - 1
POLY = 0x409

EXP = [0] * (2 * ORDER)
LOG = [0] * SIZE

value = 1
for power in range(ORDER):
    EXP[power] = value
    LOG[value] = power
    value <<= 1
    if value & SIZE:
        value ^= POLY
for power in range(ORDER, 2 * ORDER):
    EXP[power] = EXP[power - ORDER]
del value, power


def mul(a, b):
    if a == 0 or b == 0:
        return 0
    return EXP[LOG[a] + LOG[b]]


def inv(a):
    if a == 0:
        raise ZeroDivisionError("inverse of zero in GF(2^10)")
    return EXP[(ORDER - LOG[a]) % ORDER]


def div(a, b):
    if b == 0:
        raise ZeroDivisionError("division by zero in GF(2^10)")
    if a == 0:
        return 0
    return EXP[(LOG[a] - LOG[b]) % ORDER]


def alpha_pow(exponent):
    return EXP[exponent % ORDER]


def power(a, exponent):
    if a == 0:
        return 1 if exponent == 0 else 0
    return EXP[(LOG[a] * exponent) % ORDER]


def mul_slow(a, b):
    # carry-less product then reduction, independent of the tables
    product = 0
    for i in range(BITS):
        if (b >> i) & 1:
            product ^= a << i
    for i in range(2 * BITS - 2, BITS - 1, -1):
        if (product >> i) & 1:
            product ^= POLY << (i - BITS)
    return product


def poly_eval(coefficients, x):
    """Value at x of sum coefficients[i] * x^i."""
    result = 0
    for coefficient in reversed(coefficients):
        result = mul(result, x) ^ coefficient
    return result
