"""Exact column plans and pass rows for grouped 3x3 layouts."""

import argparse
import itertools
import json
import random
import sys
import time

from ortools.sat.python import cp_model

from conv_model import CHANNELS, ROOT, ROWS, Engine
from schedule import LAYOUTS, LAYOUTS_HEADER, OFFSETS, TAPS, tap_of

# Rows of a product layout: every channel of the group at the same positions
# (line offset iy, pixel offset ix), so one pass of 16 rows holds 16 / g of
# them and the nine taps of every channel are cut the same way.
SEED = 2
ITERATIONS = 2000
SOLVER_SECONDS = 20
G8_START = [[(0, 0), (1, 0)], [(1, 0), (2, 0)], [(2, 0), (3, 0)], [(3, 0), (4, 0)],
            [(1, -1), (1, 0)], [(2, -1), (2, 0)], [(3, -1), (3, 0)]]


class SearchUndecided(RuntimeError):
    """The solver stopped at its time limit without an answer."""


def positions_of(lines):
    return [(iy, ix) for iy in range(lines + 2) for ix in (-1, 0, 1)]


def visible_taps(positions, dy, dx):
    taps = (tap_of(iy, ix, dy, dx) for iy, ix in positions)
    return frozenset(tap for tap in taps if tap is not None)


def covers(columns, limit):
    """Minimal covers of the nine taps by at most limit columns (indices into columns)."""
    found = set()

    def extend(chosen, covered):
        if len(covered) == len(TAPS):
            for column in chosen:
                rest = set().union(*(columns[other][1] for other in chosen if other != column))
                if columns[column][1] <= rest:
                    return
            found.add(tuple(sorted(chosen)))
            return
        if len(chosen) == limit:
            return
        tap = next(tap for tap in TAPS if tap not in covered)
        for index, (_, taps) in enumerate(columns):
            if tap in taps and index not in chosen:
                extend(chosen + [index], covered | taps)

    extend([], frozenset())
    return sorted(found)


def partition(plan):
    """Give each tap to one column of a minimal cover, unique taps first."""
    owner = {}
    for index, (_, taps) in enumerate(plan):
        for tap in taps:
            if sum(tap in other for _, other in plan) == 1:
                owner[tap] = index
    for tap in TAPS:
        if tap not in owner:
            owner[tap] = next(index for index, (_, taps) in enumerate(plan) if tap in taps)
    return [(label, sorted(tap for tap in TAPS if owner[tap] == index))
            for index, (label, _) in enumerate(plan)]


def plan_program(positions, lines, outputs, capacity, limit=6, seconds=SOLVER_SECONDS):
    """Least column overflow over the passes, and the plans that reach it.

    positions lists each pass's row positions and capacity its columns. A
    plan is one output location's columns, and every location of a line
    offset may take a different plan. Taps that no pass can reach go to a
    spare pass of every position with no room, whose load counts four times.
    """
    positions = list(positions) + [positions_of(lines)]
    capacity = list(capacity) + [0]
    spare = len(positions) - 1
    model = cp_model.CpModel()
    load = {index: [] for index in range(len(positions))}
    chosen = {}
    for dy in range(lines):
        columns = []
        for index, rows in enumerate(positions):
            for dx in OFFSETS:
                taps = visible_taps(rows, dy, dx)
                if taps:
                    columns.append(((index, dx), taps))
        plans = [plan for plan in covers(columns, limit)
                 if any(columns[k][0][1] == -1 for k in plan)]
        counts = [model.NewIntVar(0, outputs, "") for _ in plans]
        model.Add(sum(counts) == outputs)
        for count, plan in zip(counts, plans):
            for k in plan:
                load[columns[k][0][0]].append(count)
        chosen[dy] = (columns, plans, counts)

    excess = []
    for index in range(len(positions)):
        over = model.NewIntVar(0, outputs * 3 * lines * len(positions), "")
        model.Add(sum(load[index]) - capacity[index] <= over)
        excess.append(over * (4 if index == spare else 1))
    model.Minimize(sum(excess))

    solver = cp_model.CpSolver()
    solver.parameters.max_time_in_seconds = seconds
    solver.parameters.num_workers = 1
    status = solver.Solve(model)
    if status != cp_model.OPTIMAL:
        raise SearchUndecided(f"column plans: {solver.StatusName(status)} after {seconds} s")
    result = {}
    for dy, (columns, plans, counts) in chosen.items():
        result[dy] = [(solver.Value(count), partition([columns[k] for k in plan]))
                      for plan, count in zip(plans, counts) if solver.Value(count)]
    return int(solver.ObjectiveValue()), result


