"""Pass schedules for grouped 3x3 convolutions of 16 channels."""

import functools
import math
import sys

import numpy as np

from conv_model import CHANNELS, ROWS, Engine, groups_of, lanes_words

# A schedule covers S output lines in a round of passes. Each pass places rows
# (input channel i, input line offset iy, pixel offset ix) against columns
# (output channel o, output line offset dy, pixel offset dx). A column adds
# one piece of its output's taps: a block of input channels of the group
# times a rectangle of kernel rows and kernel columns. The cell of row
# (i, iy, ix) holds tap (iy - dy, ix - dx) when the piece contains it. Every
# tap of every output is made exactly once over the round, and the next round
# moves the base line down by S. The search tries ways to cut the taps into
# pieces, S from 1 to MAX_LINES and a few packing orders, and keeps the most
# useful MACs a cycle within TABLE_DEPTH passes. Run this file to print the
# table of results.

# Partitions of the 3 x 3 kernel into rectangles (kernel rows, kernel columns).
# Pieces of one kernel column share lanes of pixel offset 0 across columns,
# which is the horizontal-tap layout; the last one uses lane pixel offsets.
TAP_SPLITS = {
    "k3": [((0, 1, 2), (kx,)) for kx in range(3)],
    "k1": [((ky,), (kx,)) for ky in range(3) for kx in range(3)],
    "k21": [(rows, (kx,)) for rows in ((0, 1), (2,)) for kx in range(3)],
    "k12": [(rows, (kx,)) for rows in ((0,), (1, 2)) for kx in range(3)],
    "p5": [((0,), (0, 1)), ((1,), (0, 1)), ((2,), (0, 1)), ((0, 1), (2,)), ((2,), (2,))],
}
MAX_LINES = 6
ORDERS = ("piece", "line", "row")


def column_offset(kernel_columns):
    """dx of a column; every output pixel of the layer then has one slot.

    A piece of one kernel column kx uses dx = -kx with lanes at pixel offset
    0. A piece of several uses dx = -1 with lanes at kx - 1, because dx = 0
    would leave pixel 0 of each line without a slot.
    """
    if len(kernel_columns) == 1:
        return -kernel_columns[0]
    return -1


def piece_cells(piece, dy):
    _, kernel_rows, kernel_columns = piece
    dx = column_offset(kernel_columns)
    return {(dy + ky, kx + dx) for ky in kernel_rows for kx in kernel_columns}


def balanced_blocks(channels, count):
    size, extra = divmod(len(channels), count)
    blocks, start = [], 0
    for index in range(count):
        length = size + (1 if index < extra else 0)
        blocks.append(tuple(channels[start:start + length]))
        start += length
    return blocks


