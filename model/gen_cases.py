"""Writes the block-level test cases in tests/cases from fixed seeds."""

import argparse
import random
import sys
from dataclasses import dataclass, field
from pathlib import Path

import fec_model as fm
import gf
import rs

ROOT = Path(__file__).resolve().parent.parent
CASES = ROOT / "tests" / "cases"


# PAM4 soft information

def levels_of(value):
    return [fm.LEVEL[(value >> (8 - 2 * i)) & 3] for i in range(5)]


def value_of(levels):
    value = 0
    for level in levels:
        value = (value << 2) | fm.GRAY[level]
    return value


def plain_side(rng, level):
    # The nearer threshold of an outer level lies inward. One in ten is set the other way to
    # show that the second choice ignores the side there.
    if level in (0, 3):
        inward = 1 if level == 0 else 0
        return inward if rng.random() < 0.9 else 1 - inward
    return rng.randrange(2)


def strong_distance(rng):
    return rng.randint(3, 7)


def fields_of(rng, levels, distances, sides=None):
    sides = sides or [plain_side(rng, level) for level in levels]
    return [fm.pack_pam4(fm.GRAY[level], distance, side)
            for level, distance, side in zip(levels, distances, sides)]


def strong(rng, value):
    levels = levels_of(value)
    return value, fields_of(rng, levels, [strong_distance(rng) for _ in levels])


def weak(rng, value, reliability):
    levels = levels_of(value)
    distances = [strong_distance(rng) for _ in levels]
    distances[rng.randrange(5)] = reliability
    return value, fields_of(rng, levels, distances)


def slip(rng, value, reliability, right=True):
    """One PAM4 decision off by one level and weakest in its symbol, second choice right or wrong."""
    true_levels = levels_of(value)
    while True:
        i = rng.randrange(5)
        true_level = true_levels[i]
        decided = true_level + rng.choice((-1, 1))
        if 0 <= decided <= 3 and (right or decided in (1, 2)):
            break
    toward = 1 if true_level > decided else 0
    levels = list(true_levels)
    levels[i] = decided
    distances = [rng.randint(max(3, reliability + 1), 7) for _ in levels]
    distances[i] = reliability
    sides = [plain_side(rng, level) for level in levels]
    if decided in (1, 2):
        sides[i] = toward if right else 1 - toward
    return value_of(levels), fields_of(rng, levels, distances, sides)


def corrupt(rng, value, hard, low, high):
    """Soft fields of a wrong decision, every differing PAM4 symbol between low and high."""
    true_levels = levels_of(value)
    levels = levels_of(hard)
    distances = []
    sides = []
    for true_level, level in zip(true_levels, levels):
        if true_level == level:
            distances.append(strong_distance(rng))
            sides.append(plain_side(rng, level))
        else:
            distances.append(rng.randint(low, high))
            if abs(true_level - level) == 1:
                sides.append(1 if true_level > level else 0)
            else:
                sides.append(rng.randrange(2))
    return hard, fields_of(rng, levels, distances, sides)


def error(rng, value, low=0, high=2):
    kind = rng.random()
    levels = levels_of(value)
    if kind < 0.8:
        for i in rng.sample(range(5), 1 if kind < 0.6 else 2):
            neighbours = [level for level in (levels[i] - 1, levels[i] + 1) if 0 <= level <= 3]
            levels[i] = rng.choice(neighbours)
        hard = value_of(levels)
    else:
        hard = value ^ rng.randrange(1, gf.SIZE)
    return corrupt(rng, value, hard, low, high)


# Codewords

@dataclass
class Word:
    code: list
    hard: list
    fields: list
    note: str = ""
    expect: dict = field(default_factory=dict)
    used: set = field(default_factory=set)

    def put(self, index, symbol):
        self.hard[index], self.fields[index] = symbol
        self.used.add(index)

    def free(self, rng, count, among=None):
        pool = [i for i in (among if among is not None else range(rs.N)) if i not in self.used]
        return sorted(rng.sample(pool, count))

    def beats(self, rng):
        result = []
        for b in range(fm.BEATS):
            fields = [f for index in range(b * 10, min(b * 10 + 10, rs.N)) for f in self.fields[index]]
            fields += [rng.randrange(64) for _ in range(50 - len(fields))]
            value = 0
            for s, field_value in enumerate(fields):
                value |= field_value << (6 * s)
            result.append(value)
        return result


