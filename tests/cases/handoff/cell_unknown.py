#!/usr/bin/env python3
# One scan flop of the netlist given a cell that the kit does not have

import re
import sys

source, target = sys.argv[1:3]
text = open(source).read()
match = re.search(r"^ SDFHx1_ASAP7_75t_L ", text, re.M)
if not match:
    sys.exit("cell_unknown: no SDFHx1_ASAP7_75t_L instance")
text = text[:match.start()] + " SDFHx1_ASAP7_75t_Q " + text[match.end():]
print("cell_unknown: one SDFHx1_ASAP7_75t_L made SDFHx1_ASAP7_75t_Q")
open(target, "w").write(text)
