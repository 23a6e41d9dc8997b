import shutil
import subprocess
from pathlib import Path

import numpy as np
import pytest

from model import fp32

ROOT = Path(__file__).resolve().parent.parent
SOURCES = ["rtl/psc_step_pkg.sv", "rtl/fp32_add.sv", "rtl/fp32_mul.sv", "rtl/fp32_sqrt.sv", "rtl/step_lane.sv",
           "rtl/heston_step.sv", "tests/unit/heston_step_tb.sv"]

ONE = 0x3F800000
SIGN = 0x80000000
PLUS_INF = 0x7F800000
MINUS_INF = 0xFF800000
OPS = 4000
FIELDS = ["x", "v", "dws", "dwv", "sum_s", "sum_v", "ax", "bx", "av", "bv", "beta", "up", "down"]


def lane(y, a, b, m, n, w):
    return fp32.add(fp32.add(y, fp32.sub(a, fp32.mul(b, w))), fp32.mul(m, n))


def reference(ops):
    x, v, dws, dwv, sum_s, sum_v, ax, bx, av, bv, beta, up, down = (ops[name] for name in FIELDS)
    coarse = ops["coarse"]
    w = fp32.trunc(v)
    s = fp32.sqrt(w)
    ones = np.full_like(x, ONE)
    zeros = np.zeros_like(x)
    x_next = lane(x, ax, bx, s, np.where(coarse, sum_s, dws), w)
    v_next = lane(v, av, bv, s, np.where(coarse, sum_v, dwv), w)
    threshold_up = lane(up, zeros, zeros, s, beta ^ np.uint32(SIGN), w)
    threshold_down = lane(down, zeros, zeros, s, beta, w)
    sum_s_next = lane(sum_s, zeros, zeros, ones, dws, w)
    sum_v_next = lane(sum_v, zeros, zeros, ones, dwv, w)
    return (x_next, v_next, sum_s_next, sum_v_next, np.asarray(fp32.ge(x_next, threshold_up)),
            np.asarray(fp32.le(x_next, threshold_down)))


def bits(values):
    return np.asarray(values, dtype=np.float32).view(np.uint32)


def random_ops(rng, count):
    h = rng.choice([1 / 64, 1 / 256, 1 / 1024], count) * rng.choice([1.0, 4.0], count)
    r = rng.uniform(0.0, 0.08, count)
    kappa = rng.uniform(0.5, 5.0, count)
    theta = rng.uniform(0.01, 0.2, count)
    x = np.log(rng.uniform(60.0, 160.0, count))
    v = rng.uniform(-0.05, 0.3, count)
    ops = {
        "x": bits(x),
        "v": bits(v),
        "dws": bits(rng.normal(0.0, 1.0, count) * np.sqrt(h)),
        "dwv": bits(rng.normal(0.0, 0.3, count) * np.sqrt(h)),
        "sum_s": bits(rng.normal(0.0, 1.5, count) * np.sqrt(h)),
        "sum_v": bits(rng.normal(0.0, 0.5, count) * np.sqrt(h)),
        "ax": bits(r * h),
        "bx": bits(h / 2),
        "av": bits(kappa * theta * h),
        "bv": bits(kappa * h),
        "beta": bits(0.5826 * np.sqrt(h)),
        "up": bits(x + rng.uniform(0.0, 0.3, count)),
        "down": bits(x - rng.uniform(0.0, 0.3, count)),
    }
    ops["coarse"] = rng.random(count) < 0.25

    # zero, negative, infinite and NaN variance
    pick = rng.random(count)
    ops["v"] = np.where(pick < 0.05, np.uint32(0), ops["v"])
    ops["v"] = np.where((pick >= 0.05) & (pick < 0.1), np.uint32(SIGN), ops["v"])
    ops["v"] = np.where((pick >= 0.1) & (pick < 0.2), ops["v"] | np.uint32(SIGN), ops["v"])
    ops["v"] = np.where((pick >= 0.2) & (pick < 0.21), np.uint32(PLUS_INF), ops["v"])
    ops["v"] = np.where((pick >= 0.21) & (pick < 0.22), np.uint32(0x7F800001), ops["v"])

    # signed zero and subnormal sums and increments
    for name in ["sum_s", "sum_v", "dws", "dwv"]:
        pick = rng.random(count)
        ops[name] = np.where(pick < 0.03, np.uint32(SIGN), ops[name])
        ops[name] = np.where((pick >= 0.03) & (pick < 0.06), ops[name] & np.uint32(0x807FFFFF), ops[name])

    # infinite barriers and thresholds crossed exactly
    pick = rng.random(count)
    ops["up"] = np.where(pick < 0.2, np.uint32(PLUS_INF), ops["up"])
    ops["down"] = np.where(pick > 0.8, np.uint32(MINUS_INF), ops["down"])
    pick = rng.random(count)
    ops["up"] = np.where(pick < 0.05, ops["x"], ops["up"])
    ops["down"] = np.where(pick > 0.95, ops["x"], ops["down"])

    # a few operations with raw bit patterns everywhere
    raw = rng.random(count) < 0.03
    for name in FIELDS:
        ops[name] = np.where(raw, rng.integers(0, 1 << 32, count, dtype=np.uint64).astype(np.uint32), ops[name])
    return ops


def write_vectors(path, ops, expected, gaps, tags):
    x_next, v_next, sum_s_next, sum_v_next, knock_up, knock_down = expected
    with open(path, "w") as handle:
        for index in range(len(tags)):
            fields = [ops[name][index] for name in FIELDS]
            fields += [x_next[index], v_next[index], sum_s_next[index], sum_v_next[index]]
            flags = 8 * int(knock_up[index]) + 4 * int(knock_down[index])
            handle.write(f"{gaps[index]:x}{int(ops['coarse'][index]):x}{tags[index]:04x}"
                         + "".join(f"{int(value):08x}" for value in fields) + f"{flags:x}\n")


def build(directory, step_ii):
    if shutil.which("verilator") is None:
        pytest.fail("verilator is not installed")
    command = ["verilator", "--binary", "--timing", "-j", "4", "-Wno-fatal", f"-GSTEP_II={step_ii}",
               "--top-module", "heston_step_tb", "-Mdir", str(directory), "-o", "sim"]
    command += [str(ROOT / source) for source in SOURCES]
    result = subprocess.run(command, capture_output=True, text=True)
    if result.returncode != 0:
        pytest.fail(f"verilator build failed:\n{result.stdout[-3000:]}\n{result.stderr[-3000:]}")
    return directory / "sim"


@pytest.mark.parametrize("step_ii", [2, 3])
def test_heston_step_matches_model(tmp_path, step_ii):
    rng = np.random.default_rng(100 + step_ii)
    ops = random_ops(rng, OPS)
    expected = reference(ops)
    gaps = np.where(rng.random(OPS) < 0.1, rng.integers(1, 4, OPS), 0)
    tags = rng.integers(0, 1 << 16, OPS)
    vectors = tmp_path / "vectors.hex"
    write_vectors(vectors, ops, expected, gaps, tags)

    simulator = build(tmp_path / "build", step_ii)
    result = subprocess.run([str(simulator), f"+vectors={vectors}", f"+count={OPS}"], capture_output=True,
                            text=True, cwd=tmp_path, timeout=120)
    latency = 13 + step_ii
    summary = f"heston_step STEP_II={step_ii}: {OPS} ops, {OPS} results, latency {latency}, 0 mismatches"
    assert summary in result.stdout, result.stdout[-3000:]
