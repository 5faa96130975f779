#!/usr/bin/env python3
"""Deliberate test fault for the scan check: one scan input rewired

The flop takes the scan input of the flop before it, so its chain skips one
flop and is one shorter than the chain file says.
"""

import argparse
import re
import sys


def statement(text, name):
    """Span of the instance statement of the flop with this chain-file name."""
    raw = name.replace("\\", "")
    match = re.search(r"(?:\\)?" + re.escape(raw) + r"\s+\(", text)
    if not match:
        raise SystemExit(f"break_chain: no instance {raw} in the netlist")
    end = text.index(");", match.end())
    return match.start(), end


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("netlist")
    parser.add_argument("chains")
    parser.add_argument("output")
    parser.add_argument("--chain", type=int, default=3)
    parser.add_argument("--position", type=int, default=70)
    args = parser.parse_args()

    # Find the flop and its predecessor in the chain file
    flops = []
    current = None
    with open(args.chains) as handle:
        for line in handle:
            if line.startswith("chain "):
                current = int(line.split()[1])
            elif current == args.chain and line.strip():
                flops.append(line.strip())
    if args.position < 1 or args.position >= len(flops):
        raise SystemExit(f"break_chain: chain {args.chain} has no flop at position {args.position}")

    text = open(args.netlist).read()

    # Take the predecessor's scan input
    start, end = statement(text, flops[args.position - 1])
    source = re.search(r"\.SI\(([^()]*)\)", text[start:end])
    if not source:
        raise SystemExit("break_chain: the predecessor has no SI connection")

    # Move the flop's scan input onto it
    start, end = statement(text, flops[args.position])
    body, count = re.subn(r"\.SI\([^()]*\)", f".SI({source.group(1)})", text[start:end])
    if count != 1:
        raise SystemExit("break_chain: the flop has no SI connection")
    with open(args.output, "w") as handle:
        handle.write(text[:start] + body + text[end:])
    print(f"break_chain: chain {args.chain} position {args.position} ({flops[args.position]}) "
          f"now takes SI from net {source.group(1).strip()}, skipping {flops[args.position - 1]}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
