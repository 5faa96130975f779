"""Layouts of the throughput table and their checks (python3 tests/model/test_layouts.py)."""

import pathlib
import sys
import unittest

import numpy as np

sys.path.insert(0, str(pathlib.Path(__file__).resolve().parents[2] / "model"))

from conv_model import CHANNELS, ROWS, Accumulator, Engine, direct_conv, psum_pass  # noqa: E402
from gen_cases import lane_values  # noqa: E402
from layout_search import (ROUNDS, channel_program, plan_program,  # noqa: E402
                           product_relaxation, round_proof, tap_program)
from schedule import (Layer, Schedule, ScheduleError, depthwise_slot_bound,  # noqa: E402
                      line_layout, read_layouts, stored_schedule, tap_of)


def accumulate(schedule, engine, seed):
    """Output of a small layer through the lane map, and the direct convolution."""
    rng = np.random.default_rng(seed)
    g = schedule.group_size
    kernel = rng.integers(-127, 128, (CHANNELS, CHANNELS, 3, 3))
    for o in range(CHANNELS):
        for i in range(CHANNELS):
            if o // g != i // g:
                kernel[o, i] = 0
    bias = rng.integers(-5000, 5000, CHANNELS)
    height, width = schedule.lines + 2, 5
    image = rng.integers(-128, 128, (CHANNELS, height, width))
    layer = Layer(schedule, kernel, bias, engine, rng)
    accumulator = Accumulator(CHANNELS, height, width)
    rounds = -(-height // schedule.lines)
    for index in range(rounds * schedule.length):
        entry = layer.entries[index % schedule.length]
        y0 = (index // schedule.length) * schedule.lines - 1
        slots = rng.integers(-128, 128, (width, ROWS))
        for lane, tag in enumerate(entry["lanes"]):
            if tag is not None:
                slots[:, lane] = lane_values(image, tag, y0)
        psums = psum_pass(entry["weights"], entry["bias"], entry["row_lane"], slots)
        accumulator.add_pass(psums, entry["lane_map"], y0)
    return accumulator.out, direct_conv(image, kernel, bias, g)


class LayoutTest(unittest.TestCase):
    def setUp(self):
        self.engine = Engine()

    def check_layout(self, name, schedule, shape, seed):
        """Check a schedule term by term, its size, and a layer accumulated through it."""
        schedule.check(self.engine)
        print(f"{name}: {schedule.length} passes, {schedule.lines} lines, "
              f"{schedule.macs_per_cycle():.1f} MACs per cycle")
        self.assertEqual((schedule.length, schedule.lines), shape)
        out, expected = accumulate(schedule, self.engine, seed)
        self.assertTrue(np.array_equal(out, expected))
        return schedule

    def test_depthwise_lines(self):
        schedule = self.check_layout("depthwise", line_layout(self.engine), (16, 8), 11)
        self.assertEqual(schedule.macs_per_cycle(), 72)

    def test_stored_g8(self):
        self.check_layout("group of 8", stored_schedule(8, self.engine), (14, 3), 12)

    def test_stored_g4(self):
        schedule = self.check_layout("group of 4", stored_schedule(4, self.engine), (13, 5), 13)
        # The last pass holds rows of all four groups
        rows, _ = schedule.passes[-1]
        self.assertEqual({i // 4 for i, _, _ in rows}, {0, 1, 2, 3})

    def test_stored_plans_fit(self):
        # The exact column program finds no overflow for the stored rows
        layout = read_layouts()["8"]
        positions = [[tuple(q) for q in rows] for rows in layout["positions"]]
        overflow, _ = plan_program(positions, layout["lines"], 8, [self.engine.n] * len(positions))
        self.assertEqual(overflow, 0)


class CheckTest(unittest.TestCase):
    """The checker must reject each kind of broken round."""

    def setUp(self):
        self.engine = Engine()
        self.schedule = line_layout(self.engine)

    def broken(self, passes):
        return Schedule(1, self.schedule.lines, passes, "broken")

    def assertRejected(self, passes, text):
        with self.assertRaises(ScheduleError) as raised:
            self.broken(passes).check(self.engine)
        print(f"rejected: {raised.exception}")
        self.assertIn(text, str(raised.exception))

    def test_duplicated_term(self):
        # Give one column of channel 0 a second time in a pass of its own
        rows, columns = self.schedule.passes[0]
        o, dy, dx, taps, _ = columns[4]
        extra = ([row for row in rows if tap_of(row[1], row[2], dy, dx) is not None],
                 [(o, dy, dx, taps, False)])
        self.assertRejected(self.schedule.passes + [extra], "made 2 times")

    def test_missing_term(self):
        rows, columns = self.schedule.passes[3]
        o, dy, dx, taps, bias = columns[0]
        passes = list(self.schedule.passes)
        passes[3] = (rows, [(o, dy, dx, frozenset(sorted(taps)[1:]), bias)] + columns[1:])
        self.assertRejected(passes, "made 0 times")

    def test_pixel_offset_rule(self):
        # A column of dx = 0 cannot take a row at pixel offset 1
        self.assertIsNone(tap_of(1, 1, 0, 0))
        extra = ([(5, 1, 1)], [(5, 0, 0, frozenset({(5, 1, 1)}), False)])
        self.assertRejected(self.schedule.passes + [extra], "that no row makes")

    def test_bias_column(self):
        rows, columns = self.schedule.passes[2]
        passes = list(self.schedule.passes)
        passes[2] = (rows, [column[:4] + (column[2] == 0,) for column in columns])
        self.assertRejected(passes, "in a column of dx = 0")


class BoundTest(unittest.TestCase):
    def test_depthwise_slot_bound(self):
        engine = Engine()
        bound, single = depthwise_slot_bound(engine)
        print(f"depthwise: at most {bound} products a slot")
        self.assertEqual(bound, 75)
        # One row at pixel offset 0 meets nine columns, three such rows need 15
        self.assertEqual(single[1, 9], 9)
        self.assertEqual(single[3, 14], 26)
        self.assertEqual(single[3, 15], 27)
        self.assertLessEqual(line_layout(engine).macs_per_cycle(), bound)

    def test_product_relaxation(self):
        # Two lines of a group of 8 in four passes of two positions cannot be laid out
        status = product_relaxation(2, [20] * 4, [2] * 4, seconds=20)
        print(f"2 lines, 4 passes: {status}")
        self.assertEqual(status, "INFEASIBLE")
        # Five passes can, so the same check fails there
        status = product_relaxation(2, [20] * 5, [2] * 5, seconds=20)
        print(f"2 lines, 5 passes: {status}")
        self.assertIn(status, ("OPTIMAL", "FEASIBLE"))

    def test_round_counts(self):
        # Counts rule out the rounds of groups of 8 above 246.9 and two of groups of 4
        for lines, passes in ROUNDS[8]:
            self.assertEqual(round_proof(lines, passes, 1, 1, 8), ("INFEASIBLE", "row count"))
        self.assertEqual(round_proof(2, 5, 1, 1, 4), ("INFEASIBLE", "row count"))
        self.assertEqual(round_proof(4, 10, 1, 1, 4), ("INFEASIBLE", "pass count"))
        self.assertEqual(round_proof(6, 15, 1, 1, 4)[0], "UNDECIDED")

    def test_tap_program(self):
        # The program by taps finds the kind of the stored 5-line layout
        status, positions = tap_program(5, [(4, 20)] * 3 + [(1, 5)], 60, threads=2)
        print(f"group of 4, 5 lines, channels at shared positions: {status}")
        self.assertIn(status, ("OPTIMAL", "FEASIBLE"))
        self.assertEqual([len(entry) for entry in positions], [4, 4, 4, 1])

    def test_tap_program_sums(self):
        # The sums that the program states as implied cut no layout off: on
        # small shares it decides as the program without them does
        shares = [(1, [(4, 20)]), (1, [(3, 8)]), (1, [(2, 4), (4, 10), (2, 4)]),
                  (2, [(3, 17), (3, 19)]), (2, [(1, 16), (2, 19), (4, 12)]),
                  (3, [(4, 20)]), (3, [(3, 5), (3, 4), (3, 14)]),
                  (3, [(3, 14), (3, 14), (4, 14)]), (3, [(3, 3), (2, 8), (4, 8)])]
        found = ("OPTIMAL", "FEASIBLE")
        for lines, capacity in shares:
            with_sums, _ = tap_program(lines, capacity, 20, threads=2)
            without, _ = tap_program(lines, capacity, 20, threads=2, implied=False)
            print(f"{lines} lines, passes {capacity}: {with_sums}, without the sums {without}")
            self.assertIn(with_sums, found + ("INFEASIBLE",))
            self.assertIn(without, found + ("INFEASIBLE",))
            self.assertEqual(with_sums in found, without in found)

    def test_channel_program(self):
        # Two lines of a group of 4 do not fit one pass and a quarter of another
        status, _ = channel_program(2, [(ROWS, 20), (4, 5)], 20, threads=2)
        print(f"group of 4, 2 lines, 1.25 passes: {status}")
        self.assertEqual(status, "INFEASIBLE")


if __name__ == "__main__":
    unittest.main(verbosity=2)
