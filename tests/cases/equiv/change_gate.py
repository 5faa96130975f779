# Deliberate test fault for the equivalence check: one XOR gate made an XNOR
"""Change one gate of a netlist copy

The first XOR2 instance of the netlist, in file order, becomes the XNOR2 of the
same drive and threshold, which has the same pins. Its output is inverted, so
the copy must no longer prove equal to the RTL.
"""

import argparse
import re
import sys


def main():
    parser = argparse.ArgumentParser(description="Change one gate of a netlist copy")
    parser.add_argument("netlist")
    parser.add_argument("output")
    args = parser.parse_args()

    with open(args.netlist) as source:
        text = source.read()

    # Find the first XOR2 instance
    match = re.search(r"^(\s*)XOR2(x\d+_ASAP7_75t_(?:R|L|SL))\s+(\S+)\s*\(", text, re.M)
    if not match:
        print("change_gate: no XOR2 instance in the netlist")
        sys.exit(2)
    indent, suffix, name = match.groups()

    # Swap its master for the XNOR2 of the same drive and threshold
    changed = text[:match.start()] + f"{indent}XNOR2{suffix} {name} (" + text[match.end():]
    with open(args.output, "w") as output:
        output.write(changed)
    print(f"change_gate: {name} changed from XOR2{suffix} to XNOR2{suffix}")


if __name__ == "__main__":
    main()
