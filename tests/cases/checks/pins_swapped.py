#!/usr/bin/env python3
# Two coefficient bus pins swapped on the south edge

import re
import sys

source, target = sys.argv[1:3]
text = open(source).read()
places = {}
for name in ("coef_data[0]", "coef_data[1]"):
    pattern = re.compile(r"^    - " + re.escape(name) + r" \+ NET .*?\+ (?:PLACED|FIXED) \( (-?\d+) (-?\d+) \)", re.M | re.S)
    match = pattern.search(text)
    if not match:
        sys.exit(f"pins_swapped: no placed pin {name}")
    places[name] = match
first, second = places["coef_data[0]"], places["coef_data[1]"]
edits = sorted([(first.span(1), second.group(1)), (second.span(1), first.group(1))], reverse=True)
for (start, end), value in edits:
    text = text[:start] + value + text[end:]
print(f"pins_swapped: coef_data[0] at x {second.group(1)}, coef_data[1] at x {first.group(1)}")
open(target, "w").write(text)
