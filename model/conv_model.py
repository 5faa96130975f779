"""Reference model of the convolution engine."""

import math
import pathlib
import re

import numpy as np

ROOT = pathlib.Path(__file__).resolve().parent.parent
PACKAGE = ROOT / "rtl" / "conv_pkg.sv"

ROWS = 16
LANES = 16
CHANNELS = 16
STREAM_BITS = 128
PSUM_BITS = 24
BIAS_MIN = -8_126_464
BIAS_MAX = 8_126_463


def read_package(path=PACKAGE):
    """Return the integer localparams of conv_pkg, evaluated in order."""
    values = {}
    pattern = re.compile(r"localparam\s+int\s+(\w+)\s*=\s*([^;]+);")
    for name, expression in pattern.findall(pathlib.Path(path).read_text()):
        text = expression.replace("/", "//")
        values[name] = int(eval(text, {"__builtins__": {}}, dict(values)))
    return values


class Engine:
    """Sizes of one build of the engine."""

    def __init__(self, cols=None):
        package = read_package()
        self.cols = package["COLS"] if cols is None else cols
        self.n = 2 * self.cols
        self.credits = package["CREDITS"]
        self.table_depth = package["TABLE_DEPTH"]
        self.bias_beats = math.ceil(PSUM_BITS * self.n / STREAM_BITS)
        self.row_beats = math.ceil(8 * self.n / STREAM_BITS)
        self.l_min = self.n + self.bias_beats + 16 * self.row_beats + 22
        self.latency = self.n + 20


def wrap24(value):
    """Keep the low 24 bits in two's complement."""
    value = np.asarray(value, dtype=np.int64)
    return ((value + (1 << 23)) & ((1 << 24) - 1)) - (1 << 23)


def psum_slot(weights, bias, row_lane, slot):
    """Partial sums of one slot: weights[r][c], bias[c], row_lane[r], slot[l]."""
    weights = np.asarray(weights, dtype=np.int64)
    lanes = np.asarray(slot, dtype=np.int64)[np.asarray(row_lane)]
    return wrap24(np.asarray(bias, dtype=np.int64) + lanes @ weights)


def psum_pass(weights, bias, row_lane, slots):
    """Partial sums of every slot of a pass (slots[t][l])."""
    weights = np.asarray(weights, dtype=np.int64)
    lanes = np.asarray(slots, dtype=np.int64)[:, np.asarray(row_lane)]
    return wrap24(np.asarray(bias, dtype=np.int64)[None, :] + lanes @ weights)


# Stream formats

def pack_fields(values, width):
    word = 0
    mask = (1 << width) - 1
    for index, value in enumerate(values):
        word |= (int(value) & mask) << (width * index)
    return word


def unpack_fields(word, width, count):
    out = []
    for index in range(count):
        field = (word >> (width * index)) & ((1 << width) - 1)
        if field >> (width - 1):
            field -= 1 << width
        out.append(field)
    return out


def split_beats(word, beats):
    mask = (1 << STREAM_BITS) - 1
    return [(word >> (STREAM_BITS * index)) & mask for index in range(beats)]


def weight_beats(engine, weights, bias, mask):
    """Weight stream of one pass: bias beats, then rows 15 down to 0 in the mask."""
    beats = split_beats(pack_fields(bias, PSUM_BITS), engine.bias_beats)
    for row in range(ROWS - 1, -1, -1):
        if (mask >> row) & 1:
            beats += split_beats(pack_fields(weights[row], 8), engine.row_beats)
    return beats


def decode_beats(engine, beats, mask):
    """Inverse of weight_beats; rows outside the mask load zeros."""
    beats = list(beats)
    word = sum(beat << (STREAM_BITS * index) for index, beat in enumerate(beats[: engine.bias_beats]))
    bias = unpack_fields(word, PSUM_BITS, engine.n)
    weights = np.zeros((ROWS, engine.n), dtype=np.int64)
    position = engine.bias_beats
    for row in range(ROWS - 1, -1, -1):
        if (mask >> row) & 1:
            chunk = beats[position: position + engine.row_beats]
            word = sum(beat << (STREAM_BITS * index) for index, beat in enumerate(chunk))
            weights[row] = unpack_fields(word, 8, engine.n)
            position += engine.row_beats
    return weights, np.array(bias, dtype=np.int64), position


def slot_word(slot):
    return pack_fields(slot, 8)


def psum_word(psums):
    return pack_fields(psums, PSUM_BITS)


def lanes_words(row_lane):
    low = pack_fields(row_lane[:8], 4)
    high = pack_fields(row_lane[8:], 4)
    return low, high


# Convolution and lane map

def groups_of(group_size, channels=CHANNELS):
    """Consecutive channel blocks of group_size; the last one holds the rest."""
    return [list(range(start, min(start + group_size, channels)))
            for start in range(0, channels, group_size)]


def group_index(group_size, channel):
    return channel // group_size


def direct_conv(image, kernel, bias, group_size):
    """Grouped 3x3 convolution with one pixel of zero padding.

    image[i][y][x], kernel[o][i][ky][kx] (zero outside the group), bias[o].
    out[o][y][x] = bias[o] + sum of kernel[o][i][ky][kx] * image[i][y+ky-1][x+kx-1].
    """
    image = np.asarray(image, dtype=np.int64)
    kernel = np.asarray(kernel, dtype=np.int64)
    channels, height, width = image.shape
    padded = np.zeros((channels, height + 2, width + 2), dtype=np.int64)
    padded[:, 1:-1, 1:-1] = image
    out = np.repeat(np.asarray(bias, dtype=np.int64)[:, None, None], height, 1)
    out = np.repeat(out, width, 2)
    for o in range(kernel.shape[0]):
        for i in range(channels):
            if group_index(group_size, i) != group_index(group_size, o):
                continue
            for ky in range(3):
                for kx in range(3):
                    out[o] += kernel[o, i, ky, kx] * padded[i, ky:ky + height, kx:kx + width]
    return out


class Accumulator:
    """Accumulator partition: adds column c of slot t into (o(c), y0 + dy(c), t + dx(c)).

    Location (line, pixel) of the lane map holds output line + 1 and pixel + 1 of
    the padded convolution, so output (y, x) sits at line y - 1, pixel x - 1.
    Locations outside the output are dropped.
    """

    def __init__(self, channels, height, width):
        self.height = height
        self.width = width
        self.out = np.zeros((channels, height, width), dtype=np.int64)

    def add_pass(self, psums, lane_map, y0):
        for t, slot in enumerate(psums):
            for column, (used, o, dy, dx) in enumerate(lane_map):
                if not used:
                    continue
                y = y0 + dy + 1
                x = t + dx + 1
                if 0 <= y < self.height and 0 <= x < self.width:
                    self.out[o, y, x] += int(slot[column])
