# ------------------------------------------------------------------------------
# test_branch_proofs.py - bad inputs of the branch proofs
# ------------------------------------------------------------------------------

import os
import subprocess

ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
FORMAL = os.path.join(ROOT, "tests", "formal")
THREADS = "2"


def make(target):
    result = subprocess.run(["make", "--no-print-directory", "-s", target], cwd=ROOT,
                            capture_output=True, text=True)
    assert result.returncode == 0, result.stdout + result.stderr


def failing_task(tmp_path, proof, task, copy):
    """Runs one task that expects a failure, and returns sby's log."""
    make("branch-cases")
    assert os.path.exists(os.path.join(ROOT, copy)), copy
    env = dict(os.environ, MAKEFLAGS="")
    result = subprocess.run(["sby", "-f", "-j", THREADS, "--prefix", str(tmp_path / proof),
                             proof + ".sby", task],
                            cwd=FORMAL, env=env, capture_output=True, text=True, timeout=900)
    log = result.stdout + result.stderr
    # sby exits 0 when the task ends as expected, here in a failed assertion
    assert result.returncode == 0, log
    assert f"[{tmp_path / proof}_{task}] DONE (FAIL, rc=0)" in log, log
    return log


def test_fine_word_swapped_fails(tmp_path):
    log = failing_task(tmp_path, "fine_saturation", "fine_swapped",
                       "build/formal/cases/dpll_datapath_fine_swapped.sv")
    assert "failed assertion" in log and "fine_saturation_check.sv" in log, log


def test_fine_word_swapped_fails_the_prediction(tmp_path):
    log = failing_task(tmp_path, "fine_prediction", "fine_swapped",
                       "build/formal/cases/dpll_datapath_fine_swapped.sv")
    assert "failed assertion" in log and "fine_prediction_check.sv" in log, log


def test_sat48_short_fails(tmp_path):
    log = failing_task(tmp_path, "fine_saturation", "sat48_short",
                       "build/formal/cases/dpll_accumulator_sat48_short.sv")
    assert "failed assertion" in log and "accumulator_format_check.sv" in log, log


def assertion_line(name, text):
    with open(os.path.join(FORMAL, name)) as handle:
        lines = [number for number, line in enumerate(handle, 1) if text in line]
    assert len(lines) == 1, f"{name}: {text} found on lines {lines}"
    return f"{name}:{lines[0]}."


def test_fine_check_in_row_7_fails_on_the_load(tmp_path):
    log = failing_task(tmp_path, "fine_schedule", "row_7",
                       "build/formal/cases/dpll_sequencer_fine_row_7.sv")
    assert "failed assertion" in log, log
    assert assertion_line("fine_schedule_check.sv", "assert (!fine_load);") in log, log


def test_fine_check_in_row_14_fails_on_the_write(tmp_path):
    log = failing_task(tmp_path, "fine_schedule", "row_14",
                       "build/formal/cases/dpll_sequencer_fine_row_14.sv")
    assert "failed assertion" in log, log
    assert assertion_line("fine_schedule_check.sv", "assert (!fine_write);") in log, log


def test_third_value_wrong_fails(tmp_path):
    log = failing_task(tmp_path, "third_operands", "third_wrong",
                       "build/formal/cases/dpll_datapath_third_wrong.sv")
    assert "failed assertion" in log and "third_operands_check.sv" in log, log


def test_mult24_dropped_bit_fails(tmp_path):
    copy = "build/verif/cases/dpll_mult24_dropped_bit.sv"
    make(copy)
    env = dict(os.environ, THIRD_BUILD=str(tmp_path / "mult24_third"), THREADS=THREADS)
    result = subprocess.run([os.path.join("tb", "run_mult24_third.sh"), copy], cwd=ROOT, env=env,
                            capture_output=True, text=True, timeout=900)
    assert result.returncode == 1, result.stdout + result.stderr
    assert "MULT24 THIRD FAIL: 4194304 of 8388864 values differ" in result.stdout, result.stdout
