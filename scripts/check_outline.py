#!/usr/bin/env python3
# Die outline and pin order

import argparse
import fnmatch
import re
import sys
from pathlib import Path


def main():
    parser = argparse.ArgumentParser(description="Hold a DEF's die and pins to the outline and the interface document.")
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--interface", required=True, help="the interface document with its Pin order section")
    args = parser.parse_args()
    for path in (args.def_file, args.interface):
        if not Path(path).is_file():
            sys.exit(f"check_outline: FAIL missing input {path}")

    print(f"check_outline: reading {args.def_file}")
    layout = read_def(Path(args.def_file).read_text())
    south, north = read_pin_order(Path(args.interface).read_text())
    faults = []

    # die aspect
    # The die must be a 2:1 rectangle, long edge horizontal, to within one row.
    x0, y0, x1, y1 = layout["die"]
    width = (x1 - x0) / layout["units"]
    height = (y1 - y0) / layout["units"]
    row = layout["row_height"] / layout["units"]
    off = height - width / 2
    line = f"die {width:.3f} x {height:.3f} um, height {off:+.3f} um from half the width, row height {row:.3f} um"
    if abs(off) > row:
        faults.append(line)
    else:
        print(f"pass {line}")

    # south pins in the document's order
    pins = layout["pins"]
    named = set()
    wrong = []
    previous = None
    for name in south:
        named.add(name)
        if name not in pins:
            wrong.append(f"{name} is not in the layout")
            continue
        x, bottom, _ = pins[name]
        if bottom != y0:
            wrong.append(f"{name} is not on the south edge")
        if previous is not None and x <= previous:
            wrong.append(f"{name} is out of order")
        previous = x
    report(faults, wrong, f"{len(south)} south pins in the order of the interface document")

    # north pin groups in the document's order
    wrong = []
    previous = None
    for group in north:
        members = [name for name in pins if fnmatch.fnmatchcase(name, group) or re.fullmatch(re.escape(group) + r"\[\d+\]", name)]
        if not members:
            wrong.append(f"no pin matches {group}")
            continue
        named.update(members)
        xs = [pins[name][0] for name in members]
        for name in members:
            if pins[name][2] != y1:
                wrong.append(f"{name} is not on the north edge")
        if previous is not None and min(xs) <= previous:
            wrong.append(f"{group} is out of order")
        previous = max(xs)
    report(faults, wrong, f"{len(north)} pin groups on the north edge in the order of the interface document")

    # every signal pin named
    left = sorted(set(pins) - named)
    if left:
        faults.append(f"{len(left)} pins are not in the interface document's pin order, such as {left[0]}")

    for fault in faults:
        print(f"FAIL {fault}")
    if faults:
        sys.exit(f"check_outline: FAIL {len(faults)} faults")
    print("check_outline: pass")


def report(faults, wrong, passed):
    if wrong:
        for line in wrong[:5]:
            print(f"  {line}")
        faults.append(f"{wrong[0]}, with {len(wrong) - 1} more pin faults")
    else:
        print(f"pass {passed}")


# pin orientations that keep the shape upright
SIGNS = {"N": (1, 1), "S": (-1, -1), "FN": (-1, 1), "FS": (1, -1)}


def read_def(text):
    units = int(re.search(r"^UNITS DISTANCE MICRONS (\d+)", text, re.M).group(1))
    points = [int(value) for value in re.findall(r"-?\d+", re.search(r"^DIEAREA(.*?);", text, re.M | re.S).group(1))]
    die = (min(points[0::2]), min(points[1::2]), max(points[0::2]), max(points[1::2]))
    rows = sorted({int(y) for y in re.findall(r"^ROW \S+ \S+ -?\d+ (-?\d+)", text, re.M)})
    steps = [b - a for a, b in zip(rows, rows[1:]) if b > a]
    if not steps:
        sys.exit("check_outline: FAIL the DEF has no rows")
    section = re.search(r"^PINS \d+ ;(.*?)^END PINS", text, re.M | re.S)
    if not section:
        sys.exit("check_outline: FAIL the DEF has no pins")
    pins = {}
    for entry in section.group(1).split("\n    - ")[1:]:
        name = entry.split()[0].replace("\\", "")
        if re.search(r"\+ USE (POWER|GROUND)", entry) or "+ SPECIAL" in entry:
            continue
        placed = re.search(r"\+ (?:PLACED|FIXED|COVER) \( (-?\d+) (-?\d+) \) (\w+)", entry)
        shape = re.search(r"\+ LAYER \S+ \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", entry)
        if not placed or not shape:
            sys.exit(f"check_outline: FAIL pin {name} is not placed")
        if placed.group(3) not in SIGNS:
            sys.exit(f"check_outline: FAIL pin {name} has the orientation {placed.group(3)}")
        sign_x, sign_y = SIGNS[placed.group(3)]
        xs = [int(placed.group(1)) + sign_x * int(shape.group(index)) for index in (1, 3)]
        ys = [int(placed.group(2)) + sign_y * int(shape.group(index)) for index in (2, 4)]
        pins[name] = ((min(xs) + max(xs)) // 2, min(ys), max(ys))
    return {"units": units, "die": die, "row_height": min(steps), "pins": pins}


def read_pin_order(text):
    section = re.search(r"^Pin order\n-+\n(.*?)(?:^\S.*\n[-=]+\n|\Z)", text, re.M | re.S)
    if not section:
        sys.exit("check_outline: FAIL the interface document has no Pin order section")
    body = " ".join(section.group(1).split())
    split = body.find("north edge")
    if split < 0:
        sys.exit("check_outline: FAIL the Pin order section names no north edge")
    sentence = body.rfind(". ", 0, split)
    south_text, north_text = body[:sentence], body[sentence:]

    south = []
    for match in re.finditer(r"``(\w+)\[(\d+)\]`` to ``\1\[(\d+)\]``|``([\w\[\]*]+)``", south_text):
        if match.group(1):
            first, last = int(match.group(2)), int(match.group(3))
            step = 1 if last >= first else -1
            south.extend(f"{match.group(1)}[{bit}]" for bit in range(first, last + step, step))
        else:
            south.append(match.group(4))
    north = re.findall(r"``([\w\[\]*]+)``", north_text)
    if not south or not north:
        sys.exit("check_outline: FAIL no pins read from the Pin order section")
    return south, north


if __name__ == "__main__":
    main()