def piece_schemes(size, extra=2):
    """Ways to cut the taps of a group into pieces of at most ROWS products."""
    schemes = []
    for split, rectangles in TAP_SPLITS.items():
        largest = max(len(k) * len(x) for k, x in rectangles)
        if largest > ROWS:
            continue
        fewest = math.ceil(size / (ROWS // largest))
        for count in range(fewest, min(size, fewest + extra) + 1):
            schemes.append((f"{split}/{count}", rectangles, count))
    return schemes


def pieces_of(group, scheme):
    """Pieces (channels, kernel rows, kernel columns) and the one with the bias."""
    _, rectangles, count = scheme
    blocks = balanced_blocks(group, min(count, len(group)))
    pieces = [(block, k, x) for block in blocks for k, x in rectangles]
    bias = next(index for index, piece in enumerate(pieces) if column_offset(piece[2]) == -1)
    return pieces, bias


def cell_products(rows, column):
    o, dy, dx, (block, kernel_rows, kernel_columns), _ = column
    return [(i, iy - dy, ix - dx) for i, iy, ix in rows
            if i in block and iy - dy in kernel_rows and ix - dx in kernel_columns]


class Schedule:
    """One round of passes; rows are (i, iy, ix), columns (o, dy, dx, piece, bias)."""

    def __init__(self, group_size, lines, passes, scheme):
        self.group_size = group_size
        self.lines = lines
        self.passes = passes
        self.scheme = scheme

    @property
    def length(self):
        return len(self.passes)

    def useful_products(self):
        return sum(len(cell_products(rows, column)) for rows, columns in self.passes
                   for column in columns)

    def macs_per_cycle(self):
        return self.useful_products() / self.length

    def check(self):
        """Every (o, line, i, ky, kx) of the round made exactly once, one bias each."""
        seen = {}
        for rows, columns in self.passes:
            assert len(rows) <= ROWS and len(set(rows)) == len(rows)
            for column in columns:
                for i, ky, kx in cell_products(rows, column):
                    key = (column[0], column[1], i, ky, kx)
                    seen[key] = seen.get(key, 0) + 1
        for group in groups_of(self.group_size):
            for o in group:
                for dy in range(self.lines):
                    for i in group:
                        for ky in range(3):
                            for kx in range(3):
                                assert seen.pop((o, dy, i, ky, kx), 0) == 1, (o, dy, i, ky, kx)
        assert not seen, seen
        bias = {}
        for _, columns in self.passes:
            for o, dy, dx, _, has_bias in columns:
                if has_bias:
                    assert dx == -1
                    bias[(o, dy)] = bias.get((o, dy), 0) + 1
        assert bias == {(o, dy): 1 for o in range(CHANNELS) for dy in range(self.lines)}


def pack(group_size, schemes, lines, columns, order, limit):
    """First-fit packing of the column demand into passes of ROWS rows."""
    groups = groups_of(group_size)
    items = []
    for group, scheme in zip(groups, schemes):
        pieces, bias = pieces_of(group, scheme)

        # Pieces that need the same lanes share one item, output channel first
        for dy in range(lines):
            shared = {}
            for index, piece in enumerate(pieces):
                key = (piece[0], frozenset(piece_cells(piece, dy)))
                shared.setdefault(key, []).append((index, piece))
            for (block, cells), members in shared.items():
                work = [(o, piece, index == bias) for o in group for index, piece in members]
                items.append({"block": block, "dy": dy, "cells": set(cells), "work": work})
    if order == "line":
        items.sort(key=lambda item: item["dy"])
    elif order == "row":
        items.sort(key=lambda item: (min(cell[0] for cell in item["cells"]), item["dy"]))

    passes = []
    while any(item["work"] for item in items):
        if len(passes) == limit:
            return None
        cells = {}
        used_rows = 0
        placed = []
        for item in items:
            if not item["work"] or len(placed) == columns:
                continue
            block = item["block"]
            current = cells.get(block, set())
            added = item["cells"] - current
            if used_rows + len(block) * len(added) > ROWS:
                continue
            cells[block] = current | item["cells"]
            used_rows += len(block) * len(added)
            take = min(len(item["work"]), columns - len(placed))
            for o, piece, has_bias in item["work"][:take]:
                placed.append((o, item["dy"], column_offset(piece[2]), piece, has_bias))
            item["work"] = item["work"][take:]
        rows = [(i, iy, ix) for block, block_cells in cells.items()
                for iy, ix in sorted(block_cells) for i in block]
        passes.append((rows, placed))
    return passes


@functools.lru_cache(maxsize=None)
def search(group_size, engine):
    """Best schedule over piece schemes, lines per round and packing order."""
    groups = groups_of(group_size)
    main_schemes = piece_schemes(group_size)
    last_schemes = piece_schemes(len(groups[-1]), 0) if len(groups[-1]) != group_size else None
    best = None
    for main in main_schemes:
        for last in (last_schemes or [None]):
            schemes = [main] * len(groups)
            if last is not None:
                schemes[-1] = last
            for lines in range(1, MAX_LINES + 1):
                for order in ORDERS:
                    passes = pack(group_size, schemes, lines, engine.n, order,
                                  engine.table_depth)
                    if passes is None:
                        continue
                    name = main[0] if last is None else f"{main[0]}+{last[0]}"
                    schedule = Schedule(group_size, lines, passes, name)
                    key = (schedule.macs_per_cycle(), -schedule.length, -lines)
                    if best is None or key > best[0]:
                        best = (key, schedule)
    schedule = best[1]
    schedule.check()
    return schedule


def row_bound(group_size, engine):
    """At most three useful cells per input line, output line and channel pair.

    A row carries one input line of one channel, which meets three output
    lines of g output channels, so it has at most 9g useful cells, and never
    more than N.
    """
    return ROWS * min(engine.n, 9 * group_size)


def column_bound(group_size, engine):
    """A column serves one output location: at most 9g taps, and ROWS rows."""
    return engine.n * min(9 * group_size, ROWS)


def cover_bound(group_size, engine):
    """Each output location needs 9g products, in columns of at most ROWS."""
    products = 0
    column_passes = 0
    for group in groups_of(group_size):
        taps = 9 * len(group)
        products += len(group) * taps
        column_passes += len(group) * math.ceil(taps / ROWS)
    return engine.n * products / column_passes


class Layer:
    """Concrete passes of a schedule for one kernel, with the lanes placed."""

    def __init__(self, schedule, kernel, bias, engine, rng, base=0):
        self.schedule = schedule
        self.engine = engine
        self.base = base
        self.entries = []
        for rows, columns in schedule.passes:
            self.entries.append(self._entry(rows, columns, kernel, bias, rng))

    def _entry(self, rows, columns, kernel, bias, rng):
        n = self.engine.n
        lane_of = {}
        for lane, tag in zip(rng.permutation(ROWS)[:len(rows)], rows):
            lane_of[tag] = int(lane)
        row_of = {}
        for row, tag in zip(rng.permutation(ROWS)[:len(rows)], rows):
            row_of[tag] = int(row)
        row_lane = [int(lane) for lane in rng.integers(0, ROWS, ROWS)]
        mask = 0
        for tag, row in row_of.items():
            row_lane[row] = lane_of[tag]
            mask |= 1 << row

        weights = np.zeros((ROWS, n), dtype=np.int64)
        column_bias = np.zeros(n, dtype=np.int64)
        lane_map = [(0, 0, 0, 0)] * n
        for column, entry in enumerate(columns):
            o, dy, dx, piece, has_bias = entry
            block, kernel_rows, kernel_columns = piece
            for (i, iy, ix), row in row_of.items():
                if i in block and iy - dy in kernel_rows and ix - dx in kernel_columns:
                    weights[row, column] = kernel[o, i, iy - dy, ix - dx]
            if has_bias:
                column_bias[column] = bias[o]
            lane_map[column] = (1, o, dy, dx)

        # Give unused columns random work; the accumulator drops them
        for column in range(n):
            if not lane_map[column][0]:
                weights[:, column] = rng.integers(-128, 128, ROWS) * ((mask >> np.arange(ROWS)) & 1)
                column_bias[column] = rng.integers(-1 << 20, 1 << 20)

        lanes = [None] * ROWS
        for tag, lane in lane_of.items():
            lanes[lane] = tag
        return {"row_lane": row_lane, "mask": mask, "weights": weights,
                "bias": column_bias, "lane_map": lane_map, "lanes": lanes}

    def table_writes(self):
        writes = []
        for index, entry in enumerate(self.entries):
            address = 0x100 + 16 * ((self.base + index) % self.engine.table_depth)
            low, high = lanes_words(entry["row_lane"])
            writes += [(address, low), (address + 4, high), (address + 8, entry["mask"])]
        return writes


def bound(group_size, engine):
    return min(row_bound(group_size, engine), column_bound(group_size, engine),
               cover_bound(group_size, engine))


def table(engine):
    rows = []
    for group_size in range(1, CHANNELS + 1):
        rows.append((group_size, search(group_size, engine), bound(group_size, engine)))
    return rows


def main():
    engine = Engine()
    print(f"array 16 x {engine.n} (COLS = {engine.cols}), table depth {engine.table_depth}")
    print(f"{'group':>5} {'passes':>6} {'lines':>5} {'MACs/cycle':>10} {'bound':>6}  pieces")
    for group_size, schedule, limit in table(engine):
        print(f"{group_size:5d} {schedule.length:6d} {schedule.lines:5d} "
              f"{schedule.macs_per_cycle():10.1f} {limit:6.1f}  {schedule.scheme}")
        sys.stdout.flush()


if __name__ == "__main__":
    main()
