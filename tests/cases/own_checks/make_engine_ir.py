#!/usr/bin/env python3
"""Synthetic engine drop files for the instance drop check

Writes engine_ir/ (drops like the placed engine's own estimate, under the
limit), engine_ir_doctored/ (the same with the VSS node of u_tile_1_1
raised to 2.4% of the supply) and tile_report.json (the tile's own drop of
0.45% on each rail, in the form of a sign-off report) beside this script.
None is a result of any analysis. Run it from the repository's root with the engine's and the tile's
DEF:

    python3 tests/cases/own_checks/make_engine_ir.py build/flow/engine/detail_place.def build/flow/tile/final.def
"""

import json
import sys
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parents[3] / "checks"))
from layout_def import Layout, blocks_of, placed_size  # noqa: E402

SUPPLY = 0.7
HERE = Path(__file__).resolve().parent


def engine_share(row, column, net):
    """Drop in % of the supply: highest in the outer tile rows, which lie farthest from the bumps."""
    return 1.0 + 0.2 * abs(row - 1.5) + 0.1 * column + (0.05 if net == "VSS" else 0.0)


def write(folder, net, tiles, doctored):
    folder.mkdir(exist_ok=True)
    lines = [f"# Test input, not a sign-off result: synthetic {net} drop written by make_engine_ir.py",
             "Instance,Terminal,Layer,X location,Y location,Voltage"]
    for name, (x0, y0, x1, y1) in sorted(tiles.items()):
        row, column = int(name.split("_")[2]), int(name.split("_")[3])
        share = engine_share(row, column, net)
        if doctored and name == "u_tile_1_1" and net == "VSS":
            share = 2.4
        volts = SUPPLY * share / 100
        voltage = SUPPLY - volts if net == "VDD" else volts
        lines.append(f"{name},{net},M1,{(x0 + x1) / 2:.4f},{(y0 + y1) / 2:.4f},{voltage:.6f}")
        # A strap node over the instance, a little better than its pins
        strap = SUPPLY - 0.8 * volts if net == "VDD" else 0.8 * volts
        lines.append(f",,M7,{x0 + 5:.4f},{y1 - 5:.4f},{strap:.6f}")
    # Band cells, which the check leaves out
    band = SUPPLY * 0.017
    lines.append(f"u_band_cell,{net},M1,10.0000,10.0000,{SUPPLY - band if net == 'VDD' else band:.6f}")
    (folder / f"{net}.voltage.csv").write_text("\n".join(lines) + "\n")


def write_tile_report(path):
    share = 0.45
    items = [{"name": f"drop/{net}", "status": "pass",
              "text": f"{share:g} % (at most 5), {10 * share * SUPPLY:.3g} mV at synthetic (0, 0)"}
             for net in ("VDD", "VSS")]
    text = ('{"generated": "by make_engine_ir.py, a test input and not a sign-off result",\n'
            + json.dumps({"checks": {"ir": {"status": "pass", "items": items}}}, indent=1)[2:])
    path.write_text(text + "\n")


def main():
    engine, tile = Layout(sys.argv[1]), Layout(sys.argv[2])
    tiles = {}
    for name, (x, y, orient) in blocks_of(engine, "conv_tile").items():
        width, height = placed_size(orient, tile.width, tile.height)
        tiles[name] = (x, y, x + width, y + height)
    for net in ("VDD", "VSS"):
        write(HERE / "engine_ir", net, tiles, False)
        write(HERE / "engine_ir_doctored", net, tiles, True)
    write_tile_report(HERE / "tile_report.json")
    print(f"wrote {HERE / 'engine_ir'}, {HERE / 'engine_ir_doctored'} and {HERE / 'tile_report.json'}")


if __name__ == "__main__":
    main()
