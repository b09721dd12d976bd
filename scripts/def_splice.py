#!/usr/bin/env python3
# Splice rerouted nets into a DEF

import argparse
import re
import sys

ENTRY = re.compile(r"^\s*-\s+(\S+)")


def read_nets(lines):
    """Return the NETS section bounds and each entry's name and line span."""
    start = next(i for i, line in enumerate(lines) if line.startswith("NETS "))
    end = next(i for i, line in enumerate(lines) if line.startswith("END NETS"))
    entries = {}
    order = []
    index = start + 1
    while index < end:
        match = ENTRY.match(lines[index])
        if not match:
            sys.exit(f"def_splice: cannot read line {index + 1}: {lines[index].strip()[:80]}")
        first = index
        while not lines[index].rstrip().endswith(";"):
            index += 1
        index += 1
        name = match.group(1)
        entries[name] = (first, index)
        order.append(name)
    return start, end, entries, order


def main():
    parser = argparse.ArgumentParser(description="Replace the named nets of a DEF by their entries in a second DEF.")
    parser.add_argument("--base", required=True, help="DEF that keeps every other net")
    parser.add_argument("--routed", required=True, help="DEF with the rerouted nets")
    parser.add_argument("--nets", required=True, help="file with one net name a line")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    base = open(args.base).read().splitlines(keepends=True)
    routed = open(args.routed).read().splitlines(keepends=True)
    names = [line.strip() for line in open(args.nets) if line.strip()]
    base_start, base_end, base_entries, base_order = read_nets(base)
    _, _, routed_entries, _ = read_nets(routed)

    # Take each named net from the routed DEF
    missing = [name for name in names if name not in routed_entries]
    if missing:
        sys.exit(f"def_splice: not in the routed DEF: {' '.join(missing)}")
    unrouted = [name for name in names if not any("ROUTED" in line for line in
                                                  routed[slice(*routed_entries[name])])]
    if unrouted:
        sys.exit(f"def_splice: no wires in the routed DEF: {' '.join(unrouted)}")
    replaced = {name: routed[slice(*routed_entries[name])] for name in names}

    # Keep every other entry of the base as it is
    body = []
    for name in base_order:
        if name in replaced:
            body.extend(replaced.pop(name))
        else:
            body.extend(base[slice(*base_entries[name])])
    added = list(replaced)
    for name in added:
        body.extend(replaced[name])
    count = len(base_order) + len(added)
    out = base[:base_start] + [f"NETS {count} ;\n"] + body + base[base_end:]
    with open(args.out, "w") as handle:
        handle.writelines(out)
    print(f"def_splice: {len(names) - len(added)} nets replaced, {len(added)} added, {count} nets in {args.out}")


if __name__ == "__main__":
    main()
