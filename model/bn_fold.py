"""Batch-normalization fold into INT8 weights and a 24-bit bias."""

import numpy as np

from conv_model import BIAS_MAX, BIAS_MIN

WEIGHT_FRACTION = 12
PARAM_FRACTION = 8
EPS = 1e-5


def to_fixed(values, fraction):
    raw = np.rint(np.asarray(values, dtype=np.float64) * (1 << fraction))
    return np.clip(raw, -32768, 32767).astype(np.int64)


def from_fixed(raw, fraction):
    return np.asarray(raw, dtype=np.float64) / (1 << fraction)


# The convolution and the batch normalization after it merge into one
# convolution, as in "Design of Real-time Image Object Detection System Based
# on Deep Learning" (section on merging the computation layers):
#
#     W' = W * gamma / sqrt(var + eps)
#     b' = beta + (b - mean) * gamma / sqrt(var + eps)
#
# Quantization choices:
#
# * Inputs are signed 16-bit fixed point: convolution weights in Q3.12
#   (WEIGHT_FRACTION fractional bits), and convolution bias, gamma, beta, mean
#   and var in Q7.8 (PARAM_FRACTION). var must not be negative. eps is 1e-5.
# * W' is quantized per output channel, symmetric, to -127..127 on the scale
#   max|W'| / 127, so -128 never occurs and every weight negates safely.
# * b' is quantized on the scale of the column sum (weight scale times
#   activation scale) and clamped to the specification's bias range, so the
#   24-bit column sum never wraps.
# * Both round half to even (numpy.rint).

def fold(weight_q, bias_q, gamma_q, beta_q, mean_q, var_q, act_scale):
    """Fold 16-bit parameters into (INT8 weights, 24-bit bias, weight scale).

    weight_q[o][i][ky][kx] is Q3.12; the per-channel vectors are Q7.8.
    act_scale is the value of one activation step. The folded layer gives
    column sums in units of weight_scale[o] * act_scale.
    """
    weight = from_fixed(weight_q, WEIGHT_FRACTION)
    bias = from_fixed(bias_q, PARAM_FRACTION)
    gamma = from_fixed(gamma_q, PARAM_FRACTION)
    beta = from_fixed(beta_q, PARAM_FRACTION)
    mean = from_fixed(mean_q, PARAM_FRACTION)
    var = from_fixed(var_q, PARAM_FRACTION)
    if np.any(var < 0):
        raise ValueError("variance must not be negative")

    scale = gamma / np.sqrt(var + EPS)
    weight_f = weight * scale[:, None, None, None]
    bias_f = beta + (bias - mean) * scale

    # Quantize each output channel on its own scale
    peak = np.abs(weight_f).reshape(weight_f.shape[0], -1).max(axis=1)
    weight_scale = np.where(peak > 0, peak / 127.0, 1.0)
    weight_int = np.clip(np.rint(weight_f / weight_scale[:, None, None, None]), -127, 127)
    bias_int = np.clip(np.rint(bias_f / (weight_scale * act_scale)), BIAS_MIN, BIAS_MAX)
    return weight_int.astype(np.int64), bias_int.astype(np.int64), weight_scale


def float_reference(image_int, act_scale, weight_q, bias_q, gamma_q, beta_q, mean_q, var_q,
                    group_mask):
    """Convolution followed by batch normalization, in floating point, padding 1."""
    weight = from_fixed(weight_q, WEIGHT_FRACTION) * group_mask
    bias = from_fixed(bias_q, PARAM_FRACTION)
    gamma = from_fixed(gamma_q, PARAM_FRACTION)
    beta = from_fixed(beta_q, PARAM_FRACTION)
    mean = from_fixed(mean_q, PARAM_FRACTION)
    var = from_fixed(var_q, PARAM_FRACTION)
    image = np.asarray(image_int, dtype=np.float64) * act_scale
    channels, height, width = image.shape
    padded = np.zeros((channels, height + 2, width + 2))
    padded[:, 1:-1, 1:-1] = image
    conv = np.zeros((weight.shape[0], height, width))
    for ky in range(3):
        for kx in range(3):
            window = padded[:, ky:ky + height, kx:kx + width]
            conv += np.einsum("oi,iyx->oyx", weight[:, :, ky, kx], window)
    conv += bias[:, None, None]
    scale = gamma / np.sqrt(var + EPS)
    return (conv - mean[:, None, None]) * scale[:, None, None] + beta[:, None, None]


def random_parameters(rng, out_channels, in_channels, group_mask):
    """Random 16-bit layer parameters in plausible ranges."""
    weight = rng.normal(0.0, 0.25, (out_channels, in_channels, 3, 3)) * group_mask
    return (
        to_fixed(weight, WEIGHT_FRACTION),
        to_fixed(rng.uniform(-1.0, 1.0, out_channels), PARAM_FRACTION),
        to_fixed(rng.uniform(0.5, 2.0, out_channels), PARAM_FRACTION),
        to_fixed(rng.uniform(-4.0, 4.0, out_channels), PARAM_FRACTION),
        to_fixed(rng.uniform(-2.0, 2.0, out_channels), PARAM_FRACTION),
        to_fixed(rng.uniform(0.25, 4.0, out_channels), PARAM_FRACTION),
    )