def search_rows(lines, outputs, start, seed=SEED, iterations=ITERATIONS, capacity=None):
    """Local search over each pass's positions until every plan fits."""
    rng = random.Random(seed)
    capacity = capacity or [Engine().n] * len(start)
    sizes = [len(rows) for rows in start]
    choices = {size: [list(rows) for rows in itertools.combinations(positions_of(lines), size)]
               for size in set(sizes)}
    current = [list(rows) for rows in start]
    best, plans = plan_program(current, lines, outputs, capacity)
    for step in range(iterations):
        if best == 0:
            return current, plans, step
        trial = [list(rows) for rows in current]
        index = rng.randrange(len(trial))
        trial[index] = rng.choice(choices[sizes[index]])
        value, trial_plans = plan_program(trial, lines, outputs, capacity)
        if value <= best or rng.random() < 0.01:
            current, best, plans = trial, value, trial_plans
        if step % 100 == 0:
            print(f"  step {step}: overflow {best}")
            sys.stdout.flush()
    return None, None, iterations


def product_relaxation(lines, capacity, positions, outputs=8, seconds=60, threads=2):
    """Feasibility of product rows with the output channels counted, not named.

    Pass p holds positions[p] positions and capacity[p] columns. A piece is
    a column label (dy, dx) of a pass with the taps it adds, and its count is
    the number of output channels that use it. Every (dy, tap) must be added
    exactly outputs times, every label serves at most outputs channels and
    every line offset needs outputs columns of dx = -1 for the bias. Every
    real layout gives a solution, so INFEASIBLE rules the case out, and
    FEASIBLE proves nothing.
    """
    model = cp_model.CpModel()
    grid = positions_of(lines)
    passes = range(len(capacity))
    present = {(p, q): model.NewBoolVar("") for p in passes for q in grid}
    added = {}
    bias = {dy: [] for dy in range(lines)}
    for p in passes:
        model.Add(sum(present[p, q] for q in grid) <= positions[p])
        load = []
        for dy in range(lines):
            for dx in OFFSETS:
                seen = [(q, tap_of(q[0], q[1], dy, dx)) for q in grid]
                seen = [(q, tap) for q, tap in seen if tap is not None]
                label = []
                for size in range(1, positions[p] + 1):
                    for piece in itertools.combinations(seen, size):
                        count = model.NewIntVar(0, outputs, "")
                        for q, tap in piece:
                            model.Add(count <= outputs * present[p, q])
                            added.setdefault((dy, tap), []).append(count)
                        label.append(count)
                model.Add(sum(label) <= outputs)
                load += label
                if dx == -1:
                    bias[dy] += label
        model.Add(sum(load) <= capacity[p])
    for dy in range(lines):
        model.Add(sum(bias[dy]) >= outputs)
        for tap in TAPS:
            model.Add(sum(added[dy, tap]) == outputs)

    # Order passes of equal size by their positions
    weight = {q: 1 << index for index, q in enumerate(grid)}
    for p in passes[:-1]:
        if (capacity[p], positions[p]) == (capacity[p + 1], positions[p + 1]):
            model.Add(sum(weight[q] * present[p, q] for q in grid)
                      <= sum(weight[q] * present[p + 1, q] for q in grid))

    solver = cp_model.CpSolver()
    solver.parameters.max_time_in_seconds = seconds
    solver.parameters.num_workers = threads
    return solver.StatusName(solver.Solve(model))


def solve(model, seconds, threads):
    """Solve a program with the fixed seed; returns the status name and the solver."""
    solver = cp_model.CpSolver()
    solver.parameters.max_time_in_seconds = seconds
    solver.parameters.num_workers = threads
    solver.parameters.random_seed = SEED
    return solver.StatusName(solver.Solve(model)), solver


