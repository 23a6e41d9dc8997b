import random
import subprocess
from pathlib import Path

import numpy as np
import pytest

from model.mt19937 import MT19937, init_state

ROOT = Path(__file__).resolve().parent.parent
SOURCES = ["tests/unit/mt19937_tb.sv", "tb/cells/fakeram7_256x32.sv", "rtl/mt19937.sv", "rtl/sram_256x32.sv",
           "rtl/word_fifo.sv"]
SEEDING_CYCLES = 1871


def test_reference_outputs():
    words = MT19937(5489).words(10000)
    assert list(words[:5]) == [3499211612, 581869302, 3890346734, 3586334585, 545404204]
    assert words[9999] == 4123659995


def test_split_draws_match_one_draw():
    whole = MT19937(42).words(2000)
    generator = MT19937(42)
    parts = np.concatenate([generator.words(1), generator.words(623), generator.words(700), generator.words(676)])
    assert np.array_equal(whole, parts)


def test_matches_python_random():
    for seed in (1, 0x12345678, 0xFFFFFFFF):
        reference = random.Random()
        reference.setstate((3, tuple(int(word) for word in init_state(seed)) + (624,), None))
        expected = [reference.getrandbits(32) for _ in range(1500)]
        assert list(MT19937(seed).words(1500)) == expected


@pytest.fixture(scope="module")
def simulator(tmp_path_factory):
    build = tmp_path_factory.mktemp("mt19937")
    subprocess.run(["verilator", "--binary", "--timing", "-Wno-fatal", "-Wno-lint", "-Wno-style", "-j", "4",
                    "--top-module", "mt19937_tb", "-Mdir", str(build)] + [str(ROOT / s) for s in SOURCES],
                   check=True, capture_output=True)
    return build / "Vmt19937_tb"


def run(simulator, *arguments):
    result = subprocess.run([str(simulator), *arguments], check=True, capture_output=True, text=True)
    assert "error" not in result.stdout, result.stdout
    phases = [[], []]
    phase = 0
    for line in result.stdout.splitlines():
        if line == "restart":
            phase = 1
        elif line.startswith("word "):
            phases[phase].append(int(line.split()[2], 16))
    return result.stdout, phases


def test_rtl_stream_full_rate(simulator):
    log, (words, _) = run(simulator, "+first_seed=00001571", "+first_words=1300")
    assert words == list(MT19937(5489).words(len(words)))
    assert len(words) >= 1300
    assert f"seeded {SEEDING_CYCLES} cycles after seed_start" in log
    assert "gaps over two cycles 0" in log


def test_rtl_reseed_flushes(simulator):
    log, (first, second) = run(simulator, "+first_seed=9e3779b9", "+first_words=700", "+stall=40",
                               "+second_seed=deadbeef", "+second_words=1400")
    assert first == list(MT19937(0x9E3779B9).words(len(first)))
    assert second == list(MT19937(0xDEADBEEF).words(len(second)))
    assert len(second) >= 1400