def new_word(rng, note=""):
    code = rs.encode([rng.randrange(gf.SIZE) for _ in range(rs.K)])
    symbols = [strong(rng, value) for value in code]
    return Word(code, [s[0] for s in symbols], [s[1] for s in symbols], note)


def add_errors(word, rng, count, low=0, high=2, among=None):
    for index in word.free(rng, count, among):
        word.put(index, error(rng, word.code[index], low, high))


def add_weak(word, rng, count, low=0, high=2, among=None):
    for index in word.free(rng, count, among):
        word.put(index, weak(rng, word.code[index], rng.randint(low, high)))


def plain_word(rng, errors, weak_count=None, note=None):
    word = new_word(rng, note or f"{errors} errors")
    add_errors(word, rng, errors)
    add_weak(word, rng, rng.randint(0, 3) if weak_count is None else weak_count)
    word.expect = {"corrected": True, "count": errors}
    return word


def chase_word(rng, targets, others=15, target_indices=None, note=None):
    """Targets at reliability 0 with the right second choice, everything else at 1 or more."""
    word = new_word(rng, note or f"{others + targets} errors, Chase")
    chosen = target_indices or word.free(rng, targets)
    for index in chosen:
        word.put(index, slip(rng, word.code[index], 0))
    add_errors(word, rng, others, 1, 2)
    add_weak(word, rng, rng.randint(0, 3), 1, 2)
    mask = (1 << targets) - 1
    word.expect = {"corrected": True, "mask": mask, "count": others + targets}
    return word


def root_on_flip_word(rng):
    """Tracked 0 wrong, tracked 1 right and tracked 2 a correct symbol, 16 errors in all."""
    word = new_word(rng, "16 errors, Chase, root on a flipped symbol")
    first, second, third = word.free(rng, 3)
    word.put(first, slip(rng, word.code[first], 0, right=False))
    word.put(second, slip(rng, word.code[second], 0))
    word.put(third, weak(rng, word.code[third], 1))
    add_errors(word, rng, 14, 2, 2)
    add_weak(word, rng, 2, 2, 2)
    word.expect = {"corrected": True, "mask": 0b011, "count": 16}
    return word


def uncorrectable_word(rng, errors, wrong_second_choice=False):
    word = new_word(rng, f"{errors} errors, uncorrectable")
    if wrong_second_choice:
        word.note += ", tracked errors with a wrong second choice"
        for index in word.free(rng, 3):
            word.put(index, slip(rng, word.code[index], 0, right=False))
        add_errors(word, rng, errors - 3, 1, 2)
    else:
        add_weak(word, rng, 3, 0, 0)
        add_errors(word, rng, errors, 1, 2)
    word.expect = {"uncorr": True}
    return word


def single_weakest_word(rng, reliability=1):
    """One error, on the weakest symbol of the word, whose second choice is right."""
    word = new_word(rng, "1 error on the weakest symbol, second choice right")
    index = word.free(rng, 1, range(0, 300))[0]
    word.put(index, slip(rng, word.code[index], reliability))
    add_weak(word, rng, 3, reliability, 2, among=range(index + 1, rs.N))
    word.expect = {"corrected": True, "count": 1, "winner": 0}
    return word


def syndrome_only_word(rng, j):
    """Error pattern in degrees 29..0 whose only nonzero syndrome is S_j."""
    word = new_word(rng, f"only S{j} nonzero")
    poly = [1]
    for i in range(rs.NSYN):
        if i == j:
            continue
        root = gf.alpha_pow(i)
        nxt = [0] * (len(poly) + 1)
        for n, c in enumerate(poly):
            nxt[n + 1] ^= c
            nxt[n] ^= gf.mul(c, root)
        poly = nxt
    scale = gf.div(rng.randrange(1, gf.SIZE), gf.poly_eval(poly, gf.alpha_pow(j)))
    for degree, c in enumerate(poly):
        index = rs.index_of(degree)
        if c:
            hard = word.code[index] ^ gf.mul(scale, c)
            word.put(index, corrupt(rng, word.code[index], hard, 0, 2))
    word.expect = {"uncorr": True, "syndrome_only": j}
    return word


