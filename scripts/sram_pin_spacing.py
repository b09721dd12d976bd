#!/usr/bin/env python3
# SRAM pins beside supply straps

import argparse
import re
import sys
from pathlib import Path


def pin_rects(body, layer):
    rects = []
    current = None
    for line in body.splitlines():
        words = line.split()
        if words[:1] == ["LAYER"]:
            current = words[1]
        elif words[:1] == ["RECT"] and current == layer:
            rects.append(tuple(float(value) for value in words[1:5]))
    return rects


def main():
    parser = argparse.ArgumentParser(description="List the signal pins of macro LEFs that lie closer to a supply strap than a spacing.")
    parser.add_argument("--layer", default="M4")
    parser.add_argument("--spacing", type=float, default=0.040, help="um, the layer's end-to-end spacing")
    parser.add_argument("lefs", nargs="+")
    args = parser.parse_args()

    faults = 0
    for path in args.lefs:
        text = Path(path).read_text()

        # read pins and straps
        signals = {}
        straps = []
        for match in re.finditer(r"^\s*PIN (\S+)\s*$(.*?)^\s*END \1\s*$", text, re.S | re.M):
            name, body = match.group(1), match.group(2)
            rects = pin_rects(body, args.layer)
            if re.search(r"USE (POWER|GROUND)", body):
                straps += rects
            else:
                signals[name] = rects
        print(f"{Path(path).name}: {len(signals)} signal pins, {len(straps)} supply straps on {args.layer}")
        if not signals or not straps:
            print(f"{Path(path).name}: no signal pins or no supply straps found on {args.layer}")
            faults += 1
            continue

        # pair pins with straps that overlap them in y
        close = []
        for name, rects in signals.items():
            for x0, y0, x1, y1 in rects:
                for a0, b0, a1, b1 in straps:
                    if min(y1, b1) <= max(y0, b0):
                        continue
                    gap = max(a0 - x1, x0 - a1)
                    if 0 <= gap < args.spacing:
                        close.append((name, gap))
        gaps = sorted({round(gap, 4) for _, gap in close})
        print(f"{Path(path).name}: {len(close)} pins closer than {args.spacing} um to a strap, at {gaps} um")
        for name, gap in close[:8]:
            print(f"  {name} {gap:.3f}")

    sys.exit(1 if faults else 0)


if __name__ == "__main__":
    main()
