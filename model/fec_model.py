"""Bit-exact model of the Norbergite-FEC block as seen at its ports."""

from dataclasses import dataclass, field

import gf
import rs

BEATS = 55
BEAT_SYMBOLS = 10
LAST_BEAT_SYMBOLS = 4
PAM4_PER_SYMBOL = 5
TRACKED = 3
STEPS = 8

# Gray code of PAM4 levels 0..3, and back
GRAY = (0b00, 0b01, 0b11, 0b10)
LEVEL = {code: level for level, code in enumerate(GRAY)}

CONTROL_RESET = 0x3
THRESHOLD_RESET = 0x2
LIMIT_RESET = 0x20

REG_CONTROL = 0x01
REG_THRESHOLD = 0x02
REG_LIMIT = 0x03


def pattern_of_step(step):
    return step ^ (step >> 1)


# PAM4 fields

def pack_pam4(code, distance, side):
    return (code & 3) | ((distance & 7) << 2) | ((side & 1) << 5)


def unpack_pam4(field_value):
    return field_value & 3, (field_value >> 2) & 7, (field_value >> 5) & 1


def second_choice_level(level, side):
    if level == 0:
        return 1
    if level == 3:
        return 2
    return level + 1 if side else level - 1


@dataclass
class Symbol:
    value: int
    reliability: int
    flip: int


def ingress_symbol(pam4_fields):
    """RS symbol, reliability and flip value from five PAM4 fields, earliest first."""
    value = 0
    weakest = 0
    weakest_distance = 8
    for i, field_value in enumerate(pam4_fields):
        code, distance, _ = unpack_pam4(field_value)
        value = (value << 2) | code
        if distance < weakest_distance:
            weakest = i
            weakest_distance = distance

    code, _, side = unpack_pam4(pam4_fields[weakest])
    moved = GRAY[second_choice_level(LEVEL[code], side)]
    shift = 2 * (PAM4_PER_SYMBOL - 1 - weakest)
    return Symbol(value, weakest_distance, (code ^ moved) << shift)


def beat_symbols(data, beat):
    count = LAST_BEAT_SYMBOLS if beat == BEATS - 1 else BEAT_SYMBOLS
    symbols = []
    for r in range(count):
        fields = [(data >> (6 * s)) & 0x3F for s in range(5 * r, 5 * r + 5)]
        symbols.append(ingress_symbol(fields))
    return symbols


# Per-codeword units

@dataclass
class Tracked:
    reliability: int
    degree: int
    flip: int


def track(symbols):
    """Three weakest symbols, weakest first; a later symbol needs a strictly lower reliability."""
    held = []
    for index, symbol in enumerate(symbols):
        entry = Tracked(symbol.reliability, rs.degree_of(index), symbol.flip)
        position = len(held)
        while position > 0 and held[position - 1].reliability > entry.reliability:
            position -= 1
        held.insert(position, entry)
        del held[TRACKED:]
    return held


def retry_count(symbols, threshold):
    return sum(1 for symbol in symbols if symbol.reliability < threshold)


def walk(syndromes, tracked):
    """Syndromes of walk steps 0..7, one tracked symbol's terms added per step."""
    terms = [rs.flip_terms(entry.degree, entry.flip) for entry in tracked]
    current = list(syndromes)
    result = [list(current)]
    for step in range(1, STEPS):
        changed = pattern_of_step(step) ^ pattern_of_step(step - 1)
        m = changed.bit_length() - 1
        current = [s ^ t for s, t in zip(current, terms[m])]
        result.append(list(current))
    return result


@dataclass
class TileResult:
    ok: bool
    weight: int
    count: int
    locator: list
    evaluator: list
    roots: list
    key: rs.KeyEquation


def tile(syndromes, mask, reliabilities, tags):
    """One tile: key equation, Chien search and change set over the stream in wire order."""
    zero = not any(syndromes)
    if zero:
        key = rs.KeyEquation([1] + [0] * (2 * rs.T), [0] * rs.T, 2 * rs.T, 0, 0)
    else:
        key = rs.ribm(syndromes)
    roots = rs.chien_roots(key.locator)
    root_set = set(roots)

    weight = 0
    count = 0
    for index in range(rs.N):
        tag = tags[index]
        flipped = tag != 0 and (mask >> (tag - 1)) & 1
        if flipped or rs.degree_of(index) in root_set:
            weight += reliabilities[index]
            count += 1

    ok = rs.key_equation_valid(key, len(roots))
    locator = key.locator[:rs.T + 1]
    evaluator = key.evaluator + [0]
    return TileResult(ok, weight, count, locator, evaluator, roots, key)


def select(results, chase_en):
    """Walk step of the valid pattern of least weight, lower step on ties, or None."""
    best = None
    for step in range(STEPS if chase_en else 1):
        result = results[step]
        if result.ok and (best is None or result.weight < results[best].weight):
            best = step
    return best


