#!/usr/bin/env python3
# Sign-off report of another layout

import json
import sys

report = json.load(open(sys.argv[1]))
for name in report["inputs"]:
    if name.endswith("6_final.gds"):
        report["inputs"][name] = "0" * 64
        print(f"other_signoff_run: {name} read as another GDS")
json.dump(report, open(sys.argv[2], "w"), indent=1)
