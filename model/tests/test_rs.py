"""Encoder, syndromes, key equation, Chien search and Forney."""

import random

import pytest

import gf
import rs


def random_codeword(rng):
    return rs.encode([rng.randrange(gf.SIZE) for _ in range(rs.K)])


def add_errors(rng, word, count):
    received = list(word)
    errors = {}
    for index in rng.sample(range(rs.N), count):
        value = rng.randrange(1, gf.SIZE)
        received[index] ^= value
        errors[rs.degree_of(index)] = value
    return received, errors


def test_generator_roots():
    assert len(rs.GENERATOR) == rs.NSYN + 1
    assert rs.GENERATOR[-1] == 1
    for j in range(rs.NSYN):
        assert gf.poly_eval(rs.GENERATOR, gf.alpha_pow(j)) == 0
    assert gf.poly_eval(rs.GENERATOR, gf.alpha_pow(rs.NSYN)) != 0


def test_codeword_has_zero_syndromes_and_is_systematic():
    rng = random.Random(3)
    message = [rng.randrange(gf.SIZE) for _ in range(rs.K)]
    word = rs.encode(message)
    assert word[:rs.K] == message
    assert rs.syndromes(word) == [0] * rs.NSYN


def test_first_wire_symbol_is_degree_543():
    rng = random.Random(4)
    word = random_codeword(rng)
    word[0] ^= 0x155
    assert rs.syndromes(word) == [gf.mul(0x155, gf.alpha_pow(543 * j)) for j in range(rs.NSYN)]
    assert rs.flip_terms(543, 0x155) == rs.syndromes(word)


@pytest.mark.parametrize("count", range(16))
def test_round_trip(count):
    rng = random.Random(100 + count)
    for _ in range(3):
        word = random_codeword(rng)
        received, errors = add_errors(rng, word, count)
        key = rs.ribm(rs.syndromes(received))
        assert key.length == count
        assert key.degree == count
        corrected, roots = rs.decode_hard(received)
        assert corrected == word
        assert sorted(roots) == sorted(errors)


def test_forney_factor():
    rng = random.Random(5)
    word = random_codeword(rng)
    received, errors = add_errors(rng, word, 9)
    key = rs.ribm(rs.syndromes(received))
    for degree, value in errors.items():
        assert rs.forney(key.locator, key.evaluator, degree) == value

    # without alpha^(-29d) the values come out wrong
    x_inverse = gf.alpha_pow(-min(errors))
    plain = gf.div(gf.poly_eval(key.evaluator, x_inverse),
                   gf.poly_eval(rs.derivative(key.locator), x_inverse))
    assert plain != errors[min(errors)]


def test_k_is_even_and_sets_the_length():
    rng = random.Random(6)
    for count in (0, 1, 7, 15, 16, 19):
        received, _ = add_errors(rng, random_codeword(rng), count)
        key = rs.ribm(rs.syndromes(received))
        assert key.k % 2 == 0
        assert key.length == rs.T - key.k // 2


def test_single_s0_is_rejected_by_the_length_rule():
    key = rs.ribm([0x2A5] + [0] * (rs.NSYN - 1))
    roots = rs.chien_roots(key.locator)
    assert key.degree == 0
    assert key.length == 1
    assert roots == []
    # root count equals the degree and is at most 15, so only deg == L rejects it
    assert len(roots) == key.degree <= rs.T
    assert not rs.key_equation_valid(key, len(roots))


def test_locator_terms_above_degree_15_are_read():
    syndromes = [0] * rs.NSYN
    syndromes[15] = 0x013
    key = rs.ribm(syndromes)
    assert key.locator[16] != 0
    assert key.degree == 16 == key.length
    assert any(key.locator[16:]) and not any(key.locator[1:16])
    assert not rs.key_equation_valid(key, len(rs.chien_roots(key.locator)))


@pytest.mark.parametrize("count", range(16, 21))
def test_beyond_t_is_not_decoded(count):
    rng = random.Random(200 + count)
    for _ in range(3):
        received, _ = add_errors(rng, random_codeword(rng), count)
        assert rs.decode_hard(received) == (None, None)