@dataclass
class Config:
    control: int = CONTROL_RESET
    threshold: int = THRESHOLD_RESET
    limit: int = LIMIT_RESET

    @property
    def retry_en(self):
        return self.control & 1

    @property
    def chase_en(self):
        return (self.control >> 1) & 1


@dataclass
class Decoded:
    data: list
    count: int
    uncorr: int
    retry: int
    end_line: int
    hard: list = field(repr=False)
    tracked: list = field(repr=False)
    tiles: list = field(repr=False)
    winner: object = None
    low_count: int = 0

    def beats(self):
        """Output beats as 100-bit integers, symbol r at [10r+9:10r]."""
        return words_to_beats(self.data)

    def info(self):
        return ((self.end_line & 0xFFFF) << 16) | (self.retry << 6) | (self.uncorr << 5) | self.count


def words_to_beats(word):
    beats = []
    for b in range(BEATS):
        value = 0
        for r, symbol in enumerate(word[b * BEAT_SYMBOLS:(b + 1) * BEAT_SYMBOLS]):
            value |= symbol << (10 * r)
        beats.append(value)
    return beats


def decode_codeword(symbols, config, end_line=0):
    hard = [symbol.value for symbol in symbols]
    reliabilities = [symbol.reliability for symbol in symbols]

    low = retry_count(symbols, config.threshold & 7)
    retry = int(bool(config.retry_en) and low > (config.limit & 0x3FF))

    tracked = track(symbols)
    tags = [0] * rs.N
    for m, entry in enumerate(tracked):
        tags[rs.index_of(entry.degree)] = m + 1

    step_syndromes = walk(rs.syndromes(hard), tracked)
    tiles = [tile(step_syndromes[step], pattern_of_step(step), reliabilities, tags)
             for step in range(STEPS)]

    winner = select(tiles, config.chase_en)
    if winner is None:
        return Decoded(list(hard), 0, 1, retry, end_line, hard, tracked, tiles, None, low)

    chosen = tiles[winner]
    mask = pattern_of_step(winner)
    data = list(hard)
    for m, entry in enumerate(tracked):
        if (mask >> m) & 1:
            data[rs.index_of(entry.degree)] ^= entry.flip
    for d in chosen.roots:
        data[rs.index_of(d)] ^= rs.forney(chosen.locator, chosen.evaluator, d)
    return Decoded(data, chosen.count, 0, retry, end_line, hard, tracked, tiles, winner, low)


# Whole block

COUNTER_NAMES = ("CW_COUNT", "CW_CORRECTED", "CW_UNCORR", "SYM_CORRECTED", "RETRY_COUNT", "FRAMING_EVENTS")


class FecBlock:
    """Ingress cycles in, decoded codewords and counters out, in completion order."""

    def __init__(self, control=CONTROL_RESET, threshold=THRESHOLD_RESET, limit=LIMIT_RESET):
        self.registers = Config(control, threshold, limit)
        self.line = 0
        self.core_reset()
        self.configuration_reached()

    def core_reset(self):
        # Drops the open codeword and closes ingress until the configuration is reloaded.
        self.core_config = None
        self.open_config = None
        self.open_symbols = None
        self.open_beats = 0
        self.results = []
        self.counters = dict.fromkeys(COUNTER_NAMES, 0)
        self.dropped = 0

    def ring_reset(self):
        self.registers = Config()

    def configuration_reached(self):
        self.core_config = Config(self.registers.control, self.registers.threshold, self.registers.limit)

    def write_register(self, index, value):
        # The new value takes effect from the first start after it reaches the core.
        if index == REG_CONTROL:
            self.registers.control = value & 3
        elif index == REG_THRESHOLD:
            self.registers.threshold = value & 7
        elif index == REG_LIMIT:
            self.registers.limit = value & 0x3FF
        if self.core_config is not None:
            self.configuration_reached()

    def cycle(self, valid, start, data):
        line = self.line
        self.line += 1
        if not valid:
            return

        if self.core_config is None:
            self.dropped += 1
            return

        if start:
            if self.open_symbols is not None:
                self.counters["FRAMING_EVENTS"] += 1
            self.open_config = Config(self.core_config.control, self.core_config.threshold,
                                      self.core_config.limit)
            self.open_symbols = []
            self.open_beats = 0
        elif self.open_symbols is None:
            self.dropped += 1
            return

        self.open_symbols.extend(beat_symbols(data, self.open_beats))
        self.open_beats += 1
        if self.open_beats == BEATS:
            self.complete(line)

    def complete(self, line):
        decoded = decode_codeword(self.open_symbols, self.open_config, line)
        self.open_symbols = None
        self.open_config = None
        self.results.append(decoded)

        self.counters["CW_COUNT"] += 1
        self.counters["CW_CORRECTED"] += int(decoded.count > 0)
        self.counters["CW_UNCORR"] += decoded.uncorr
        self.counters["SYM_CORRECTED"] += decoded.count
        self.counters["RETRY_COUNT"] += decoded.retry
        for name in COUNTER_NAMES:
            self.counters[name] &= 0xFFFFFFFF
