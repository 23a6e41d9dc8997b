"""Inverse-CDF Gaussian converter, bit-exact with rtl/gauss_icdf.sv."""

import numpy as np

from . import gen_icdf_rom as rom


def _leading_zeros(values):
    values = values.astype(np.uint64)
    count = np.zeros(values.shape, dtype=np.int64)
    for width in (16, 8, 4, 2, 1):
        empty = (values >> np.uint64(32 - width)) == 0
        count += np.where(empty, width, 0)
        values = np.where(empty, values << np.uint64(width), values) & np.uint64(0xFFFFFFFF)
    return count


def icdf(u):
    """FP32 bit pattern of the normal for each 32-bit word u (numpy uint32 array or Python int)."""
    words = np.asarray(u, dtype=np.uint64) & np.uint64(0xFFFFFFFF)
    sign = (words >> np.uint64(31)).astype(np.int64)

    # octave and sub-segment from 2 u[30:0] + 1, normalized
    odd = ((words & np.uint64(0x7FFFFFFF)) << np.uint64(1)) | np.uint64(1)
    octave = _leading_zeros(odd)
    normalized = (odd << octave.astype(np.uint64)) & np.uint64(0xFFFFFFFF)
    field = (normalized >> np.uint64(rom.FIELD_LOW)).astype(np.int64)
    sub = (field >> rom.OFFSET_BITS) & (rom.SUBSEGMENTS - 1)
    offset = field & ((1 << rom.OFFSET_BITS) - 1)

    coefficients = rom.table()[octave * rom.SUBSEGMENTS + sub]
    magnitude = rom.evaluate(coefficients[..., 0], coefficients[..., 1], coefficients[..., 2], offset)

    # exact conversion, the magnitude has fewer than 24 bits
    top = np.zeros(magnitude.shape, dtype=np.int64)
    for bit in range(1, 24):
        top = np.where(magnitude >> bit != 0, bit, top)
    exponent = 127 + top - rom.FRACTION_BITS
    mantissa = (magnitude << (23 - top)) & 0x7FFFFF
    bits = np.where(magnitude == 0, 0, (exponent << 23) | mantissa) | (sign << 31)

    bits = bits.astype(np.uint32)
    if bits.ndim == 0:
        return int(bits)
    return bits
