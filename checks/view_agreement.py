#!/usr/bin/env python3
"""View-based against flat timing of the listed paths"""

import argparse
import csv
import math
import sys
from pathlib import Path


class CannotRun(Exception):
    pass


def read_paths(path, side):
    if not Path(path).is_file():
        raise CannotRun(f"missing {path}")
    rows = {}
    with open(path) as stream:
        for row in csv.DictReader(stream, delimiter="\t"):
            if row.get("side") != side:
                raise CannotRun(f"{path}: row of side {row.get('side')!r}, not {side}")
            for key in ("setup_ps", "hold_ps"):
                if row[key] != "none":
                    try:
                        value = float(row[key])
                    except ValueError:
                        raise CannotRun(f"{path}: unparsed slack {row[key]!r} of {row['path']}")
                    if not math.isfinite(value):
                        raise CannotRun(f"{path}: slack {row[key]!r} of {row['path']}")
            rows[(row["path"], row["mode"], row["corner"])] = row
    if not rows:
        raise CannotRun(f"{path}: no paths")
    return rows


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--views", nargs="+", required=True, help="MODE.CORNER.paths.tsv of the view-based sessions")
    parser.add_argument("--flat", nargs="+", required=True, help="MODE.CORNER.paths.tsv of the flat sessions")
    parser.add_argument("--tolerance-ps", type=float, required=True)
    args = parser.parse_args()

    try:
        views, flat = {}, {}
        for path in args.views:
            print(f"reading {path}", flush=True)
            views.update(read_paths(path, "views"))
        for path in args.flat:
            print(f"reading {path}", flush=True)
            flat.update(read_paths(path, "flat"))
        if set(views) != set(flat):
            raise CannotRun(f"the sessions list different paths: {sorted(set(views) ^ set(flat))[:4]}")
    except CannotRun as error:
        print(f"error: {error}")
        print("FAIL view_agreement: the check could not run")
        return 2

    print()
    print("Worst slack of each listed path (ps): tiles by their views, tiles read flat, and the difference")
    print()
    print(f"{'path':<21} {'mode':<8} {'corner':<6} {'setup views':>11} {'flat':>8} {'diff':>6} "
          f"{'hold views':>10} {'flat':>8} {'diff':>6}  result")
    failed = False
    worst = 0.0
    for key in sorted(views, key=lambda key: (key[1], key[2], key[0])):
        cells = []
        good = True
        for column in ("setup_ps", "hold_ps"):
            left, right = views[key][column], flat[key][column]
            if left == "none" and right == "none":
                cells += ["none", "none", "-"]
                continue
            if "none" in (left, right):
                cells += [left, right, "-"]
                good = False
                continue
            difference = float(right) - float(left)
            worst = max(worst, abs(difference))
            good &= abs(difference) <= args.tolerance_ps
            cells += [f"{float(left):.1f}", f"{float(right):.1f}", f"{difference:+.1f}"]
        failed |= not good
        print(f"{key[0]:<21} {key[1]:<8} {key[2]:<6} {cells[0]:>11} {cells[1]:>8} {cells[2]:>6} "
              f"{cells[3]:>10} {cells[4]:>8} {cells[5]:>6}  {'pass' if good else 'FAIL'}")

    print()
    print(f"largest difference {worst:.1f} ps, tolerance {args.tolerance_ps:.1f} ps")
    if failed:
        print("FAIL view_agreement: view-based and flat timing differ on a listed path")
        return 1
    print("PASS view_agreement: view-based and flat timing agree on every listed path")
    return 0


if __name__ == "__main__":
    sys.exit(main())
