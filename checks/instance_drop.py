#!/usr/bin/env python3
"""Supply drop of each tile instance"""

import argparse
import csv
import json
import re
import sys
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent))
from layout_def import CannotRun, Layout, blocks_of, placed_size, plain  # noqa: E402


def voltage_rows(path):
    """Rows of an analyze_power_grid voltage file; lines starting with # are notes."""
    if not Path(path).is_file():
        raise CannotRun(f"missing {path}")
    with open(path) as stream:
        lines = [line for line in stream if not line.startswith("#")]
    rows = list(csv.DictReader(lines))
    needed = {"Instance", "X location", "Y location", "Voltage"}
    if not rows or not needed <= set(rows[0]):
        raise CannotRun(f"{path}: no rows with the columns {', '.join(sorted(needed))}")
    return rows


def drop_of(row, net, supply, path):
    try:
        voltage = float(row["Voltage"])
    except ValueError:
        raise CannotRun(f"{path}: unparsed voltage {row['Voltage']!r}")
    return (supply - voltage) if net == "VDD" else voltage


def engine_drops(path, net, supply, outlines):
    """Worst drop of each instance in % of the supply, with where it is: the
    nodes of the instance itself, and any node of the engine's grid over its
    outline."""
    worst = {}
    for row in voltage_rows(path):
        name = plain(row["Instance"].strip())
        x, y = float(row["X location"]), float(row["Y location"])
        owners = [name] if name in outlines else []
        if not name:
            owners = [tile for tile, (x0, y0, x1, y1) in outlines.items() if x0 <= x <= x1 and y0 <= y <= y1]
        for owner in owners:
            share = 100.0 * drop_of(row, net, supply, path) / supply
            if owner not in worst or share > worst[owner][0]:
                worst[owner] = (share, x, y)
    missing = sorted(set(outlines) - set(worst))
    if missing:
        raise CannotRun(f"{path}: no node at {', '.join(missing)}")
    return worst


def tile_drop_from_report(path, net, supply):
    """The tile's own worst drop in %, from the ir check of its sign-off report."""
    if not Path(path).is_file():
        raise CannotRun(f"missing {path}")
    report = json.loads(Path(path).read_text())
    check = report.get("checks", {}).get("ir")
    if not check:
        raise CannotRun(f"{path}: no ir check")
    errors = [item.get("text", "") for item in check.get("items", []) if item.get("status") == "error"]
    if errors:
        raise CannotRun(f"{path}: the ir check did not run ({errors[0][:160]})")
    for item in check.get("items", []):
        if item.get("name") != f"drop/{net}":
            continue
        found = re.match(r"\s*([-+\d.eE]+) % .*?, ([-+\d.eE]+) mV at", item.get("text", ""))
        if not found or item.get("status") == "error":
            raise CannotRun(f"{path}: drop/{net} gave no figure ({item.get('text')!r})")
        share, millivolts = float(found.group(1)), float(found.group(2))
        if share > 0 and abs(millivolts / 10.0 / share - supply) > 0.01 * supply:
            raise CannotRun(f"{path}: drop/{net} was analysed at {millivolts / 10.0 / share:.3f} V, not {supply} V")
        return share
    raise CannotRun(f"{path}: no item drop/{net}")


def tile_drop_from_files(folder, net, supply):
    """The tile's own worst drop in %, from its voltage file."""
    path = Path(folder) / f"{net}.voltage.csv"
    rows = [row for row in voltage_rows(path) if row["Instance"].strip()]
    if not rows:
        raise CannotRun(f"{path}: no instance nodes")
    return max(100.0 * drop_of(row, net, supply, path) / supply for row in rows)


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--engine-ir", required=True, help="folder of the engine's NET.voltage.csv")
    parser.add_argument("--engine-def", required=True)
    parser.add_argument("--tile-def", required=True, help="for the outline of the tile")
    tile = parser.add_mutually_exclusive_group(required=True)
    tile.add_argument("--tile-report", help="the tile's sign-off report.json")
    tile.add_argument("--tile-ir", help="folder of the tile's NET.voltage.csv, for development")
    parser.add_argument("--block", default="conv_tile")
    parser.add_argument("--copies", type=int, default=8)
    parser.add_argument("--nets", nargs="+", default=["VDD", "VSS"])
    parser.add_argument("--supply-v", type=float, required=True)
    parser.add_argument("--scale", type=float, required=True, help="power factor of the limit")
    parser.add_argument("--limit-pct", type=float, required=True)
    args = parser.parse_args()

    rows = []
    try:
        print(f"reading the outline of the tile from {args.tile_def}", flush=True)
        tile_layout = Layout(args.tile_def)
        print(f"reading the tile instances from {args.engine_def}", flush=True)
        engine = Layout(args.engine_def)
        outlines = {}
        for name, (x, y, orient) in blocks_of(engine, args.block).items():
            width, height = placed_size(orient, tile_layout.width, tile_layout.height)
            outlines[name] = (x, y, x + width, y + height)
        if len(outlines) != args.copies:
            raise CannotRun(f"{args.engine_def}: {len(outlines)} copies of {args.block}, not {args.copies}")
        for net in args.nets:
            path = Path(args.engine_ir) / f"{net}.voltage.csv"
            print(f"reading the engine's {net} solution from {path}", flush=True)
            engine_worst = engine_drops(path, net, args.supply_v, outlines)
            if args.tile_report:
                print(f"reading the tile's own {net} drop from {args.tile_report}", flush=True)
                own = tile_drop_from_report(args.tile_report, net, args.supply_v)
            else:
                print(f"reading the tile's own {net} drop from {args.tile_ir}", flush=True)
                own = tile_drop_from_files(args.tile_ir, net, args.supply_v)
            for name in sorted(outlines):
                share, x, y = engine_worst[name]
                rows.append((name, net, share, x, y, own, args.scale * (share + own)))
    except (CannotRun, OSError) as error:
        print(f"error: {error}")
        print("FAIL instance_drop: the check could not run")
        return 2

    print()
    print(f"Figure = {args.scale:g} x (engine drop at the instance + the tile's own drop), "
          f"in % of {args.supply_v:g} V")
    print(f"{'instance':<11} {'rail':<4} {'engine %':>9} {'at (um)':>16} {'tile %':>7} {'figure %':>9} {'limit %':>8}  result")
    failed = False
    for name, net, share, x, y, own, figure in sorted(rows):
        good = figure <= args.limit_pct
        failed |= not good
        print(f"{name:<11} {net:<4} {share:>9.3f} {f'({x:.1f}, {y:.1f})':>16} {own:>7.3f} {figure:>9.3f} "
              f"{args.limit_pct:>8.2f}  {'pass' if good else 'FAIL'}")
    worst = max(rows, key=lambda row: row[6])
    print(f"worst: {worst[0]} {worst[1]} at {worst[6]:.3f}%")
    if failed:
        print(f"FAIL instance_drop: an instance is over {args.limit_pct:g}% on a rail")
        return 1
    print(f"PASS instance_drop: all {len(rows)} figures at most {args.limit_pct:g}%")
    return 0


if __name__ == "__main__":
    sys.exit(main())
