import math
import subprocess
from fractions import Fraction
from pathlib import Path

import numpy as np
import pytest

from model import gen_exp_rom
from model.expf import expf, ulp_error
from model.payoff import LevelSums, pair_mean, payoff_fixed, to_fixed

ROOT = Path(__file__).resolve().parent.parent
TILES = 8

EXP_SOURCES = ["tests/unit/fp32_exp_tb.sv", "rtl/fp32_exp.sv", "rtl/fp32_exp_rom.sv", "rtl/carry_save_tree.sv",
               "rtl/fp32_to_fixed.sv"]
PAYOFF_SOURCES = ["tests/unit/payoff_tb.sv", "rtl/payoff.sv", "rtl/path_fifo.sv", "rtl/level_sums.sv",
                  "rtl/fp32_exp.sv", "rtl/fp32_exp_rom.sv", "rtl/carry_save_tree.sv", "rtl/fp32_to_fixed.sv",
                  "rtl/fp32_add.sv", "rtl/clock_gate.sv", "tb/cells/ICGx1_ASAP7_75t_R.sv"]

# arguments where rounding, overflow and flush decisions sit close together
SPECIAL_ARGUMENTS = [0x00000000, 0x80000000, 0x00000001, 0x807FFFFF, 0x7F800000, 0xFF800000, 0x7FC00000,
                     0xFFC00001, 0x7F800001, 0x3F800000, 0xBF800000, 0x42B17217, 0x42B17218, 0xC2AEAC4F,
                     0xC2AEAC50, 0xC2AEAC51, 0x42FFFFFF, 0x43000000, 0xC2FFFFFF, 0xC3000000, 0x31800000,
                     0xB1800000, 0x33000000, 0xB3000000, 0x7F7FFFFF, 0xFF7FFFFF]


def words(values):
    return np.asarray(values, dtype=np.float32).view(np.uint32)


def float_of(word):
    return float(np.uint32(word).view(np.float32))


def words_to_float(values):
    return np.asarray(values, dtype=np.uint32).view(np.float32).astype(np.float64)


def scattered(rng, count):
    # magnitudes from 2^-20 to 2^18, across the Q15.16 range and past its saturation
    return words(rng.uniform(-1.0, 1.0, count) * 2.0 ** rng.integers(-20, 18, count))


def ties(rng, count):
    return words((rng.integers(-(1 << 20), 1 << 20, count) + 0.5) / 65536.0)


def build(tmp_path_factory, name, top, sources):
    directory = tmp_path_factory.mktemp(name)
    subprocess.run(["verilator", "--binary", "--timing", "-Wno-fatal", "-Wno-lint", "-Wno-style", "-j", "4",
                    "--top-module", top, "-Mdir", str(directory)] + [str(ROOT / s) for s in sources],
                   check=True, capture_output=True)
    return directory / f"V{top}"


# exponential model against the double-precision exponential

def test_rom_matches_tables():
    assert gen_exp_rom.ROM_PATH.read_text() == gen_exp_rom.render()


def test_exp_accuracy_against_math_exp():
    rng = np.random.default_rng(11)
    arguments = np.concatenate([words(rng.uniform(-20.0, 20.0, 20000)),
                                words(rng.uniform(-87.3, 88.7, 5000)),
                                words(rng.uniform(-1.0, 1.0, 5000) * 2.0 ** rng.integers(-30, 0, 5000))])
    results = expf(arguments)
    worst_inner = 0.0
    worst_outer = 0.0
    for argument, result in zip(arguments.tolist(), results.tolist()):
        x = float_of(argument)
        exact = math.exp(x)
        error = abs(float_of(result) - exact) / 2.0 ** (math.floor(math.log2(exact)) - 23)
        if abs(x) < 20.0:
            worst_inner = max(worst_inner, error)
        worst_outer = max(worst_outer, error)
    assert worst_inner < 0.68
    assert worst_outer < 0.74
    assert ulp_error(arguments, results).max() < 0.74


