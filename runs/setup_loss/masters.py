#!/usr/bin/env python3
"""Logic cells by master and threshold flavour, fill, taps and decaps aside."""
import collections
import re
import sys

INSTANCE = re.compile(r"^\s*([A-Za-z0-9_]+_ASAP7_75t_(SL|L|R))\s+\S+\s*\(")

tables = []
for path in sys.argv[1:]:
    counts = collections.Counter()
    with open(path) as handle:
        for line in handle:
            match = INSTANCE.match(line)
            if match and not re.match(r"(FILLER|TAPCELL|DECAP)", match.group(1)):
                counts[match.group(1)] += 1
    tables.append(counts)
    flavours = collections.Counter()
    for master, count in counts.items():
        flavours[master.rsplit("_", 1)[1]] += count
    total = sum(flavours.values())
    print(f"masters: {path}: {total} cells, " + ", ".join(f"{k} {v} ({100.0 * v / total:.2f}%)" for k, v in sorted(flavours.items())))

if len(tables) == 2:
    families = sorted({m.rsplit("_ASAP7", 1)[0] for t in tables for m in t})
    print("family          first L / SL      second L / SL")
    for family in families:
        first = (tables[0][family + "_ASAP7_75t_L"], tables[0][family + "_ASAP7_75t_SL"])
        second = (tables[1][family + "_ASAP7_75t_L"], tables[1][family + "_ASAP7_75t_SL"])
        if abs(sum(first) - sum(second)) + abs(first[1] - second[1]) >= 40:
            print(f"{family:<15} {first[0]:>6} / {first[1]:<6}   {second[0]:>6} / {second[1]:<6}")
