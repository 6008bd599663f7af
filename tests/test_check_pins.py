import subprocess
import sys
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent
SCRIPT = ROOT / "scripts" / "check_pins.py"
REFERENCE = ROOT / "views" / "1.2" / "dsce.lef"


def run(lef):
    return subprocess.run([sys.executable, str(SCRIPT), "--reference", str(REFERENCE), str(lef)],
                          capture_output=True, text=True)


def test_reference_against_itself_passes():
    result = run(REFERENCE)
    assert result.returncode == 0, result.stdout
    assert "201 pins" in result.stdout


def test_moved_pin_fails(tmp_path):
    text = REFERENCE.read_text()
    moved = text.replace("RECT  290.706 11.424 290.79 11.448 ;", "RECT  290.706 11.664 290.79 11.688 ;", 1)
    assert moved != text
    lef = tmp_path / "moved.lef"
    lef.write_text(moved)
    result = run(lef)
    assert result.returncode == 1
    assert "bs_data[0]: shapes" in result.stdout


def test_missing_pin_fails(tmp_path):
    lines = REFERENCE.read_text().splitlines(keepends=True)
    start = next(n for n, line in enumerate(lines) if line.strip() == "PIN bs_valid")
    end = next(n for n, line in enumerate(lines) if line.strip() == "END bs_valid")
    lef = tmp_path / "missing.lef"
    lef.write_text("".join(lines[:start] + lines[end + 1:]))
    result = run(lef)
    assert result.returncode == 1
    assert "bs_valid: missing" in result.stdout


def test_unreadable_abstract_fails(tmp_path):
    lef = tmp_path / "empty.lef"
    lef.write_text("VERSION 5.8 ;\n")
    result = run(lef)
    assert result.returncode != 0
