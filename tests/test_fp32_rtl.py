import shutil
import subprocess
from pathlib import Path

import numpy as np
import pytest

from model import fp32

ROOT = Path(__file__).resolve().parent.parent
COUNT = 200000
SIGN_ZERO = 0x80000000

SPECIALS = np.array([
    0x00000000, 0x80000000, 0x00000001, 0x807FFFFF, 0x00400000, 0x00800000, 0x80800000, 0x00800001, 0x00FFFFFF,
    0x7F7FFFFF, 0xFF7FFFFF, 0x7F000000, 0x7F800000, 0xFF800000, 0x7FC00000, 0xFFC00001, 0x7F800001, 0x3F800000,
    0xBF800000, 0x3F7FFFFF, 0x3F800001, 0x40000000, 0x3F000000, 0x4B000000, 0x33800000, 0x1F800000, 0x5F800000,
], dtype=np.uint32)


def random_bits(rng, count):
    return rng.integers(0, 1 << 32, count, dtype=np.uint64).astype(np.uint32)


def with_exponent(rng, values, low, high):
    exponents = rng.integers(low, high + 1, len(values)).astype(np.uint32)
    return (values & np.uint32(0x807FFFFF)) | (exponents << np.uint32(23))


def sparse_mantissa(rng, values):
    # one or two set fraction bits make exact ties and carries into the exponent likely
    first = np.uint32(1) << rng.integers(0, 23, len(values)).astype(np.uint32)
    second = np.where(rng.random(len(values)) < 0.5, np.uint32(1) << rng.integers(0, 23, len(values)).astype(np.uint32),
                      0).astype(np.uint32)
    return (values & np.uint32(0xFF800000)) | first | second


def pairs_of_specials():
    a, b = np.meshgrid(SPECIALS, SPECIALS)
    return a.ravel(), b.ravel()


def add_operands(rng):
    parts = []
    count = COUNT // 8
    parts.append((random_bits(rng, count), random_bits(rng, count)))

    a = with_exponent(rng, random_bits(rng, count), 1, 254)
    shift = rng.integers(-30, 31, count)
    exponents = np.clip(((a >> 23) & 0xFF).astype(np.int64) + shift, 0, 254).astype(np.uint32)
    parts.append((a, (random_bits(rng, count) & np.uint32(0x807FFFFF)) | (exponents << np.uint32(23))))

    a = with_exponent(rng, random_bits(rng, count), 1, 254)
    parts.append((a, (a ^ np.uint32(0x80000000)) + rng.integers(-64, 65, count).astype(np.uint32)))

    a = with_exponent(rng, random_bits(rng, count), 0, 28)
    parts.append((a, with_exponent(rng, random_bits(rng, count), 0, 28)))

    a = with_exponent(rng, random_bits(rng, count), 230, 254)
    parts.append((a, with_exponent(rng, random_bits(rng, count), 230, 254)))

    a = with_exponent(rng, random_bits(rng, count), 100, 154)
    b = (a & np.uint32(0x80000000)) | ((((a >> 23) & 0xFF) - rng.integers(23, 27, count).astype(np.uint32)) << 23)
    parts.append((a, sparse_mantissa(rng, b ^ (rng.integers(0, 2, count).astype(np.uint32) << 31))))

    a = sparse_mantissa(rng, with_exponent(rng, random_bits(rng, count), 100, 130))
    parts.append((a, sparse_mantissa(rng, with_exponent(rng, random_bits(rng, count), 100, 130))))

    parts.append(pairs_of_specials())
    return np.concatenate([p[0] for p in parts]), np.concatenate([p[1] for p in parts])


def mul_operands(rng):
    parts = []
    count = COUNT // 7
    parts.append((random_bits(rng, count), random_bits(rng, count)))

    parts.append((with_exponent(rng, random_bits(rng, count), 64, 190),
                  with_exponent(rng, random_bits(rng, count), 64, 190)))

    # products around 2^-126 and around the overflow threshold
    a = with_exponent(rng, random_bits(rng, count), 1, 126)
    target = rng.integers(124, 130, count)
    b_exponent = np.clip(target - ((a >> 23) & 0xFF).astype(np.int64), 1, 254).astype(np.uint32)
    parts.append((a, (random_bits(rng, count) & np.uint32(0x807FFFFF)) | (b_exponent << np.uint32(23))))

    a = with_exponent(rng, random_bits(rng, count), 128, 254)
    target = rng.integers(379, 383, count)
    b_exponent = np.clip(target - ((a >> 23) & 0xFF).astype(np.int64), 1, 254).astype(np.uint32)
    parts.append((a, (random_bits(rng, count) & np.uint32(0x807FFFFF)) | (b_exponent << np.uint32(23))))

    parts.append((sparse_mantissa(rng, with_exponent(rng, random_bits(rng, count), 100, 154)),
                  sparse_mantissa(rng, with_exponent(rng, random_bits(rng, count), 100, 154))))

    a = with_exponent(rng, random_bits(rng, count) | np.uint32(0x007FFF00), 1, 254)
    parts.append((a, with_exponent(rng, random_bits(rng, count) | np.uint32(0x007FFF00), 1, 254)))

    parts.append(pairs_of_specials())
    return np.concatenate([p[0] for p in parts]), np.concatenate([p[1] for p in parts])


