#!/usr/bin/env python3
# rdoq end-of-block sums at the saturated end

import argparse
import math
import os
import random
import sys
import types

ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
sys.path.insert(0, os.path.join(ROOT, "model"))
sys.path.insert(0, os.path.join(ROOT, "tests"))

import gen_cases as cases  # noqa: E402
import rdoq_model as model  # noqa: E402

MAX = model.MAX
FOLDER = os.path.join(ROOT, "tests", "cases", "end_sums")

# The locked bench knows its runs by name, so the case takes the name of the
# saturation run, whose script with a single segment measures nothing and
# stalls the result bus at random.
TEST = "saturation"

# end sums against MAX: at it, 1 to 4 below, just below, further below, over
GAPS = (0, 1, 2, 3, 4, 5, 6, 8, 16, -1, -5)
TIE_GAPS = (0, 1, 2, 3, 4, 5)
COPIES = 2
SIZE = 1
RESIDUAL_TOP = 2047

END_SUM_TEXT = ("                option += zsum[k]\n"
                "                if option > MAX:\n"
                "                    option = MAX\n")


def model_copy(threshold):
    """A copy of the model that records each end-of-block sum and saturates it from threshold."""
    with open(model.__file__) as handle:
        source = handle.read()
    if source.count(END_SUM_TEXT) != 1:
        raise SystemExit("gen_end_sums: the model's end-of-block sum was not found once; "
                         "update END_SUM_TEXT to the model")
    patched = source.replace(END_SUM_TEXT,
                             "                option += zsum[k]\n"
                             "                END_SUMS.append((k, state, option))\n"
                             f"                if option >= {threshold}:\n"
                             "                    option = MAX\n")
    copy = types.ModuleType(f"rdoq_model_end_{threshold}")
    copy.END_SUMS = []
    exec(compile(patched, model.__file__, "exec"), copy.__dict__)
    return copy


OBSERVER = model_copy("MAX")
MUTANT = model_copy("MAX - 4")


def end_sums(descriptor, words, rows):
    OBSERVER.END_SUMS.clear()
    result = OBSERVER.optimize_block(descriptor, [word.encode() for word in words], rows)
    return result, {(k, state): value for k, state, value in OBSERVER.END_SUMS}


