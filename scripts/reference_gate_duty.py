#!/usr/bin/env python3
# ------------------------------------------------------------------------------
# reference_gate_duty.py - reference output gates' open cycles in RTL simulation
# ------------------------------------------------------------------------------
"""Usage: reference_gate_duty.py [--rtl DIR] [--cases DIR] [--run NAME]
                                [--build DIR] [--jobs N] [--limit PERCENT]
                                [--log FILE]

Runs one bench run on the RTL with tb/reference_gate_probe.sv bound into
every reference unit, or reads the log of such a run (--log), and prints
each unit's open cycles as a share of sys_clk's. Exits 1 when the bench
does not pass, a probe line is missing or unreadable, the 16 gates together
pass more than --limit percent of the cycles, or a gate passes more edges
while its unit is disabled than the unit has disabled spells (one clear
each).
"""

import argparse
import os
import re
import subprocess
import sys

ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
UNITS = 16
PROBE = re.compile(
    r"^GATE PROBE \S*g_ref\[(\d+)\]\.u_ref\.u_gate_probe cycles (\d+) open (\d+) "
    r"disabled (\d+) open_disabled (\d+) spells (\d+)$")
FIELDS = ("cycles", "open", "disabled", "open_disabled", "spells")


class Unreadable(Exception):
    pass


def simulate(arguments):
    pdk = os.environ.get("PDK_ROOT", "/opt/pdk")
    sram = f"{pdk}/ihp-sg13g2/libs.ref/sg13g2_sram/verilog"
    cells = f"{pdk}/ihp-sg13g2/libs.ref/sg13g2_stdcell/verilog"
    rtl = sorted(os.path.join(arguments.rtl, name) for name in os.listdir(arguments.rtl)
                 if name.endswith(".sv"))
    if not rtl:
        raise Unreadable(f"{arguments.rtl}: no .sv files")
    models = [f"{sram}/RM_IHPSG13_1P_core_behavioral_bm_bist.v"]
    models += [f"{sram}/RM_IHPSG13_1P_{size}_c2_bm_bist.v" for size in ("256x64", "256x48", "256x32")]
    models += [f"{cells}/sg13g2_udp.v", f"{cells}/sg13g2_stdcell.v"]
    for path in models:
        if not os.path.isfile(path):
            raise Unreadable(f"{path}: not found")

    os.makedirs(arguments.build, exist_ok=True)
    build_log = os.path.join(arguments.build, "build.log")
    command = ["verilator", "--binary", "--timing", "-j", str(arguments.jobs), "-Wno-fatal",
               "-Wno-lint", "-Wno-style", "--timescale", "1ns/1ps", "-DFUNCTIONAL",
               "--top-module", "troyes_dpll_tb", "-Mdir", arguments.build,
               os.path.join(ROOT, "tb", "troyes_dpll_tb.sv"),
               os.path.join(ROOT, "tb", "reference_gate_probe.sv")] + rtl + models
    with open(build_log, "w") as handle:
        if subprocess.run(command, stdout=handle, stderr=subprocess.STDOUT).returncode:
            raise Unreadable(f"Verilator build failed, see {build_log}")

    run_log = os.path.join(arguments.build, f"{arguments.run}.log")
    cases = arguments.cases if arguments.cases.endswith("/") else arguments.cases + "/"
    with open(run_log, "w") as handle:
        subprocess.run([os.path.join(arguments.build, "Vtroyes_dpll_tb"), f"+test={arguments.run}",
                        f"+cases={cases}", "+period_ns=7.518"],
                       stdout=handle, stderr=subprocess.STDOUT, cwd=ROOT)
    return run_log


def read_probes(path):
    if not os.path.isfile(path):
        raise Unreadable(f"{path}: not found")
    units = {}
    passed = False
    with open(path) as handle:
        for line in handle:
            line = line.strip()
            if line == "BENCH PASS":
                passed = True
            elif line.startswith("BENCH FAIL"):
                raise Unreadable(f"{path}: {line}")
            elif line.startswith("GATE PROBE"):
                match = PROBE.match(line)
                if not match:
                    raise Unreadable(f"{path}: unreadable probe line: {line}")
                unit = int(match.group(1))
                if unit in units:
                    raise Unreadable(f"{path}: unit {unit} reported twice")
                units[unit] = dict(zip(FIELDS, (int(value) for value in match.groups()[1:])))
    if not passed:
        raise Unreadable(f"{path}: no BENCH PASS")
    missing = sorted(set(range(UNITS)) - set(units))
    if missing:
        raise Unreadable(f"{path}: no probe line for unit(s) {missing}")
    for unit, counts in units.items():
        if counts["cycles"] <= 0:
            raise Unreadable(f"{path}: unit {unit} counted no sys_clk cycle")
    return units


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--rtl", default=os.path.join(ROOT, "rtl"))
    parser.add_argument("--cases", default=os.path.join(ROOT, "tests", "cases", "release_1v5"))
    parser.add_argument("--run", default="workload")
    parser.add_argument("--build", default=os.path.join(ROOT, "build", "verif", "gate_duty"))
    parser.add_argument("--jobs", type=int, default=4)
    parser.add_argument("--limit", type=float, default=20.0)
    parser.add_argument("--log")
    arguments = parser.parse_args()

    try:
        log = arguments.log or simulate(arguments)
        units = read_probes(log)
    except Unreadable as error:
        print(f"FAIL reference_gate_duty: {error}", file=sys.stderr)
        return 1

    print(f"Reference output gates on run {arguments.run}, open cycles as a share of sys_clk's")
    print(f"  {'input':>5} {'open %':>7} {'disabled %':>11} {'open disabled':>14} {'spells':>7}")
    failures = []
    total_open = 0
    total_cycles = 0
    for unit in range(UNITS):
        counts = units[unit]
        total_open += counts["open"]
        total_cycles += counts["cycles"]
        print(f"  {unit:>5} {100 * counts['open'] / counts['cycles']:>7.1f} "
              f"{100 * counts['disabled'] / counts['cycles']:>11.1f} "
              f"{counts['open_disabled']:>14} {counts['spells']:>7}")
        if counts["open_disabled"] > counts["spells"]:
            failures.append(f"unit {unit} open in {counts['open_disabled']} disabled cycles, "
                            f"{counts['spells']} disabled spells")
    share = 100 * total_open / total_cycles
    print(f"  {'all':>5} {share:>7.1f}")
    if share > arguments.limit:
        failures.append(f"the 16 gates pass {share:.1f}% of the cycles, limit {arguments.limit:.1f}%")
    for failure in failures:
        print(f"FAIL reference_gate_duty: {failure}", file=sys.stderr)
    if failures:
        return 1
    print("PASS reference_gate_duty")
    return 0


if __name__ == "__main__":
    sys.exit(main())
