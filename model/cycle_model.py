#!/usr/bin/env python3
# rdoq cycle model

import argparse
import collections
import concurrent.futures
import os
import sys
import time

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
from rdoq_model import BLOCK_POSITIONS, sustained_workload  # noqa: E402

QUEUE_DEPTHS = (8, 16, 32, 48, 64)
LANE_COUNTS = (1, 2, 3)
POLICIES = ("row", "block")
CHOSEN_DEPTH = 64
CHOSEN_POLICY = "row"
TARGET = 0.85
WORKLOAD_SEED = 1
SPARE_SEEDS = (2, 3, 4, 5)

RING_WORDS = 2048
SURVIVOR_ROWS = {1: 128, 2: 128, 3: 85}

# Latencies in cycles are estimates until the RTL gives them.
ARRIVAL_TO_WALK = 4
BRANCH_PIPELINE = 7
TRACEBACK_START = 2
TRACEBACK_PIPELINE = 4
RESULT_BUFFER = 8
OUTPUT_LATENCY = 1


def workloads(seed=WORKLOAD_SEED):
    return {
        "sustained": [BLOCK_POSITIONS[size] for size in sustained_workload(seed, 10000)],
        "32x32 + 64 4x4": ([1024] + [16] * 64) * 30,
        "4x4": [16] * 4000,
    }


class Lane:
    def __init__(self):
        self.held = 0
        self.ring = 0
        self.survivors = 0
        self.unwalked = 0
        self.walk_free = 0
        self.to_walk = collections.deque()
        self.to_trace = collections.deque()
        self.trace_block = None
        self.trace_left = 0
        self.pipe = collections.deque()
        self.buffer = collections.deque()

    def pending(self, cycle):
        return self.unwalked + max(0, self.walk_free - cycle)


