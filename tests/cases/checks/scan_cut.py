#!/usr/bin/env python3
# One scan connection cut: a flop halfway down the file takes its scan input from a constant

import re
import sys

source, target = sys.argv[1:3]
text = open(source).read()
found = [match for match in re.finditer(r"\.SI\(([^)]*)\)", text)]
if not found:
    sys.exit("scan_cut: no scan inputs in the netlist")
cut = found[len(found) // 2]
print(f"scan_cut: scan input {cut.group(1).strip()} replaced with 1'b0")
open(target, "w").write(text[:cut.start()] + ".SI(1'b0)" + text[cut.end():])