def squares(total, slots, rng):
    """Residuals whose squares add up to total, over the given number of positions."""
    if total < 0:
        raise ValueError("negative remainder")
    top = RESIDUAL_TOP * RESIDUAL_TOP
    values = []
    while total > 3 * top and len(values) < slots - 3:
        values.append(RESIDUAL_TOP)
        total -= top

    # the rest as three squares, else four
    def split(rest, parts):
        if parts == 1:
            root = math.isqrt(rest)
            return [root] if root * root == rest and root <= RESIDUAL_TOP else None
        high = min(RESIDUAL_TOP, math.isqrt(rest))
        low = max(0, math.isqrt(rest // parts) - 1)
        for first in range(high, low - 1, -1):
            found = split(rest - first * first, parts - 1)
            if found is not None:
                return [first] + found
        return None

    rest = split(total, 3) or split(total, 4)
    if rest is None or len(values) + len(rest) > slots:
        raise ValueError(f"no residuals for {total}")
    values += rest
    values += [0] * (slots - len(values))
    rng.shuffle(values)
    return [value if rng.random() < 0.5 else -value for value in values]


def end_block(rng, rows, state, gap, tie=False):
    """An 8x8 block whose end of block after position 0 sums to MAX - gap in the given state."""
    count = model.BLOCK_POSITIONS[SIZE]
    magnitude = rng.randrange(2, 12)
    level = magnitude if rng.random() < 0.5 else -magnitude
    if tie:
        # equal distortion in both states, and no rate
        step = 2 * rng.randrange(1, 32)
        residual = -(step // 2)
        multiplier = 0
    elif state == 0:
        step = rng.randrange(1, 64)
        residual = rng.randrange(0, RESIDUAL_TOP + 1)
        multiplier = rng.choice((0, 3, 40, 700, 65535))
    else:
        # state 1 carries the block only where position 0 adds less than the gap
        step = rng.randrange(1, 64)
        residual = -rng.randrange(step + 64, 2049)
        multiplier = rng.choice((0, 1))
    contexts = [rng.randrange(16) for _ in range(count)]
    descriptor = model.Descriptor(SIZE, rng.randrange(2), rng.randrange(2), 1, 0,
                                  rng.randrange(3), multiplier, step, step)

    # end sums with a tail of zeros, then the tail that brings them to the target
    words = [model.Word(level, residual, contexts[0])]
    words += [model.Word(0, 0, context) for context in contexts[1:]]
    _, sums = end_sums(descriptor, words, rows)
    tail = squares(MAX - gap - sums[(1, state)], count - 1, rng)
    words = words[:1] + [model.Word(0, value, context)
                         for value, context in zip(tail, contexts[1:])]
    result, sums = end_sums(descriptor, words, rows)
    if sums[(1, state)] != MAX - gap:
        raise AssertionError(f"state {state} gap {gap}: end sum {sums[(1, state)]}")
    if tie and sums[(1, 0)] != sums[(1, 1)]:
        raise AssertionError(f"tie at gap {gap}: {sums}")

    # the model's result, and the end test against MAX less 4 telling itself apart
    reference = model.optimize_block(descriptor, words, rows)
    if result.result_beats != reference.result_beats:
        raise AssertionError("the recording copy of the model differs from the model")
    mutant = MUTANT.optimize_block(descriptor, [word.encode() for word in words], rows)
    shown = mutant.result_beats != reference.result_beats
    if shown != (1 <= gap <= 4):
        raise AssertionError(f"state {state} gap {gap}: end test at MAX less 4 "
                             f"{'shows' if shown else 'does not show'} at the results")
    return descriptor, words, sums, reference, shown


def label(gap):
    return "MAX" if gap == 0 else f"MAX{-gap:+d}"


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--out", default=FOLDER, help="folder for the case files")
    folder = parser.parse_args().out
    rng = random.Random(2301)
    frames = cases.tables()
    rows = {name: model.cost_rows(probs) for name, probs in frames.items()}

    # tables equal to the locked ones, which the bench reads from the case's folder
    os.makedirs(folder, exist_ok=True)
    cases.HEADER = "// generated by tests/gen_end_sums.py from model/rdoq_model.py\n"
    for name, probs in frames.items():
        words = model.prob_words(probs)
        with open(os.path.join(ROOT, "tests", "cases", f"table_{name.lower()}.hex")) as handle:
            locked = [int(line, 16) for line in handle if line.strip() and not line.startswith("//")]
        if locked != words:
            raise SystemExit(f"table {name} differs from tests/cases/table_{name.lower()}.hex")
        cases.write_hex(os.path.join(folder, f"table_{name.lower()}.hex"), words, 8)

    # blocks of each state and gap, then both states tied
    run = cases.Run(TEST, 2301)
    run.frame("A")
    plan = [(state, gap, False) for state in (0, 1) for gap in GAPS]
    plan += [(0, gap, True) for gap in TIE_GAPS]
    shown = 0
    for state, gap, tie in plan:
        for _ in range(COPIES):
            descriptor, words, sums, result, differs = end_block(rng, rows["A"], state, gap, tie)
            run.add(descriptor, words)
            shown += differs
            print(f"state {state} end sum {label(gap)}{' tied' if tie else ''}, "
                  f"other state {label(MAX - sums[(1, 1 - state)])}, eob {result.eob}, "
                  f"end test at MAX less 4 {'changes' if differs else 'keeps'} the results", flush=True)

    cases.CASES = folder
    cases.write_run(run, rows)
    print(f"{shown} of {len(run.blocks) - 1} blocks tell the end test at MAX from one at MAX less 4")


if __name__ == "__main__":
    main()
