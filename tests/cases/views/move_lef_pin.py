#!/usr/bin/env python3
"""Copy an abstract with one pin's shapes moved along x: LEF, PIN, UM, OUT"""

import re
import sys

source, pin, shift, target = sys.argv[1], sys.argv[2], float(sys.argv[3]), sys.argv[4]
text = open(source).read()
block = re.search(rf"^\s*PIN {re.escape(pin)}\s*$.*?^\s*END {re.escape(pin)}\s*$", text, re.S | re.M)
if block is None:
    sys.exit(f"no pin {pin} in {source}")


def moved(match):
    x1, y1, x2, y2 = (float(value) for value in match.groups())
    return f"RECT {x1 + shift:.3f} {y1:.3f} {x2 + shift:.3f} {y2:.3f} ;"


body = re.sub(r"RECT\s+(\S+) (\S+) (\S+) (\S+) ;", moved, block.group(0))
open(target, "w").write(text[:block.start()] + body + text[block.end():])
print(f"wrote {target} with {pin} moved by {shift} um")
