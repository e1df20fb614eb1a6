# ------------------------------------------------------------------------------
# test_scan_enable.py - scan enable check on a netlist and its bad copies
# ------------------------------------------------------------------------------
# SCAN_ENABLE_NETLIST names the real netlist (make's scan-enable target sets
# it); without it every test fails.

import os
import subprocess
import sys

import pytest

REPOSITORY = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
CHECK = os.path.join(REPOSITORY, "scripts", "check_scan_enable.py")
CASES = os.path.join(REPOSITORY, "tests", "cases")
WORK = os.path.join(REPOSITORY, "build", "scan_enable_cases")


def run_check(netlist):
    result = subprocess.run([sys.executable, CHECK, netlist], capture_output=True, text=True, timeout=300)
    return result.returncode, result.stdout + result.stderr


@pytest.fixture(scope="module")
def netlist():
    path = os.environ.get("SCAN_ENABLE_NETLIST", "")
    assert os.path.isfile(path), f"SCAN_ENABLE_NETLIST is '{path}', not a netlist"
    return path


@pytest.fixture(scope="module")
def cases(netlist):
    subprocess.run([sys.executable, os.path.join(CASES, "scan_enable_bad.py"), netlist, WORK],
                   check=True, capture_output=True, timeout=300)
    return WORK


def fail_lines(output):
    return [line for line in output.splitlines() if line.startswith("FAIL")]


def test_real_netlist_passes(netlist):
    status, output = run_check(netlist)
    assert status == 0, output
    assert "PASS scan enable" in output


def test_inverter_pair_passes(cases):
    status, output = run_check(os.path.join(cases, "sce_inverter_pair.v"))
    assert status == 0, output


@pytest.mark.parametrize("name, message", [
    ("sce_moved.v", "SCE "),
    ("sce_through_gate.v", "SCE through sg13g2_and2_1 scan_enable_and, which is no buffer or inverter"),
    # The chosen flop's own path may already hold inverter pairs, so the
    # count is that of the netlist plus one.
    ("sce_one_inverter.v", "odd count of inverters ("),
])
def test_one_pin_off_scan_en_fails(cases, name, message):
    status, output = run_check(os.path.join(cases, name))
    assert status == 1, output
    lines = [line for line in fail_lines(output) if line.startswith("FAIL scan flop")]
    assert len(lines) == 1 and message in lines[0], output
    assert "FAIL scan enable: 1 of" in output


@pytest.mark.parametrize("name, message", [
    ("truncated.v", "no complete module"),
    ("no_scan_flops.v", "holds no scan flop"),
])
def test_bad_netlist_fails(cases, name, message):
    status, output = run_check(os.path.join(cases, name))
    assert status == 1, output
    assert any(message in line for line in fail_lines(output)), output


def test_cut_statement_fails():
    status, output = run_check(os.path.join(CASES, "netlist_truncated.v"))
    assert status == 1, output
    assert any("unread statement" in line for line in fail_lines(output)), output


def test_missing_netlist_fails(tmp_path):
    status, output = run_check(str(tmp_path / "missing.v"))
    assert status == 1, output
    assert any("No such file" in line for line in fail_lines(output)), output
