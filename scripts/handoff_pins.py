#!/usr/bin/env python3
# Pin order read-back

import argparse
import fnmatch
import re
import sys
from pathlib import Path

from check_outline import read_pin_order
from handoff_views import ViewError, read_def_ports


def main():
    parser = argparse.ArgumentParser(description="Hold the pin order view to the interface document and the layout.")
    parser.add_argument("--pins", required=True)
    parser.add_argument("--interface", required=True)
    parser.add_argument("--def", dest="def_file", required=True)
    args = parser.parse_args()
    for path in (args.pins, args.interface, args.def_file):
        if not Path(path).is_file() or Path(path).stat().st_size == 0:
            sys.exit(f"handoff_pins: FAIL missing or empty input {path}")

    print(f"handoff_pins: reading {args.pins}")
    edges = read_pins(Path(args.pins).read_text())
    south, north = read_pin_order(Path(args.interface).read_text())
    faults = []

    # south edge pin for pin
    listed = edges.get("south", [])
    wrong = []
    for position in range(max(len(listed), len(south))):
        have = listed[position] if position < len(listed) else "nothing"
        want = south[position] if position < len(south) else "nothing"
        if have != want:
            wrong.append(f"south pin {position + 1} is {have}, the interface document has {want}")
    report(faults, wrong, f"{len(listed)} south pins in the order of the interface document")

    # north edge group by group
    wrong = []
    previous = -1
    seen = set()
    for position, name in enumerate(edges.get("north", [])):
        group = next((index for index, pattern in enumerate(north) if member(name, pattern)), None)
        if group is None:
            wrong.append(f"north pin {position + 1} ({name}) is in no group of the interface document")
            continue
        if group < previous:
            wrong.append(f"north pin {position + 1} ({name}) of {north[group]} follows {north[previous]}")
        previous = max(previous, group)
        seen.add(group)
    wrong.extend(f"no north pin of {north[index]}" for index in range(len(north)) if index not in seen)
    report(faults, wrong, f"{len(edges.get('north', []))} north pins in the {len(north)} groups of the interface document, in order")

    # same pins as the layout
    try:
        layout = {name for name, entry in read_def_ports(args.def_file).items() if entry["use"] == "signal"}
    except ViewError as error:
        sys.exit(f"handoff_pins: FAIL {error}")
    named = [name for names in edges.values() for name in names]
    wrong = [f"{name} is listed twice" for name in sorted({name for name in named if named.count(name) > 1})]
    wrong.extend(f"{name} of the layout is not listed" for name in sorted(layout - set(named)))
    wrong.extend(f"{name} is listed but not in the layout" for name in sorted(set(named) - layout))
    report(faults, wrong, f"the {len(layout)} signal pins of the layout, each once")

    for fault in faults:
        print(f"FAIL {fault}")
    if faults:
        sys.exit(f"handoff_pins: FAIL {len(faults)} faults")
    print("handoff_pins: pass")


def read_pins(text):
    """Pins by edge, with each edge's stated count held to its list."""
    edges = {}
    counts = {}
    edge = None
    for number, line in enumerate(text.splitlines(), 1):
        header = re.fullmatch(r"# (\w+) edge, west to east, (\d+) pins", line)
        if header:
            edge = header.group(1)
            counts[edge] = int(header.group(2))
            edges[edge] = []
        elif re.fullmatch(r"[\w\[\]]+", line) and edge:
            edges[edge].append(line)
        else:
            sys.exit(f"handoff_pins: FAIL cannot read line {number}: {line!r}")
    for edge, count in counts.items():
        if len(edges[edge]) != count:
            sys.exit(f"handoff_pins: FAIL the {edge} edge states {count} pins and lists {len(edges[edge])}")
    if set(edges) != {"south", "north"}:
        sys.exit(f"handoff_pins: FAIL the file lists the edges {sorted(edges)}, not south and north")
    return edges


def member(name, pattern):
    return fnmatch.fnmatchcase(name, pattern) or re.fullmatch(re.escape(pattern) + r"\[\d+\]", name) is not None


def report(faults, wrong, passed):
    if wrong:
        for line in wrong[:5]:
            print(f"  {line}")
        faults.append(f"{wrong[0]}{more(wrong)}")
    else:
        print(f"pass {passed}")


def more(wrong, kind=""):
    count = len(wrong) - 1
    noun = "fault" if count == 1 else "faults"
    return f", with {count} more {kind + ' ' if kind else ''}{noun}" if count else ""


if __name__ == "__main__":
    main()