def test_exp_special_arguments():
    cases = {
        0x00000000: 0x3F800000,
        0x80000000: 0x3F800000,
        0x00000001: 0x3F800000,
        0x807FFFFF: 0x3F800000,
        0x7F800000: 0x7F800000,
        0xFF800000: 0x00000000,
        0x7FC00000: 0x7FC00000,
        0xFF812345: 0x7FC00000,
        0x42B17218: 0x7F800000,
        0x43000000: 0x7F800000,
        0xC3000000: 0x00000000,
        0x7F7FFFFF: 0x7F800000,
        0xFF7FFFFF: 0x00000000,
        0x3F800000: 0x402DF854,
    }
    for argument, expected in cases.items():
        assert expf(argument) == expected, hex(argument)

    # largest finite result, smallest normal result and the first flushed one
    assert expf(0x42B17217) == 0x7F7FFF84
    assert expf(0xC2AEAC4F) == 0x00800026
    assert expf(0xC2AEAC50) == 0


def test_exp_range_limits():
    for centre in (0x42B17217, 0xC2AEAC4F):
        arguments = np.arange(centre - 2000, centre + 2000, dtype=np.uint32)
        results = expf(arguments)
        exact = np.exp(words_to_float(arguments))
        assert np.array_equal(results == 0x7F800000, exact >= 2.0 ** 128 * (1 - 2.0 ** -25))
        assert np.array_equal(results == 0, exact < 2.0 ** -126)


def test_exp_monotonic_near_one():
    arguments = np.arange(0x3F000000, 0x3F000000 + 200000, dtype=np.uint32)
    results = expf(arguments).astype(np.int64)
    assert np.all(np.diff(results) >= 0)


# fixed-point conversion, pair mean and level sums

def reference_fixed(word):
    exponent = (word >> 23) & 0xFF
    if exponent == 255 and word & 0x7FFFFF:
        return (1 << 31) - 1
    if exponent == 0:
        return 0
    if exponent == 255:
        return -(1 << 31) if word >> 31 else (1 << 31) - 1
    value = Fraction(float_of(word)) * (1 << 16)
    rounded = round(value)
    return max(-(1 << 31), min((1 << 31) - 1, rounded))


def test_fixed_conversion_model():
    rng = np.random.default_rng(3)
    arguments = np.concatenate([scattered(rng, 20000), ties(rng, 2000), np.array(SPECIAL_ARGUMENTS, dtype=np.uint32),
                                words([32767.99, -32768.0, -32768.01, 1.5 / 65536, 2.5 / 65536, -2.5 / 65536,
                                       0.5 / 65536, 0.50001 / 65536])])
    got = to_fixed(arguments)
    for word, value in zip(arguments.tolist(), got.tolist()):
        assert value == reference_fixed(word), hex(word)


def test_pair_mean_and_level_sums():
    assert pair_mean(3, 0) == 1
    assert pair_mean(-3, 0) == -2
    assert pair_mean((1 << 31) - 1, (1 << 31) - 1) == (1 << 31) - 1
    assert pair_mean(-(1 << 31), -(1 << 31)) == -(1 << 31)

    sums = LevelSums()
    sums.add(-(1 << 31))
    assert (sums.sum, sums.sumsq, sums.pairs) == (-(1 << 31), 1 << 46, 1)
    sums.sum = (1 << 63) - 1
    sums.sumsq = (1 << 64) - 1
    sums.pairs = (1 << 32) - 1
    sums.add(1)
    assert (sums.sum, sums.sumsq, sums.pairs) == (-(1 << 63), (1 << 64) - 1, 0)