def edge_word(rng, first, last, note):
    word = new_word(rng, note)
    if first:
        add_errors(word, rng, first, among=range(0, 20))
    if last:
        add_errors(word, rng, last - 4, among=range(524, 540))
        add_errors(word, rng, 4, among=range(540, 544))
    add_weak(word, rng, 1)
    word.expect = {"corrected": True, "count": first + last}
    return word


def retry_word(rng, low_count, errors):
    word = new_word(rng, f"{low_count} symbols below a threshold of 3")
    add_errors(word, rng, errors)
    add_weak(word, rng, low_count - errors)
    word.expect = {"corrected": True, "count": errors, "low": low_count}
    return word


def exact(rng, value, reliability):
    """A decision whose weakest PAM4 distance is exactly the reliability given."""
    levels = levels_of(value)
    distances = [rng.randint(reliability, 7) for _ in levels]
    distances[rng.randrange(5)] = reliability
    return value, fields_of(rng, levels, distances)


def toward(rng, hard, second, reliability):
    """Soft fields of a hard decision whose second choice is the given one-level neighbour."""
    hard_levels = levels_of(hard)
    second_levels = levels_of(second)
    moved = [i for i in range(5) if hard_levels[i] != second_levels[i]]
    i = moved[0]
    distances = [rng.randint(max(3, reliability + 1), 7) for _ in hard_levels]
    distances[i] = reliability
    sides = [plain_side(rng, level) for level in hard_levels]
    sides[i] = int(second_levels[i] > hard_levels[i])
    symbol = (hard, fields_of(rng, hard_levels, distances, sides))
    if len(moved) != 1 or fm.ingress_symbol(symbol[1]).flip != hard ^ second:
        raise ValueError("second choice is not a neighbouring level")
    return symbol


def chase_winner_word(rng, mask, others=15, zero_sum=False):
    """Only pattern mask leaves at most 15 errors: tracked symbols in the mask are wrong with a right
    second choice, the others are right, and every other error is more reliable than all three."""
    step = next(k for k in range(fm.STEPS) if fm.pattern_of_step(k) == mask)
    note = f"{others + bin(mask).count('1')} errors, Chase winner at step {step}"
    word = new_word(rng, note + (", error values summing to zero" if zero_sum else ""))
    for m, index in enumerate(word.free(rng, fm.TRACKED)):
        if (mask >> m) & 1:
            word.put(index, slip(rng, word.code[index], 0))
        else:
            word.put(index, weak(rng, word.code[index], 0))

    # With zero_sum the errors left after the flips sum to zero, so S0 of the winning pattern is zero
    # and its key equation meets a zero discrepancy in its first iteration.
    values = [rng.randrange(1, gf.SIZE) for _ in range(others)]
    while zero_sum:
        values[-1] = 0
        for value in values[:-1]:
            values[-1] ^= value
        if values[-1]:
            break
        values[0] = rng.randrange(1, gf.SIZE)

    # one error in each of the ten positions of a Chien search cycle, the rest anywhere
    lanes = [word.free(rng, 1, range(lane, rs.N, 10))[0] for lane in range(10)]
    for index in lanes:
        word.used.add(index)
    for index, value in zip(lanes + word.free(rng, others - len(lanes)), values):
        word.put(index, corrupt(rng, word.code[index], word.code[index] ^ value, 1, 4))
    word.expect = {"corrected": True, "mask": mask, "winner": step, "count": others + bin(mask).count("1")}
    return word


