#!/usr/bin/env python3
"""Deliberate test fault for the thermal estimate: a hot north-west band

Writes an engine power file in the form of sign-off's power/instances.tsv for
the engine's own cells of a DEF: 2 uW in each, and 0.1 mW in each cell of the
north band's western 60 um, so that the hottest spot lies there, far from
every keep-out.
"""

import sys
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parents[3] / "checks"))
from layout_def import Layout  # noqa: E402

PHYSICAL = ("TAPCELL", "FILLER", "DECAP")


def main():
    if len(sys.argv) != 3:
        sys.exit("usage: hot_band.py ENGINE_DEF OUTPUT")
    engine = Layout(sys.argv[1])
    hot = 0
    lines = ["instance\tcell\tinternal_w\tswitching_w\tleakage_w\ttotal_w"]
    for name, (master, location) in sorted(engine.components.items()):
        if location is None or master.startswith(PHYSICAL) or "ASAP7" not in master:
            continue
        x, y, _ = location
        watts = 2e-6
        if x < engine.die[0] + 60 and y > engine.die[3] - 25:
            watts = 1e-4
            hot += 1
        lines.append(f"{name}\t{master}\t{watts:g}\t0\t0\t{watts:g}")
    Path(sys.argv[2]).write_text("\n".join(lines) + "\n")
    print(f"wrote {sys.argv[2]}: {len(lines) - 1} cells, {hot} of them hot")


if __name__ == "__main__":
    main()
