#!/usr/bin/env python3
"""SLVT share of each level"""

import argparse
import re
import sys
from pathlib import Path

FLAVOURS = ("R", "L", "SL")
PHYSICAL_CLASSES = ("CORE SPACER", "CORE WELLTAP", "CORE ANTENNACELL", "ENDCAP")
KEYWORDS = {"input", "output", "inout", "wire", "reg", "tri", "supply0", "supply1",
            "assign", "parameter", "localparam", "defparam", "genvar"}


class CannotRun(Exception):
    pass


def lef_classes(paths):
    """Class of every master in the LEF files."""
    classes = {}
    for path in paths:
        master = None
        for line in Path(path).read_text().splitlines():
            words = line.split()
            if len(words) >= 2 and words[0] == "MACRO":
                master = words[1]
            elif master and words and words[0] == "CLASS":
                classes[master] = " ".join(words[1:]).rstrip(" ;")
            elif master and words[:1] == ["END"] and words[1:2] == [master]:
                master = None
    if not classes:
        raise CannotRun("no masters in the LEF files")
    return classes


def read_modules(path):
    """{module: [(cell, instance)]} of a structural netlist."""
    text = Path(path).read_text()
    text = re.sub(r"/\*.*?\*/", " ", text, flags=re.S)
    text = re.sub(r"//[^\n]*", " ", text)
    modules = {}
    for match in re.finditer(r"\bmodule\s+(\\\S+|[\w$]+)(.*?)\bendmodule\b", text, re.S):
        name, body = match.group(1), match.group(2)
        statements = body.split(";")
        cells = []
        # Skip the header, which ends at the first semicolon
        for statement in statements[1:]:
            statement = statement.strip()
            if not statement:
                continue
            first = statement.split(None, 1)[0]
            if first in KEYWORDS or first.startswith("`"):
                continue
            found = re.match(r"([A-Za-z_][\w$]*)\s+(?:#\s*\(.*?\)\s*)?(\\\S+|[A-Za-z_][\w$]*)\s*(?:\[[^\]]*\]\s*)?\(", statement, re.S)
            if not found:
                raise CannotRun(f"{path}: unparsed statement in module {name}: {statement[:80]!r}")
            cells.append((found.group(1), found.group(2)))
        modules[name] = cells
    if not modules:
        raise CannotRun(f"{path}: no module")
    return modules


def count_level(path, top, blocks, classes):
    """Counts of each flavour, physical-only cells and hardened blocks under the top."""
    modules = read_modules(path)
    if top not in modules:
        raise CannotRun(f"{path}: no module {top} (found {', '.join(sorted(modules))})")
    counts = {flavour: 0 for flavour in FLAVOURS}
    counts.update(physical=0, blocks=0)

    # Expand the hierarchy from the top, every copy counted
    def walk(module, depth):
        if depth > 50:
            raise CannotRun(f"{path}: hierarchy deeper than 50 levels at {module}")
        for cell, instance in modules[module]:
            if cell in blocks:
                counts["blocks"] += 1
            elif cell in modules and modules[cell]:
                walk(cell, depth + 1)
            elif cell in classes:
                if any(classes[cell].startswith(kind) for kind in PHYSICAL_CLASSES):
                    counts["physical"] += 1
                    continue
                flavour = re.search(r"_ASAP7_75t_(R|L|SL)$", cell)
                if not flavour:
                    raise CannotRun(f"{path}: {instance} is a {cell}, which has no threshold flavour")
                counts[flavour.group(1)] += 1
            else:
                raise CannotRun(f"{path}: {instance} is a {cell}, which is neither a kit cell nor a module")

    walk(top, 0)
    return counts


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--level", action="append", nargs=4, metavar=("NAME", "TOP", "FINAL", "SYNTH"), required=True,
                        help="a level, its module and its final and synthesized netlists")
    parser.add_argument("--lef", nargs="+", required=True)
    parser.add_argument("--limit-pct", type=float, required=True)
    parser.add_argument("--instances", nargs=2, metavar=("BLOCK_LEVEL", "COUNT"),
                        help="copies of a hardened level inside the last, for the total")
    args = parser.parse_args()

    blocks = {top for _, top, _, _ in args.level}
    rows = []
    verdicts = []
    try:
        classes = lef_classes(args.lef)
        for name, top, final, synth in args.level:
            for stage, path in (("final", final), ("synth", synth)):
                print(f"reading {stage} netlist of {name}: {path}", flush=True)
                if not Path(path).is_file():
                    raise CannotRun(f"missing {path}")
                counts = count_level(path, top, blocks - {top}, classes)
                cells = sum(counts[flavour] for flavour in FLAVOURS)
                if cells == 0:
                    raise CannotRun(f"{path}: no logic cells")
                share = 100.0 * counts["SL"] / cells
                judged = stage == "final"
                status = ("pass" if share <= args.limit_pct else "FAIL") if judged else "info"
                if judged:
                    verdicts.append(share <= args.limit_pct)
                rows.append((name, stage, cells, counts, share, status))
    except CannotRun as error:
        print(f"error: {error}")
        print("FAIL slvt_share: the check could not run")
        return 2

    # Whole engine, each tile copy counted
    if args.instances:
        block_level, copies = args.instances[0], int(args.instances[1])
        parts = {row[0]: row for row in rows if row[1] == "final"}
        top_level = args.level[-1][0]
        if block_level in parts and top_level in parts and top_level != block_level:
            total = {flavour: parts[top_level][3][flavour] + copies * parts[block_level][3][flavour] for flavour in FLAVOURS}
            cells = sum(total.values())
            rows.append((f"{top_level} in all", "final", cells, total, 100.0 * total["SL"] / cells, "info"))

    print()
    print(f"{'level':<16} {'netlist':<8} {'cells':>8} {'R':>8} {'L':>8} {'SL':>8} {'SL %':>7} {'limit %':>8}  result")
    for name, stage, cells, counts, share, status in rows:
        print(f"{name:<16} {stage:<8} {cells:>8} {counts['R']:>8} {counts['L']:>8} {counts['SL']:>8} "
              f"{share:>7.1f} {args.limit_pct:>8.1f}  {status}")
    print("Physical-only cells (taps, fill, decap) and hardened blocks are left out; "
          "the synthesized netlists are shown, only the final ones are judged.")
    if all(verdicts):
        print(f"PASS slvt_share: every level at most {args.limit_pct:g}% SLVT")
        return 0
    print(f"FAIL slvt_share: a level is over {args.limit_pct:g}% SLVT")
    return 1


if __name__ == "__main__":
    sys.exit(main())
