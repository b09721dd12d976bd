#!/usr/bin/env python3
# Trace x constants of an equivalence reference

import argparse
import collections
import json
import sys

REGISTERS = {"$dff", "$dffe", "$adff", "$adffe", "$sdff", "$sdffe", "$sdffce", "$aldff", "$aldffe"}


def load(path, top):
    design = json.load(open(path))
    if top not in design.get("modules", {}):
        sys.exit(f"trace_x: FAIL no module {top} in {path}")
    return design["modules"][top]


def index(module):
    names = collections.defaultdict(list)
    for name, net in module["netnames"].items():
        for bit in net["bits"]:
            if isinstance(bit, int):
                names[bit].append(name)
    readers = collections.defaultdict(list)
    drivers = {}
    for cell_name, cell in module["cells"].items():
        for port, bits in cell["connections"].items():
            for bit in bits:
                if not isinstance(bit, int):
                    continue
                if cell["port_directions"].get(port) == "input":
                    readers[bit].append((cell_name, port))
                else:
                    drivers[bit] = cell_name
    return names, readers, drivers


def label(names, bit):
    plain = sorted(name for name in names[bit] if not name.startswith("_"))
    return plain[0] if plain else (names[bit][0] if names[bit] else str(bit))


def or_inputs(module, drivers, bit, depth=0):
    # collect the leaves of an OR tree that drives a select
    cell_name = drivers.get(bit)
    if cell_name is None or depth > 8:
        return {bit}
    cell = module["cells"][cell_name]
    if cell["type"] in ("$or", "$logic_or"):
        leaves = set()
        for port in ("A", "B"):
            for item in cell["connections"][port]:
                if isinstance(item, int):
                    leaves |= or_inputs(module, drivers, item, depth + 1)
        return leaves
    if cell["type"] in ("$reduce_or", "$reduce_bool"):
        leaves = set()
        for item in cell["connections"]["A"]:
            if isinstance(item, int):
                leaves |= or_inputs(module, drivers, item, depth + 1)
        return leaves
    return {bit}


def trace(module, names, readers, drivers, cell_name):
    # follow the x forward to the registers that it reaches, and note a hold
    # mux whose select is the OR of the same conditions
    cell = module["cells"][cell_name]
    conditions = {bit for bit in cell["connections"].get("S", []) if isinstance(bit, int)}
    start = [bit for bit in cell["connections"]["Y"] if isinstance(bit, int)]
    seen = set(start)
    frontier = [(bit, False) for bit in start]
    reached = {}
    for _ in range(16):
        following = []
        for bit, masked in frontier:
            for reader_name, port in readers[bit]:
                reader = module["cells"][reader_name]
                if reader["type"] in REGISTERS:
                    q_bits = [item for item in reader["connections"]["Q"] if isinstance(item, int)]
                    register = label(names, q_bits[0]) if q_bits else reader_name
                    reached[register] = reached.get(register, True) and masked
                    continue
                now_masked = masked
                if reader["type"] == "$mux" and port == "B" and conditions:
                    select = [item for item in reader["connections"]["S"] if isinstance(item, int)]
                    if select and or_inputs(module, drivers, select[0]) >= conditions:
                        now_masked = True
                for out_port, bits in reader["connections"].items():
                    if reader["port_directions"].get(out_port) != "output":
                        continue
                    for item in bits:
                        if isinstance(item, int) and item not in seen:
                            seen.add(item)
                            following.append((item, now_masked))
        frontier = following
        if not frontier:
            break
    return conditions, reached, bool(frontier)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("reference", help="reference design as JSON")
    parser.add_argument("--top", default="rdoq")
    args = parser.parse_args()

    module = load(args.reference, args.top)
    names, readers, drivers = index(module)

    # find every cell input tied to x
    constants = []
    for cell_name, cell in module["cells"].items():
        for port, bits in cell["connections"].items():
            if cell["port_directions"].get(port) == "input" and "x" in bits:
                constants.append((cell_name, port, bits.count("x")))
    print(f"trace_x: {len(constants)} cells with x inputs")

    untraced = 0
    for cell_name, port, width in sorted(constants):
        cell = module["cells"][cell_name]
        conditions, reached, unfinished = trace(module, names, readers, drivers, cell_name)
        condition_names = ", ".join(sorted(label(names, bit) for bit in conditions))
        for register, masked in sorted(reached.items()):
            state = "hold mux on the same conditions" if masked else "further logic"
            print(f"  {cell['type']} {port} ({width} bits x) under [{condition_names}] -> {register}, behind {state}")
        if not reached or unfinished:
            print(f"  {cell['type']} {port} ({width} bits x): not traced to a register")
            untraced += 1

    # The proof under golden_x free decides whether any x is seen; this only
    # says where each one stands.
    print(f"trace_x: {len(constants) - untraced} traced to registers, {untraced} not traced")
    return 1 if untraced else 0


if __name__ == "__main__":
    sys.exit(main())
