#!/usr/bin/env python3
# Setup arc of one coefficient bus pin taken out of a timing model

import re
import sys

source, target = sys.argv[1:3]
name = "coef_data[17]"
text = open(source).read()
pin = re.search(r'\n    pin\("' + re.escape(name) + r'"\) \{\n', text)
if not pin:
    sys.exit(f"arc_removed: no pin {name}")
setup = re.compile(r'\n      timing\(\) \{\n        related_pin : "clk";\n        timing_type : setup_rising;\n.*?\n      \}(?=\n)', re.S)
match = setup.search(text, pin.end())
end = text.find('\n    pin("', pin.end())
if not match or (end >= 0 and match.start() > end):
    sys.exit(f"arc_removed: {name} has no setup arc against clk")
text = text[:match.start()] + text[match.end():]
print(f"arc_removed: the setup arc of {name} against clk")
open(target, "w").write(text)
