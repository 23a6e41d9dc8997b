Gaussian converter
==================

The converter maps a 32-bit word u to an FP32 normal z by inverting the normal CDF with a piecewise quadratic in
fixed point, following the octave segmentation of the inverse-CDF unit in "A Multi-Level Monte Carlo FPGA Accelerator
for Option Pricing in the Heston Model", section IV-B. Bit 31 of u is the sign of z, and bits 30 to 0 give the
probability

    p = (u[30:0] + 0.5) / 2^32

with 0 < p < 0.5 and abs(z) = -invPhi(p), where invPhi is the inverse of the standard normal CDF. The RTL
(``rtl/gauss_icdf.sv``) and the model (``model/icdf.py``) compute the same integers, so z is reproduced bit for bit.

Segments
--------

The odd word w = 2 u[30:0] + 1 (32 bits) holds p exactly, p = w / 2^33. Its count of leading zeros k (0 to 31) is the
octave, and p lies in [2^-(k+2), 2^-(k+1)). The normalized word n = w << k (32 bits) has n[31] = 1. Bits n[30:28]
select one of eight equal sub-segments of the octave, bits n[27:17] are the offset d within the sub-segment, and
the lower bits are dropped. The table has 32 x 8 = 256 segments, addressed by {k, n[30:28]}.

Octave 31 holds only u[30:0] = 0, which gives the largest magnitude, abs(z) = 6.3379517 (FP32 0x40cad080). In
octaves 27 to 31 every segment is reached by one input at most, so these segments hold the rounded value in c0 with
c1 = c2 = 0, and segments that no input reaches are zero.

Evaluation
----------

With the unsigned coefficients c0, c1 and c2 of the segment, the magnitude m in units of 2^-15 is

    h = 2 (d >> 6) + 1

    t = c1 - ((c2 h) >> 6)

    e = 2 d + 1

    m = c0 - ((t e) >> 12)

Every shift is a floor of a non-negative integer. The appended ones place h and e at the middle of the offset range
that the dropped bits cover. The table generator checks that t and m are never negative for a reachable input.

.. list-table::
   :header-rows: 1

   * - Quantity
     - Bits
     - Unit
     - Largest value in the table
   * - c0
     - 18
     - 2^-15
     - 207,682
   * - c1
     - 12
     - 2^-15 per sub-segment
     - 3,215
   * - c2
     - 7
     - 2^-15 per sub-segment squared
     - 97
   * - d
     - 11
     - 2^-11 of a sub-segment
     -
   * - h, e
     - 6, 12
     - 2^-6, 2^-12 of a sub-segment
     -
   * - m
     - 18
     - 2^-15
     - 207,682

Conversion to FP32
------------------

m has fewer than 24 significant bits, so the conversion is exact. With j the position of the leading one of m, the
result is {u[31], 112 + j, the bits of m below the leading one shifted left to 23 bits}. A zero m gives a zero of sign
u[31]. Zeros occur only near p = 0.5.

Coefficient table
-----------------

``model/gen_icdf_rom.py`` computes the table and writes ``rtl/gauss_icdf_rom.sv``, and ``model/icdf.py`` evaluates
from the same table. For each segment the generator starts from the quadratic through three Chebyshev nodes of the
exact function, tries c1 and c2 within two units of its rounded coefficients, sets c0 to centre the error, and keeps
the candidate with the least maximum error over the reachable inputs. The output is constant over the inputs of one
offset value, and abs(z) is monotonic in p, so the two end inputs of each offset value bound the error of all of them.

Accuracy
--------

The error is measured against -invPhi(p) in float64 (Python ``statistics.NormalDist``) at both end inputs of every
offset value of every segment, which bounds it over all 2^32 inputs. The test (``tests/test_icdf.py``) fails above
8.5e-5.

.. list-table::
   :header-rows: 1

   * - Octaves
     - abs(z)
     - Share of inputs
     - Largest absolute error
   * - 0
     - 0 to 0.674
     - 1/2
     - 8.09e-5
   * - 1 to 3
     - 0.674 to 1.863
     - 7/16
     - 7.32e-5
   * - 4 to 8
     - 1.863 to 3.097
     - 31/512
     - 6.70e-5
   * - 9 to 16
     - 3.097 to 4.475
     - 1.9e-3
     - 6.17e-5
   * - 17 to 24
     - 4.475 to 5.543
     - 7.6e-6
     - 4.82e-5
   * - 25 to 31
     - 5.543 to 6.338
     - 3.0e-8
     - 1.50e-5

The first 2^20 words of the generator seeded with 5489 give a sample mean of -0.0010, a standard deviation of 1.0001
and a fourth moment of 3.004, against 0, 1 and 3 for the normal distribution.

Implementation
--------------

``gauss_icdf`` has a fixed latency of 10 cycles from the accepting clock edge to ``out_z``. It takes one word every
other cycle (``in_ready`` is low in the cycle after an accepted word), which matches the generator's rate, so one
12 x 6 multiplier forms t e in two halves. ``flush`` clears the valid pipeline. Each coefficient is looked up in
the stage that uses it, so the 8-bit address fans out to three smaller ROMs.

.. list-table::
   :header-rows: 1

   * - Stage
     - Work
   * - 1
     - leading-zero count of w
   * - 2
     - normalize, ROM address and offset
   * - 3
     - c2 lookup
   * - 4
     - c2 h, c1 lookup
   * - 5
     - t, held for two cycles
   * - 6
     - t times the upper six bits of e
   * - 7
     - t times the lower six bits of e, c0 lookup
   * - 8
     - m, formed as bits 29:12 of c0 2^12 + 4095 - (upper product << 6) - lower product
   * - 9
     - leading-zero count of m
   * - 10
     - normalize and pack the FP32 result

A quick Yosys synthesis to ASAP7 RVT cells gives about 2,600 cells, of which the three ROMs take about 1,150 and
flops about 300.
