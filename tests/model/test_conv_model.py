"""Unit tests of the reference model (python3 tests/model/test_conv_model.py)."""

import pathlib
import sys
import unittest

import numpy as np

sys.path.insert(0, str(pathlib.Path(__file__).resolve().parents[2] / "model"))

import bn_fold  # noqa: E402
from conv_model import (BIAS_MAX, BIAS_MIN, CHANNELS, ROWS, Accumulator, Engine,  # noqa: E402
                        decode_beats, direct_conv, groups_of, psum_pass, psum_slot,
                        read_package, weight_beats, wrap24)
from gen_cases import lane_values  # noqa: E402
from schedule import (TAP_SPLITS, Layer, Schedule, column_bound, cover_bound, pack,  # noqa: E402
                      row_bound, search)


class WrapTest(unittest.TestCase):
    def test_range_ends_do_not_wrap(self):
        self.assertEqual(wrap24(BIAS_MAX + 16 * 128 * 128), (1 << 23) - 1)
        self.assertEqual(wrap24(BIAS_MIN - 16 * 128 * 127), -8_386_560)

    def test_bias_beyond_range_wraps(self):
        # 8,300,000 plus sixteen products of (-128)(-128) leaves the 24-bit range
        self.assertEqual(wrap24(8_300_000 + 16 * 16384), 8_562_144 - (1 << 24))
        self.assertEqual(wrap24(-(1 << 23) - 16256), (1 << 23) - 16256)

    def test_psum_slot_wraps(self):
        weights = np.full((ROWS, 2), -128)
        slot = np.full(ROWS, -128)
        out = psum_slot(weights, [8_300_000, 0], [0] * ROWS, slot)
        self.assertEqual(list(out), [8_562_144 - (1 << 24), 262_144])


class FormulaTest(unittest.TestCase):
    def test_slot_against_loops(self):
        rng = np.random.default_rng(1)
        n = Engine().n
        weights = rng.integers(-128, 128, (ROWS, n))
        bias = rng.integers(BIAS_MIN, BIAS_MAX + 1, n)
        row_lane = rng.integers(0, ROWS, ROWS)
        slot = rng.integers(-128, 128, ROWS)
        out = psum_slot(weights, bias, row_lane, slot)
        for column in range(n):
            total = int(bias[column])
            for row in range(ROWS):
                total += int(weights[row, column]) * int(slot[row_lane[row]])
            self.assertEqual(out[column], wrap24(total))

    def test_pass_equals_slots(self):
        rng = np.random.default_rng(2)
        n = Engine().n
        weights = rng.integers(-128, 128, (ROWS, n))
        bias = rng.integers(-1000, 1000, n)
        row_lane = rng.integers(0, ROWS, ROWS)
        slots = rng.integers(-128, 128, (5, ROWS))
        block = psum_pass(weights, bias, row_lane, slots)
        for t in range(5):
            self.assertTrue(np.array_equal(block[t], psum_slot(weights, bias, row_lane, slots[t])))


class StreamTest(unittest.TestCase):
    def test_beat_layout(self):
        engine = Engine()
        n = engine.n
        weights = np.zeros((ROWS, n), dtype=np.int64)
        weights[15, 0] = 1
        weights[0, n - 1] = -1
        bias = np.zeros(n, dtype=np.int64)
        bias[1] = 0x123456
        beats = weight_beats(engine, weights, bias, 0x8001)
        self.assertEqual(len(beats), engine.bias_beats + 2 * engine.row_beats)
        self.assertEqual(beats[0], 0x123456 << 24)
        # Row 15 comes first, column 0 in the low byte
        self.assertEqual(beats[engine.bias_beats], 1)
        last = sum(beat << (128 * index)
                   for index, beat in enumerate(beats[engine.bias_beats + engine.row_beats:]))
        self.assertEqual(last >> (8 * (n - 1)), 0xFF)

    def test_round_trip(self):
        engine = Engine()
        rng = np.random.default_rng(3)
        weights = rng.integers(-128, 128, (ROWS, engine.n))
        mask = 0x5A3C
        for row in range(ROWS):
            if not (mask >> row) & 1:
                weights[row] = 0
        bias = rng.integers(-(1 << 23), 1 << 23, engine.n)
        beats = weight_beats(engine, weights, bias, mask)
        back_weights, back_bias, used = decode_beats(engine, beats, mask)
        self.assertEqual(used, len(beats))
        self.assertTrue(np.array_equal(back_weights, weights))
        self.assertTrue(np.array_equal(back_bias, bias))

    def test_package(self):
        package = read_package()
        engine = Engine()
        self.assertEqual(engine.n, package["ARRAY_COLS"])
        self.assertEqual(engine.bias_beats, package["BIAS_BEATS"])
        self.assertEqual(engine.row_beats, package["ROW_BEATS"])


