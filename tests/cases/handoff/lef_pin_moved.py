#!/usr/bin/env python3
# One coefficient bus pin moved along the south edge of the abstract

import re
import sys

source, target = sys.argv[1:3]
name = "coef_data[5]"
step = 2.16
text = open(source).read()
pattern = re.compile(r"(  PIN " + re.escape(name) + r"\n.*?RECT\s+)([-\d.]+) ([-\d.]+) ([-\d.]+) ([-\d.]+)", re.S)
match = pattern.search(text)
if not match:
    sys.exit(f"lef_pin_moved: no pin {name}")
x0, y0, x1, y1 = (float(match.group(index)) for index in range(2, 6))
moved = f"{x0 - step:.3f} {y0:.3f} {x1 - step:.3f} {y1:.3f}"
text = text[:match.start(2)] + moved + text[match.end(5):]
print(f"lef_pin_moved: {name} from x {x0:.3f} to {x0 - step:.3f} um")
open(target, "w").write(text)