# Policy "row" takes a block into any lane whose ring has a free row and
# frees each row after the traceback has reread it. Policy "block" takes a
# block only into a lane with room for all of it and frees the room when
# the block's traceback ends.
def simulate(sizes, lanes, depth, policy=CHOSEN_POLICY):
    by_row = policy == "row"
    count = len(sizes)
    lane_of = [0] * count
    arrived = [None] * count
    decided = [0] * count
    out = [0] * count
    state = [Lane() for _ in range(lanes)]
    order = collections.deque()
    survivor_steps = 16 * SURVIVOR_ROWS[lanes]

    current = 0
    target = None
    beats_left = 0
    finished = 0
    stalled = 0
    cycle = 0
    while finished < count:

        # merge one result beat in arrival order
        if order:
            head = order[0]
            buffer = state[lane_of[head]].buffer
            if buffer:
                block, last = buffer.popleft()
                assert block == head
                if last:
                    out[head] = cycle + OUTPUT_LATENCY
                    order.popleft()
                    finished += 1

        for lane in state:

            # land traceback beats and free rows and the block
            while lane.pipe and lane.pipe[0][0] <= cycle:
                _, block, last, row_done = lane.pipe.popleft()
                lane.buffer.append((block, last))
                if by_row and row_done:
                    lane.ring -= 8
                if last:
                    lane.held -= 1
                    if not by_row:
                        lane.ring -= sizes[block]

            # trace back two positions a cycle
            if lane.trace_block is None and lane.to_trace:
                block = lane.to_trace[0]
                if decided[block] + TRACEBACK_START <= cycle:
                    lane.to_trace.popleft()
                    lane.trace_block = block
                    lane.trace_left = sizes[block] // 2
            if lane.trace_block is not None and len(lane.buffer) + len(lane.pipe) < RESULT_BUFFER:
                lane.trace_left -= 1
                if (sizes[lane.trace_block] // 2 - lane.trace_left) % 8 == 0:
                    lane.survivors -= 16
                lane.pipe.append((cycle + TRACEBACK_PIPELINE, lane.trace_block,
                                  lane.trace_left == 0, lane.trace_left % 4 == 0))
                if lane.trace_left == 0:
                    lane.trace_block = None

            # start a walk once the whole block is in
            if cycle >= lane.walk_free and lane.to_walk:
                block = lane.to_walk[0]
                size = sizes[block]
                ready = arrived[block] is not None and arrived[block] + ARRIVAL_TO_WALK <= cycle
                if ready and lane.survivors + size <= survivor_steps:
                    lane.to_walk.popleft()
                    lane.unwalked -= size
                    lane.survivors += size
                    lane.walk_free = cycle + size
                    decided[block] = cycle + size - 1 + BRANCH_PIPELINE
                    lane.to_trace.append(block)

        # take one beat, choosing a lane on the first beat of a block
        if current < count:
            size = sizes[current]
            if beats_left == 0:
                room = 8 if by_row else size
                best = None
                for number, lane in enumerate(state):
                    if lane.held < depth and lane.ring + room <= RING_WORDS:
                        if best is None or lane.pending(cycle) < state[best].pending(cycle):
                            best = number
                if best is None:
                    stalled += 1
                else:
                    target = state[best]
                    target.held += 1
                    target.unwalked += size
                    target.to_walk.append(current)
                    if not by_row:
                        target.ring += size
                    lane_of[current] = best
                    order.append(current)
                    beats_left = size // 2
            if beats_left:
                row_start = beats_left % 4 == 0
                if by_row and row_start and target.ring + 8 > RING_WORDS:
                    stalled += 1
                else:
                    if by_row and row_start:
                        target.ring += 8
                    beats_left -= 1
                    if beats_left == 0:
                        arrived[current] = cycle
                        current += 1

        cycle += 1

    # whole run, then the blocks from 10% to 90% of the run
    total = sum(sizes) / (lanes * out[-1])
    low, high = count // 10, count * 9 // 10
    steady = sum(sizes[low + 1:high + 1]) / (lanes * (out[high] - out[low]))
    return {"full": total, "steady": steady, "cycles": out[-1],
            "bus": 1 - stalled / max(1, arrived[-1] + 1)}


def run_case(case):
    name, lanes, depth, policy, seed = case
    return case, simulate(workloads(seed)[name], lanes, depth, policy)


def run_all(cases, threads):
    with concurrent.futures.ProcessPoolExecutor(max_workers=threads) as pool:
        return dict(pool.map(run_case, cases))


def meets(figure):
    return min(figure["full"], figure["steady"]) >= TARGET


def passes(results, depth, policy):
    return all(meets(results[(name, 2, depth, policy, WORKLOAD_SEED)])
               for name in ("sustained", "32x32 + 64 4x4"))


def print_table(results, names, policy):
    print(f"policy {policy}: steps per lane per cycle, whole run / steady state")
    print("workload         D " + "".join(f"      LANES={lanes}  " for lanes in LANE_COUNTS) + "   bus")
    for name in names:
        for depth in QUEUE_DEPTHS:
            cells = []
            for lanes in LANE_COUNTS:
                figure = results[(name, lanes, depth, policy, WORKLOAD_SEED)]
                cells.append(f"{figure['full']:.3f} / {figure['steady']:.3f}")
            bus = results[(name, 2, depth, policy, WORKLOAD_SEED)]["bus"]
            print(f"{name:15s} {depth:2d}   " + "   ".join(cells) + f"   {bus:.3f}")
    print()


def main():
    parser = argparse.ArgumentParser(description="rdoq cycle model")
    parser.add_argument("--check", action="store_true",
                        help=f"run only D = {CHOSEN_DEPTH} with two lanes and fail below {TARGET}")
    parser.add_argument("--threads", type=int, default=2)
    args = parser.parse_args()
    began = time.perf_counter()

    # check the chosen depth only
    if args.check:
        cases = [(name, 2, CHOSEN_DEPTH, CHOSEN_POLICY, WORKLOAD_SEED)
                 for name in ("sustained", "32x32 + 64 4x4")]
        print(f"running D = {CHOSEN_DEPTH}, policy {CHOSEN_POLICY}, two lanes")
        results = run_all(cases, args.threads)
        for case, figure in results.items():
            print(f"{case[0]:15s} whole run {figure['full']:.3f}  steady state {figure['steady']:.3f}")
        ok = passes(results, CHOSEN_DEPTH, CHOSEN_POLICY)
        print(f"D = {CHOSEN_DEPTH} {'meets' if ok else 'MISSES'} {TARGET} "
              f"({time.perf_counter() - began:.0f} s)")
        return 0 if ok else 1

    # sweep depth, lane count and policy
    names = list(workloads())
    cases = [(name, lanes, depth, policy, WORKLOAD_SEED) for policy in POLICIES
             for name in names for depth in QUEUE_DEPTHS for lanes in LANE_COUNTS]
    cases += [("sustained", 2, CHOSEN_DEPTH, policy, seed) for policy in POLICIES for seed in SPARE_SEEDS]
    print(f"running {len(cases)} cases on {args.threads} threads")
    results = run_all(cases, args.threads)
    for policy in POLICIES:
        print_table(results, names, policy)

    print(f"sustained workload, two lanes, D = {CHOSEN_DEPTH}, other seeds")
    for policy in POLICIES:
        figures = "  ".join(f"{seed}: {results[('sustained', 2, CHOSEN_DEPTH, policy, seed)]['full']:.3f}"
                            for seed in SPARE_SEEDS)
        print(f"policy {policy:5s}  {figures}")
    print()

    for policy in POLICIES:
        smallest = next((depth for depth in QUEUE_DEPTHS if passes(results, depth, policy)), None)
        print(f"policy {policy}: smallest D meeting {TARGET} with two lanes: {smallest}")
    print(f"chosen: D = {CHOSEN_DEPTH}, policy {CHOSEN_POLICY} ({time.perf_counter() - began:.0f} s)")
    return 0 if passes(results, CHOSEN_DEPTH, CHOSEN_POLICY) else 1


if __name__ == "__main__":
    sys.exit(main())
