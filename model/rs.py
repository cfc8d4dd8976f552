"""RS(544,514) over GF(2^10): encoder, syndromes, riBM, Chien search and Forney."""

from dataclasses import dataclass

import gf

N = 544
K = 514
T = 15
NSYN = 2 * T
NPE = 3 * T + 1

# Words are lists in wire order, so word[i] is the coefficient of x^(N-1-i).


def degree_of(index):
    return N - 1 - index


def index_of(degree):
    return N - 1 - degree


def _generator():
    poly = [1]
    for j in range(NSYN):
        root = gf.alpha_pow(j)
        nxt = [0] * (len(poly) + 1)
        for i, coefficient in enumerate(poly):
            nxt[i + 1] ^= coefficient
            nxt[i] ^= gf.mul(coefficient, root)
        poly = nxt
    return poly


GENERATOR = _generator()


def encode(message):
    """Systematic codeword for 514 message symbols, both in wire order."""
    if len(message) != K:
        raise ValueError("message must hold 514 symbols")
    parity = [0] * NSYN
    for symbol in message:
        feedback = symbol ^ parity[NSYN - 1]
        for i in range(NSYN - 1, 0, -1):
            parity[i] = parity[i - 1] ^ gf.mul(feedback, GENERATOR[i])
        parity[0] = gf.mul(feedback, GENERATOR[0])
    return list(message) + parity[::-1]


def syndromes(word):
    result = []
    for j in range(NSYN):
        x = gf.alpha_pow(j)
        value = 0
        for symbol in word:
            value = gf.mul(value, x) ^ symbol
        result.append(value)
    return result


def flip_terms(degree, value):
    """Change of S_0..S_29 when value is added at degree."""
    return [gf.mul(value, gf.alpha_pow(j * degree)) for j in range(NSYN)]


@dataclass
class KeyEquation:
    locator: list
    evaluator: list
    k: int
    length: int
    degree: int


def ribm(syn):
    """Reformulated inversionless Berlekamp-Massey with 3t+1 processing elements."""
    delta = list(syn) + [0] * (NPE - NSYN - 1) + [1]
    theta = list(delta)
    k = 0
    gamma = 1

    for _ in range(NSYN):
        d0 = delta[0]
        shifted = delta[1:] + [0]
        new_delta = [gf.mul(gamma, shifted[i]) ^ gf.mul(d0, theta[i]) for i in range(NPE)]
        if d0 != 0 and k >= 0:
            theta = shifted
            gamma = d0
            k = -k - 1
        else:
            k = k + 1
        delta = new_delta

    locator = delta[T:T + 2 * T + 1]
    evaluator = delta[:T]
    degree = max((i for i, c in enumerate(locator) if c), default=-1)
    return KeyEquation(locator, evaluator, k, T - k // 2, degree)


def chien_roots(locator):
    """Degrees d in 543..0, in wire order, with locator(alpha^-d) == 0."""
    terms = [(i, gf.LOG[c]) for i, c in enumerate(locator) if c]
    roots = []
    for d in range(N - 1, -1, -1):
        value = 0
        for i, log in terms:
            value ^= gf.EXP[(log - i * d) % gf.ORDER]
        if value == 0:
            roots.append(d)
    return roots


def derivative(locator):
    """Formal derivative: odd coefficients moved down one place."""
    return [locator[i + 1] if i % 2 == 0 and i + 1 < len(locator) else 0
            for i in range(len(locator) - 1)]


def forney(locator, evaluator, degree):
    x_inverse = gf.alpha_pow(-degree)
    numerator = gf.poly_eval(evaluator, x_inverse)
    denominator = gf.poly_eval(derivative(locator), x_inverse)
    return gf.mul(gf.alpha_pow(-29 * degree), gf.div(numerator, denominator))


def key_equation_valid(key, root_count):
    return key.degree == key.length and key.length <= T and root_count == key.degree


def decode_hard(word):
    """Hard-decision decode: (corrected word, error degrees) or (None, None)."""
    key = ribm(syndromes(word))
    roots = chien_roots(key.locator)
    if not key_equation_valid(key, len(roots)):
        return None, None
    corrected = list(word)
    for d in roots:
        corrected[index_of(d)] ^= forney(key.locator, key.evaluator, d)
    return corrected, roots
