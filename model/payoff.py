"""Bit-exact model of the payoff unit: option payoff per path, Q15.16 conversion, pair mean and level sums.

Bit patterns are numpy uint32 arrays or Python ints, as in fp32.py. Scalar arguments give Python int results.
"""

import numpy as np

from . import fp32
from .expf import expf

SIGN = 0x80000000
FIXED_MAX = (1 << 31) - 1
FIXED_MIN = -(1 << 31)
MASK32 = (1 << 32) - 1
MASK64 = (1 << 64) - 1


def _words(value):
    return np.asarray(value, dtype=np.uint64).astype(np.uint32)


def _output(values, scalar):
    values = np.asarray(values)
    if scalar:
        return int(values.reshape(-1)[0])
    return values


def max0(y):
    y = _words(y)
    return np.where((y & SIGN) != 0, np.uint32(0), y).astype(np.uint32)


def option_value(x, knocked, strike, put):
    grown = expf(x)
    call_value = max0(fp32.sub(grown, strike))
    put_value = max0(fp32.sub(strike, grown))
    value = np.where(np.asarray(put, dtype=bool), put_value, call_value)
    return np.where(np.asarray(knocked, dtype=bool), np.uint32(0), value).astype(np.uint32)


def to_fixed(d):
    """Signed Q15.16 of an FP32 value, rounded to nearest even and saturated. A NaN gives the largest value."""
    bits = _words(d)
    scalar = bits.ndim == 0
    word = np.atleast_1d(bits).astype(np.int64)
    sign = word >> 31
    exponent = (word >> 23) & 0xFF
    fraction = word & 0x7FFFFF
    mantissa = fraction | (1 << 23)

    left = mantissa << np.clip(exponent - 134, 0, 7)
    shift = np.clip(134 - exponent, 1, 40)
    quotient = mantissa >> shift
    remainder = mantissa & ((1 << shift) - 1)
    half = 1 << (shift - 1)
    up = (remainder > half) | ((remainder == half) & ((quotient & 1) == 1))
    magnitude = np.where(exponent >= 134, left, quotient + up)

    value = np.where(sign == 1, -magnitude, magnitude)
    value = np.where(exponent == 0, 0, value)
    value = np.where(exponent >= 142, np.where(sign == 1, FIXED_MIN, FIXED_MAX), value)
    value = np.where((exponent == 255) & (fraction != 0), FIXED_MAX, value)
    return _output(value, scalar)


def payoff_fixed(x_fine, x_coarse, ko_fine, ko_coarse, strike, put, coarse):
    """fixed(Pf - Pc) of one path. Pc is +0 on level 0 (coarse false)."""
    scalar = all(np.ndim(value) == 0 for value in (x_fine, x_coarse, ko_fine, ko_coarse, strike, put, coarse))
    fine_value = option_value(x_fine, ko_fine, strike, put)
    coarse_value = option_value(x_coarse, ko_coarse, strike, put)
    coarse_value = np.where(np.asarray(coarse, dtype=bool), coarse_value, np.uint32(0)).astype(np.uint32)
    difference = fp32.sub(fine_value, coarse_value)
    return _output(to_fixed(difference), scalar)


def pair_mean(a, b):
    """(a + b) >> 1 with a 33-bit sum and an arithmetic shift, so the result rounds toward minus infinity."""
    return (a + b) >> 1


class LevelSums:
    """Accumulators of one level. sum is a signed 64-bit value, sumsq and pairs are unsigned and wrap."""

    def __init__(self):
        self.sum = 0
        self.sumsq = 0
        self.pairs = 0

    def add(self, m):
        m = int(m)
        total = (self.sum + m) & MASK64
        self.sum = total - (1 << 64) if total >> 63 else total
        self.sumsq = (self.sumsq + (((m * m) & MASK64) >> 16)) & MASK64
        self.pairs = (self.pairs + 1) & MASK32