def contest_word(rng, m, margin):
    """Two codewords 31 symbols apart: the hard decisions are 15 symbols from the first, and flipping
    tracked symbol m reaches 15 symbols from the second. Only step 0 and that flip are valid, and the
    weights decide, with the flip's weight set margin below the hard decisions' (a tie goes to step 0)."""
    first = rs.encode([rng.randrange(gf.SIZE) for _ in range(rs.K)])
    while True:
        shift = rng.randrange(rs.K)
        span = [rs.index_of(shift + j) for j in range(rs.NSYN + 1)]
        before = [i for i in range(rs.N) if i < span[-1]]
        after = [i for i in range(rs.N) if i > span[0]]
        if len(before) >= 2 and len(after) >= 2:
            break
    j = rng.randrange(rs.NSYN + 1)
    tracked = span[j]
    flip = 1 << (2 * rng.randrange(5))
    scale = gf.div(flip, rs.GENERATOR[j])
    second = list(first)
    for i, c in enumerate(rs.GENERATOR):
        second[rs.index_of(shift + i)] ^= gf.mul(scale, c)

    flip_step = next(k for k in range(fm.STEPS) if fm.pattern_of_step(k) == 1 << m)
    winner = flip_step if margin > 0 else 0
    word = Word(list(second if winner else first), list(first),
                [strong(rng, value)[1] for value in first],
                f"31-symbol contest between step 0 and step {flip_step}, margin {margin}")
    word.put(tracked, toward(rng, first[tracked], second[tracked], 0))
    others = [i for i in span if i != tracked]
    rng.shuffle(others)
    near_first, near_second = others[:15], others[15:]

    # the two right symbols tracked with it, placed so that it is tracked symbol m
    early = rng.sample(before, m)
    late = rng.sample(after, fm.TRACKED - 1 - m)
    for index in early + late:
        word.put(index, weak(rng, first[index], 0))

    # weights: near_first symbols are roots for the flip, near_second ones for step 0
    step0 = [rng.randint(1, 7) for _ in near_second]
    while not len(near_first) <= sum(step0) - margin <= 7 * len(near_first):
        step0 = [rng.randint(1, 7) for _ in near_second]
    target = sum(step0) - margin
    flipped = [rng.randint(1, 7) for _ in near_first]
    while sum(flipped) != target:
        i = rng.randrange(len(flipped))
        flipped[i] = max(1, min(7, flipped[i] + (1 if sum(flipped) < target else -1)))
    for index, reliability in zip(near_first, flipped):
        word.put(index, exact(rng, first[index], reliability))
    for index, reliability in zip(near_second, step0):
        word.put(index, exact(rng, second[index], reliability))
    word.expect = {"corrected": True, "winner": winner, "count": 16 if winner else 15}
    return word


# Stimulus

class Stimulus:
    def __init__(self, rng, control=None):
        self.rng = rng
        self.lines = []
        self.words = []
        self.writes = []
        self.control = control
        self.controls = []

    def write(self, index, value):
        """Ring write that reaches the core before the next line."""
        self.writes.append((len(self.lines), index, value))
        if index == fm.REG_CONTROL:
            self.control = value & 3

    def idle(self, count, noise=False):
        for _ in range(count):
            if noise:
                self.lines.append((0, self.rng.randrange(2), self.rng.getrandbits(300)))
            else:
                self.lines.append((0, 0, 0))

    def beat(self, data, start=0):
        self.lines.append((1, start, data))

    def word(self, word, gaps=None, noise=False, beats=fm.BEATS, writes=None):
        """Beats of one codeword, gaps[b] idle cycles and the ring writes writes[b] ahead of beat b."""
        self.words.append(word)
        self.controls.append(self.control)
        for b, data in enumerate(word.beats(self.rng)[:beats]):
            if gaps and gaps.get(b):
                self.idle(gaps[b], noise)
            if writes and b in writes:
                self.write(*writes[b])
            self.beat(data, int(b == 0))


@dataclass
class Case:
    name: str
    control: int
    threshold: int
    limit: int
    summary: str
    stimulus: Stimulus


def run(case):
    block = fm.FecBlock(case.control, case.threshold, case.limit)
    writes = list(case.stimulus.writes)
    for line, (valid, start, data) in enumerate(case.stimulus.lines):
        while writes and writes[0][0] == line:
            block.write_register(*writes.pop(0)[1:])
        block.cycle(valid, start, data)
    return block


