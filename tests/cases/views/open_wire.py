#!/usr/bin/env python3
# Abstract with the obstruction of one wire over a keep-out taken away

import re
import sys

# Over the keep-outs the M5 obstructions are the wires that cross them, each
# smaller than a keep-out; the obstructions elsewhere span the engine's
# height between keep-outs. Take away the longest of the small ones.
source, target = sys.argv[1:3]
text = open(source).read()
block = re.search(r"^    LAYER M5 ;\n((?:\s+RECT [^;]+;\n)+)", text, re.M)
if block is None:
    sys.exit(f"no M5 obstruction in {source}")
rects = []
for line in re.findall(r"^\s+RECT [^;]+;\n", block.group(1), re.M):
    x1, y1, x2, y2 = (float(v) for v in line.split()[1:5])
    if x2 - x1 < 10.5 and y2 - y1 < 10.5:
        rects.append((max(x2 - x1, y2 - y1), line))
if not rects:
    sys.exit(f"no M5 obstruction over a keep-out in {source}")
_, line = max(rects)
kept = block.group(0).replace(line, "", 1)
open(target, "w").write(text[:block.start()] + kept + text[block.end():])
print(f"took away the M5 obstruction {line.strip()} in {target}")
