#!/usr/bin/env python3
# View slack table with one port made faster

import sys

# Add 5 ps to the setup slack of psum_data[0], as a view whose clock to
# output arc is 5 ps short would give
source, target = sys.argv[1:3]
lines = open(source).read().splitlines()
changed = 0
with open(target, "w") as out:
    for line in lines:
        fields = line.split("\t")
        if fields[0] == "psum_data[0]" and fields[2] != "none":
            fields[2] = f"{float(fields[2]) + 5:.6f}"
            changed += 1
        out.write("\t".join(fields) + "\n")
if changed != 1:
    sys.exit(f"psum_data[0] has no setup slack in {source}")
print(f"made psum_data[0] 5 ps faster in {target}")
