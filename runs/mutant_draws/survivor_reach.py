#!/usr/bin/env python3
# Reach of three surviving mutants

import os
import sys

ROOT = os.path.dirname(os.path.dirname(os.path.dirname(os.path.abspath(__file__))))
sys.path.insert(0, os.path.join(ROOT, "model"))
sys.path.insert(0, os.path.join(ROOT, "tests"))

import gen_cases as cases  # noqa: E402
import rdoq_model as model  # noqa: E402


def walk_count(extra_loads):
    """Walk reader row count with bit 5 of each decrement inverted, beside the true count."""
    loads = [2 << (2 * size) for size in range(4)] + extra_loads
    seen = {(0, 0)}
    pending = [(0, 0)]
    differing = 0
    while pending:
        true_count, mutant_count = pending.pop()
        if (true_count == 0) != (mutant_count == 0):
            differing += 1
            continue
        moves = [(true_count, mutant_count)]
        if true_count == 0:
            moves += [(load, load) for load in loads]
        else:
            moves.append(((true_count - 1) & 0xFF, ((mutant_count - 1) & 0xFF) ^ 0x20))
        for pair in moves:
            if pair not in seen:
                seen.add(pair)
                pending.append(pair)
    print(f"walk count: {len(seen)} reachable pairs from reset, {differing} where the zero test differs")
    return differing


def upper_relief():
    """Can relief reach a rate through the upper context's continuation cost?"""
    combinations = 0
    reached = 0
    for magnitude in range(32768):
        lower = magnitude - 1 if magnitude else 0
        class_0 = model.energy_class(magnitude)
        class_1 = model.energy_class(lower)
        for code in range(8):
            for last in (0, 1):
                for context0 in range(4):
                    combinations += 1
                    context_0 = (1 + code + class_0) >> 1
                    context_1 = (1 + code + class_1) >> 1
                    if last:
                        upper_0 = upper_1 = context0 == 2
                    else:
                        base = min(context_1, 4)
                        upper_0 = context_0 != base
                        upper_1 = context_1 != base
                    relief_0 = not last and magnitude == 0
                    relief_1 = not last and magnitude <= 1
                    reached += (relief_0 and upper_0) + (relief_1 and upper_1)
    print(f"upper continuation: {combinations} input combinations, relief through the upper context {reached} times")
    return reached


def zero_in_state_one():
    """Positions of level 0 that the traceback walks in state 1, over the locked runs."""
    frames = cases.tables()
    rows = {name: model.cost_rows(probs) for name, probs in frames.items()}
    runs = [cases.run_sizes(), cases.run_backpressure(), cases.run_tables(), cases.run_update_beats(),
            cases.run_core_reset(), cases.run_apb_reset(), cases.run_both_resets(), cases.run_framing(),
            cases.run_ring_wrap(), cases.run_small_blocks(), cases.run_saturation(), cases.run_workload()]
    blocks = positions = zeros = in_state_one = 0
    for run in runs:
        for block, result in zip(run.blocks, cases.expected(run, rows)):
            if block.orphan:
                continue
            blocks += 1
            count = len(block.words)
            words = block.words[:2 * block.sent] + [model.Word()] * (count - 2 * block.sent)
            state = result.survivor_rows[0] & 3
            for position in range(count):
                if position:
                    state = (result.survivor_rows[position >> 4] >> (4 * (position & 15) + 2 * state)) & 3
                if state == 2:
                    break
                positions += 1
                if words[position].level == 0:
                    zeros += 1
                    in_state_one += state == 1
        print(f"  {run.name}: {blocks} blocks so far", flush=True)
    print(f"zero levels: {blocks} blocks, {positions} positions before the end of block, "
          f"{zeros} of them at level 0, {in_state_one} of those in state 1")
    return in_state_one


def main():
    # An odd load (--odd-load) is the bad input that the walk count must catch.
    extra_loads = [33] if "--odd-load" in sys.argv[1:] else []
    found = walk_count(extra_loads) + upper_relief() + zero_in_state_one()
    print("survivor-reach: " + ("FAIL a survivor is reached" if found else "no survivor is reached"))
    sys.exit(1 if found else 0)


if __name__ == "__main__":
    main()
