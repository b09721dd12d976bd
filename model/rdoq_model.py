#!/usr/bin/env python3
# rdoq reference model

import argparse
import dataclasses
import functools
import itertools
import math
import random
import sys
import time

MAX = (1 << 26) - 1
BLOCK_POSITIONS = (16, 64, 256, 1024)
CONTEXTS_PER_FRAME = 528
PROB_WORDS = 3 * CONTEXTS_PER_FRAME

# APB registers, revision 2
IDENTIFIER = 0x5244_0002
STATUS_IDLE = 1 << 3


def status_word(window, pending, complete, idle, busy):
    # busy holds one bit a lane
    return window | pending << 1 | complete << 2 | idle << 3 | busy << 4


# branch costs in 1/16 bit
LOG = [
    128, 128, 112, 103, 96, 91, 87, 83, 80, 77, 75, 73, 71, 69, 67, 65,
    64, 63, 61, 60, 59, 58, 57, 56, 55, 54, 53, 52, 51, 50, 49, 49,
    48, 47, 47, 46, 45, 45, 44, 43, 43, 42, 42, 41, 41, 40, 40, 39,
    39, 38, 38, 37, 37, 36, 36, 35, 35, 35, 34, 34, 33, 33, 33, 32,
    32, 32, 31, 31, 31, 30, 30, 30, 29, 29, 29, 28, 28, 28, 27, 27,
    27, 27, 26, 26, 26, 25, 25, 25, 25, 24, 24, 24, 24, 23, 23, 23,
    23, 22, 22, 22, 22, 21, 21, 21, 21, 21, 20, 20, 20, 20, 19, 19,
    19, 19, 19, 18, 18, 18, 18, 18, 17, 17, 17, 17, 17, 17, 16, 16,
    16, 16, 16, 15, 15, 15, 15, 15, 15, 14, 14, 14, 14, 14, 14, 13,
    13, 13, 13, 13, 13, 12, 12, 12, 12, 12, 12, 12, 11, 11, 11, 11,
    11, 11, 11, 10, 10, 10, 10, 10, 10, 10, 9, 9, 9, 9, 9, 9,
    9, 9, 8, 8, 8, 8, 8, 8, 8, 7, 7, 7, 7, 7, 7, 7,
    7, 7, 6, 6, 6, 6, 6, 6, 6, 6, 5, 5, 5, 5, 5, 5,
    5, 5, 5, 4, 4, 4, 4, 4, 4, 4, 4, 4, 3, 3, 3, 3,
    3, 3, 3, 3, 3, 3, 2, 2, 2, 2, 2, 2, 2, 2, 2, 2,
    1, 1, 1, 1, 1, 1, 1, 1, 1, 1, 1, 0, 0, 0, 0, 0,
]

# token index t: 0 EOB, 1 ZERO, 2 to 5 ONE to FOUR, 6 to 11 CAT1 to CAT6
EXTRA_BITS = (0, 0, 0, 0, 0, 0, 1, 2, 3, 4, 5, 14)
TOKEN_CLASS = (0, 0, 1, 2, 3, 3, 4, 4, 5, 5, 5, 5)
CATEGORY_FLOOR = ((67, 11), (35, 10), (19, 9), (11, 8), (7, 7), (5, 6))

BANDS_4X4 = (0, 1, 1, 2, 2, 2, 3, 3, 3, 3, 4, 4, 4, 5, 5, 5)
BANDS_LARGER = (0, 1, 1, 2, 2, 2, 3, 3, 3, 3, 4, 4, 4, 4, 4, 5)


def token_of(magnitude):
    if magnitude <= 4:
        return magnitude + 1
    for floor, token in CATEGORY_FLOOR:
        if magnitude >= floor:
            return token
    raise AssertionError(magnitude)


def energy_class(magnitude):
    return TOKEN_CLASS[token_of(magnitude)]


def side_cost(magnitude):
    if magnitude == 0:
        return 0
    return 16 * (1 + EXTRA_BITS[token_of(magnitude)])


def band_of(size, position):
    if position >= 16:
        return 5
    return (BANDS_4X4 if size == 0 else BANDS_LARGER)[position]


def signed(value, bits):
    value &= (1 << bits) - 1
    return value - (1 << bits) if value >> (bits - 1) else value


