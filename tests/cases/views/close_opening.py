#!/usr/bin/env python3
# Abstract with one keep-out opening closed

import re
import sys

# Close the lowest opening on M2: the first gap between obstruction
# rectangles of one column, covered by a rectangle of its own
source, target = sys.argv[1:3]
text = open(source).read()
block = re.search(r"^    LAYER M2 ;\n((?:\s+RECT [^;]+;\n)+)", text, re.M)
if block is None:
    sys.exit(f"no M2 obstruction in {source}")
columns = {}
for corners in re.findall(r"RECT ([^;]+);", block.group(1)):
    x1, y1, x2, y2 = (float(v) for v in corners.split())
    columns.setdefault((x1, x2), []).append((y1, y2))
gaps = []
for (x1, x2), spans in columns.items():
    spans.sort()
    gaps += [(low[1], x1, high[0], x2) for low, high in zip(spans, spans[1:]) if high[0] > low[1]]
if not gaps:
    sys.exit(f"no opening on M2 in {source}")
y1, x1, y2, x2 = min(gaps)
closed = block.group(0) + f"      RECT {x1:g} {y1:g} {x2:g} {y2:g} ;\n"
open(target, "w").write(text[:block.start()] + closed + text[block.end():])
print(f"closed the M2 opening at {x1:g} {y1:g} {x2:g} {y2:g} in {target}")
