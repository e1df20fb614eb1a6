#!/usr/bin/env python3
# ------------------------------------------------------------------------------
# compare_timing.py - flow endpoint slacks against sign-off's
# ------------------------------------------------------------------------------
"""Holds the flow's final endpoint slacks to those of the sign-off timer.

For each mode and corner that both hold, the worst endpoints of the sign-off
run (setup side and hold side) are looked up in the flow's report, and the
slacks must agree within the tolerance. An endpoint that the flow did not
report, or a mode or corner that is missing, fails.
"""

import argparse
import csv
import sys
from pathlib import Path

CORNERS = {"slow": "slow_1p08V_125C", "typical": "typ_1p20V_25C", "fast": "fast_1p32V_m40C"}
SIDES = {"max": "setup", "min": "hold"}


def clean(name):
    return name.replace("\\", "")


def read_flow(path):
    slacks = {}
    with open(path, newline="") as handle:
        for row in csv.reader(handle, delimiter="\t"):
            if len(row) != 4:
                raise SystemExit(f"{path}: unreadable line {row}")
            mode, side, pin, slack = row
            slacks[(mode, side, clean(pin))] = float(slack)
    return slacks


def read_signoff(path):
    worst = {"max": {}, "min": {}}
    with open(path) as handle:
        for line in handle:
            fields = line.rstrip("\n").split("\t")
            if fields[0] != "slack":
                continue
            side, slack, pin = fields[1], float(fields[4]), clean(fields[5])
            if pin not in worst[side] or slack < worst[side][pin]:
                worst[side][pin] = slack
    return worst


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--flow", required=True, help="folder with 6_final_CORNER_endpoints.tsv")
    parser.add_argument("--signoff", required=True, help="sign-off output folder (holds timing/MODE/CORNER)")
    parser.add_argument("--modes", nargs="+", default=["func", "scan_shift"])
    parser.add_argument("--corners", nargs="+", default=["slow", "fast"])
    parser.add_argument("--count", type=int, default=20)
    parser.add_argument("--tolerance", type=float, default=0.030, help="ns")
    args = parser.parse_args()

    failures = 0
    print(f"{'mode':<11} {'corner':<8} {'check':<6} {'compared':>8} {'worst (sign-off)':>17} "
          f"{'worst (flow)':>13} {'largest diff':>13}")
    for corner in args.corners:
        flow_file = Path(args.flow) / f"6_final_{corner}_endpoints.tsv"
        if not flow_file.exists():
            print(f"missing {flow_file}")
            failures += 1
            continue
        flow = read_flow(flow_file)
        for mode in args.modes:
            signoff_file = Path(args.signoff) / "timing" / mode / CORNERS[corner] / "sta.tsv"
            if not signoff_file.exists():
                print(f"missing {signoff_file}")
                failures += 1
                continue
            signoff = read_signoff(signoff_file)
            for side, check in SIDES.items():
                ranked = sorted(signoff[side].items(), key=lambda item: item[1])[: args.count]
                if not ranked:
                    print(f"{mode:<11} {corner:<8} {check:<6} no sign-off endpoints")
                    failures += 1
                    continue
                largest = 0.0
                flow_worst = None
                for pin, slack in ranked:
                    key = (mode, side, pin)
                    if key not in flow:
                        print(f"  {mode} {corner} {check}: {pin} ({slack:+.3f} ns) is not in the flow's report")
                        failures += 1
                        continue
                    difference = flow[key] - slack
                    flow_worst = flow[key] if flow_worst is None else min(flow_worst, flow[key])
                    if abs(difference) > abs(largest):
                        largest = difference
                    if abs(difference) > args.tolerance:
                        print(f"  {mode} {corner} {check}: {pin} flow {flow[key]:+.3f} sign-off {slack:+.3f} ns")
                        failures += 1
                flow_text = "-" if flow_worst is None else f"{flow_worst:+.3f}"
                print(f"{mode:<11} {corner:<8} {check:<6} {len(ranked):>8} {ranked[0][1]:>+17.3f} "
                      f"{flow_text:>13} {largest:>+13.3f}")
    print(f"{failures} endpoints or files outside {args.tolerance * 1000:.0f} ps" if failures
          else f"all compared endpoints within {args.tolerance * 1000:.0f} ps")
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
