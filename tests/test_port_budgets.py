"""flow/checks/port_budgets.py on the re-plan's constraints, on the base's, and on altered copies."""
import subprocess
import sys
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent
SCRIPT = ROOT / "flow" / "checks" / "port_budgets.py"
MODES = ["func", "shift", "flow"]


def replan(tmp_path):
    """The re-plan's SDC files, patched from eco/ as make eco-constraints does."""
    paths = []
    for mode in MODES:
        path = tmp_path / f"psc_cluster_{mode}.sdc"
        path.write_text((ROOT / "constraints" / path.name).read_text())
        subprocess.run(["patch", "--quiet", "--no-backup-if-mismatch", "--reject-file=-", str(path),
                        str(ROOT / "eco" / f"{path.name}.patch")], check=True)
        paths.append(path)
    return paths


def run(*paths):
    return subprocess.run([sys.executable, str(SCRIPT), *map(str, paths)], capture_output=True, text=True)


def test_replan_passes(tmp_path):
    result = run(*replan(tmp_path))
    assert result.returncode == 0, result.stdout
    assert "PASS 3 files" in result.stdout


def test_base_constraints_fail():
    for mode in MODES:
        result = run(ROOT / "constraints" / f"psc_cluster_{mode}.sdc")
        assert result.returncode == 1, result.stdout
        assert "MISS" in result.stdout


def test_looser_result_budget_fails(tmp_path):
    func = replan(tmp_path)[0]
    func.write_text(func.read_text().replace("-max 550 $res_outputs", "-max 540 $res_outputs"))
    result = run(func)
    assert result.returncode == 1
    assert "res_tdata[0] output -max 540 ps, at least 550: MISS" in result.stdout


def test_later_line_replaces_earlier(tmp_path):
    func = replan(tmp_path)[0]
    func.write_text(func.read_text() + "set_input_delay {*}$outside -max 450 [get_ports job_tdata*]\n")
    result = run(func)
    assert result.returncode == 1
    assert "job_tdata[127] input -max 450 ps" in result.stdout
    assert "job_tvalid input -max 500 ps, at least 500: ok" in result.stdout


def test_unread_line_fails(tmp_path):
    func = replan(tmp_path)[0]
    func.write_text(func.read_text() + "set_output_delay -max [expr 600] [get_ports res_tlast]\n")
    result = run(func)
    assert result.returncode == 1
    assert "not understood" in result.stdout


def test_uncovered_port_fails(tmp_path):
    func = replan(tmp_path)[0]
    func.write_text("\n".join(line for line in func.read_text().splitlines() if "$res_outputs" not in line))
    result = run(func)
    assert result.returncode == 1
    assert "no output delay -max covers res_tvalid" in result.stdout


def test_missing_file_fails(tmp_path):
    result = run(tmp_path / "none.sdc")
    assert result.returncode == 1
    assert "FAIL" in result.stdout
