import subprocess
import sys
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent
SCRIPT = ROOT / "scripts" / "hold_buffers.py"
TABLE = ROOT / "tests" / "cases" / "hold" / "three_buffers.tsv"


def run(*limits):
    command = [sys.executable, str(SCRIPT), str(TABLE), "--label", "a small case"]
    for limit in limits:
        command += ["--limit", limit]
    return subprocess.run(command, capture_output=True, text=True)


def test_within_limits_passes():
    result = run("all=3", "sram=2")
    assert result.returncode == 0, result.stderr
    assert "within their limits" in result.stderr


def test_sram_inputs_over_limit_fail():
    result = run("all=3", "sram=1")
    assert result.returncode == 1
    assert "SRAM inputs 2 over 1" in result.stderr


def test_total_over_limit_fails():
    result = run("all=2")
    assert result.returncode == 1
    assert "all 3 over 2" in result.stderr


def test_unreadable_limit_fails():
    result = run("sram=many")
    assert result.returncode == 1
    assert "cannot read the limit" in result.stderr