def test_payoff_fixed_cases():
    strike = int(words(100.0))
    at_101 = int(words(math.log(101.0)))
    at_99 = int(words(math.log(99.0)))
    assert abs(payoff_fixed(at_101, 0, 0, 0, strike, 0, 0) - 65536) < 64
    assert payoff_fixed(at_99, 0, 0, 0, strike, 0, 0) == 0
    assert abs(payoff_fixed(at_99, 0, 0, 0, strike, 1, 0) - 65536) < 64
    assert payoff_fixed(at_101, 0, 1, 0, strike, 0, 0) == 0
    assert payoff_fixed(at_101, at_101, 0, 0, strike, 0, 1) == 0
    assert payoff_fixed(at_101, at_101, 0, 1, strike, 0, 1) == payoff_fixed(at_101, 0, 0, 0, strike, 0, 0)
    assert payoff_fixed(int(words(11.0)), 0, 0, 0, strike, 0, 0) == (1 << 31) - 1
    assert payoff_fixed(0, int(words(11.0)), 1, 0, 0, 0, 1) == -(1 << 31)


# RTL against the model

@pytest.fixture(scope="module")
def exp_simulator(tmp_path_factory):
    return build(tmp_path_factory, "fp32_exp", "fp32_exp_tb", EXP_SOURCES)


def test_exp_and_fixed_rtl(exp_simulator, tmp_path):
    rng = np.random.default_rng(21)
    count = 24000
    arguments = np.concatenate([rng.integers(0, 1 << 32, count, dtype=np.uint64).astype(np.uint32),
                                words(rng.uniform(-20.0, 20.0, count)),
                                words(rng.uniform(-100.0, 100.0, count)),
                                np.array(SPECIAL_ARGUMENTS, dtype=np.uint32)])
    size = len(arguments)
    differences = np.concatenate([scattered(rng, size - 3000), ties(rng, 2000),
                                  rng.integers(0, 1 << 32, 1000, dtype=np.uint64).astype(np.uint32)])
    differences[:len(SPECIAL_ARGUMENTS)] = SPECIAL_ARGUMENTS
    grown = expf(arguments)
    fixed = np.asarray(to_fixed(differences)).astype(np.int64) & 0xFFFFFFFF

    table = tmp_path / "vectors.hex"
    table.write_text("".join(f"{a:08x}{e:08x}{d:08x}{f:08x}\n" for a, e, d, f in
                             zip(arguments.tolist(), grown.tolist(), differences.tolist(), fixed.tolist())))
    result = subprocess.run([str(exp_simulator), f"+vectors={table}", f"+count={size}"], check=True,
                            capture_output=True, text=True)
    assert f"fp32_exp: {size} vectors, 0 mismatches" in result.stdout, result.stdout
    assert f"fp32_to_fixed: {size} vectors, 0 mismatches" in result.stdout, result.stdout


def tile_pairs(pairs, tile):
    return (pairs >> 3) + (1 if tile < (pairs & 7) else 0)


def make_paths(rng, count, coarse):
    special = np.array([0x7FC00000, 0x7F800000, 0xFF800000, 0x00000000, 0x80000000, 0x00000001, 0x42C80000,
                        0xC2C80000, 0x41300000, 0x41000000], dtype=np.uint32)
    fine = words(rng.normal(4.6, 0.3, count))
    drift = words(words_to_float(fine) + rng.normal(0.0, 0.01, count))
    coarse_x = drift if coarse else rng.integers(0, 1 << 32, count, dtype=np.uint64).astype(np.uint32)
    pick = rng.random(count) < 0.04
    fine[pick] = rng.choice(special, pick.sum())
    pick = rng.random(count) < 0.04
    coarse_x[pick] = rng.choice(special, pick.sum())
    ko_fine = (rng.random(count) < 0.1).astype(np.int64)
    ko_coarse = (rng.random(count) < 0.1).astype(np.int64)
    return fine, coarse_x, ko_fine, ko_coarse