# token costs of one context
def token_costs(probs):
    if len(probs) != 11:
        raise ValueError("a context has 11 probabilities")
    p = [max(value, 1) for value in probs]
    z = [LOG[value] for value in p]
    o = [LOG[256 - value] for value in p]
    head = o[0] + o[1] + o[2]
    big = head + o[3]
    costs = [
        z[0],
        o[0] + z[1],
        o[0] + o[1] + z[2],
        head + z[3] + z[4],
        head + z[3] + o[4] + z[5],
        head + z[3] + o[4] + o[5],
        big + z[6] + z[7],
        big + z[6] + o[7],
        big + o[6] + z[8] + z[9],
        big + o[6] + z[8] + o[9],
        big + o[6] + o[8] + z[10],
        big + o[6] + o[8] + o[10],
    ]
    return [min(cost, 1023) for cost in costs], o[0]


def context_index(size, plane, reference, band, context):
    group = 4 * size + 2 * plane + reference
    inner = context if band == 0 else 3 + 6 * (band - 1) + context
    return 33 * group + inner


def row_location(size, plane, reference, row):
    sram = "A" if size < 2 else "B"
    group = 4 * (size % 2) + 2 * plane + reference
    return sram, 27 * group + row


def pack_row(lower, upper):
    value = 0
    for token in range(12):
        value |= lower[0][token] << (10 * token)
        value |= upper[0][token] << (120 + 10 * token)
    return value | lower[1] << 240 | upper[1] << 248


# cost SRAM contents of one frame
def cost_rows(frame_probs):
    if len(frame_probs) != CONTEXTS_PER_FRAME:
        raise ValueError("a frame has 528 contexts")
    costs = [token_costs(probs) for probs in frame_probs]
    rows = {}
    for size, plane, reference in itertools.product(range(4), range(2), range(2)):
        for band in range(6):
            for base in range(2 if band == 0 else 5):
                lower = costs[context_index(size, plane, reference, band, base)]
                upper = costs[context_index(size, plane, reference, band, base + 1)]
                row = base if band == 0 else 2 + 5 * (band - 1) + base
                rows[row_location(size, plane, reference, row)] = pack_row(lower, upper)
    return rows


# APB write order of one frame
def prob_words(frame_probs):
    if len(frame_probs) != CONTEXTS_PER_FRAME:
        raise ValueError("a frame has 528 contexts")
    words = []
    for probs in frame_probs:
        padded = list(probs) + [0]
        for first in (0, 4, 8):
            word = 0
            for lane in range(4):
                word |= (padded[first + lane] & 0xFF) << (8 * lane)
            words.append(word)
    return words


def distortion_shift(size, dc_step, ac_step):
    width = max(dc_step, ac_step).bit_length()
    return max(0, 2 * width - 12)


@dataclasses.dataclass(frozen=True)
class EffectiveDescriptor:
    size: int
    plane: int
    reference: int
    context0: int
    multiplier: int
    dc_step: int
    ac_step: int
    shift: int

    @property
    def positions(self):
        return BLOCK_POSITIONS[self.size]

    # descriptor_t of the RTL package, size in the top bits
    def pack(self):
        value = self.size
        for field, bits in ((self.plane, 1), (self.reference, 1), (self.context0, 2),
                            (self.multiplier, 16), (self.dc_step, 11),
                            (self.ac_step, 11), (self.shift, 4)):
            value = value << bits | field
        return value


DESCRIPTOR_FIELDS = (
    ("size", 0, 2), ("plane", 2, 1), ("reference", 3, 1), ("start", 4, 1),
    ("frame", 5, 1), ("context0", 6, 2), ("multiplier", 8, 16),
    ("dc_step", 24, 11), ("ac_step", 35, 11), ("reserved", 46, 18),
)


@dataclasses.dataclass
class Descriptor:
    size: int = 0
    plane: int = 0
    reference: int = 0
    start: int = 1
    frame: int = 0
    context0: int = 0
    multiplier: int = 0
    dc_step: int = 1
    ac_step: int = 1
    reserved: int = 0

    def encode(self):
        value = 0
        for name, low, bits in DESCRIPTOR_FIELDS:
            field = getattr(self, name)
            if not 0 <= field < (1 << bits):
                raise ValueError(f"descriptor field {name} out of range: {field}")
            value |= field << low
        return value

    @classmethod
    def decode(cls, value):
        return cls(**{name: (value >> low) & ((1 << bits) - 1)
                      for name, low, bits in DESCRIPTOR_FIELDS})

    def has_unused_code(self):
        return (self.context0 == 3 or self.dc_step == 0 or self.ac_step == 0
                or self.reserved != 0)

    def effective(self):
        context0 = 2 if self.context0 == 3 else self.context0
        dc_step = self.dc_step or 1
        ac_step = self.ac_step or 1
        return EffectiveDescriptor(
            self.size, self.plane, self.reference, context0, self.multiplier,
            dc_step, ac_step, distortion_shift(self.size, dc_step, ac_step))


