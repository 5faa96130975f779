#!/usr/bin/env python3
"""Deliberate test fault for the SLVT share: a netlist turned mostly SLVT

Copies a netlist and gives every second kit cell the SLVT flavour of its
master, which every ASAP7 logic cell has.
"""

import re
import sys


def main():
    if len(sys.argv) != 3:
        sys.exit("usage: slvt_heavy.py NETLIST OUTPUT")
    count = 0

    def swap(match):
        nonlocal count
        count += 1
        return match.group(1) + ("_ASAP7_75t_SL" if count % 2 else match.group(2))

    with open(sys.argv[1]) as stream:
        text = stream.read()
    text = re.sub(r"^(\s*[A-Za-z]\w*?)(_ASAP7_75t_(?:R|L|SL))(?=\s)", swap, text, flags=re.M)
    with open(sys.argv[2], "w") as stream:
        stream.write(text)
    print(f"wrote {sys.argv[2]}: {(count + 1) // 2} of {count} cells made SLVT")


if __name__ == "__main__":
    main()
