import subprocess
from pathlib import Path

import numpy as np
import pytest

from model.correlator import RandomSource

ROOT = Path(__file__).resolve().parent.parent
SOURCES = ["tests/unit/random_source_tb.sv", "tb/cells/fakeram7_256x32.sv", "rtl/random_source.sv",
           "rtl/mt19937.sv", "rtl/sram_256x32.sv", "rtl/word_fifo.sv", "rtl/gauss_icdf.sv", "rtl/gauss_icdf_rom.sv",
           "rtl/correlator.sv", "rtl/fp32_mul.sv", "rtl/fp32_add.sv"]


def bits(value):
    return int(np.float32(value).view(np.uint32))


def job_constants(steps, eta, rho):
    h = 1.0 / steps
    return [bits(np.sqrt(h)), bits(eta * np.sqrt(h) * rho), bits(eta * np.sqrt(h) * np.sqrt(1.0 - rho * rho))]


@pytest.fixture(scope="module")
def simulator(tmp_path_factory):
    build = tmp_path_factory.mktemp("random_source")
    subprocess.run(["verilator", "--binary", "--timing", "-Wno-fatal", "-Wno-lint", "-Wno-style", "-j", "4",
                    "--top-module", "random_source_tb", "-Mdir", str(build)] + [str(ROOT / s) for s in SOURCES],
                   check=True, capture_output=True)
    return build / "Vrandom_source_tb"


def test_jobs_reseed_and_rate(simulator, tmp_path):
    seeds = [0x2468ACE1, 0x0BADF00D]
    pairs = [300, 101, 64]
    constants = job_constants(256, 0.5, -0.7) + job_constants(64, 1.2, 0.3) + job_constants(1024, 0.25, -0.95)
    table = tmp_path / "constants.hex"
    table.write_text("".join(f"{word:08x}\n" for word in constants))

    result = subprocess.run([str(simulator), f"+seed_a={seeds[0]:08x}", f"+seed_b={seeds[1]:08x}",
                             f"+pairs_a={pairs[0]}", f"+pairs_b={pairs[1]}", f"+pairs_c={pairs[2]}",
                             f"+constants={table}"], check=True, capture_output=True, text=True)
    log = result.stdout
    assert "error" not in log, log
    assert "done" in log

    received = {"a": [], "b": [], "c": []}
    for line in log.splitlines():
        if line.startswith("incr "):
            _, job, dws, dwv = line.split()
            received[job].append((int(dws, 16), int(dwv, 16)))

    # jobs a and b share one stream, job c starts the stream of the new seed
    first = RandomSource(seeds[0])
    second = RandomSource(seeds[1])
    expected = {"a": first.job(pairs[0], *constants[0:3]), "b": first.job(pairs[1], *constants[3:6]),
                "c": second.job(pairs[2], *constants[6:9])}
    for job, (dws, dwv) in expected.items():
        assert received[job] == list(zip(dws.tolist(), dwv.tolist())), job

    # one pair every four cycles is the tile's fastest demand, and the chain must keep up with it
    assert "job a stalls 0" in log
    assert "job c stalls 0" in log
