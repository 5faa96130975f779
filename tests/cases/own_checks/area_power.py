#!/usr/bin/env python3
"""Stand-in tile power map for the thermal test

Writes a file in the form of sign-off's power/instances.tsv in which every
logic cell of the tile's DEF draws power in proportion to its area, 20 mW in
all (the tile power that the engine's drop estimate assumes), and taps, fill
and decaps draw none. It stands for equally busy cells and is no power
analysis.
"""

import argparse
import sys
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parents[3] / "checks"))
from layout_def import Layout, lef_sizes  # noqa: E402

PHYSICAL = ("TAPCELL", "FILLER", "DECAP")


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("tile_def")
    parser.add_argument("output")
    parser.add_argument("--lef", nargs="+", required=True)
    parser.add_argument("--total-mw", type=float, default=20.0)
    args = parser.parse_args()

    sizes = lef_sizes(args.lef)
    tile = Layout(args.tile_def)
    areas = {}
    for name, (master, _) in tile.components.items():
        width, height = sizes[master]
        areas[name] = 0.0 if master.startswith(PHYSICAL) else width * height
    scale = args.total_mw / 1e3 / sum(areas.values())
    lines = ["instance\tcell\tinternal_w\tswitching_w\tleakage_w\ttotal_w"]
    for name, area in sorted(areas.items()):
        watts = area * scale
        lines.append(f"{name}\t{tile.components[name][0]}\t{watts:.4g}\t0\t0\t{watts:.4g}")
    Path(args.output).write_text("\n".join(lines) + "\n")
    print(f"wrote {args.output}: {len(areas)} instances, {args.total_mw:g} mW in all")


if __name__ == "__main__":
    main()
