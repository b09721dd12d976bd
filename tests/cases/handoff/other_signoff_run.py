#!/usr/bin/env python3
# Sign-off report of another layout

import json
import sys

stage = sys.argv[3] if len(sys.argv) > 3 else "6_final"
report = json.load(open(sys.argv[1]))
for name in report["inputs"]:
    if name.endswith(f"{stage}.gds"):
        report["inputs"][name] = "0" * 64
        print(f"other_signoff_run: {name} read as another GDS")
json.dump(report, open(sys.argv[2], "w"), indent=1)
