import subprocess
import sys
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent


def test_committed_table_matches_generator():
    result = subprocess.run([sys.executable, "model/gen_sqrt_table.py", "--check"], cwd=ROOT, capture_output=True,
                            text=True)
    assert result.returncode == 0, result.stderr or "rerun model/gen_sqrt_table.py"
