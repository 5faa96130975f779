#!/usr/bin/env python3
"""Deliberate test fault for flat timing: one heavy input net

Copies a tile's SPEF and adds a large grounded capacitance at the port node
of one input net, so that the neighbour driving that pin arrives late and
the instance read with this copy misses its input budget.
"""

import argparse
import re
import sys


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("spef")
    parser.add_argument("output")
    parser.add_argument("--port", default="psum_in_data[0]")
    parser.add_argument("--extra-pf", type=float, default=0.3)
    args = parser.parse_args()

    with open(args.spef) as stream:
        lines = stream.readlines()

    # Find the port's net in the name map
    wanted = None
    for line in lines:
        words = line.split()
        if len(words) == 2 and words[0].startswith("*") and words[1] == args.port:
            wanted = words[0]
            break
        if line.startswith("*D_NET"):
            break
    if wanted is None:
        sys.exit(f"heavy_port_net: no {args.port} in the name map of {args.spef}")

    # Raise the net's total and the capacitance at its port node
    inside = False
    changed = 0
    for index, line in enumerate(lines):
        words = line.split()
        if line.startswith("*D_NET"):
            inside = words[1] == wanted
            if inside:
                lines[index] = f"*D_NET {wanted} {float(words[2]) + args.extra_pf:g}\n"
                changed += 1
            continue
        if inside and len(words) == 3 and words[1] == args.port and re.match(r"^\d+$", words[0]):
            lines[index] = f"{words[0]} {words[1]} {float(words[2]) + args.extra_pf:g}\n"
            changed += 1
            inside = False
    if changed != 2:
        sys.exit(f"heavy_port_net: the net of {args.port} has no grounded capacitance at its port")

    with open(args.output, "w") as stream:
        stream.writelines(lines)
    print(f"wrote {args.output}: {args.extra_pf} pF more on {args.port}")


if __name__ == "__main__":
    main()
