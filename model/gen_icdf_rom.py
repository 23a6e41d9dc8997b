#!/usr/bin/env python3
"""Coefficient table of the inverse-CDF Gaussian converter.

Running this file writes rtl/gauss_icdf_rom.sv. The model in icdf.py takes its table from table() here, so the RTL
and the model never hold separate copies.
"""

import argparse
import functools
import math
from pathlib import Path
from statistics import NormalDist

import numpy as np

OCTAVES = 32
SUB_BITS = 3
OFFSET_BITS = 11
SQUARE_BITS = 6
FRACTION_BITS = 15
SEARCH_RADIUS = 2

SUBSEGMENTS = 1 << SUB_BITS
ADDRESS_BITS = 8
# lowest bit of the normalized word that is kept in the sub-segment and offset fields
FIELD_LOW = 31 - SUB_BITS - OFFSET_BITS

_NORMAL = NormalDist()

ROM_PATH = Path(__file__).resolve().parent.parent / "rtl" / "gauss_icdf_rom.sv"


def magnitude(octave, x):
    """|z| for the point x in [0, 1) of an octave, where p = 2^-(octave+2) * (1 + x)."""
    return -_NORMAL.inv_cdf(math.ldexp(1.0 + x, -(octave + 2)))


def offset_range(octave, sub):
    """Reachable offsets of a segment, with the least and the largest x that each one covers."""
    offsets = np.arange(1 << OFFSET_BITS, dtype=np.int64)
    field = (sub << OFFSET_BITS) | offsets
    width = SUB_BITS + OFFSET_BITS
    start = field / float(1 << width)
    if octave < FIELD_LOW:
        # the forced one and part of the word lie below the fields
        low = start + math.ldexp(1.0, octave - 31)
        high = start + math.ldexp(1.0, -width) - math.ldexp(1.0, octave - 31)
        return offsets, low, high
    position = octave - FIELD_LOW
    if position >= width:
        keep = field == 0
    else:
        keep = (((field >> position) & 1) == 1) & ((field & ((1 << position) - 1)) == 0)
    return offsets[keep], start[keep], start[keep]


def evaluate(c0, c1, c2, offset):
    """Fixed-point polynomial, exactly as the datapath computes it."""
    square = ((offset >> (OFFSET_BITS - SQUARE_BITS + 1)) << 1) | 1
    slope = c1 - ((c2 * square) >> SQUARE_BITS)
    linear = (slope * ((offset << 1) | 1)) >> (OFFSET_BITS + 1)
    return c0 - linear


def chebyshev_fit(octave, sub):
    """Quadratic through three Chebyshev nodes of the segment, in units of 2^-FRACTION_BITS."""
    nodes = [(1.0 - math.cos((2 * i + 1) * math.pi / 6.0)) / 2.0 for i in range(3)]
    values = [magnitude(octave, (sub + t) / SUBSEGMENTS) for t in nodes]

    # divided differences, then the power form c + b t + a t^2
    first = (values[1] - values[0]) / (nodes[1] - nodes[0])
    second = ((values[2] - values[1]) / (nodes[2] - nodes[1]) - first) / (nodes[2] - nodes[0])
    a = second
    b = first - second * (nodes[0] + nodes[1])
    c = values[0] - nodes[0] * first + second * nodes[0] * nodes[1]
    scale = float(1 << FRACTION_BITS)
    return c * scale, -b * scale, a * scale


def fit_segment(octave, sub):
    offsets, low, high = offset_range(octave, sub)
    _, c1_guess, c2_guess = chebyshev_fit(octave, sub)
    scale = float(1 << FRACTION_BITS)
    if len(offsets) == 0:
        return (0, 0, 0), None
    if len(offsets) == 1:
        value = magnitude(octave, float(low[0]))
        c0 = int(math.floor(value * scale + 0.5))
        return (c0, 0, 0), abs(c0 / scale - value)

    target_low = np.array([magnitude(octave, float(x)) for x in low]) * scale
    target_high = np.array([magnitude(octave, float(x)) for x in high]) * scale
    best = None
    for c2 in range(round(c2_guess) - SEARCH_RADIUS, round(c2_guess) + SEARCH_RADIUS + 1):
        for c1 in range(round(c1_guess) - SEARCH_RADIUS, round(c1_guess) + SEARCH_RADIUS + 1):
            # c1 >= c2 keeps the slope positive
            if c2 < 0 or c1 < c2:
                continue
            estimate = evaluate(0, c1, c2, offsets)
            worst_high = max(np.max(estimate - target_low), np.max(estimate - target_high))
            worst_low = min(np.min(estimate - target_low), np.min(estimate - target_high))
            c0 = int(math.floor(-(worst_high + worst_low) / 2.0 + 0.5))
            error = max(abs(c0 + worst_high), abs(c0 + worst_low))
            key = (round(error, 6), c2, c1)
            if best is None or key < best[0]:
                best = (key, (c0, c1, c2), error / scale)
    return best[1], best[2]


@functools.lru_cache(maxsize=None)
def build():
    rows = []
    errors = np.zeros((OCTAVES, SUBSEGMENTS))
    for octave in range(OCTAVES):
        for sub in range(SUBSEGMENTS):
            row, error = fit_segment(octave, sub)
            rows.append(row)
            errors[octave, sub] = 0.0 if error is None else error
    return np.array(rows, dtype=np.int64), errors


def table():
    """Coefficients (c0, c1, c2) as an int64 array of 256 rows, row index = octave * 8 + sub-segment."""
    return build()[0]


def widths():
    rows = table()
    return tuple(max(1, int(rows[:, column].max()).bit_length()) for column in range(3))


def rom_text():
    """The table read at three addresses, each coefficient at the pipeline stage that needs it."""
    rows = table()
    names = ("c0", "c1", "c2")
    lines = [
        "// generated by model/gen_icdf_rom.py, do not edit",
        "module gauss_icdf_rom (",
    ]
    lines += [f"  input  logic [{ADDRESS_BITS - 1}:0] {name}_address," for name in names]
    lines += [f"  output logic [{width - 1}:0] {name}," for name, width in zip(names, widths())]
    lines[-1] = lines[-1].rstrip(",")
    lines += [");", ""]
    for column, (name, width) in enumerate(zip(names, widths())):
        lines += ["  always_comb begin", f"    case ({name}_address)"]
        lines += [f"      {ADDRESS_BITS}'d{index}: {name} = {width}'d{row[column]};" for index, row in enumerate(rows)]
        lines += [f"      default: {name} = '0;", "    endcase", "  end", ""]
    lines += ["endmodule", ""]
    return "\n".join(lines)


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--output", type=Path, default=ROM_PATH)
    parser.add_argument("--report", action="store_true", help="print the fit error of every octave")
    arguments = parser.parse_args()
    arguments.output.write_text(rom_text())
    if arguments.report:
        errors = build()[1]
        for octave in range(OCTAVES):
            print(f"octave {octave:2d}  max error {errors[octave].max():.3e}")
    print(f"wrote {arguments.output}, widths c0/c1/c2 {widths()}")


if __name__ == "__main__":
    main()
