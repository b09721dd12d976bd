#!/usr/bin/env python3
# Two result bus pins swapped in the pin order view

import sys

source, target = sys.argv[1:3]
first, second = "res_data[10]", "res_data[11]"
lines = open(source).read().splitlines()
if first not in lines or second not in lines:
    sys.exit(f"pins_swapped: {first} or {second} is not listed")
a, b = lines.index(first), lines.index(second)
lines[a], lines[b] = second, first
print(f"pins_swapped: {first} and {second}")
open(target, "w").write("\n".join(lines) + "\n")