class ScheduleTest(unittest.TestCase):
    def test_every_group_size(self):
        engine = Engine()
        rng = np.random.default_rng(4)
        for group_size in range(1, CHANNELS + 1):
            schedule = search(group_size, engine)
            schedule.check()
            self.assertLessEqual(schedule.length, engine.table_depth)
            self.assertLessEqual(schedule.macs_per_cycle(), cover_bound(group_size, engine) + 1e-9)
            self.assertLessEqual(cover_bound(group_size, engine), column_bound(group_size, engine))

            # Accumulate a small layer through the lane map
            kernel = rng.integers(-127, 128, (CHANNELS, CHANNELS, 3, 3))
            for o in range(CHANNELS):
                for i in range(CHANNELS):
                    if o // group_size != i // group_size:
                        kernel[o, i] = 0
            bias = rng.integers(-5000, 5000, CHANNELS)
            height, width = schedule.lines + 2, 4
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
            expected = direct_conv(image, kernel, bias, group_size)
            self.assertTrue(np.array_equal(accumulator.out, expected), group_size)

    def test_bounds(self):
        engine = Engine()
        self.assertEqual(column_bound(16, engine), 16 * engine.n)
        self.assertEqual(row_bound(1, engine), 16 * 9)
        self.assertEqual(cover_bound(8, engine), engine.n * 72 / 5)

    def test_pixel_offset_pieces(self):
        # Pieces over several kernel columns use lanes at pixel offsets -1..1
        engine = Engine()
        scheme = ("p5/2", TAP_SPLITS["p5"], 2)
        passes = pack(8, [scheme, scheme], 2, engine.n, "piece", 64)
        schedule = Schedule(8, 2, passes, "p5/2")
        schedule.check()
        offsets = {ix for rows, _ in passes for _, _, ix in rows}
        self.assertEqual(offsets, {-1, 0})
        rng = np.random.default_rng(6)
        kernel = rng.integers(-127, 128, (CHANNELS, CHANNELS, 3, 3))
        for o in range(CHANNELS):
            for i in range(CHANNELS):
                if o // 8 != i // 8:
                    kernel[o, i] = 0
        bias = rng.integers(-5000, 5000, CHANNELS)
        image = rng.integers(-128, 128, (CHANNELS, 4, 5))
        layer = Layer(schedule, kernel, bias, engine, rng)
        accumulator = Accumulator(CHANNELS, 4, 5)
        for index in range(2 * schedule.length):
            entry = layer.entries[index % schedule.length]
            y0 = (index // schedule.length) * 2 - 1
            slots = rng.integers(-128, 128, (5, ROWS))
            for lane, tag in enumerate(entry["lanes"]):
                if tag is not None:
                    slots[:, lane] = lane_values(image, tag, y0)
            psums = psum_pass(entry["weights"], entry["bias"], entry["row_lane"], slots)
            accumulator.add_pass(psums, entry["lane_map"], y0)
        self.assertTrue(np.array_equal(accumulator.out, direct_conv(image, kernel, bias, 8)))

    def test_groups(self):
        self.assertEqual(groups_of(6), [list(range(0, 6)), list(range(6, 12)), list(range(12, 16))])


class FoldTest(unittest.TestCase):
    def test_fold_matches_float(self):
        rng = np.random.default_rng(5)
        for group_size in (1, 4, 16):
            mask = np.zeros((CHANNELS, CHANNELS, 1, 1))
            for group in groups_of(group_size):
                for o in group:
                    mask[o, group] = 1
            params = bn_fold.random_parameters(rng, CHANNELS, CHANNELS, mask)
            act_scale = 1 / 32
            weights, bias, scale = bn_fold.fold(*params, act_scale)
            self.assertLessEqual(np.abs(weights).max(), 127)
            self.assertTrue(np.all(bias >= BIAS_MIN) and np.all(bias <= BIAS_MAX))
            image = rng.integers(-128, 128, (CHANNELS, 6, 7))
            integer = direct_conv(image, weights * mask.astype(np.int64), bias, group_size)
            approx = integer * (scale * act_scale)[:, None, None]
            exact = bn_fold.float_reference(image, act_scale, *params, mask)
            # Each weight is within half a step of its scale
            taps = 9 * group_size
            limit = 0.5 * scale[:, None, None] * 128 * act_scale * taps
            limit += 0.5 * scale[:, None, None] * act_scale
            self.assertTrue(np.all(np.abs(approx - exact) <= limit))
            self.assertLess(np.abs(approx - exact).mean(), 0.05 * np.abs(exact).mean())

    def test_fold_formula(self):
        weight = np.zeros((1, 1, 3, 3))
        weight[0, 0, 1, 1] = 0.5
        params = (bn_fold.to_fixed(weight, bn_fold.WEIGHT_FRACTION),
                  bn_fold.to_fixed([1.0], 8), bn_fold.to_fixed([2.0], 8),
                  bn_fold.to_fixed([0.5], 8), bn_fold.to_fixed([0.25], 8),
                  bn_fold.to_fixed([4.0], 8))
        weights, bias, scale = bn_fold.fold(*params, 1.0)
        factor = 2.0 / np.sqrt(4.0 + bn_fold.EPS)
        self.assertAlmostEqual(scale[0], 0.5 * factor / 127)
        self.assertEqual(weights[0, 0, 1, 1], 127)
        self.assertEqual(bias[0], np.rint((0.5 + 0.75 * factor) / scale[0]))


if __name__ == "__main__":
    unittest.main(verbosity=2)
