import shutil
import subprocess
from pathlib import Path

import pytest

from model.params import param_words
from model.tile import job_word, tile_job, tile_pairs

ROOT = Path(__file__).resolve().parent.parent
SEARCH = ["rtl", "tb/cells", "tests/unit"]

MARKET = dict(s0=100.0, v0=0.04, r=0.03, kappa=2.0, theta=0.04, eta=0.3, rho=-0.7, maturity=1.0, strike=100.0)

COMMAND_PARAM = 0x00
COMMAND_JOB = 0x01
COMMAND_SEED = 0x02
COMMAND_RESERVED = 0x03
WAIT_SEEDED = 0x10
WAIT_IDLE = 0x11
IDLE = 0x12
RESET = 0x13


def line(kind, addr=0, data=0):
    return f"{kind:02x}{addr:02x}{data & 0xFFFFFFFF:08x}\n"


def build(directory, step_ii):
    if shutil.which("verilator") is None:
        pytest.skip("verilator not installed")
    command = ["verilator", "--binary", "--timing", "-Wno-fatal", "-Wno-lint", "-Wno-style", "-j", "4",
               f"-GSTEP_II={step_ii}", "--top-module", "psc_tile_tb", "-Mdir", str(directory)]
    for folder in SEARCH:
        command += ["-y", str(ROOT / folder)]
    command += [str(ROOT / "rtl/psc_step_pkg.sv"), str(ROOT / "tests/unit/psc_tile_tb.sv")]
    subprocess.run(command, check=True, capture_output=True)
    return directory / "Vpsc_tile_tb"


@pytest.fixture(scope="module")
def simulator(tmp_path_factory):
    return build(tmp_path_factory.mktemp("psc_tile_ii2"), 2)


@pytest.fixture(scope="module")
def simulator_ii3(tmp_path_factory):
    return build(tmp_path_factory.mktemp("psc_tile_ii3"), 3)


class Script:
    def __init__(self, tile_id):
        self.tile_id = tile_id
        self.lines = []
        self.expected = []
        self.busy = []
        self.seed = None
        self.position = 0
        self.params = None

    def seed_tile(self, seed):
        self.lines.append(line(COMMAND_SEED, 0, seed))
        self.lines.append(line(WAIT_SEEDED))
        self.seed = seed
        self.position = 0

    def load(self, params):
        for word, value in enumerate(params[:17]):
            self.lines.append(line(COMMAND_PARAM, word, value))
        self.params = params

    def job(self, paths, fine_steps, coarse):
        word = job_word(paths, fine_steps, coarse)
        self.lines.append(line(COMMAND_JOB, 0, word))
        self.lines.append(line(WAIT_IDLE))
        pairs = tile_pairs(paths, self.tile_id)
        offers = tile_job(self.seed, self.tile_id, self.params, word, self.position) if pairs else []
        self.expected.extend(offers)
        self.busy.append(pairs > 0)
        self.position += 2 * pairs * fine_steps

    def run(self, simulator, directory, credit_delay):
        commands = directory / "commands.hex"
        commands.write_text("".join(self.lines))
        result = subprocess.run([str(simulator), f"+commands={commands}", f"+count={len(self.lines)}",
                                 f"+tile={self.tile_id}", f"+credit_delay={credit_delay}"],
                                check=True, capture_output=True, text=True, timeout=300)
        return result.stdout


def parse(log):
    offers = []
    busy = []
    for text in log.splitlines():
        fields = text.split()
        if fields and fields[0] == "offer":
            offers.append((int(fields[2], 16), int(fields[3], 16), int(fields[4]), int(fields[5])))
        elif fields and fields[0] == "idle":
            busy.append(fields[2] == "1")
    return offers, busy


def check(script, log):
    assert "error:" not in log, log
    assert "done" in log
    offers, busy = parse(log)
    expected = [tuple(offer) for offer in script.expected]
    assert len(offers) == len(expected)
    for index, (got, want) in enumerate(zip(offers, expected)):
        assert got == want, f"offer {index}: {got} != {want}"
    assert busy == script.busy


def test_jobs_against_model(simulator, tmp_path):
    script = Script(tile_id=3)
    script.seed_tile(0x0C0FFEE)

    # level 0 with barriers that knock out some of the paths
    script.load(param_words(**MARKET, fine_steps=9, barrier_up=130.0, barrier_down=75.0))
    script.job(30, 9, coarse=False)

    # coarse level, 13 pairs in this tile, then a job that leaves the tile empty
    script.load(param_words(**MARKET, fine_steps=8, barrier_up=125.0, barrier_down=80.0))
    script.lines.append(line(COMMAND_RESERVED, 0, 0xFFFFFFFF))
    script.job(200, 8, coarse=True)
    script.job(6, 4, coarse=False)
    script.job(16, 5, coarse=False)

    # full tile, 256 paths
    script.job(2048, 4, coarse=True)

    log = script.run(simulator, tmp_path, credit_delay=12)
    check(script, log)

    knocked = [offer for offer in script.expected if offer.ko_fine or offer.ko_coarse]
    assert 0 < len(knocked) < len(script.expected)
    assert any(offer.ko_coarse != offer.ko_fine for offer in script.expected)


def test_reseed_and_reset(simulator_ii3, tmp_path):
    script = Script(tile_id=0)
    script.seed_tile(0x1234567)
    script.load(param_words(**MARKET, fine_steps=12, barrier_up=115.0))
    script.job(48, 12, coarse=True)

    # a new seed restarts the stream
    script.seed_tile(0x0ABCDEF)
    script.job(34, 3, coarse=False)

    # reset clears the seeded flag, so the tile is seeded again before the next job
    script.lines.append(line(RESET, 0, 8))
    script.seed_tile(0x0ABCDEF)
    script.load(param_words(**MARKET, fine_steps=4))
    script.job(2, 4, coarse=True)

    log = script.run(simulator_ii3, tmp_path, credit_delay=0)
    check(script, log)
    resets = [text.split() for text in log.splitlines() if text.startswith("reset ")]
    assert resets and resets[0][2:] == ["0", "0"]
