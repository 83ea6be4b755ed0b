"""The pending gate of the project's own checks."""

import subprocess
import sys
from pathlib import Path

SCRIPT = Path(__file__).resolve().parent.parent / "scripts" / "listed_miss.py"


def gate(tmp_path, rows, key, status):
    pending = tmp_path / "pending"
    pending.write_text(rows)
    command = [sys.executable, str(SCRIPT), "--pending", str(pending), key, "--",
               sys.executable, "-c", f"raise SystemExit({status})"]
    return subprocess.run(command, capture_output=True, text=True)


def test_unlisted_failure_fails(tmp_path):
    assert gate(tmp_path, "other_check  a reason\n", "hold_buffers", 1).returncode != 0


def test_listed_failure_passes(tmp_path):
    result = gate(tmp_path, "hold_buffers  8.2% of the cell area\n", "hold_buffers", 1)
    assert result.returncode == 0
    assert "MISS" in result.stdout


def test_listed_pass_fails(tmp_path):
    assert gate(tmp_path, "hold_buffers  8.2% of the cell area\n", "hold_buffers", 0).returncode != 0


def test_unlisted_pass_passes(tmp_path):
    assert gate(tmp_path, "", "hold_buffers", 0).returncode == 0
