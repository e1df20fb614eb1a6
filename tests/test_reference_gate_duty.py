# ============================================================================
# test_reference_gate_duty.py - reference output gate duty check
# ============================================================================

import os
import subprocess
import sys

ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
SCRIPT = os.path.join(ROOT, "scripts", "reference_gate_duty.py")
CASES = os.path.join(ROOT, "tests", "cases")


def judge(name):
    return subprocess.run([sys.executable, SCRIPT, "--log", os.path.join(CASES, name)],
                          capture_output=True, text=True)


def test_release_1v4_workload_passes():
    result = judge("gate_probe_1v4_workload.txt")
    assert result.returncode == 0, result.stderr
    assert "all     3.5" in result.stdout


def test_release_1v3_workload_fails():
    result = judge("gate_probe_1v3_workload.txt")
    assert result.returncode == 1
    assert "pass 57.4% of the cycles, limit 20.0%" in result.stderr
    assert "unit 9 open in 51063 disabled cycles, 1 disabled spells" in result.stderr


def test_missing_unit_fails():
    result = judge("gate_probe_missing_unit.txt")
    assert result.returncode == 1
    assert "no probe line for unit(s) [15]" in result.stderr


def test_cut_probe_line_fails():
    result = judge("gate_probe_cut_line.txt")
    assert result.returncode == 1
    assert "unreadable probe line" in result.stderr


def test_missing_log_fails(tmp_path):
    result = judge(str(tmp_path / "none.txt"))
    assert result.returncode == 1
    assert "not found" in result.stderr