def check_intent(case, block):
    # Words cut short by an early start carry no expectation.
    completed = [(w, c) for w, c in zip(case.stimulus.words, case.stimulus.controls) if w.expect]
    if len(completed) != len(block.results):
        raise AssertionError(f"{case.name}: {len(block.results)} results for {len(completed)} words")
    for (word, control), result in zip(completed, block.results):
        chase_en = ((case.control if control is None else control) >> 1) & 1
        expect = word.expect
        name = f"{case.name}: {word.note}"
        if expect.get("corrected") and (chase_en or "mask" not in expect):
            if result.uncorr or result.data != word.code:
                raise AssertionError(f"{name}: not corrected")
            if "count" in expect and result.count != expect["count"]:
                raise AssertionError(f"{name}: count {result.count}, meant {expect['count']}")
            if "mask" in expect and fm.pattern_of_step(result.winner) != expect["mask"]:
                raise AssertionError(f"{name}: winner step {result.winner}")
            if "winner" in expect and result.winner != expect["winner"]:
                raise AssertionError(f"{name}: winner step {result.winner}")
        elif expect.get("corrected") or expect.get("uncorr"):
            if not result.uncorr or result.data != word.hard:
                raise AssertionError(f"{name}: meant to be uncorrectable")
        if "low" in expect and result.low_count != expect["low"]:
            raise AssertionError(f"{name}: {result.low_count} low symbols")
        if "retry" in expect and result.retry != expect["retry"]:
            raise AssertionError(f"{name}: retry {result.retry}")


# Cases

def workload_case():
    rng = random.Random(0x5701)
    stim = Stimulus(rng)
    words = [plain_word(rng, 0), plain_word(rng, 1), plain_word(rng, 0),
             single_weakest_word(rng, 1), plain_word(rng, 0), single_weakest_word(rng, 2)]
    words += [plain_word(rng, n) for n in range(2, 16)]
    words += [plain_word(rng, 0),
              chase_word(rng, 1), chase_word(rng, 2), chase_word(rng, 3),
              chase_word(rng, 2, target_indices=[0, 543], note="17 errors, Chase, targets at degrees 543 and 0"),
              root_on_flip_word(rng), plain_word(rng, 0)]
    words += [uncorrectable_word(rng, n) for n in range(16, 21)]
    words += [plain_word(rng, 0),
              edge_word(rng, 0, 5, "errors in the last beats and degrees 3 to 0"),
              edge_word(rng, 3, 6, "errors in the first and last beats"),
              edge_word(rng, 4, 0, "errors in the first beats"),
              plain_word(rng, 0),
              retry_word(rng, 16, 10), retry_word(rng, 17, 11), plain_word(rng, 15, 3)]
    for word in words:
        stim.word(word)

    # A Chase winner at every walk step, each step twice in a row so that its tile wins in both result
    # banks, with a weight contest between two codewords after every second pair.
    contests = [contest_word(rng, i % fm.TRACKED, (2, 1, 0, -1, -2)[i % 5]) for i in range(20)]
    for rep in range(5):
        for step in range(fm.STEPS):
            for _ in range(2):
                stim.word(chase_winner_word(rng, fm.pattern_of_step(step)))
            if step % 2:
                stim.word(contests.pop())
    for step in range(fm.STEPS):
        stim.word(chase_winner_word(rng, fm.pattern_of_step(step), zero_sum=True))
    return Case("workload", 0x3, 3, 16,
                "Back-to-back codewords at full rate with 0 to 20 errors, Chase winners at every step, "
                "weight contests between two codewords, and edge cases.", stim)


