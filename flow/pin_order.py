#!/usr/bin/env python3
# rdoq pin order from a DEF
import re
import sys

# read signal pins and their placed points
pins = []
name = None
in_pins = False
with open(sys.argv[1]) as handle:
    for line in handle:
        if line.startswith("PINS"):
            in_pins = True
            continue
        if line.startswith("END PINS"):
            break
        if not in_pins:
            continue
        start = re.match(r"\s*- (\S+) \+ NET", line)
        if start:
            name = None if "SPECIAL" in line else start.group(1)
        placed = re.search(r"\+ (?:PLACED|FIXED) \( (-?\d+) (-?\d+) \) (\w+)", line)
        if placed and name:
            pins.append((name.replace("\\", ""), int(placed.group(1)), int(placed.group(2)), placed.group(3)))
            name = None
if not pins:
    sys.exit("pin_order: no signal pins found in " + sys.argv[1])

# list each edge west to east
top = max(pin[2] for pin in pins)
bottom = min(pin[2] for pin in pins)
for edge, side in (("south", lambda pin: pin[2] == bottom), ("north", lambda pin: pin[2] == top)):
    row = sorted((pin for pin in pins if side(pin)), key=lambda pin: pin[1])
    print(f"# {edge} edge, west to east, {len(row)} pins")
    for pin in row:
        print(pin[0])
others = [pin for pin in pins if pin[2] not in (bottom, top)]
if others:
    sys.exit(f"pin_order: {len(others)} pins on the east or west edge")