def channel_program(lines, capacity, seconds, threads=4, columns_each=None, group=4, total=None,
                    line_rows=None, same_positions=False):
    """One group with rows named per channel, every term solved exactly.

    Pass p holds at most capacity[p] = (rows, columns), and total, when
    given, bounds the rows and columns of all passes together. A row is
    (i, iy, ix) and a column (o, dy, dx) with the taps it adds. Every term of
    the group's output locations is made exactly once, every column adds at
    least one and at most ROWS terms, and columns_each, when given, fixes the
    columns of every output location. line_rows, when given, fixes the rows
    of every channel on each input line over all passes. same_positions
    puts every channel of the group at the same positions in each pass, which
    narrows the search to layouts of that kind. Returns the status and, when
    solved, the passes.
    """
    model = cp_model.CpModel()
    grid = positions_of(lines)
    passes = range(len(capacity))
    channels = range(group)
    row = {(p, i) + q: model.NewBoolVar("") for p in passes for i in channels for q in grid}
    column = {(p, o, dy, dx): model.NewBoolVar("") for p in passes for o in channels
              for dy in range(lines) for dx in OFFSETS}
    makers = {}
    added = {key: [] for key in column}
    for (p, o, dy, dx), present in column.items():
        for i in channels:
            for iy, ix in grid:
                tap = tap_of(iy, ix, dy, dx)
                if tap is None:
                    continue
                made = model.NewBoolVar("")
                model.AddImplication(made, row[p, i, iy, ix])
                model.AddImplication(made, present)
                makers.setdefault((o, dy, i) + tap, []).append(made)
                added[p, o, dy, dx].append(((i,) + tap, made))
    for choices in makers.values():
        model.AddExactlyOne(choices)
    for key, terms in added.items():
        model.Add(sum(made for _, made in terms) <= ROWS)
        model.Add(sum(made for _, made in terms) >= column[key])
    for p, (rows, columns) in enumerate(capacity):
        model.Add(sum(row[p, i, iy, ix] for i in channels for iy, ix in grid) <= rows)
        model.Add(sum(column[key] for key in column if key[0] == p) <= columns)
    if total is not None:
        model.Add(sum(row.values()) <= total[0])
        model.Add(sum(column.values()) <= total[1])

        # Order passes of equal size by their rows, busiest first
        for p in passes[:-1]:
            if capacity[p] == capacity[p + 1]:
                model.Add(sum(var for key, var in row.items() if key[0] == p)
                          >= sum(var for key, var in row.items() if key[0] == p + 1))
    if same_positions:
        for (p, i, iy, ix), var in row.items():
            if i:
                model.Add(var == row[p, 0, iy, ix])
    if line_rows is not None:
        for i in channels:
            for iy, count in enumerate(line_rows):
                model.Add(sum(row[p, i, iy, ix] for p in passes for ix in (-1, 0, 1)) == count)
    if columns_each is not None:
        for o in channels:
            for dy in range(lines):
                model.Add(sum(column[p, o, dy, dx] for p in passes for dx in OFFSETS)
                          == columns_each)

    status, solver = solve(model, seconds, threads)
    if status not in ("OPTIMAL", "FEASIBLE"):
        return status, None
    found = []
    for p in passes:
        rows = sorted([i, iy, ix] for (q, i, iy, ix), var in row.items()
                      if q == p and solver.Value(var))
        columns = []
        for (q, o, dy, dx), present in column.items():
            if q == p and solver.Value(present):
                taps = sorted(list(term) for term, made in added[q, o, dy, dx]
                              if solver.Value(made))
                columns.append([o, dy, dx, taps])
        found.append({"rows": rows, "columns": columns})
    return status, found


