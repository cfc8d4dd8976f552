"""GF(2^10) identities."""

import random

import gf


def test_alpha_has_full_order():
    assert gf.alpha_pow(10) == 0b1001
    assert gf.alpha_pow(gf.ORDER) == 1
    for divisor in (3, 11, 31, 33, 93, 341):
        assert gf.alpha_pow(divisor) != 1
    assert sorted(gf.EXP[:gf.ORDER]) == list(range(1, gf.SIZE))


def test_tables_match_shift_and_reduce():
    rng = random.Random(1)
    for _ in range(5000):
        a = rng.randrange(gf.SIZE)
        b = rng.randrange(gf.SIZE)
        assert gf.mul(a, b) == gf.mul_slow(a, b)


def test_field_axioms():
    rng = random.Random(2)
    for a in range(1, gf.SIZE):
        assert gf.mul(a, gf.inv(a)) == 1
        assert gf.mul(a, 1) == a
        assert gf.mul(a, 0) == 0
    for _ in range(2000):
        a, b, c = (rng.randrange(gf.SIZE) for _ in range(3))
        assert gf.mul(a, b ^ c) == gf.mul(a, b) ^ gf.mul(a, c)
        assert gf.mul(gf.mul(a, b), c) == gf.mul(a, gf.mul(b, c))
        if b:
            assert gf.mul(gf.div(a, b), b) == a


def test_power_and_poly_eval():
    x = gf.alpha_pow(77)
    assert gf.power(x, 3) == gf.alpha_pow(231)
    assert gf.power(0, 0) == 1
    assert gf.poly_eval([1, 1], x) == 1 ^ x
    assert gf.poly_eval([0, 0, 1], x) == gf.mul(x, x)
