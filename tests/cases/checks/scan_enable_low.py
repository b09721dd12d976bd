#!/usr/bin/env python3
# One scan flop with its enable tied low, so it captures its data input while the chain shifts

import re
import sys

source, target = sys.argv[1:3]
text = open(source).read()
found = [match for match in re.finditer(r"\bSDFH\w*\s[^;]*?\.SE\(([^)]*)\)", text)]
if not found:
    sys.exit("scan_enable_low: no scan flops in the netlist")
flop = found[len(found) // 3]
start, end = flop.span(1)
print(f"scan_enable_low: {flop.group(0).split()[1]} gets SE tied to 1'b0")
open(target, "w").write(text[:start] + "1'b0" + text[end:])