def gaps_case():
    rng = random.Random(0x5702)
    stim = Stimulus(rng)

    # beats ahead of any start
    stim.idle(3, noise=True)
    for _ in range(4):
        stim.beat(rng.getrandbits(300))
    stim.idle(2, noise=True)

    # a gap ahead of every beat position, across six codewords
    lengths = (1, 2, 3, 1, 5, 1, 8)
    for i, word in enumerate([plain_word(rng, 3), chase_word(rng, 1), plain_word(rng, 0),
                              plain_word(rng, 15), chase_word(rng, 3), uncorrectable_word(rng, 17)]):
        gaps = {b: lengths[(b + i) % len(lengths)] for b in range(fm.BEATS) if b % 6 == i}
        stim.word(word, gaps, noise=True)

    # a stray beat after a codeword
    stim.beat(rng.getrandbits(300))
    stim.idle(1)
    stim.beat(rng.getrandbits(300))

    # early starts after 2, 10 and 27 beats, then a word that must see none of them
    for beats in (2, 10, 27):
        junk = plain_word(rng, 6, 0)
        add_weak(junk, rng, 30, 0, 0, among=range(0, 280))
        junk.expect = {}
        stim.word(junk, {5: 2, 20: 1}, noise=True, beats=beats)
    clean_start = new_word(rng, "16 errors, Chase, after three early starts")
    clean_start.put(3, slip(rng, clean_start.code[3], 1))
    for index in (10, 200, 400):
        clean_start.put(index, weak(rng, clean_start.code[index], 1))
    add_errors(clean_start, rng, 15, 2, 2)
    clean_start.expect = {"corrected": True, "mask": 1, "count": 16, "low": 4}
    stim.word(clean_start)

    # early start after 54 beats
    junk = plain_word(rng, 2, 0)
    add_weak(junk, rng, 20, 0, 0, among=range(500, 540))
    junk.expect = {}
    stim.word(junk, beats=54)
    stim.word(plain_word(rng, 2, 2))
    stim.idle(6, noise=True)

    # four completed codewords waiting, then six starts on consecutive cycles
    for word in [plain_word(rng, 4), chase_word(rng, 2), plain_word(rng, 12), plain_word(rng, 0)]:
        stim.word(word)
    for _ in range(5):
        junk = plain_word(rng, 1)
        junk.expect = {}
        stim.word(junk, beats=1)
    stim.word(plain_word(rng, 7))
    stim.word(chase_word(rng, 1))
    stim.idle(4)

    return Case("gaps", 0x3, 2, 4,
                "Valid gaps at every beat position, dropped beats, early starts and a run of six starts.",
                stim)


def noncodeword_case():
    rng = random.Random(0x5703)
    stim = Stimulus(rng)
    words = [syndrome_only_word(rng, 0), plain_word(rng, 0), syndrome_only_word(rng, 1),
             syndrome_only_word(rng, 14), syndrome_only_word(rng, 15), syndrome_only_word(rng, 29),
             uncorrectable_word(rng, 16, wrong_second_choice=True)]
    words += [uncorrectable_word(rng, n) for n in range(16, 21)]
    for word in words:
        stim.word(word)

    stim.word(edge_word(rng, 0, 6, "errors in the last beats and degrees 3 to 0"))
    stim.idle(200)
    stim.word(chase_word(rng, 2, target_indices=[541, 543],
                         note="17 errors, Chase, targets at degrees 2 and 0"))
    stim.idle(200)
    stim.word(plain_word(rng, 0))
    return Case("noncodeword", 0x3, 2, 32,
                "Words beyond the decoder's reach, and long idle gaps after errors in the last beat.",
                stim)


def config_case():
    rng = random.Random(0x5704)
    stim = Stimulus(rng)
    words = [chase_word(rng, 1), plain_word(rng, 5), syndrome_only_word(rng, 0),
             single_weakest_word(rng, 1), plain_word(rng, 0), chase_word(rng, 3), plain_word(rng, 15)]
    for word in words:
        stim.word(word)
    return Case("config", 0x0, 3, 2,
                "CHASE_EN and RETRY_EN cleared, so only the hard decisions are decoded and no retry is raised.",
                stim)


def switch_case():
    rng = random.Random(0x5705)
    stim = Stimulus(rng, 0x3)

    def weak_word(mask, retry):
        word = chase_winner_word(rng, mask)
        add_weak(word, rng, 10, 1, 2)
        word.expect["retry"] = retry
        return word

    # CONTROL changes inside the first word of each pair, whose last beat the second word follows
    # directly, so the first word's retry and Chase settings are still in use when the second starts.
    stim.word(plain_word(rng, 3, 0))
    stim.word(weak_word(1, 1), writes={20: (fm.REG_CONTROL, 0x0)})
    stim.word(weak_word(2, 0))
    stim.word(weak_word(4, 0), writes={30: (fm.REG_CONTROL, 0x3)})
    stim.word(plain_word(rng, 2, 0))
    stim.word(weak_word(3, 1), writes={40: (fm.REG_CONTROL, 0x2)})
    stim.word(weak_word(6, 0))
    stim.word(weak_word(5, 0), writes={10: (fm.REG_CONTROL, 0x1)})
    stim.word(weak_word(7, 1))
    stim.idle(4)
    return Case("switch", 0x3, 3, 16,
                "CONTROL written inside a codeword that the next one follows back to back.", stim)


