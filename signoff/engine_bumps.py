#!/usr/bin/env python3
# Engine bump feed points

import argparse
import math
import re
import sys
from pathlib import Path

# Bump grid, VDD where the sum of the indices is even
PITCH = 60.0
FIRST = 30.0
FOOTPRINT = 20.0
STEP = 2.0
LAYER = "M9"
NETS = ("VDD", "VSS")
OUTPUT = Path("signoff/engine.bumps.toml")
LAYOUT = Path("build/flow/engine/final.def")


def bumps(die):
    """(net, centre x, centre y, footprint box) of every bump whose footprint meets the die, in um."""
    left, bottom, right, top = die
    found = []
    half = FOOTPRINT / 2
    i = 0
    while left + FIRST + PITCH * i - half < right:
        j = 0
        while bottom + FIRST + PITCH * j - half < top:
            x, y = left + FIRST + PITCH * i, bottom + FIRST + PITCH * j
            box = (max(x - half, left), max(y - half, bottom), min(x + half, right), min(y + half, top))
            found.append((NETS[(i + j) % 2], x, y, box))
            j += 1
        i += 1
    return found


def read_def(path):
    """The die and the boxes of each supply net on LAYER, in um."""
    tokens = re.findall(r"\(|\)|;|[^\s();]+", path.read_text())
    units = die = None
    wires = {net: [] for net in NETS}
    at = 0
    while at < len(tokens):
        word = tokens[at]
        if word == "UNITS" and tokens[at + 1] == "DISTANCE":
            units = float(tokens[at + 3])
        elif word == "DIEAREA":
            numbers = []
            at += 1
            while tokens[at] != ";":
                if tokens[at] not in "()":
                    numbers.append(float(tokens[at]))
                at += 1
            xs, ys = numbers[0::2], numbers[1::2]
            die = (min(xs), min(ys), max(xs), max(ys))
        elif word == "SPECIALNETS":
            at = _special_nets(tokens, at + 3, wires)
        at += 1
    if units is None or die is None:
        sys.exit(f"{path}: no UNITS or DIEAREA")
    scale = 1.0 / units
    return tuple(value * scale for value in die), {net: [tuple(v * scale for v in box) for box in boxes] for net, boxes in wires.items()}


def _special_nets(tokens, at, wires):
    """Read the SPECIALNETS section from at; return the index of its last word."""
    net = None
    while not (tokens[at] == "END" and tokens[at + 1] == "SPECIALNETS"):
        word = tokens[at]
        if word == "-":
            net = tokens[at + 1]
            at += 2
            continue
        if word in ("ROUTED", "FIXED", "COVER", "SHIELD", "NEW") and net in wires:
            at = _path(tokens, at + 1 + (word == "SHIELD"), wires[net])
            continue
        if word == "RECT" and net in wires:
            layer, x1, y1, x2, y2 = tokens[at + 1], *map(float, tokens[at + 3:at + 5] + tokens[at + 7:at + 9])
            if layer == LAYER:
                wires[net].append((min(x1, x2), min(y1, y2), max(x1, x2), max(y1, y2)))
            at += 10
            continue
        at += 1
    return at + 1


def _path(tokens, at, boxes):
    """Add the boxes of one routed path that starts at its layer name; return the index after it."""
    layer, width = tokens[at], float(tokens[at + 1])
    at += 2
    while tokens[at] == "+":
        at += 3
    points = []
    while tokens[at] == "(":
        x, y = tokens[at + 1], tokens[at + 2]
        last = points[-1] if points else (0.0, 0.0)
        points.append((last[0] if x == "*" else float(x), last[1] if y == "*" else float(y)))
        at += 3
        while tokens[at] != ")":
            at += 1
        at += 1
        if tokens[at] not in ("(", "NEW", "+", ";", "-"):
            at += 1
    if layer == LAYER:
        half = width / 2
        for (x1, y1), (x2, y2) in zip(points, points[1:]):
            if x1 == x2:
                boxes.append((x1 - half, min(y1, y2), x1 + half, max(y1, y2)))
            elif y1 == y2:
                boxes.append((min(x1, x2), y1 - half, max(x1, x2), y1 + half))
    return at


