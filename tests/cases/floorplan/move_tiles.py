#!/usr/bin/env python3
"""Copy a DEF with some components moved along y: DEF, UM, OUT, NAME..."""

import re
import sys

source, shift, target, names = sys.argv[1], float(sys.argv[2]), sys.argv[3], sys.argv[4:]
text = open(source).read()
units = int(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
for name in names:
    place = re.compile(rf"(^\s+- {re.escape(name)} \S+.*?\+ (?:PLACED|FIXED|FIRM) \( -?\d+ )(-?\d+)", re.M | re.S)
    text, count = place.subn(lambda match: f"{match.group(1)}{int(match.group(2)) + round(shift * units)}", text, count=1)
    if count != 1:
        sys.exit(f"no placed component {name} in {source}")
open(target, "w").write(text)
