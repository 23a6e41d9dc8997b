import shutil
import subprocess
from pathlib import Path

import pytest

ROOT = Path(__file__).resolve().parent.parent

BENCHES = {
    "top_reset_tb": ["clk_rst", "axil_regs", "clock_gate", "reset_sync"],
    "top_control_tb": ["clk_rst", "axil_regs", "job_dispatch", "job_counters", "res_out", "clock_gate", "reset_sync"],
}


def sources(bench):
    files = [ROOT / "tests/unit" / f"{bench}.sv"]
    files += [ROOT / "rtl" / f"{module}.sv" for module in BENCHES[bench]]
    files.append(ROOT / "tb/cells/ICGx1_ASAP7_75t_R.sv")
    return [str(path) for path in files]


def tool(name):
    path = shutil.which(name)
    assert path is not None, f"{name} is not installed"
    return path


def verdict(bench, output):
    results = [line for line in output.splitlines() if line.startswith("TEST ")]
    assert results and results[-1].startswith(f"TEST PASS {bench}"), output[-3000:]
    assert "FAIL" not in output, output[-3000:]


@pytest.mark.parametrize("bench", sorted(BENCHES))
def test_verilator(bench, tmp_path):
    command = [tool("verilator"), "--binary", "--timing", "-j", "4", "-CFLAGS", "-O0", "--top-module", bench,
               "-Mdir", str(tmp_path)]
    subprocess.run(command + sources(bench), check=True, capture_output=True, text=True)
    result = subprocess.run([str(tmp_path / f"V{bench}")], capture_output=True, text=True, timeout=120)
    verdict(bench, result.stdout)


# four-state run: every flop starts unknown, so this also checks that reset reaches the control logic
@pytest.mark.parametrize("bench", sorted(BENCHES))
def test_icarus(bench, tmp_path):
    image = tmp_path / f"{bench}.vvp"
    subprocess.run([tool("iverilog"), "-g2012", "-s", bench, "-o", str(image)] + sources(bench),
                   check=True, capture_output=True, text=True)
    result = subprocess.run([tool("vvp"), "-n", str(image)], capture_output=True, text=True, timeout=120)
    verdict(bench, result.stdout)
