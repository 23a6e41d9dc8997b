"""flow/eco_plan.py: the ECO revision's floorplan record, written from a small base record."""
import json
import subprocess
import sys
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent
SCRIPT = ROOT / "flow" / "eco_plan.py"


def base_plan(path, pins):
    path.write_text(json.dumps({"notch": [277.236, 0, 538.164, 304.56], "pins": pins}))


def run(tmp_path, pins, pattern="^res_"):
    base_plan(tmp_path / "base.json", pins)
    out = tmp_path / "eco.json"
    result = subprocess.run([sys.executable, str(SCRIPT), str(tmp_path / "base.json"), str(out), "100", pattern],
                            capture_output=True, text=True)
    return result, out


def test_moved_ports_get_the_new_side_and_their_base_order(tmp_path):
    pins = [{"name": "res_tdata[1]", "side": "north", "layer": "M7", "x": 90.0, "y": 602.5},
            {"name": "res_tdata[0]", "side": "north", "layer": "M7", "x": 91.0, "y": 602.5},
            {"name": "res_tvalid", "side": "north", "layer": "M7", "x": 80.0, "y": 602.5},
            {"name": "job_tvalid", "side": "north", "layer": "M7", "x": 10.0, "y": 602.5}]
    result, out = run(tmp_path, pins)
    assert result.returncode == 0, result.stderr
    plan = {pin["name"]: pin for pin in json.loads(out.read_text())["pins"]}
    assert [plan[name]["order"] for name in ("res_tvalid", "res_tdata[1]", "res_tdata[0]")] == [0, 1, 2]
    assert all(plan[name]["side"] == "notch_south" and plan[name]["span_um"] == 100 for name in
               ("res_tvalid", "res_tdata[1]", "res_tdata[0]"))
    assert plan["job_tvalid"]["side"] == "north" and "order" not in plan["job_tvalid"]


def test_no_matching_port_fails(tmp_path):
    result, _ = run(tmp_path, [{"name": "job_tvalid", "side": "north", "layer": "M7", "x": 10.0, "y": 602.5}])
    assert result.returncode == 1 and "no port" in result.stderr


def test_ports_on_two_edges_fail(tmp_path):
    pins = [{"name": "res_a", "side": "north", "layer": "M7", "x": 10.0, "y": 602.5},
            {"name": "res_b", "side": "east", "layer": "M6", "x": 538.0, "y": 400.0}]
    result, _ = run(tmp_path, pins)
    assert result.returncode == 1 and "not on one base edge" in result.stderr