@dataclasses.dataclass
class Word:
    level: int = 0
    residual: int = 0
    context: int = 0

    def encode(self):
        if not -32768 <= self.level <= 32767:
            raise ValueError(f"level out of range: {self.level}")
        if not -2048 <= self.residual <= 2047:
            raise ValueError(f"residual out of range: {self.residual}")
        if not 0 <= self.context <= 15:
            raise ValueError(f"context out of range: {self.context}")
        return (self.level & 0xFFFF) | (self.residual & 0xFFF) << 16 | self.context << 28

    @classmethod
    def decode(cls, value):
        return cls(signed(value, 16), signed(value >> 16, 12), (value >> 28) & 0xF)


def result_word(level, dequantized, last_coded, last):
    return ((level & 0xFFFF) | (dequantized & 0x7FFFFFF) << 16
            | last_coded << 43 | last << 44)


@dataclasses.dataclass
class BlockResult:
    levels: list
    dequantized: list
    eob: int
    survivor_rows: list
    result_words: list
    result_beats: list
    saturated_steps: int
    total: int


@functools.lru_cache(maxsize=4096)
def unpack_row(value):
    lower = tuple((value >> (10 * token)) & 0x3FF for token in range(12))
    upper = tuple((value >> (120 + 10 * token)) & 0x3FF for token in range(12))
    return (lower, upper), ((value >> 240) & 0xFF, (value >> 248) & 0xFF)