def points_under(box, wires):
    """Points every STEP along the centre line of each wire, where it lies under the box."""
    found = []
    for left, bottom, right, top in wires:
        low_x, high_x = max(left, box[0]), min(right, box[2])
        low_y, high_y = max(bottom, box[1]), min(top, box[3])
        if low_x > high_x or low_y > high_y:
            continue
        upright = top - bottom >= right - left
        centre = (left + right) / 2 if upright else (bottom + top) / 2
        if upright and not low_x <= centre <= high_x or not upright and not low_y <= centre <= high_y:
            continue
        start, end = (low_y, high_y) if upright else (low_x, high_x)
        count = max(1, math.floor((end - start) / STEP) + 1)
        offset = (end - start - STEP * (count - 1)) / 2 if count > 1 else (end - start) / 2
        for k in range(count):
            along = round(start + offset + STEP * k, 3)
            found.append((round(centre, 3), along) if upright else (along, round(centre, 3)))
    return sorted(set(found))


def main():
    parser = argparse.ArgumentParser(description="Write the engine's power.sources from its bump grid and M9 straps.")
    parser.add_argument("--def", dest="layout", type=Path, help=f"the engine's DEF (default {LAYOUT})")
    parser.add_argument("--outline", nargs=2, type=float, metavar=("WIDTH", "HEIGHT"), help="list the bumps of this outline, in um")
    parser.add_argument("--out", type=Path, default=OUTPUT)
    args = parser.parse_args()

    # Take the outline and straps from the layout
    if args.outline:
        die, wires, source = (0.0, 0.0, *args.outline), None, f"an outline of {args.outline[0]:g} x {args.outline[1]:g} um"
    else:
        layout = args.layout or LAYOUT
        if not layout.is_file():
            sys.exit(f"{layout} does not exist: give the engine's DEF with --def, or --outline to list the bumps alone")
        print(f"Reading {layout}")
        die, wires = read_def(layout)
        source = str(layout)
        for net in NETS:
            print(f"  {net}: {len(wires[net])} {LAYER} strap segments")
            if not wires[net]:
                sys.exit(f"{layout}: {net} has no wire on {LAYER}")
    print(f"Die {die[2] - die[0]:g} x {die[3] - die[1]:g} um at ({die[0]:g}, {die[1]:g})")

    # Place the feed points of every bump. sign-off takes a point only where it
    # lies on a wire of its net, so the points follow the straps in the DEF.
    lines = [f"# Generated by signoff/engine_bumps.py from {source}; do not edit."]
    lines.append("# Bumps: net, centre x and y in um, feed points" if wires else "# Bumps: net, centre x and y in um (no straps known, so no feed points)")
    points = {net: [] for net in NETS}
    for net, x, y, box in bumps(die):
        under = points_under(box, wires[net]) if wires else []
        if wires and not under:
            sys.exit(f"the {net} bump at ({x:g}, {y:g}) lies over no {net} strap on {LAYER}")
        points[net] += under
        lines.append(f"#   {net} {x:7.2f} {y:7.2f}" + (f" {len(under):4d}" if wires else ""))
        print(f"  {net} bump at ({x:g}, {y:g})" + (f": {len(under)} points" if wires else ""))
    if wires:
        lines.append("[power.sources]")
        for net in NETS:
            lines.append(f"{net} = [")
            lines += [f'  ["{LAYER}", {px:.3f}, {py:.3f}],' for px, py in points[net]]
            lines.append("]")
    args.out.write_text("\n".join(lines) + "\n")
    print(f"Wrote {args.out}: " + ", ".join(f"{len(points[net])} {net} points" for net in NETS))


if __name__ == "__main__":
    main()
