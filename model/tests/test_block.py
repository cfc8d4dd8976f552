"""Framing, configuration latching, retry decision and counters."""

import random

import fec_model as fm
import gen_cases as gc


def feed(block, word, rng, beats=fm.BEATS, start=True):
    for b, data in enumerate(word.beats(rng)[:beats]):
        block.cycle(1, int(start and b == 0), data)


def test_full_codeword_and_counters():
    rng = random.Random(30)
    block = fm.FecBlock(0x3, 3, 16)
    word = gc.plain_word(rng, 5, 0)
    feed(block, word, rng)
    (result,) = block.results
    assert result.data == word.code
    assert result.end_line == 54
    assert result.info() == (54 << 16) | 5
    assert block.counters == {"CW_COUNT": 1, "CW_CORRECTED": 1, "CW_UNCORR": 0,
                              "SYM_CORRECTED": 5, "RETRY_COUNT": 0, "FRAMING_EVENTS": 0}
    beats = result.beats()
    assert beats[54] >> 40 == 0
    assert beats[0] & 0x3FF == word.code[0]


def test_beats_without_start_are_dropped():
    rng = random.Random(31)
    block = fm.FecBlock()
    block.cycle(1, 0, rng.getrandbits(300))
    block.cycle(0, 1, rng.getrandbits(300))
    word = gc.plain_word(rng, 2, 0)
    feed(block, word, rng)
    block.cycle(1, 0, rng.getrandbits(300))
    assert block.dropped == 2
    assert len(block.results) == 1 and block.results[0].data == word.code
    assert block.results[0].end_line == 56


def test_early_start_abandons_without_output():
    rng = random.Random(32)
    block = fm.FecBlock()
    for length in (1, 2, 54):
        feed(block, gc.plain_word(rng, 3, 0), rng, beats=length)
    word = gc.plain_word(rng, 3, 0)
    feed(block, word, rng)
    assert block.counters["FRAMING_EVENTS"] == 3
    assert [r.data for r in block.results] == [word.code]


def test_starts_after_completed_words_keep_them():
    rng = random.Random(33)
    block = fm.FecBlock()
    words = [gc.plain_word(rng, n, 0) for n in (1, 4, 9, 0)]
    for word in words:
        feed(block, word, rng)
    for _ in range(5):
        feed(block, gc.plain_word(rng, 1, 0), rng, beats=1)
    last = gc.plain_word(rng, 6, 0)
    feed(block, last, rng)
    assert [r.data for r in block.results] == [w.code for w in words + [last]]
    assert block.counters["FRAMING_EVENTS"] == 5
    assert block.counters["CW_COUNT"] == 5


def test_config_latched_at_first_beat():
    rng = random.Random(34)
    block = fm.FecBlock(0x3, 3, 8)
    first = gc.chase_word(rng, 1)
    second = gc.chase_word(rng, 1)
    beats = first.beats(rng)
    for b, data in enumerate(beats):
        if b == 10:
            block.write_register(fm.REG_CONTROL, 0x0)
        block.cycle(1, int(b == 0), data)
    feed(block, second, rng)
    assert block.results[0].uncorr == 0 and block.results[0].retry == 1
    assert block.results[1].uncorr == 1 and block.results[1].retry == 0


def test_core_reset_ignores_starts_until_configuration_arrives():
    rng = random.Random(35)
    block = fm.FecBlock(0x3, 2, 32)
    block.write_register(fm.REG_THRESHOLD, 3)
    block.write_register(fm.REG_LIMIT, 4)
    feed(block, gc.plain_word(rng, 2, 0), rng, beats=20)
    block.core_reset()
    ignored = gc.plain_word(rng, 2, 0)
    feed(block, ignored, rng)
    assert block.results == [] and block.dropped == fm.BEATS
    assert block.counters["FRAMING_EVENTS"] == 0

    block.configuration_reached()
    feed(block, ignored, rng, beats=30, start=False)
    word = gc.plain_word(rng, 6, 0)
    feed(block, word, rng)
    assert [r.data for r in block.results] == [word.code]
    assert block.results[0].retry == 1
    assert block.counters["FRAMING_EVENTS"] == 0


def test_ring_reset_restores_defaults():
    block = fm.FecBlock(0x0, 7, 1)
    block.ring_reset()
    block.configuration_reached()
    assert (block.core_config.control, block.core_config.threshold, block.core_config.limit) == (3, 2, 32)


def test_retry_decision_boundary():
    rng = random.Random(36)
    limit_word = gc.retry_word(rng, 16, 10)
    over_word = gc.retry_word(rng, 17, 11)
    for control, expected in ((0x3, [0, 1]), (0x2, [0, 0])):
        block = fm.FecBlock(control, 3, 16)
        feed(block, limit_word, rng)
        feed(block, over_word, rng)
        assert [r.retry for r in block.results] == expected
        assert [r.low_count for r in block.results] == [16, 17]
        assert block.counters["RETRY_COUNT"] == sum(expected)


def test_write_reaches_the_start_that_follows_back_to_back():
    rng = random.Random(37)
    stim = gc.Stimulus(rng)
    first = gc.chase_winner_word(rng, 1)
    gc.add_weak(first, rng, 10, 1, 2)
    second = gc.chase_winner_word(rng, 2)
    gc.add_weak(second, rng, 10, 1, 2)
    stim.word(first, writes={20: (fm.REG_CONTROL, 0x0)})
    stim.word(second)
    assert stim.writes == [(20, fm.REG_CONTROL, 0x0)]
    assert stim.controls == [None, 0x0]
    block = gc.run(gc.Case("pair", 0x3, 3, 16, "", stim))
    assert [(r.uncorr, r.retry) for r in block.results] == [(0, 1), (1, 0)]
    assert [r.end_line for r in block.results] == [54, 109]
