#!/usr/bin/env python3
# Engine views against flat timing, port by port

import argparse
import csv
import re
import sys

GROUPS = ["act", "wgt", "psum", "axi", "scan"]
CHECKS = [
    ("input", "setup_ps", "input setup"),
    ("input", "hold_ps", "input hold"),
    ("output", "setup_ps", "clock to output, late"),
    ("output", "hold_ps", "clock to output, early"),
]


def read_slacks(path):
    try:
        with open(path) as table:
            rows = list(csv.DictReader(table, delimiter="\t"))
    except OSError as error:
        print(f"ERROR {error}")
        sys.exit(2)
    if not rows or any(set(row) != {"port", "direction", "setup_ps", "hold_ps"} for row in rows):
        print(f"ERROR {path} is empty or has other columns")
        sys.exit(2)
    return {row["port"]: row for row in rows}


def group_of(port):
    prefix = re.sub(r"\[.*", "", port).split("_")[0]
    return prefix if prefix in GROUPS else "other"


def main():
    parser = argparse.ArgumentParser(description="Compare the port slacks of the engine's views with flat timing.")
    parser.add_argument("--corner", nargs=3, action="append", required=True, metavar=("CORNER", "VIEW", "FLAT"),
                        help="a corner and its two slack tables")
    parser.add_argument("--skip", nargs="*", default=[], help="ports left out, such as the clocks")
    parser.add_argument("--tolerance-ps", type=float, required=True)
    parser.add_argument("--ports", required=True, help="per-port differences, written")
    parser.add_argument("--table", required=True, help="table for the integration notes, written")
    parser.add_argument("--run", default="", help="name of the run, for the table")
    args = parser.parse_args()

    misses = []
    worst = {}
    by_check = {}
    with open(args.ports, "w") as listing:
        listing.write("corner\tport\tcheck\tview_ps\tflat_ps\tview_minus_flat_ps\n")
        for corner, view_path, flat_path in args.corner:
            view = read_slacks(view_path)
            flat = read_slacks(flat_path)
            print(f"compare {corner}: {len(view)} ports in {view_path}, {len(flat)} in {flat_path}")
            if set(view) != set(flat):
                misses.append(f"{corner}: the port lists differ ({len(set(view) ^ set(flat))} ports)")
            for port in sorted(set(view) & set(flat)):
                if port in args.skip:
                    continue
                for direction, column, check in CHECKS:
                    if view[port]["direction"] != direction:
                        continue
                    view_value, flat_value = view[port][column], flat[port][column]
                    if view_value == "none" and flat_value == "none":
                        continue
                    if "none" in (view_value, flat_value):
                        misses.append(f"{corner} {port} {check}: timed in one session only "
                                      f"(view {view_value}, flat {flat_value})")
                        continue
                    difference = float(view_value) - float(flat_value)
                    listing.write(f"{corner}\t{port}\t{check}\t{float(view_value):.2f}\t"
                                  f"{float(flat_value):.2f}\t{difference:.2f}\n")
                    for key, table in (((corner, group_of(port), check), worst), ((corner, check), by_check)):
                        count, high, high_port, low, low_port = table.get(key, (0, None, "", None, ""))
                        if high is None or difference > high:
                            high, high_port = difference, port
                        if low is None or difference < low:
                            low, low_port = difference, port
                        table[key] = (count + 1, high, high_port, low, low_port)
    if not worst:
        print("ERROR no port was timed in both sessions")
        sys.exit(2)

    # Worst optimism and pessimism of every group and check
    corners = [corner for corner, _, _ in args.corner]
    checks = [check for _, _, check in CHECKS]
    order = lambda item: (corners.index(item[0][0]), (GROUPS + ["other"]).index(item[0][1]), checks.index(item[0][2]))
    print(f"compare: view minus flat slack in ps, positive where the view is optimistic; every port in {args.ports}")
    print(f"{'corner':6} {'ports':6} {'check':24} {'count':>5} {'optimistic':>10}  {'at port':18} {'pessimistic':>11}")
    for (corner, group, check), (count, high, port, low, _) in sorted(worst.items(), key=order):
        print(f"{corner:6} {group:6} {check:24} {count:5d} {high:10.2f}  {port:18} {-low:11.2f}")
    (corner, group, check), (count, high, port, low, _) = max(worst.items(), key=lambda item: item[1][1])
    print(f"compare: the worst is {high:.2f} ps at {port} ({check}, {corner})")
    for (corner, group, check), (count, high, port, low, _) in worst.items():
        if high > args.tolerance_ps:
            misses.append(f"{corner} {port} {check}: the view is optimistic by {high:.2f} ps")

    # Table for the integration notes, one row a corner and check
    with open(args.table, "w") as table:
        table.write(f".. Generated by flow/views/compare_ports.py{' for ' + args.run if args.run else ''}; do not edit.\n\n")
        table.write(".. list-table:: View minus flat slack at the ports, in ps\n   :header-rows: 1\n\n")
        table.write("   * - corner\n     - check\n     - ports\n     - most optimistic\n     - most pessimistic\n")
        for (corner, check), (count, high, high_port, low, low_port) in sorted(
                by_check.items(), key=lambda item: (corners.index(item[0][0]), checks.index(item[0][1]))):
            table.write(f"   * - {corner}\n     - {check}\n     - {count}\n     - {high:.2f} (``{high_port}``)\n"
                        f"     - {-low:.2f} (``{low_port}``)\n")

    if misses:
        for miss in misses:
            print(f"MISS {miss}")
        print(f"FAIL views against flat timing: {len(misses)} misses, tolerance {args.tolerance_ps:g} ps")
        sys.exit(1)
    print(f"PASS views against flat timing: no view is optimistic by more than {args.tolerance_ps:g} ps")


if __name__ == "__main__":
    main()
