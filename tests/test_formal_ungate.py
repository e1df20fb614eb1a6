# ------------------------------------------------------------------------------
# test_formal_ungate.py - written clock gates turned into enables
# ------------------------------------------------------------------------------

import os
import subprocess
import sys

ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
SCRIPT = os.path.join(ROOT, "tests", "formal", "ungate.py")
CASES = os.path.join(ROOT, "tests", "cases")


def run(tmp_path, name):
    return subprocess.run([sys.executable, SCRIPT, str(tmp_path), os.path.join(CASES, name)],
                          capture_output=True, text=True)


def test_gated_bank_loads_on_its_enable(tmp_path):
    result = run(tmp_path, "ungate_gated_bank.sv")
    assert result.returncode == 0, result.stderr
    text = (tmp_path / "ungate_gated_bank.sv").read_text()
    assert "always_ff @(posedge clk) if (load) begin" in text
    assert "posedge bank_clk" not in text


def test_cleared_bank_keeps_its_clear(tmp_path):
    result = run(tmp_path, "ungate_cleared_bank.sv")
    assert result.returncode == 0, result.stderr
    text = (tmp_path / "ungate_cleared_bank.sv").read_text()
    assert "always_ff @(posedge clk or negedge clear_n) begin" in text
    assert "end else if (bank_load) if (load) begin" in text
    assert "posedge bank_clk" not in text


def test_cleared_bank_without_load_branch_fails(tmp_path):
    result = run(tmp_path, "ungate_cleared_no_else.sv")
    assert result.returncode == 1
    assert "no else after the clear branch" in result.stderr


def test_gate_whose_clock_clocks_no_register_fails(tmp_path):
    result = run(tmp_path, "ungate_orphan_gate.sv")
    assert result.returncode == 1
    assert "clocks no always_ff block" in result.stderr


def test_release_rtl_reads(tmp_path):
    rtl = os.path.join(ROOT, "rtl")
    files = sorted(os.path.join(rtl, name) for name in os.listdir(rtl) if name.endswith(".sv"))
    result = subprocess.run([sys.executable, SCRIPT, str(tmp_path)] + files, capture_output=True, text=True)
    assert result.returncode == 0, result.stderr
    assert "23 clock gates" in result.stdout
