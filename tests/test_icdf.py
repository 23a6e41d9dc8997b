import math
import subprocess
from pathlib import Path
from statistics import NormalDist

import numpy as np
import pytest

from model import gen_icdf_rom as rom
from model.icdf import icdf
from model.mt19937 import MT19937

ROOT = Path(__file__).resolve().parent.parent
SOURCES = ["tests/unit/gauss_icdf_tb.sv", "rtl/gauss_icdf.sv", "rtl/gauss_icdf_rom.sv"]

# measured maximum absolute error over all 2^32 inputs is 8.09e-5 (octave 0)
ERROR_LIMIT = 8.5e-5
LARGEST = 6.3379517

_NORMAL = NormalDist()


def exact(u):
    u = np.asarray(u, dtype=np.uint64)
    p = ((u & np.uint64(0x7FFFFFFF)).astype(np.float64) + 0.5) / 2.0**32
    magnitude = np.array([-_NORMAL.inv_cdf(probability) for probability in p])
    return np.where(u >> np.uint64(31) != 0, -magnitude, magnitude)


def as_float(bits):
    return np.asarray(bits, dtype=np.uint32).view(np.float32).astype(np.float64)


def bucket_ends():
    """The least and the largest u[30:0] of every (octave, sub-segment, offset) bucket, with their octaves."""
    words = [np.zeros(1, dtype=np.int64)]
    octaves = [np.full(1, rom.OCTAVES - 1)]
    for octave in range(rom.OCTAVES - 1):
        start = 1 << (30 - octave)
        run = 1 << max(0, rom.FIELD_LOW - 1 - octave)
        first = np.arange(start, 2 * start, run, dtype=np.int64)
        words += [first, first + run - 1]
        octaves += [np.full(2 * len(first), octave)]
    return np.concatenate(words).astype(np.uint32), np.concatenate(octaves)


@pytest.fixture(scope="module")
def ends():
    return bucket_ends()


def test_accuracy_against_exact_inverse(ends):
    words, octaves = ends
    error = np.abs(as_float(icdf(words)) - exact(words))
    worst = [error[octaves == octave].max() for octave in range(rom.OCTAVES)]
    print("max error per octave", " ".join(f"{e:.2e}" for e in worst))
    assert max(worst) < ERROR_LIMIT


def test_sign_range_and_moments():
    words = MT19937(5489).words(1 << 20)
    z = as_float(icdf(words))
    assert np.array_equal(icdf(words) ^ np.uint32(0x80000000), icdf(words ^ np.uint32(0x80000000)))
    assert math.isclose(as_float(icdf(0)), LARGEST, abs_tol=1e-6)
    assert np.abs(z).max() <= as_float(icdf(0))
    assert abs(z.mean()) < 0.005
    assert abs(z.std() - 1.0) < 0.002
    assert abs((z**4).mean() - 3.0) < 0.02


def test_table_fits_datapath():
    rows = rom.table()
    assert rom.widths() == (18, 12, 7)
    assert np.all(rows[:, 1] >= rows[:, 2])
    offsets = np.arange(1 << rom.OFFSET_BITS)
    for c0, c1, c2 in rows:
        magnitude = rom.evaluate(c0, c1, c2, offsets)
        if c1 or c2:
            assert magnitude.min() >= 0


def test_rom_file_is_current():
    committed = (ROOT / "rtl" / "gauss_icdf_rom.sv").read_text()
    assert committed == rom.rom_text(), "rerun model/gen_icdf_rom.py"


def edge_words(ends):
    rng = np.random.default_rng(11)
    drawn = rng.integers(0, 1 << 32, 20000, dtype=np.uint64).astype(np.uint32)
    picked = rng.choice(ends[0], 20000, replace=False)
    octave_edges = np.array([1 << k for k in range(31)] + [(1 << k) - 1 for k in range(32)], dtype=np.uint32)
    return np.concatenate([drawn, picked, octave_edges, octave_edges | np.uint32(0x80000000)])


def test_rtl_matches_model(tmp_path, ends):
    words = edge_words(ends)
    expected = icdf(words)
    vectors = tmp_path / "vectors.hex"
    vectors.write_text("".join(f"{u:08x}{z:08x}\n" for u, z in zip(words, expected)))

    build = tmp_path / "obj"
    subprocess.run(["verilator", "--binary", "--timing", "-Wno-fatal", "-Wno-lint", "-Wno-style", "-j", "4",
                    "--top-module", "gauss_icdf_tb", "-Mdir", str(build)] + [str(ROOT / s) for s in SOURCES],
                   check=True, capture_output=True)
    run = subprocess.run([str(build / "Vgauss_icdf_tb"), f"+vectors={vectors}", f"+count={len(words)}"],
                         check=True, capture_output=True, text=True)
    summary = [line for line in run.stdout.splitlines() if line.startswith("gauss_icdf:")]
    assert summary == [f"gauss_icdf: {len(words)} vectors, {len(words)} checked, 0 mismatches"], run.stdout