def optimize_block(descriptor, words, rows):
    block = descriptor if isinstance(descriptor, EffectiveDescriptor) else descriptor.effective()
    size = block.size
    count = BLOCK_POSITIONS[size]
    words = [word if isinstance(word, Word) else Word.decode(word) for word in words]
    if len(words) != count:
        raise ValueError(f"size {size} takes {count} words, got {len(words)}")

    shift = block.shift
    half = (1 << (shift - 1)) if shift else 0
    multiplier = block.multiplier
    sram = "A" if size < 2 else "B"
    group = 27 * (4 * (size % 2) + 2 * block.plane + block.reference)

    # per-position terms
    signs, cand0, cand1, dist0, dist1 = [], [], [], [], []
    token0, token1, side0, side1, class0, class1, codes = [], [], [], [], [], [], []
    for position, word in enumerate(words):
        level = max(word.level, -32767)
        magnitude = abs(level)
        step = block.dc_step if position == 0 else block.ac_step
        lower = magnitude - 1 if magnitude else 0
        error1 = word.residual + step if magnitude else word.residual
        signs.append(-1 if level < 0 else 1)
        cand0.append(magnitude)
        cand1.append(lower)
        dist0.append((word.residual * word.residual + half) >> shift)
        dist1.append((error1 * error1 + half) >> shift)
        token0.append(token_of(magnitude))
        token1.append(token_of(lower))
        side0.append(side_cost(magnitude))
        side1.append(side_cost(lower))
        class0.append(energy_class(magnitude))
        class1.append(energy_class(lower))
        codes.append(min(word.context, 5))

    # zero-tail distortion and end-of-block permission
    zsum = [0] * (count + 1)
    eob_ok = [False] * (count + 1)
    eob_ok[count] = True
    for position in range(count - 1, -1, -1):
        magnitude = cand0[position]
        eob_ok[position] = eob_ok[position + 1] and magnitude <= 1
        zero_distortion = dist0[position] if magnitude == 0 else dist1[position]
        zsum[position] = min(zsum[position + 1] + zero_distortion, MAX)

    # walk in reverse scan order
    survivors = [0] * (count // 16)
    saturated = 0
    last = count - 1
    metric = [MAX if cand0[last] == 0 else dist0[last],
              MAX if cand1[last] == 0 else dist1[last]]
    reach = [cand0[last] != 0, cand1[last] != 0]
    bands = [band_of(size, position) for position in range(min(count, 16))]

    for k in range(last, 0, -1):
        previous = k - 1
        code = codes[k]
        context_low = (1 + code + class1[previous]) >> 1
        base = min(context_low, 4)
        band = bands[k] if k < 16 else 5
        costs, conts = unpack_row(rows[(sram, group + 2 + 5 * (band - 1) + base)])
        slots = (((1 + code + class0[previous]) >> 1) - base, context_low - base)
        candidates = (cand0[previous], cand1[previous])
        distortions = (dist0[previous], dist1[previous])
        tokens = (token0[k], token1[k])
        sides = (side0[k], side1[k])
        may_end = eob_ok[k]
        new_metric = [0, 0]
        new_reach = [False, False]
        nibble = 0
        for state in (0, 1):
            slot = slots[state]
            cost = costs[slot]
            distortion = distortions[state]
            relief = conts[slot] if candidates[state] == 0 else 0
            best = MAX + 1
            choice = 0
            for target in (0, 1):
                rate = cost[tokens[target]] + sides[target] - relief
                branch = distortion + ((rate * multiplier + 128) >> 8)
                if branch > MAX:
                    branch = MAX
                option = metric[target] + branch
                if option > MAX:
                    option = MAX
                if option < best:
                    best = option
                    choice = target
            live = reach[0] or reach[1]
            if may_end and candidates[state]:
                live = True
                option = distortion + ((cost[0] * multiplier + 128) >> 8)
                if option > MAX:
                    option = MAX
                option += zsum[k]
                if option > MAX:
                    option = MAX
                if option < best:
                    best = option
                    choice = 2
            new_metric[state] = best
            new_reach[state] = live
            nibble |= choice << (2 * state)
        # count overflow only: a state that no allowed path reaches also holds MAX
        if (new_metric[0] == MAX and new_reach[0]) or (new_metric[1] == MAX and new_reach[1]):
            saturated += 1
        survivors[k >> 4] |= nibble << (4 * (k & 15))
        metric = new_metric
        reach = new_reach

    # decision at position 0
    base = min(block.context0, 1)
    costs, _ = unpack_row(rows[(sram, group + base)])
    cost = costs[block.context0 - base]
    best = MAX + 1
    choice = 0
    for state, (token, side) in enumerate(((token0[0], side0[0]), (token1[0], side1[0]))):
        option = min(metric[state] + (((cost[token] + side) * multiplier + 128) >> 8), MAX)
        if option < best:
            best, choice = option, state
    if eob_ok[0]:
        option = min(((cost[0] * multiplier + 128) >> 8) + zsum[0], MAX)
        if option < best:
            best, choice = option, 2
    if best == MAX and (reach[0] or reach[1] or eob_ok[0]):
        saturated += 1
    survivors[0] |= choice

    # traceback from position 0
    levels = [0] * count
    if choice == 2:
        eob = 0
    else:
        state = choice
        eob = count
        for k in range(count):
            if k:
                state = (survivors[k >> 4] >> (4 * (k & 15) + 2 * state)) & 3
                if state == 2:
                    eob = k
                    break
            levels[k] = signs[k] * (cand1[k] if state else cand0[k])

    # results
    dequantized = []
    for position, level in enumerate(levels):
        value = level * (block.dc_step if position == 0 else block.ac_step)
        if size == 3:
            value = -((-value) >> 1) if value < 0 else value >> 1
        dequantized.append(value)
    result_words = [result_word(levels[position], dequantized[position],
                                int(position == eob - 1), int(position == last))
                    for position in range(count)]
    result_beats = [result_words[2 * pair] | result_words[2 * pair + 1] << 48
                    for pair in range(count // 2)]
    return BlockResult(levels, dequantized, eob, survivors, result_words,
                       result_beats, saturated, best)


def coef_beats(descriptor, words):
    count = BLOCK_POSITIONS[descriptor.size]
    if len(words) != count:
        raise ValueError(f"size {descriptor.size} takes {count} words, got {len(words)}")
    first = dataclasses.replace(descriptor, start=1).encode()
    later = dataclasses.replace(descriptor, start=0).encode()
    encoded = [word if isinstance(word, int) else word.encode() for word in words]
    return [encoded[2 * pair] | encoded[2 * pair + 1] << 32
            | (first if pair == 0 else later) << 64
            for pair in range(count // 2)]


# workload mix by count: 4x4 40%, 8x8 30%, 16x16 20%, 32x32 10%
def sustained_workload(seed, blocks):
    rng = random.Random(seed)
    mix = (0, 0, 0, 0, 1, 1, 1, 2, 2, 3)
    return [mix[rng.randrange(10)] for _ in range(blocks)]


def random_frame_probs(rng):
    # Node 0 (end of block), node 1 (zero) and node 2 (one) lean with band and
    # context as in VP9 default tables; the rest are broad. About one value in
    # a hundred is 0, 1 or 255 so that the edges of the log table are used.
    frame = []
    for _size, _plane, _reference in itertools.product(range(4), range(2), range(2)):
        for band in range(6):
            for context in range(3 if band == 0 else 6):
                means = [40 + 25 * band - 12 * context, 90 + 22 * band - 18 * context,
                         200 - 12 * context] + [150] * 8
                probs = []
                for mean in means:
                    if rng.random() < 0.01:
                        probs.append(rng.choice((0, 1, 255)))
                    else:
                        probs.append(min(255, max(1, round(rng.gauss(mean, 35)))))
                frame.append(probs)
    return frame


def random_block(rng, size, plane=None, reference=None, ac_step=None, dc_step=None,
                 frame=0, lambda_ratio=None):
    count = BLOCK_POSITIONS[size]
    plane = rng.randrange(2) if plane is None else plane
    reference = rng.randrange(2) if reference is None else reference

    # steps log-uniform over the VP9 8-bit AC range, DC a little finer
    if ac_step is None:
        ac_step = round(math.exp(rng.uniform(math.log(8), math.log(1828))))
    if dc_step is None:
        dc_step = max(4, round(ac_step * rng.uniform(0.6, 1.0)))

    # multiplier from lambda = 0.1 to 0.3 of the AC step squared a bit
    shift = distortion_shift(size, dc_step, ac_step)
    ratio = rng.uniform(0.1, 0.3) if lambda_ratio is None else lambda_ratio
    multiplier = min(65535, max(1, round(16 * ratio * ac_step * ac_step / (1 << shift))))

    # levels decay along the scan from a log-normal peak; one position in a
    # hundred is 10 to 200 times its mean and one in 250 is an isolated one
    peak = math.exp(rng.gauss(0.5, 1.2))
    decay = count * rng.uniform(0.03, 0.35)
    magnitudes = []
    for position in range(count):
        mean = peak * math.exp(-position / decay)
        draw = rng.random()
        if draw < 0.01:
            magnitude = 1 + round(mean * math.exp(rng.uniform(math.log(10), math.log(200))))
        elif draw < 0.014:
            magnitude = 1
        else:
            magnitude = int(rng.expovariate(1 / mean) + 0.3) if mean > 0.01 else 0
        magnitudes.append(min(magnitude, 32767))

    # residuals: a dead zone below the first level, rounding error above it
    words = []
    for position, magnitude in enumerate(magnitudes):
        step = dc_step if position == 0 else ac_step
        if magnitude:
            residual = rng.randint(-(step // 2), (step - 1) // 2)
        else:
            residual = rng.randint(0, (7 * step) // 10)
        neighbour = max(0, position - 1 - rng.randrange(1, 4))
        code = energy_class(magnitudes[neighbour]) if position else 0
        level = -magnitude if rng.random() < 0.5 else magnitude
        words.append(Word(level, min(residual, 2047), code))

    context0 = rng.choice((0, 0, 1, 1, 1, 2))
    descriptor = Descriptor(size, plane, reference, 1, frame, context0, multiplier,
                            dc_step, ac_step, 0)
    return descriptor, words


# exhaustive search straight from the probabilities, for the selftest
def exhaustive_cost(descriptor, words, frame_probs):
    block = descriptor.effective()
    count = block.positions
    tables = {}

    def context_costs(position, context):
        key = (band_of(block.size, position), context)
        if key not in tables:
            tables[key] = token_costs(frame_probs[context_index(
                block.size, block.plane, block.reference, key[0], context)])
        return tables[key]

    def context_at(position, previous):
        if position == 0:
            return block.context0
        return (1 + min(words[position].context, 5) + energy_class(previous)) >> 1

    magnitudes = [abs(max(word.level, -32767)) for word in words]
    zero_tail = [None] * (count + 1)
    zero_tail[count] = 0
    for position in range(count - 1, -1, -1):
        if zero_tail[position + 1] is not None and magnitudes[position] <= 1:
            zero_tail[position] = zero_tail[position + 1] + error_distortion(block, words, position, 0)

    best = None
    if zero_tail[0] is not None:
        best = scale_rate(block, context_costs(0, block.context0)[0][0]) + zero_tail[0]

    choices = [(magnitude, magnitude - 1) if magnitude else (0,) for magnitude in magnitudes]
    for path in itertools.product(*choices):
        total = 0
        for position, candidate in enumerate(path):
            previous = path[position - 1] if position else None
            costs, cont = context_costs(position, context_at(position, previous))
            if previous and zero_tail[position] is not None:
                ending = total + scale_rate(block, costs[0]) + zero_tail[position]
                best = ending if best is None else min(best, ending)
            relief = cont if previous == 0 else 0
            total += error_distortion(block, words, position, candidate)
            total += scale_rate(block, costs[token_of(candidate)] + side_cost(candidate) - relief)
        if path[-1]:
            best = total if best is None else min(best, total)
    return best


def scale_rate(block, rate):
    return (rate * block.multiplier + 128) >> 8


def error_distortion(block, words, position, candidate):
    shift = block.shift
    magnitude = abs(max(words[position].level, -32767))
    step = block.dc_step if position == 0 else block.ac_step
    error = words[position].residual + (magnitude - candidate) * step
    return (error * error + ((1 << shift) >> 1)) >> shift


# cost of chosen levels under the same rules, for the selftest
def path_cost(descriptor, words, frame_probs, levels, eob):
    block = descriptor.effective()
    count = block.positions
    chosen = [abs(level) for level in levels]
    if eob and chosen[eob - 1] == 0:
        return None
    total = sum(error_distortion(block, words, position, chosen[position])
                for position in range(count))
    for position in range(min(eob + 1, count)):
        if position == 0:
            context = block.context0
        else:
            context = (1 + min(words[position].context, 5) + energy_class(chosen[position - 1])) >> 1
        costs, cont = token_costs(frame_probs[context_index(
            block.size, block.plane, block.reference, band_of(block.size, position), context)])
        if position == eob:
            rate = costs[0]
        else:
            relief = cont if position and chosen[position - 1] == 0 else 0
            rate = costs[token_of(chosen[position])] + side_cost(chosen[position]) - relief
        total += scale_rate(block, rate)
    return total


class Selftest:
    def __init__(self):
        self.failures = 0
        self.checks = 0

    def expect(self, name, got, wanted):
        self.checks += 1
        if got == wanted:
            print(f"pass  {name}")
        else:
            self.failures += 1
            print(f"FAIL  {name}: got {got!r}, expected {wanted!r}")


def flat_frame(value=128):
    return [[value] * 11 for _ in range(CONTEXTS_PER_FRAME)]


def run_selftest():
    test = Selftest()

    # log table against its formula
    formula = [128] + [math.floor(16 * math.log2(256 / p) + 0.5) for p in range(1, 256)]
    test.expect("log table", LOG, formula)

    # token costs at even and extreme probabilities
    test.expect("token costs at 128", token_costs([128] * 11),
                ([16, 32, 48, 80, 96, 96, 96, 96, 112, 112, 112, 112], 16))
    test.expect("token costs at 0", token_costs([0] * 11),
                ([128, 128, 128, 256, 256, 128, 256, 128, 256, 128, 128, 0], 0))
    test.expect("token costs at 255", token_costs([255] * 11),
                ([0, 128, 256, 384, 512, 640, 512, 640, 640, 768, 768, 896], 128))

    # tokens, classes and side costs at the category edges
    test.expect("tokens", [token_of(c) for c in (0, 1, 4, 5, 6, 7, 10, 11, 18, 19, 34, 35, 66, 67, 32767)],
                [1, 2, 5, 6, 6, 7, 7, 8, 8, 9, 9, 10, 10, 11, 11])
    test.expect("classes", [energy_class(c) for c in (0, 1, 2, 3, 4, 5, 10, 11, 67)],
                [0, 1, 2, 3, 3, 4, 4, 5, 5])
    test.expect("side costs", [side_cost(c) for c in (0, 1, 4, 6, 10, 18, 34, 66, 67)],
                [0, 16, 16, 32, 48, 64, 80, 96, 240])

    # row address and packing
    frame = flat_frame()
    frame[context_index(2, 1, 0, 3, 2)] = [64] * 11
    frame[context_index(2, 1, 0, 3, 3)] = [0] * 11
    rows = cost_rows(frame)
    test.expect("row count", len(rows), 432)
    test.expect("row address", row_location(2, 1, 0, 2 + 5 * 2 + 2), ("B", 68))
    lower = token_costs([64] * 11)
    upper = token_costs([0] * 11)
    test.expect("row packing", rows[("B", 68)], pack_row(lower, upper))
    test.expect("row fields", unpack_row(rows[("B", 68)]),
                ((tuple(lower[0]), tuple(upper[0])), (lower[1], upper[1])))
    test.expect("band 0 rows", row_location(3, 1, 1, 1), ("B", 27 * 7 + 1))

    # APB word order
    words = prob_words([[n + 11 * context for n in range(11)] for context in range(CONTEXTS_PER_FRAME)])
    test.expect("prob words", (len(words), words[0], words[1], words[2], words[3]),
                (1584, 0x03020100, 0x07060504, 0x000A0908, 0x0E0D0C0B))

    # register values of revision 2
    test.expect("identifier", IDENTIFIER, 0x52440002)
    test.expect("status word", status_word(1, 0, 1, 1, 0b10), 0x2D)
    test.expect("idle bit", status_word(0, 0, 0, 1, 0) == STATUS_IDLE, True)

    # descriptor fields and unused codes
    descriptor = Descriptor(3, 1, 0, 1, 1, 3, 0xBEEF, 0, 1828, 5)
    value = descriptor.encode()
    test.expect("descriptor bits", value,
                3 | 1 << 2 | 1 << 4 | 1 << 5 | 3 << 6 | 0xBEEF << 8 | 1828 << 35 | 5 << 46)
    test.expect("descriptor round trip", Descriptor.decode(value), descriptor)
    test.expect("unused codes", descriptor.has_unused_code(), True)
    test.expect("effective descriptor", descriptor.effective(),
                EffectiveDescriptor(3, 1, 0, 2, 0xBEEF, 1, 1828, 10))
    test.expect("shifts", [distortion_shift(size, step, step) for size in range(4) for step in (8, 1828)],
                [0, 10, 0, 10, 0, 10, 0, 10])

    # word fields
    word = Word(-32768, -2048, 9)
    test.expect("word round trip", Word.decode(word.encode()), word)
    test.expect("word bits", Word(-1, 5, 3).encode(), 0xFFFF | 5 << 16 | 3 << 28)

    # all zeros: empty block
    block = Descriptor(0, 0, 0, 1, 0, 0, 256, 8, 8)
    zeros = [Word(0, 3, 0) for _ in range(16)]
    result = optimize_block(block, zeros, rows)
    test.expect("all zeros eob", (result.eob, result.levels, result.saturated_steps), (0, [0] * 16, 0))
    test.expect("all zeros survivors", result.survivor_rows, [2])
    test.expect("all zeros last flags", [(w >> 43) & 3 for w in result.result_words], [0] * 15 + [2])

    # Position 1 has an end-of-block probability of 8/256 after ONE, and the
    # end after a ZERO there would cost only 1. The block must end after
    # position 0 (eob 1), not after a zero at position 1.
    frame = flat_frame()
    frame[context_index(0, 0, 0, 1, 1)][0] = 8
    frame[context_index(0, 0, 0, 1, 0)][0] = 248
    rows = cost_rows(frame)
    words = [Word(2, 0, 0), Word(1, -3, 0)] + [Word(0, 0, 0)] * 14
    result = optimize_block(block, words, rows)
    test.expect("no end after a zero", (result.eob, result.levels[:3], result.total), (1, [2, 0, 0], 201))
    test.expect("no end after a zero, results",
                (result.dequantized[:2], [(w >> 43) & 1 for w in result.result_words[:3]]),
                ([16, 0], [1, 0, 0]))

    # With r = 3 the pair of ONE and end (129 + 9) beats the end after position 0 (80 + 121).
    words[1] = Word(-1, 3, 0)
    result = optimize_block(block, words, rows)
    test.expect("keep the one", (result.eob, result.levels[:3], result.total), (2, [2, -1, 0], 234))

    # Every candidate ties at m = 0 and r = -s/2, so option 0 wins everywhere.
    rows = cost_rows(flat_frame())
    tied = Descriptor(0, 0, 0, 1, 0, 1, 0, 8, 8)
    words = [Word(1 if position % 3 else -1, -4, 1) for position in range(16)]
    result = optimize_block(tied, words, rows)
    test.expect("tie-break", (result.eob, result.levels, result.survivor_rows, result.total),
                (16, [-1 if position % 3 == 0 else 1 for position in range(16)], [0], 256))

    # A zero residual makes candidate 0 exact, so a tie between the end and
    # the zero at position 15 goes to continuing.
    words = [Word(1, 0, 0)] + [Word(0, 0, 0)] * 15
    result = optimize_block(Descriptor(0, 0, 0, 1, 0, 0, 0, 8, 8), words, rows)
    test.expect("tie at the decision", (result.eob, result.levels[0], result.survivor_rows[0] & 3), (1, 1, 0))

    # 32x32 dequantization halves towards zero
    words = [Word(-3, 0, 0), Word(3, 0, 0)] + [Word(0, 0, 0)] * 1022
    result = optimize_block(Descriptor(3, 0, 0, 1, 0, 0, 0, 5, 5), words, rows)
    test.expect("32x32 halving", (result.eob, result.dequantized[:2]), (2, [-7, 7]))

    # against exhaustive search on small blocks
    rng = random.Random(7)
    mismatches = 0
    tried = 0
    changed = 0
    while tried < 400:
        frame = random_frame_probs(rng)
        rows = cost_rows(frame)
        for _ in range(10):
            size = rng.choice((0, 0, 0, 1))
            descriptor, words = random_block(rng, size)
            descriptor.context0 = rng.randrange(4)
            nonzero = sum(1 for word in words if word.level)
            if nonzero > 7:
                continue
            for word in words:
                if rng.random() < 0.05:
                    word.context = rng.randrange(6, 16)
            tried += 1
            result = optimize_block(descriptor, words, rows)
            best = exhaustive_cost(descriptor, words, frame)
            traced = path_cost(descriptor, words, frame, result.levels, result.eob)
            changed += result.levels != [max(word.level, -32767) for word in words]
            if result.saturated_steps == 0 and (result.total != best or traced != best):
                mismatches += 1
                if mismatches <= 3:
                    print(f"      mismatch: trellis {result.total}, traceback {traced}, search {best}")
    print(f"      the trellis changed {changed} of {tried} blocks")
    test.expect(f"exhaustive search on {tried} blocks", mismatches, 0)

    # no saturation at the extreme steps of a 32x32 block
    rng = random.Random(11)
    rows = cost_rows(random_frame_probs(rng))
    for step in (1828, 8):
        saturated = 0
        for _ in range(20):
            descriptor, words = random_block(rng, 3, ac_step=step, dc_step=step, lambda_ratio=0.3)
            saturated += optimize_block(descriptor, words, rows).saturated_steps
        test.expect(f"32x32 at step {step} unsaturated", saturated, 0)

    # stress: largest levels, steps, residuals and multiplier
    words = [Word(32767 if position % 2 else -32768, 2047, 15) for position in range(1024)]
    stress = Descriptor(3, 1, 1, 1, 0, 2, 65535, 2047, 2047)
    result = optimize_block(stress, words, rows)
    repeat = optimize_block(stress, words, rows)
    test.expect("stress saturates", result.saturated_steps > 0, True)
    test.expect("stress repeats", (result.result_beats, result.saturated_steps),
                (repeat.result_beats, repeat.saturated_steps))
    print(f"      stress case: {result.saturated_steps} saturated steps, eob {result.eob}")

    # beats of a block
    descriptor, words = random_block(rng, 1)
    beats = coef_beats(descriptor, words)
    test.expect("coefficient beats",
                (len(beats), (beats[0] >> 68) & 1, (beats[1] >> 68) & 1,
                 Word.decode(beats[5] >> 32 & 0xFFFFFFFF), Descriptor.decode(beats[0] >> 64)),
                (32, 1, 0, words[11], dataclasses.replace(descriptor, start=1)))

    # workload mix
    sizes = sustained_workload(1, 10000)
    test.expect("workload mix", [round(sizes.count(size) / 1000) for size in range(4)], [4, 3, 2, 1])

    # speed of a 32x32 block
    blocks = [random_block(rng, 3) for _ in range(20)]
    began = time.perf_counter()
    for descriptor, words in blocks:
        optimize_block(descriptor, words, rows)
    elapsed = (time.perf_counter() - began) / len(blocks) * 1000
    print(f"      32x32 block: {elapsed:.1f} ms")
    test.expect("32x32 block under 50 ms", elapsed < 50, True)

    print(f"{test.checks - test.failures} of {test.checks} checks passed")
    return test.failures == 0


def main():
    parser = argparse.ArgumentParser(description="rdoq reference model")
    parser.add_argument("--selftest", action="store_true", help="check hand-worked cases")
    args = parser.parse_args()
    if args.selftest:
        return 0 if run_selftest() else 1
    parser.print_help()
    return 2


if __name__ == "__main__":
    sys.exit(main())
