"""Ingress symbols, reliabilities, second choices and the tracker."""

import pytest

import fec_model as fm

SECOND_CHOICE = {
    (0, 0): 1, (0, 1): 1,
    (1, 0): 0, (1, 1): 2,
    (2, 0): 1, (2, 1): 3,
    (3, 0): 2, (3, 1): 2,
}


def fields(levels, distances, sides):
    return [fm.pack_pam4(fm.GRAY[level], distance, side)
            for level, distance, side in zip(levels, distances, sides)]


@pytest.mark.parametrize("level,side", sorted(SECOND_CHOICE))
def test_second_choice_per_level_and_side(level, side):
    levels = [1, 3, level, 0, 2]
    symbol = fm.ingress_symbol(fields(levels, [5, 6, 1, 4, 7], [1, 0, side, 1, 0]))
    moved = SECOND_CHOICE[(level, side)]
    assert symbol.reliability == 1
    assert symbol.flip == (fm.GRAY[level] ^ fm.GRAY[moved]) << 4
    assert bin(symbol.flip).count("1") == 1


def test_symbol_bits_and_reliability():
    symbol = fm.ingress_symbol(fields([0, 1, 2, 3, 0], [7, 3, 4, 6, 5], [1, 1, 1, 0, 1]))
    assert symbol.value == 0b00_01_11_10_00
    assert symbol.reliability == 3
    assert symbol.flip == (0b01 ^ 0b11) << 6


def test_lowest_index_wins_equal_distances():
    symbol = fm.ingress_symbol(fields([1, 2, 1, 2, 1], [4, 2, 5, 2, 2], [0, 0, 0, 0, 0]))
    assert symbol.reliability == 2
    assert symbol.flip == (0b11 ^ 0b01) << 6


def test_beat_layout():
    data = 0
    for s in range(50):
        data |= fm.pack_pam4(fm.GRAY[s % 4], 3 + s % 5, 0) << (6 * s)
    symbols = fm.beat_symbols(data, 0)
    assert len(symbols) == 10
    assert symbols[0].value == 0b00_01_11_10_00
    assert symbols[1].value == 0b01_11_10_00_01
    assert len(fm.beat_symbols(data, 54)) == 4
    assert fm.beat_symbols(data, 54)[3].value == symbols[3].value


def weakness(reliabilities):
    return [fm.Symbol(0, r, 1) for r in reliabilities]


def test_tracker_keeps_three_weakest_in_order():
    reliabilities = [5] * 544
    reliabilities[100] = 2
    reliabilities[7] = 1
    reliabilities[400] = 0
    reliabilities[543] = 3
    tracked = fm.track(weakness(reliabilities))
    assert [(t.reliability, t.degree) for t in tracked] == [(0, 143), (1, 536), (2, 443)]


def test_tracker_ties_go_to_the_earlier_symbol():
    reliabilities = [4] * 544
    for index in (30, 31, 300, 543):
        reliabilities[index] = 1
    tracked = fm.track(weakness(reliabilities))
    assert [t.degree for t in tracked] == [513, 512, 243]

    tracked = fm.track(weakness([2] * 544))
    assert [t.degree for t in tracked] == [543, 542, 541]


def test_later_weaker_symbol_moves_ahead():
    reliabilities = [3] * 544
    reliabilities[0] = 1
    reliabilities[1] = 1
    reliabilities[500] = 1
    reliabilities[501] = 0
    tracked = fm.track(weakness(reliabilities))
    assert [t.degree for t in tracked] == [42, 543, 542]


def test_retry_count_uses_strictly_below():
    symbols = weakness([0, 1, 2, 3, 2] + [7] * 539)
    assert fm.retry_count(symbols, 2) == 2
    assert fm.retry_count(symbols, 3) == 4
    assert fm.retry_count(symbols, 0) == 0
