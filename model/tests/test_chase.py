"""Pattern walk, tiles, selection and correction."""

import random

import pytest

import fec_model as fm
import gen_cases as gc
import rs


def symbols_of(word):
    return [fm.ingress_symbol(f) for f in word.fields]


def decode(word, control=0x3):
    return fm.decode_codeword(symbols_of(word), fm.Config(control, 3, 16))


def test_gray_order():
    assert [fm.pattern_of_step(k) for k in range(8)] == [0, 1, 3, 2, 6, 7, 5, 4]


def test_walk_matches_flipped_words():
    rng = random.Random(7)
    word = gc.plain_word(rng, 4, 3)
    symbols = symbols_of(word)
    tracked = fm.track(symbols)
    steps = fm.walk(rs.syndromes(word.hard), tracked)
    for k in range(8):
        flipped = list(word.hard)
        for m, entry in enumerate(tracked):
            if (fm.pattern_of_step(k) >> m) & 1:
                flipped[rs.index_of(entry.degree)] ^= entry.flip
        assert steps[k] == rs.syndromes(flipped)


@pytest.mark.parametrize("targets", [1, 2, 3])
def test_chase_recovers_weakest_symbol_errors(targets):
    rng = random.Random(10 + targets)
    word = gc.chase_word(rng, targets)
    assert rs.decode_hard(word.hard) == (None, None)

    result = decode(word)
    assert result.uncorr == 0
    assert result.data == word.code
    assert result.count == 15 + targets
    assert fm.pattern_of_step(result.winner) == (1 << targets) - 1
    assert result.tiles[0].ok is False

    off = decode(word, control=0x1)
    assert off.uncorr == 1
    assert off.count == 0
    assert off.data == word.hard


def test_single_error_on_weakest_symbol_counts_one():
    rng = random.Random(20)
    word = gc.single_weakest_word(rng, 1)
    result = decode(word)
    assert (result.winner, result.count, result.uncorr) == (0, 1, 0)
    assert result.data == word.code

    flipped = result.tiles[1]
    assert flipped.ok and flipped.roots == []
    assert flipped.locator == [1] + [0] * 15 and flipped.evaluator == [0] * 16
    assert (flipped.weight, flipped.count) == (1, 1)
    assert (result.tiles[0].weight, result.tiles[0].count) == (1, 1)


def test_root_on_flipped_symbol_counts_once():
    rng = random.Random(21)
    word = gc.root_on_flip_word(rng)
    result = decode(word)
    assert result.winner == 2
    assert result.data == word.code
    assert result.count == 16
    winner = result.tiles[2]
    assert result.tracked[0].degree in winner.roots
    assert len(winner.roots) == 15
    assert result.tiles[3].ok and result.tiles[3].weight == winner.weight


def tile_stub(ok, weight):
    return fm.TileResult(ok, weight, 0, [], [], [], None)


def test_selection_least_weight_lower_step_on_ties():
    tiles = [tile_stub(False, 0), tile_stub(True, 9), tile_stub(True, 4), tile_stub(False, 1),
             tile_stub(True, 4), tile_stub(True, 5), tile_stub(False, 0), tile_stub(True, 4)]
    assert fm.select(tiles, 1) == 2
    assert fm.select(tiles, 0) is None
    tiles[0] = tile_stub(True, 30)
    assert fm.select(tiles, 0) == 0
    assert fm.select(tiles, 1) == 2
    assert fm.select([tile_stub(False, 0)] * 8, 1) is None


def test_uncorrectable_word_leaves_unchanged():
    rng = random.Random(22)
    word = gc.uncorrectable_word(rng, 18)
    result = decode(word)
    assert (result.uncorr, result.count, result.winner) == (1, 0, None)
    assert result.data == word.hard


def test_single_s0_word_is_uncorrectable_with_chase_off():
    rng = random.Random(23)
    word = gc.syndrome_only_word(rng, 0)
    syndromes = rs.syndromes(word.hard)
    assert syndromes[0] != 0 and not any(syndromes[1:])
    result = decode(word, control=0x0)
    assert result.uncorr == 1
    assert result.tiles[0].key.degree == 0 and result.tiles[0].roots == []
