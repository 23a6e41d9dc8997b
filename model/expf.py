"""Bit-exact model of the FP32 exponential unit (fp32_exp).

The argument is reduced to e^x = 2^k * T * e^u with integer arithmetic only, so the model and the RTL agree bit for
bit.
"""

import math

import numpy as np

NAN = 0x7FC00000
INF = 0x7F800000
ONE = 0x3F800000

FIXED_BITS = 27
LOG2E_Q10 = 1477
LN2_Q32 = round(math.log(2.0) * 2 ** 32)
SEGMENT_BITS = 6
SCALE_BITS = 8


def segment_tables():
    scales = []
    offsets = []
    for entry in range(1 << SEGMENT_BITS):
        segment = entry - (1 << SEGMENT_BITS) if entry >= 1 << (SEGMENT_BITS - 1) else entry
        centre = (segment + 0.5) / (1 << SEGMENT_BITS)
        scale = round(math.exp(centre) * (1 << SCALE_BITS))
        scales.append(scale)
        offsets.append(round((math.log(scale / (1 << SCALE_BITS)) - centre) * 2 ** 32))
    return scales, offsets


def cube_table(offsets):
    # u^3/6 at the middle of each 2^-12 step of |u|, in units of 2^-30, up to the largest |u| of any segment
    largest = max(((1 << 25) + abs(offset)) >> 2 for offset in offsets)
    return [round(((index + 0.5) / 4096) ** 3 / 6 * 2 ** 30) for index in range((largest >> 18) + 1)]


SCALES, OFFSETS = segment_tables()
CUBES = cube_table(OFFSETS)

_SCALES = np.array(SCALES, dtype=np.int64)
_OFFSETS = np.array(OFFSETS, dtype=np.int64)
_CUBES = np.array(CUBES, dtype=np.int64)


def _fixed_magnitude(exponent, mantissa):
    # floor(mantissa * 2^(exponent - 123)), zero below exponent 99
    shift = exponent - 99
    wide = mantissa << np.clip(shift, 0, 34)
    return np.where(shift >= 0, wide >> 24, 0)


def expf(a):
    bits = np.asarray(a, dtype=np.uint64).astype(np.uint32)
    scalar = bits.ndim == 0
    word = np.atleast_1d(bits).astype(np.int64)

    sign = (word >> 31) & 1
    exponent = (word >> 23) & 0xFF
    fraction = word & 0x7FFFFF
    mantissa = fraction | 0x800000

    # fixed point, ones' complement for negative arguments
    magnitude = _fixed_magnitude(exponent, mantissa)
    ones = magnitude ^ -sign

    # coarse k = round(x * log2(e))
    coarse = ones >> (FIXED_BITS - 4)
    k = (coarse * LOG2E_Q10 + (1 << 13)) >> 14

    # r = x - k*ln2 in units of 2^-32, |r| < 0.44
    r = (((ones + sign) << (32 - FIXED_BITS)) - k * LN2_Q32) & ((1 << 33) - 1)
    r = np.where(r >= 1 << 32, r - (1 << 33), r)

    # segment lookup and u = r - ln(T) in units of 2^-30
    entry = (r >> 26) & 0x3F
    scale = _SCALES[entry]
    low = (r & ((1 << 26) - 1)) - (1 << 25)
    u = (low - _OFFSETS[entry]) >> 2

    # e^u - 1 = u + u^2/2 + u^3/6
    negative = u >> 40
    folded = u ^ negative
    half = folded >> 9
    square = (half * half) >> 13
    cube = _CUBES[folded >> 18] ^ negative
    poly = u + square + cube

    # product T * e^u in units of 2^-30, then round to 24 bits
    product = (scale * ((1 << 30) + poly)) >> 8
    high = product >> 30
    fraction_out = np.where(high == 1, (product >> 7) & 0x7FFFFF, (product >> 6) & 0x7FFFFF)
    round_bit = np.where(high == 1, (product >> 6) & 1, (product >> 5) & 1)
    biased = k + 126 + high
    packed = (biased << 23) + fraction_out + round_bit

    result = np.where(packed >= 255 << 23, INF, packed)
    result = np.where(biased < 1, 0, result)

    # operands outside the fixed-point range
    result = np.where(exponent >= 134, np.where(sign == 1, 0, INF), result)
    result = np.where(exponent == 0, ONE, result)
    result = np.where(exponent == 255, np.where(fraction != 0, NAN, np.where(sign == 1, 0, INF)), result)

    result = result.astype(np.uint32)
    if scalar:
        return int(result[0])
    return result


def ulp_error(a, result):
    """Error of expf results against the double-precision exponential, in units of the FP32 ulp of the exact value.

    Arguments whose exact result lies outside the normal range give 0 here; they are checked for overflow and flush
    separately.
    """
    with np.errstate(all="ignore"):
        argument = np.asarray(a, dtype=np.uint32).view(np.float32).astype(np.float64)
        argument = np.where(np.abs(argument) < 2.0 ** -126, 0.0, argument)
        exact = np.exp(argument)
    got = np.asarray(result, dtype=np.uint32).view(np.float32).astype(np.float64)
    normal = (exact >= 2.0 ** -126) & (exact < 2.0 ** 128 * (1 - 2.0 ** -25))
    power = np.floor(np.log2(np.where(normal, exact, 1.0)))
    with np.errstate(all="ignore"):
        error = np.abs(got - exact) / 2.0 ** (power - 23)
    return np.where(normal, error, 0.0)


def sweep(low, high, chunk=1 << 24):
    """Largest ulp error over every FP32 value in [low, high), and the argument where it occurs."""
    worst = (0.0, 0)
    for lower, upper in _bit_ranges(low, high):
        for start in range(lower, upper, chunk):
            a = np.arange(start, min(start + chunk, upper), dtype=np.uint64).astype(np.uint32)
            error = ulp_error(a, expf(a))
            index = int(np.argmax(error))
            if error[index] > worst[0]:
                worst = (float(error[index]), int(a[index]))
    return worst


def _bit_ranges(low, high):
    # FP32 patterns of [low, high) as ranges of integers, one per sign
    def pattern(value):
        return int(np.float32(value).view(np.uint32))

    ranges = []
    if high > 0:
        ranges.append((pattern(max(low, 0.0)), pattern(high)))
    if low < 0:
        first = 0x80000000 if high >= 0 else pattern(high) + 1
        ranges.append((first, pattern(low) + 1))
    return ranges


if __name__ == "__main__":
    import sys

    bounds = [float(value) for value in sys.argv[1:3]] or [-20.0, 20.0]
    error, argument = sweep(*bounds)
    value = float(np.uint32(argument).view(np.float32))
    print(f"max error {error:.4f} ulp at x = {value!r} (0x{argument:08x})")
