import subprocess
import sys
from pathlib import Path

import klayout.db as kdb

ROOT = Path(__file__).resolve().parent.parent
SCRIPT = ROOT / "flow" / "checks" / "tile_xor.py"


def tile_cell(layout, shift=0):
    inverter = layout.create_cell("INVx1")
    inverter.shapes(layout.layer(10, 0)).insert(kdb.Box(0, 0, 54, 270))
    tile = layout.create_cell("psc_tile")
    tile.insert(kdb.CellInstArray(inverter.cell_index(), kdb.Trans(100, 0)))
    tile.shapes(layout.layer(20, 0)).insert(kdb.Box(0 + shift, 300, 500 + shift, 324))
    tile.shapes(layout.layer(30, 0)).insert(kdb.Box(0, 0, 1000, 600))
    return tile


def write_tile(path, shift=0):
    layout = kdb.Layout()
    layout.dbu = 0.001
    tile_cell(layout, shift)
    layout.write(str(path))


def write_cluster(path, placements=2, shift=0):
    layout = kdb.Layout()
    layout.dbu = 0.001
    tile = tile_cell(layout, shift)
    top = layout.create_cell("psc_cluster")
    top.shapes(layout.layer(40, 0)).insert(kdb.Box(0, 0, 3000, 2000))
    transforms = [kdb.Trans(0, False, 0, 0), kdb.Trans(kdb.Trans.M90, 3000, 0)]
    for trans in transforms[:placements]:
        top.insert(kdb.CellInstArray(tile.cell_index(), trans))
    layout.write(str(path))


def run(cluster, tile, instances=2):
    return subprocess.run([sys.executable, str(SCRIPT), str(cluster), str(tile), "--instances", str(instances)],
                          capture_output=True, text=True)


def test_identical_layouts_pass(tmp_path):
    write_tile(tmp_path / "tile.gds")
    write_cluster(tmp_path / "cluster.gds")
    result = run(tmp_path / "cluster.gds", tmp_path / "tile.gds")
    assert result.returncode == 0, result.stdout + result.stderr
    assert result.stdout.count("PASS psc_cluster/psc_tile") == 2


def test_moved_shape_fails(tmp_path):
    write_tile(tmp_path / "tile.gds", shift=48)
    write_cluster(tmp_path / "cluster.gds")
    result = run(tmp_path / "cluster.gds", tmp_path / "tile.gds")
    assert result.returncode == 1
    assert result.stdout.count("layer 20/0 differs") == 2
    assert "layer 30/0" not in result.stdout


def test_missing_instance_fails(tmp_path):
    write_tile(tmp_path / "tile.gds")
    write_cluster(tmp_path / "cluster.gds", placements=1)
    result = run(tmp_path / "cluster.gds", tmp_path / "tile.gds")
    assert result.returncode == 1
    assert "1 instances of psc_tile" in result.stdout


def test_missing_cell_fails(tmp_path):
    layout = kdb.Layout()
    layout.create_cell("other").shapes(layout.layer(20, 0)).insert(kdb.Box(0, 0, 10, 10))
    layout.write(str(tmp_path / "tile.gds"))
    write_cluster(tmp_path / "cluster.gds")
    result = run(tmp_path / "cluster.gds", tmp_path / "tile.gds")
    assert result.returncode == 1
    assert "no cell psc_tile" in result.stdout


def test_missing_file_fails(tmp_path):
    write_tile(tmp_path / "tile.gds")
    result = run(tmp_path / "cluster.gds", tmp_path / "tile.gds")
    assert result.returncode == 1
    assert "no file" in result.stdout