def tap_program(lines, capacity, seconds, threads=4, outputs=4, implied=True):
    """One group of 4 whose channels share their positions, solved by taps.

    Every channel of the group sits at the same positions (iy, ix) in a pass,
    and a column takes the term of a tap from every channel at once, so that
    a position stands for four rows and a column adds at most ROWS / 4 taps.
    Pass p holds at most capacity[p] = (positions, columns). Every tap of
    every output location of the outputs output channels is made exactly
    once. With outputs = 1 the output channels are alike: each pass holds the
    same columns for all four, and capacity counts the columns of one. This
    is a narrower class of layouts than channel_program's, solved faster.
    The program also states four sums that its constraints imply, which let
    the solver rule shares out by counting: every output location needs at
    least three columns (nine taps, at most four a column), a column adds no
    more taps than its pass has positions that it sees, a position makes no
    more taps than its pass has columns, and the taps made at the positions
    of each input line add up to the terms whose input lies on it. implied =
    False leaves them out, for a test that they cut no layout off.
    Returns the status and, when solved, the positions of each pass.
    """
    model = cp_model.CpModel()
    grid = positions_of(lines)
    passes = range(len(capacity))
    position = {(p,) + q: model.NewBoolVar("") for p in passes for q in grid}
    column = {(p, o, dy, dx): model.NewBoolVar("") for p in passes for o in range(outputs)
              for dy in range(lines) for dx in OFFSETS}
    makers = {}
    added = {key: [] for key in column}
    uses = {}
    for (p, o, dy, dx), present in column.items():
        seen = []
        for iy, ix in grid:
            tap = tap_of(iy, ix, dy, dx)
            if tap is None:
                continue
            made = model.NewBoolVar("")
            model.AddImplication(made, position[p, iy, ix])
            model.AddImplication(made, present)
            makers.setdefault((o, dy) + tap, []).append(made)
            added[p, o, dy, dx].append(made)
            uses.setdefault((p, iy, ix), []).append(made)
            seen.append(position[p, iy, ix])
        if implied:
            model.Add(sum(added[p, o, dy, dx]) <= sum(seen))
    for choices in makers.values():
        model.AddExactlyOne(choices)
    for key, taps in added.items():
        model.Add(sum(taps) <= ROWS // 4)
        model.Add(sum(taps) >= column[key])
    for p, (positions, columns) in enumerate(capacity):
        model.Add(sum(position[p, iy, ix] for iy, ix in grid) <= positions)
        model.Add(sum(column[key] for key in column if key[0] == p) <= columns)

    # Sums that the constraints above imply
    if implied:
        for o in range(outputs):
            for dy in range(lines):
                model.Add(sum(column[p, o, dy, dx] for p in passes for dx in OFFSETS) >= 3)
        for (p, iy, ix), made in uses.items():
            model.Add(sum(made) <= min(len(made), capacity[p][1]) * position[p, iy, ix])
        for line in range(lines + 2):
            terms = sum(dy + ky == line for _, dy, ky, _ in makers)
            model.Add(sum(sum(made) for (_, iy, _), made in uses.items() if iy == line) == terms)

    status, solver = solve(model, seconds, threads)
    if status not in ("OPTIMAL", "FEASIBLE"):
        return status, None
    return status, [sorted(q[1:] for q, var in position.items() if q[0] == p and solver.Value(var))
                    for p in passes]


def plans_text(layout):
    lines = [f'  "{name}": {json.dumps(layout[name])},'
             for name in ("group", "lines", "columns", "positions")]
    lines.append('  "plans": {')
    for dy_index, (dy, plans) in enumerate(layout["plans"].items()):
        lines.append(f'   "{dy}": [')
        for index, plan in enumerate(plans):
            comma = "," if index < len(plans) - 1 else ""
            lines.append(f"    {json.dumps(plan)}{comma}")
        lines.append("   ]" + ("," if dy_index < len(layout["plans"]) - 1 else ""))
    lines.append("  }")
    return lines


def passes_text(layout):
    lines = [f'  "{name}": {json.dumps(layout[name])},' for name in ("group", "lines", "columns")]
    lines.append('  "passes": [')
    for index, entry in enumerate(layout["passes"]):
        lines.append(f'   {{"shared": {json.dumps(entry["shared"])}, '
                     f'"rows": {json.dumps(entry["rows"])}, "columns": [')
        for k, column in enumerate(entry["columns"]):
            comma = "," if k < len(entry["columns"]) - 1 else ""
            lines.append(f"    {json.dumps(column)}{comma}")
        lines.append("   ]}" + ("," if index < len(layout["passes"]) - 1 else ""))
    lines.append("  ]")
    return lines


def write_layouts(layouts):
    # One plan a line, to keep the file readable in a diff
    lines = [LAYOUTS_HEADER, "{"]
    for key_index, (key, layout) in enumerate(layouts.items()):
        lines.append(f' "{key}": {{')
        if "passes" in layout:
            lines += passes_text(layout)
        else:
            lines += plans_text(layout)
        lines.append(" }" + ("," if key_index < len(layouts) - 1 else ""))
    lines.append("}")
    text = "\n".join(lines) + "\n"
    LAYOUTS.write_text(text)
    print(f"wrote {LAYOUTS.relative_to(ROOT)}")


def g8_layout():
    """Seven passes of product rows for one group of 8 over three lines."""
    engine = Engine()
    outputs = 8
    per_position = ROWS // outputs
    print(f"group of 8, 3 lines, 7 passes of {per_position} positions and {engine.n} columns")
    rows, plans, steps = search_rows(3, outputs, G8_START)
    if rows is None:
        raise SearchUndecided(f"no layout after {steps} steps")
    print(f"  found after {steps} steps: {rows}")
    return {"group": 8, "lines": 3, "columns": engine.n, "positions": rows,
            "plans": {str(dy): plans[dy] for dy in sorted(plans)}}


# Three passes of one group of 4 and its quarter of a pass that all four
# groups share, which gives 5 lines in 13 passes
G4_CAPACITY = [(ROWS, 20)] * 3 + [(ROWS // 4, 5)]


def g4_layout(seconds):
    """Rows named per channel for one group of 4 over five lines."""
    engine = Engine()
    print(f"group of 4, 5 lines, passes of (rows, columns) {G4_CAPACITY}, last one shared")
    sys.stdout.flush()
    begin = time.time()
    status, found = channel_program(5, G4_CAPACITY, seconds)
    print(f"  channel program: {status} in {time.time() - begin:.1f} s")
    if found is None:
        raise SearchUndecided(f"group of 4: {status} after {seconds} s")

    # Give each location's bias to its first column of dx = -1
    given = set()
    passes = []
    for index, entry in enumerate(found):
        for column in entry["columns"]:
            o, dy, dx, _ = column
            bias = dx == -1 and (o, dy) not in given
            if bias:
                given.add((o, dy))
            column.append(bias)
        passes.append({"shared": index == len(found) - 1, "rows": entry["rows"],
                       "columns": entry["columns"]})
    return {"group": 4, "lines": 5, "columns": engine.n, "passes": passes}


# Product-row cases that the relaxation rules out for a group of 8, as
# (lines, passes of two positions, half passes of one position and 10 columns)
PROOFS = [(2, 4, 0), (2, 4, 1), (3, 6, 0)]

# Rounds of one group of 4 at 240 and 230.4 MACs a cycle, as (lines, columns
# and positions of each pass, first rows). A pass of fewer than 20 columns is
# the group's share of a pass that it splits with another group.
G4_TRIALS = [
    (5, [(20, 4)] * 3, [[(0, 0), (1, 0), (2, 0), (3, 0)], [(1, 0), (2, 0), (3, 0), (4, 0)],
                        [(3, 0), (4, 0), (5, 0), (6, 0)]]),
    (4, [(20, 4), (20, 4), (10, 2)], [[(0, 0), (1, 0), (2, 0), (3, 0)],
                                      [(2, 0), (3, 0), (4, 0), (5, 0)], [(1, 0), (2, 0)]]),
    (2, [(20, 4), (5, 1)], [[(0, 0), (1, 0), (2, 0), (3, 0)], [(1, 0)]]),
]


def prove(seconds):
    failed = 0
    for lines, full, half in PROOFS:
        capacity = [20] * full + [10] * half
        positions = [2] * full + [1] * half
        start = time.time()
        status = product_relaxation(lines, capacity, positions, seconds=seconds)
        print(f"{lines} lines, {full} passes + {half} half: {status} in {time.time() - start:.1f} s")
        failed += status != "INFEASIBLE"
    return failed


def g4_trials(seconds, iterations):
    """Search and relaxation for each round of a group of 4 above 216."""
    for lines, passes, start in G4_TRIALS:
        capacity = [columns for columns, _ in passes]
        positions = [count for _, count in passes]
        print(f"group of 4, {lines} lines, passes {passes}")
        rows, _, steps = search_rows(lines, 4, start, iterations=iterations, capacity=capacity)
        print(f"  search: {'found ' + str(rows) if rows else 'none'} after {steps} steps")
        begin = time.time()
        status = product_relaxation(lines, capacity, positions, outputs=4, seconds=seconds,
                                    threads=1)
        print(f"  relaxation: {status} in {time.time() - begin:.1f} s")
        sys.stdout.flush()


# Rounds of one group of 4 with rows named per channel, as (lines, (rows,
# columns) of each pass, columns of every output location or None). A pass of
# fewer than 16 rows is the group's share of a pass that groups split.
G4_CHANNEL_TRIALS = [
    (5, [(ROWS, 20)] * 3, 3),
    (5, G4_CAPACITY, None),
    (2, [(ROWS, 20), (4, 5)], None),
    (4, [(ROWS, 20)] * 2 + [(8, 10)], None),
    (6, [(ROWS, 20)] * 3 + [(12, 15)], None),
]


def g4_channel_trials(seconds, threads):
    """Exact program for each round of a group of 4; a time-out stays undecided."""
    undecided = 0
    for lines, capacity, columns_each in G4_CHANNEL_TRIALS:
        print(f"group of 4, {lines} lines, passes {capacity}"
              + (f", {columns_each} columns a location" if columns_each else ""))
        sys.stdout.flush()
        begin = time.time()
        status, _ = channel_program(lines, capacity, seconds, threads, columns_each)
        verdict = {"OPTIMAL": "FOUND", "FEASIBLE": "FOUND", "INFEASIBLE": "INFEASIBLE"}
        print(f"  {verdict.get(status, 'UNDECIDED')} ({status}) in {time.time() - begin:.1f} s")
        sys.stdout.flush()
        undecided += status not in verdict
    return undecided


# Shares of a round of 6 lines in 15 passes (230.4 MACs a cycle) for one group
# of 4 with three passes of its own, as (program, lines, capacity, outputs).
# The three passes that the groups share give them 12 positions and 60 columns
# in all. The 5-line case is the stored layout's kind, found as a check.
G4_SIX_TRIALS = [
    ("taps", 5, [(4, 20)] * 3 + [(1, 5)], 4),
    ("taps", 6, [(4, 5)] * 3 + [(1, 1)] * 3, 1),
    ("taps", 6, [(4, 20)] * 3 + [(1, 5)] * 3, 4),
    ("taps", 6, [(4, 20)] * 3 + [(3, 15)], 4),
    ("taps", 6, [(4, 20)] * 3 + [(2, 10), (1, 5)], 4),
    ("taps", 6, [(4, 20)] * 3 + [(3, 12)], 4),
    ("channels", 6, [(ROWS, 20)] * 3 + [(4, 5)] * 3, 4),
]


def g4_six_trials(seconds, threads, only=None):
    """The shares of G4_SIX_TRIALS; a time-out stays undecided."""
    undecided = 0
    for index, (program, lines, capacity, outputs) in enumerate(G4_SIX_TRIALS):
        if only is not None and index not in only:
            continue
        print(f"trial {index}: {program} program, {lines} lines, passes {capacity}"
              + (", output channels alike" if outputs == 1 else ""))
        sys.stdout.flush()
        begin = time.time()
        if program == "taps":
            status, found = tap_program(lines, capacity, seconds, threads, outputs)
        else:
            status, found = channel_program(lines, capacity, seconds, threads,
                                            same_positions=True)
            found = found and [sorted({(iy, ix) for _, iy, ix in entry["rows"]})
                               for entry in found]
        verdict = {"OPTIMAL": "FOUND", "FEASIBLE": "FOUND", "INFEASIBLE": "INFEASIBLE"}
        print(f"  {verdict.get(status, 'UNDECIDED')} ({status}) in {time.time() - begin:.1f} s")
        if found:
            print(f"  positions of each pass: {found}")
        sys.stdout.flush()
        undecided += status not in verdict
    return undecided


# Rounds above the best layout found and up to the bound, as (lines, passes)
ROUNDS = {4: [(2, 5), (4, 10), (5, 12), (6, 15)],
          8: [(1, 4), (2, 8), (2, 9), (3, 12), (3, 13), (4, 16)]}


def line_terms(lines, group):
    """Terms of one input channel whose input lies on each line of the round."""
    return [group * 3 * sum(0 <= iy - dy <= 2 for dy in range(lines)) for iy in range(lines + 2)]


def side_terms(lines, group):
    """Most terms that a row at pixel offset -1 or 1 can make in a round."""
    return max(group * sum(tap_of(iy, ix, dy, -1) is not None for dy in range(lines))
               for iy in range(lines + 2) for ix in (-1, 1))


def round_proof(lines, passes, seconds, threads, group):
    """Rule out a round by counting rows, then passes, then exactly.

    A row makes at most one term in each of the N columns of its pass, so a
    channel needs ceil(terms / N) rows on each input line. For groups of 4,
    when the round has exactly that many rows, each of the two rows of an
    inner line (36 terms) makes at least 16 terms, so it lies at pixel offset 0 and its pass
    holds at least 16 columns of its group. Call such a pass a home pass of
    the group. Homes of two groups never share a pass, and the two rows of
    an inner line lie in two homes. The single row of line 0 makes 12 terms,
    so its pass holds the 12 columns of line offset 0 of every channel of
    the group. No home of another group can hold them, and no home of a
    group with two homes either, beside the 16 columns of its last inner
    line. Line S + 1 and the first inner line behave alike, so a group with
    two homes has two more passes of its own.
    """
    engine = Engine()
    n = engine.n
    groups = CHANNELS // group
    terms = line_terms(lines, group)
    least = [-(-count // n) for count in terms]
    needed, held = CHANNELS * sum(least), ROWS * passes
    print(f"{lines} lines in {passes} passes: terms a line {terms}, rows a line {least}, "
          f"{needed} rows for {held}")
    if needed > held:
        return "INFEASIBLE", "row count"
    if needed < held:
        return "UNDECIDED", f"{held - needed} rows to spare, no count applies"

    # Check each step of the pass count
    inner = [iy for iy, count in enumerate(terms) if count == 9 * group and least[iy] == 2]
    fewest_uses = 9 * group - n
    edge_columns = 3 * group
    steps = [lines >= 4 and inner == list(range(2, lines)),
             fewest_uses > side_terms(lines, group),
             fewest_uses + edge_columns > n,
             2 * edge_columns > n,
             2 * fewest_uses > n]
    print(f"  inner lines {inner}, their rows make at least {fewest_uses} terms, rows at "
          f"pixel offset 1 at most {side_terms(lines, group)}, steps {steps}")
    if not all(steps):
        return "UNDECIDED", "the pass count does not apply"
    fewest_passes = min(4 * two + 3 * (groups - two) for two in range(groups + 1))
    print(f"  homes and edge passes need at least {fewest_passes} passes")
    if fewest_passes > passes:
        return "INFEASIBLE", "pass count"

    # Solve one group exactly with its rows a line fixed
    columns = n * passes - 3 * group * lines * (groups - 1)
    columns_each = 3 if columns == 3 * group * lines else None
    print(f"  one group, rows a line {least}, at most {columns} columns, "
          f"{columns_each} columns a location, {passes} passes")
    sys.stdout.flush()
    begin = time.time()
    status, _ = channel_program(lines, [(ROWS, n)] * passes, seconds, threads, columns_each,
                                group, (group * sum(least), columns), least)
    print(f"  channel program: {status} in {time.time() - begin:.1f} s")
    if status == "INFEASIBLE":
        return status, "exact program"
    return "UNDECIDED", f"exact program {status}"


def round_proofs(group, seconds, threads):
    undecided = 0
    for lines, passes in ROUNDS[group]:
        print(f"group of {group}, {CHANNELS * 9 * group * lines / passes:.1f} MACs per cycle")
        status, reason = round_proof(lines, passes, seconds, threads, group)
        print(f"  {status} ({reason})")
        sys.stdout.flush()
        undecided += status != "INFEASIBLE"
    return undecided


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--write", action="store_true", help="search and write the layouts")
    parser.add_argument("--prove", action="store_true", help="run the product-row relaxations")
    parser.add_argument("--g4", action="store_true", help="try the rounds of a group of 4")
    parser.add_argument("--rounds", type=int, choices=(4, 8),
                        help="rule out the rounds above the best layout of this group size")
    parser.add_argument("--channels", action="store_true",
                        help="try rounds of a group of 4 with rows named per channel")
    parser.add_argument("--six", action="store_true",
                        help="try shares of 6 lines in 15 passes for a group of 4")
    parser.add_argument("--only", type=int, nargs="+", help="with --six, the trials to run")
    parser.add_argument("--seconds", type=float, default=600)
    parser.add_argument("--steps", type=int, default=ITERATIONS)
    parser.add_argument("--threads", type=int, default=4, choices=(1, 2, 3, 4, 8))
    args = parser.parse_args()
    if args.write:
        write_layouts({"8": g8_layout(), "4": g4_layout(args.seconds)})
    if args.g4:
        g4_trials(args.seconds, args.steps)
    if args.channels and g4_channel_trials(args.seconds, args.threads):
        print("UNDECIDED: some rounds were neither found nor proven infeasible")
        return 1
    if args.six and g4_six_trials(args.seconds, args.threads, args.only):
        print("UNDECIDED: some trials were neither found nor proven infeasible")
        return 1
    if args.rounds and round_proofs(args.rounds, args.seconds, args.threads):
        print("UNDECIDED: some rounds were not ruled out")
        return 1
    if args.prove and prove(args.seconds):
        print("some relaxations were not proven infeasible")
        return 1
    return 0


if __name__ == "__main__":
    sys.exit(main())