# level, put, pairs, strike, reset first, clear sums first
PAYOFF_JOBS = [
    (0, 0, 1024, 100.0, 0, 0),
    (3, 1, 300, 100.0, 0, 0),
    (3, 0, 13, 95.5, 0, 0),
    (7, 1, 1, 120.0, 0, 0),
    (0, 1, 7, 0.0, 0, 0),
    (3, 0, 64, 100.0, 0, 0),
    (5, 0, 0, 100.0, 0, 0),
    (5, 1, 200, -5.0, 0, 1),
    (3, 0, 20, 1e-39, 0, 0),
    (1, 0, 33, float("inf"), 1, 0),
    (1, 1, 40, float("nan"), 0, 0),
    (1, 0, 1000, 80.0, 0, 0),
]


@pytest.fixture(scope="module")
def payoff_simulator(tmp_path_factory):
    return build(tmp_path_factory, "payoff", "payoff_tb", PAYOFF_SOURCES)


def run_jobs(simulator, directory, jobs, gap):
    rng = np.random.default_rng(100 + gap + len(jobs))
    job_lines = []
    path_lines = []
    sums = [LevelSums() for _ in range(8)]
    expected = []
    for level, put, pairs, strike, reset, clear in jobs:
        coarse = int(level > 0)
        strike_word = int(words(strike))
        if reset or clear:
            sums = [LevelSums() for _ in range(8)]
        job_lines.append((reset << 63) | (clear << 62) | (level << 48) | (coarse << 47) | (put << 46)
                         | (pairs << 32) | strike_word)
        for tile in range(TILES):
            count = 2 * tile_pairs(pairs, tile)
            if count == 0:
                continue
            fine, coarse_x, ko_fine, ko_coarse = make_paths(rng, count, coarse)
            fixed = payoff_fixed(fine, coarse_x, ko_fine, ko_coarse, strike_word, put, coarse)
            for first, second in zip(fixed[0::2].tolist(), fixed[1::2].tolist()):
                sums[level].add(pair_mean(first, second))
            path_lines += [(int(kc) << 65) | (int(kf) << 64) | (int(xc) << 32) | int(xf)
                           for xf, xc, kf, kc in zip(fine.tolist(), coarse_x.tolist(), ko_fine.tolist(),
                                                     ko_coarse.tolist())]
        expected.append((sums[level].sum & ((1 << 64) - 1), sums[level].sumsq, sums[level].pairs))

    jobs_file = directory / "jobs.hex"
    paths_file = directory / "paths.hex"
    jobs_file.write_text("".join(f"{line:016x}\n" for line in job_lines))
    paths_file.write_text("".join(f"{line:017x}\n" for line in path_lines))
    result = subprocess.run([str(simulator), f"+jobs={jobs_file}", f"+paths={paths_file}",
                             f"+job_count={len(job_lines)}", f"+path_count={len(path_lines)}", f"+gap={gap}",
                             f"+seed={gap + 1}"], check=True, capture_output=True, text=True)
    log = result.stdout
    assert f"payoff: {len(job_lines)} jobs, 0 errors" in log, log

    finished = {}
    held = {}
    cycles = {}
    for line in log.splitlines():
        fields = line.split()
        if fields[:1] == ["job"]:
            finished[int(fields[1])] = (int(fields[3], 16), int(fields[5], 16), int(fields[7], 16))
            cycles[int(fields[1])] = int(fields[9])
        elif fields[:1] == ["held"]:
            held[int(fields[1])] = (int(fields[3], 16), int(fields[5], 16), int(fields[7], 16))
    for job, totals in enumerate(expected):
        assert finished[job] == totals, job
        assert held[job] == totals, job
    return cycles


@pytest.mark.parametrize("gap", [0, 60])
def test_payoff_rtl(payoff_simulator, tmp_path, gap):
    cycles = run_jobs(payoff_simulator, tmp_path, PAYOFF_JOBS, gap)

    # with every tile sending at full rate the unit takes one path per cycle
    if gap == 0:
        assert cycles[0] < 2 * PAYOFF_JOBS[0][2] + 80


def test_payoff_count_carry(payoff_simulator, tmp_path):
    # 65 full jobs on one level carry the pair count past 2^16
    run_jobs(payoff_simulator, tmp_path, [(2, 0, 1024, 100.0, 0, 0)] * 65, 0)
