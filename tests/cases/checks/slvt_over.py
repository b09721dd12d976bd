#!/usr/bin/env python3
# Every second logic cell moved from LVT to SLVT

import re
import sys

source, target = sys.argv[1:3]
count = 0


def swap(match):
    global count
    count += 1
    return match.group(1) + ("_SL" if count % 2 else "_L") + match.group(2)


text = open(source).read()
text = re.sub(r"^(\s+\w+_ASAP7_75t)_L(\s+\S+\s*\(\s*\.)", swap, text, flags=re.M)
print(f"slvt_over: {(count + 1) // 2} of {count} LVT cells made SLVT")
open(target, "w").write(text)