CASE_BUILDERS = (workload_case, gaps_case, noncodeword_case, config_case, switch_case)


# Files

def hex_lines(values, digits):
    return "".join(f"{value:0{digits}x}\n" for value in values)


def case_files(case, block):
    lines = case.stimulus.lines
    stim = [(valid << 301) | (start << 300) | data for valid, start, data in lines]
    config = [case.control, case.threshold, case.limit, len(lines)]
    data = [beat for result in block.results for beat in result.beats()]
    info = [result.info() for result in block.results]
    counters = [block.counters[name] for name in fm.COUNTER_NAMES]
    files = {
        "stim.hex": hex_lines(stim, 76),
        "config.hex": hex_lines(config, 8),
        "expect_data.hex": hex_lines(data, 25),
        "expect_info.hex": hex_lines(info, 8),
        "expect_counters.hex": hex_lines(counters, 8),
    }
    if case.stimulus.writes:
        writes = [(line << 48) | (index << 32) | value for line, index, value in case.stimulus.writes]
        files["writes.hex"] = hex_lines(writes, 16)
    return files


def readme(rows):
    table = "".join(
        f"   * - ``{case.name}``\n"
        f"     - 0x{case.control:x}, {case.threshold}, {case.limit}\n"
        f"     - {len(case.stimulus.lines)}\n"
        f"     - {block.counters['CW_COUNT']}\n"
        f"     - {block.counters['CW_UNCORR']}\n"
        f"     - {block.counters['RETRY_COUNT']}\n"
        f"     - {block.counters['FRAMING_EVENTS']}\n"
        f"     - {case.summary}\n"
        for case, block in rows)
    return (
        "Block test cases\n"
        "================\n\n"
        "Every file below this folder is generated by ``model/gen_cases.py`` from fixed seeds, with the\n"
        "reference model giving the expected outputs. Regenerate them with ``python3 model/gen_cases.py``\n"
        "rather than editing them. Each case starts from a core reset, with counters at zero and its\n"
        "configuration loaded before the first stimulus line.\n\n"
        "A case with ``writes.hex`` also writes ring registers while it runs. Each line, 16 hex digits,\n"
        "holds the stimulus line in bits 63:48, the register index in bits 39:32 and the value in bits\n"
        "31:0. The write must complete, and the configuration reach the core, after the stimulus lines\n"
        "before that line and before that line itself, so the bench holds ingress idle meanwhile.\n\n"
        ".. list-table::\n"
        "   :header-rows: 1\n\n"
        "   * - Case\n"
        "     - CONTROL, threshold, limit\n"
        "     - Stimulus lines\n"
        "     - Codewords out\n"
        "     - Uncorrectable\n"
        "     - Retries\n"
        "     - Framing events\n"
        "     - Contents\n" + table)


def generate():
    files = {}
    rows = []
    for builder in CASE_BUILDERS:
        case = builder()
        block = run(case)
        check_intent(case, block)
        rows.append((case, block))
        for name, text in case_files(case, block).items():
            files[f"{case.name}/{name}"] = text
    files["README.rst"] = readme(rows)
    return files


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--check", action="store_true", help="compare with the files on disk")
    args = parser.parse_args()

    files = generate()
    stale = []
    for name, text in files.items():
        path = CASES / name
        if args.check:
            if not path.exists() or path.read_text() != text:
                stale.append(name)
        else:
            path.parent.mkdir(parents=True, exist_ok=True)
            path.write_text(text)
    if stale:
        print("stale: " + " ".join(stale))
        return 1
    return 0


if __name__ == "__main__":
    sys.exit(main())
