#!/usr/bin/env python3
"""Flat timing verdict"""

import argparse
import csv
import fnmatch
import math
import re
import sys
import tomllib
from pathlib import Path


class CannotRun(Exception):
    pass


def number(text):
    try:
        value = float(text)
    except ValueError:
        return None
    return value if math.isfinite(value) else None


def interface(port):
    """act_in_data[3] -> act_in, scan_out[2] -> scan_out"""
    base = re.sub(r"\[\d+\]$", "", port)
    return base, re.sub(r"_(data|valid|swap)$", "", base)


def tile_budgets(path):
    """The [[timing.port]] entries of the tile's sign-off configuration, in order."""
    entries = tomllib.loads(Path(path).read_text()).get("timing", {}).get("port", [])
    if not entries:
        raise CannotRun(f"{path}: no [[timing.port]] entries")
    return entries


def budget(entries, mode, base, direction, period):
    """(earliest, latest) in ps for one port in one mode, from the first entry that gives it."""
    for entry in entries:
        if mode not in entry.get("modes", []):
            continue
        if not any(fnmatch.fnmatchcase(base, pattern) for pattern in entry["name"]):
            continue
        if f"{direction}_ns" in entry:
            low, high = entry[f"{direction}_ns"]
            return 1000.0 * low, 1000.0 * high
        if f"{direction}_pct" in entry:
            low, high = entry[f"{direction}_pct"]
            return period * low / 100.0, period * high / 100.0
    raise CannotRun(f"no {direction} budget for {base} in mode {mode}")


def read_session(path):
    if not Path(path).is_file():
        raise CannotRun(f"missing {path}")
    summary, pins = {}, []
    with open(path) as stream:
        for row in csv.DictReader(stream, delimiter="\t"):
            if row["record"] == "summary":
                summary[row["port"]] = row["late_ps"]
            elif row["record"] == "pin":
                pins.append(row)
            else:
                raise CannotRun(f"{path}: unparsed row {row}")
    for key in ("setup_wns", "hold_wns", "setup_violators", "hold_violators", "unannotated"):
        if key not in summary:
            raise CannotRun(f"{path}: no {key}")
    if len({row["instance"] for row in pins}) != 8:
        raise CannotRun(f"{path}: {len({row['instance'] for row in pins})} tile instances, not 8")
    return summary, pins


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--sessions", nargs="+", required=True, help="MODE.CORNER.tsv of each session")
    parser.add_argument("--tile-config", required=True)
    args = parser.parse_args()

    try:
        entries = tile_budgets(args.tile_config)
        sessions = []
        for path in args.sessions:
            print(f"reading {path}", flush=True)
            sessions.append(read_session(path))
    except CannotRun as error:
        print(f"error: {error}")
        print("FAIL flat_timing: the check could not run")
        return 2

    failed = False

    # Slack of the whole design in each session
    print()
    print(f"{'mode':<8} {'corner':<6} {'setup WNS':>10} {'TNS':>10} {'ends':>6} {'hold WNS':>10} {'TNS':>10} {'ends':>6} {'no RC':>6}  result")
    for summary, pins in sessions:
        mode, corner = pins[0]["mode"], pins[0]["corner"]
        setup, hold = number(summary["setup_wns"]), number(summary["hold_wns"])
        unannotated = int(summary["unannotated"])
        good = setup is not None and setup >= 0 and (hold is None or hold >= 0) and unannotated == 0
        failed |= not good

        def shown(key):
            value = number(summary[key])
            return "none" if value is None else f"{value:.1f}"
        print(f"{mode:<8} {corner:<6} {shown('setup_wns'):>10} {shown('setup_tns'):>10} {summary['setup_violators']:>6} "
              f"{shown('hold_wns'):>10} {shown('hold_tns'):>10} {summary['hold_violators']:>6} {unannotated:>6}  "
              f"{'pass' if good else 'FAIL'}")

    # Mean clock arrival of each instance, for reference
    print()
    print("Mean clock arrival at each instance's registers (ps)")
    means = {}
    for summary, pins in sessions:
        place = f"{pins[0]['mode']} {pins[0]['corner']}"
        for row in pins:
            means.setdefault(row["instance"], {})[place] = row["mean_ps"]
    places = [f"{pins[0]['mode']} {pins[0]['corner']}" for _, pins in sessions]
    print(f"{'instance':<11} " + " ".join(f"{place:>11}" for place in places))
    for instance in sorted(means):
        print(f"{instance:<11} " + " ".join(f"{float(means[instance][place]):>11.1f}" for place in places))

    # Worst figure of each instance and interface over all sessions
    worst = {}
    for summary, pins in sessions:
        for row in pins:
            base, group = interface(row["port"])
            key = (row["instance"], group, row["direction"])
            period = number(row["period_ps"])
            if period is None:
                print(f"error: no clock period for {row['instance']}/{row['port']} in {row['mode']} {row['corner']}")
                print("FAIL flat_timing: the check could not run")
                return 2
            try:
                low, high = budget(entries, row["mode"], base, row["direction"], period)
            except CannotRun as error:
                print(f"error: {error}")
                print("FAIL flat_timing: the check could not run")
                return 2
            place = f"{row['mode']} {row['corner']}"
            record = worst.setdefault(key, {"late": None, "early": None, "states": set()})
            for side, text in (("late", row["late_ps"]), ("early", row["early_ps"])):
                value = number(text)
                if value is None:
                    if text not in ("none", "open"):
                        print(f"error: unparsed figure {text!r} for {row['instance']}/{row['port']}")
                        print("FAIL flat_timing: the check could not run")
                        return 2
                    record["states"].add(text)
                    continue
                margin = high - value if side == "late" else value - low
                bound = high if side == "late" else low
                if record[side] is None or margin < record[side][0]:
                    record[side] = (margin, value, bound, place, row["port"])

    print()
    print("Tile budgets, counted from each instance's mean clock arrival at its registers. Inputs: latest and")
    print("earliest arrival at the first cells inside. Outputs: time from the driving cell to the capturing")
    print("register's check, its margin and uncertainty included (late), and what is left for hold (early).")
    print()
    print(f"{'instance':<11} {'interface':<13} {'dir':<4} {'late':>8} {'budget':>7} {'where':<11} "
          f"{'early':>8} {'floor':>6} {'where':<11} result")
    for (instance, group, direction), record in sorted(worst.items()):
        cells = []
        good = True
        for side in ("late", "early"):
            if record[side] is None:
                cells += ["-", "-", "-"]
                continue
            margin, value, bound, place, _ = record[side]
            good &= margin >= 0
            cells += [f"{value:.1f}", f"{bound:.0f}", place]
        if record["late"] is None and record["early"] is None:
            status = "not connected" if record["states"] == {"open"} else "untimed (constant)"
        else:
            status = "pass" if good else "FAIL"
            failed |= not good
        print(f"{instance:<11} {group:<13} {direction[:3]:<4} {cells[0]:>8} {cells[1]:>7} {cells[2]:<11} "
              f"{cells[3]:>8} {cells[4]:>6} {cells[5]:<11} {status}")

    if failed:
        print("FAIL flat_timing: slack or a tile budget is missed")
        return 1
    print("PASS flat_timing: every session meets setup and hold, and every instance its tile budgets")
    return 0


if __name__ == "__main__":
    sys.exit(main())