def sqrt_operands(rng):
    parts = [random_bits(rng, COUNT // 4), with_exponent(rng, random_bits(rng, COUNT // 4), 1, 254) & 0x7FFFFFFF]

    # fraction ends, segment edges of the estimate table and the two exact midpoint-square cases
    exponents = rng.integers(1, 255, COUNT // 4).astype(np.uint32) << np.uint32(23)
    edges = rng.choice(np.array([0, 1, 2, 0x7FFFFF, 0x7FFFFE, 0x1FFFF, 0x20000, 0x1FFFE, 0x10000, 0xFFFF],
                                dtype=np.uint32), COUNT // 4)
    segments = rng.integers(0, 64, COUNT // 4).astype(np.uint32) << np.uint32(17)
    parts.append(exponents | ((segments + edges) & np.uint32(0x7FFFFF)))

    parts.append(with_exponent(rng, random_bits(rng, COUNT // 4), 126, 127) & 0x7FFFFFFF)
    parts.append(np.array([0x3F800001, 0x40FFFFFF, 0x3E800001, 0x3FFFFFFF], dtype=np.uint32))
    parts.append(SPECIALS)
    return np.concatenate(parts)


def write_vectors(path, columns):
    with open(path, "w") as handle:
        for row in zip(*columns):
            handle.write("".join(f"{int(value):08x}" for value in row) + "\n")


@pytest.fixture(scope="module")
def simulators(tmp_path_factory):
    if shutil.which("verilator") is None:
        pytest.fail("verilator is not installed")
    folder = tmp_path_factory.mktemp("fp32")

    # the three benches build side by side on one thread each
    builds = {}
    for unit in ["fp32_add", "fp32_mul", "fp32_sqrt"]:
        command = ["verilator", "--binary", "--timing", "-j", "1", "-Wno-fatal", "--top-module", f"{unit}_tb",
                   "-Mdir", str(folder / unit), "-o", "sim", str(ROOT / "rtl" / f"{unit}.sv"),
                   str(ROOT / "tests" / "unit" / f"{unit}_tb.sv")]
        builds[unit] = subprocess.Popen(command, stdout=subprocess.PIPE, stderr=subprocess.STDOUT, text=True)
    for unit, process in builds.items():
        output, _ = process.communicate()
        if process.returncode != 0:
            pytest.fail(f"verilator build of {unit}_tb failed:\n{output[-3000:]}")
    return {unit: folder / unit / "sim" for unit in builds}


def run_bench(simulator, vectors, count):
    result = subprocess.run([str(simulator), f"+vectors={vectors}", f"+count={count}"], capture_output=True,
                            text=True, cwd=vectors.parent, timeout=120)
    return result.stdout


def test_fp32_add(simulators, tmp_path):
    a, b = add_operands(np.random.default_rng(1))
    vectors = tmp_path / "add.hex"
    write_vectors(vectors, [a, b, fp32.add(a, b)])
    output = run_bench(simulators["fp32_add"], vectors, len(a))
    assert f"fp32_add: {len(a)} vectors, 0 mismatches" in output, output[-3000:]


def test_fp32_mul(simulators, tmp_path):
    a, b = mul_operands(np.random.default_rng(2))
    vectors = tmp_path / "mul.hex"
    write_vectors(vectors, [a, b, fp32.mul(a, b)])
    output = run_bench(simulators["fp32_mul"], vectors, len(a))
    assert f"fp32_mul: {len(a)} vectors, 0 mismatches" in output, output[-3000:]


def test_fp32_sqrt(simulators, tmp_path):
    a = sqrt_operands(np.random.default_rng(3))
    vectors = tmp_path / "sqrt.hex"
    write_vectors(vectors, [a, fp32.sqrt(a)])
    output = run_bench(simulators["fp32_sqrt"], vectors, len(a))
    assert f"fp32_sqrt: {len(a)} vectors, 0 mismatches" in output, output[-3000:]


def test_model_conventions():
    assert fp32.add(0x3F800000, 0xBF800000) == 0
    assert fp32.add(SIGN_ZERO, SIGN_ZERO) == SIGN_ZERO
    assert fp32.add(0x7F800000, 0xFF800000) == fp32.NAN
    assert fp32.add(0x00800000, 0x80800001) == SIGN_ZERO
    assert fp32.mul(0x00000000, 0x7F800000) == fp32.NAN
    assert fp32.mul(0x00800001, 0x3F7FFFFF) == 0x00800000
    assert fp32.mul(0x00FFFFFF, 0x3F000000) == 0
    assert fp32.mul(0x80FFFFFF, 0x3F000000) == SIGN_ZERO
    assert fp32.mul(0x7F000000, 0x40000000) == 0x7F800000
    assert fp32.sqrt(SIGN_ZERO) == SIGN_ZERO
    assert fp32.sqrt(0x80000001) == SIGN_ZERO
    assert fp32.sqrt(0xBF800000) == fp32.NAN
    assert fp32.trunc(0x80000001) == 0 and fp32.trunc(0x3F800000) == 0x3F800000
    assert fp32.ge(SIGN_ZERO, 0) and fp32.le(0, SIGN_ZERO)
    assert not fp32.ge(fp32.NAN, 0) and not fp32.le(0, fp32.NAN)
    assert fp32.ge(0x00000001, SIGN_ZERO) and fp32.le(0x00000001, SIGN_ZERO)
    assert fp32.to_float(fp32.from_float(1.5)) == 1.5
    values = np.array([0x3F800000, 0x40000000], dtype=np.uint32)
    assert np.array_equal(fp32.mul(values, 0x40000000), np.array([0x40000000, 0x40800000], dtype=np.uint32))

