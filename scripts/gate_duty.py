#!/usr/bin/env python3
# ------------------------------------------------------------------------------
# gate_duty.py - clock gates' open cycles on the sign-off workload
# ------------------------------------------------------------------------------
"""Reads sign-off's activity of the workload and the routed DEF, and gives
for every sys_clk clock gate the share of sys_clk cycles that it passes
(the toggle rate of its GCLK pin over sys_clk's) and the flops behind it, summed
by unit. A gate written in the RTL is named by its instance; the gates that
synthesis inferred are summed by the unit of their flops.

Exits 1 when a file is missing, a gate's output or sys_clk has no
activity, or a gate drives no flop.
"""

import argparse
import os
import re
import sys
from collections import Counter, defaultdict

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
from def_layout import Unreadable, read_def, trace_clocks  # noqa: E402

ACTIVITY = re.compile(r'^set "::so::activity\((.+)\)" \{(\S+) (\S+)\}$')
CLOCK = "sys_clk"


def read_activity(path):
    if not os.path.isfile(path):
        raise Unreadable(f"{path}: not found")
    rates = {}
    with open(path) as handle:
        for line in handle:
            match = ACTIVITY.match(line.strip())
            if match:
                rates[match.group(1).replace("\\", "")] = float(match.group(2))
    if not rates:
        raise Unreadable(f"{path}: no activity lines")
    return rates


def unit_of(name):
    parts = name.split(".")
    return parts[0] if len(parts) > 1 else "top"


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--activity", required=True, help="sign-off's activity/activity.tcl")
    arguments = parser.parse_args()

    try:
        rates = read_activity(arguments.activity)
        if CLOCK not in rates or rates[CLOCK] <= 0:
            raise Unreadable(f"{arguments.activity}: no toggle rate for {CLOCK}")
        layout = read_def(arguments.def_file)
        tree = trace_clocks(layout, [(CLOCK, CLOCK)])

        # Flops behind each gate, through its tree
        gate_of = {}
        for net in tree["clock_of"]:
            walk = net
            while walk is not None:
                inst = tree["driver"].get(walk)
                if inst is not None and tree["kinds"].get(inst) == "gate":
                    gate_of[net] = inst
                    break
                walk = tree["parent"].get(walk)
        flops = defaultdict(list)
        for (inst, pin), net in tree["reached"].items():
            if tree["kinds"].get(inst) == "flop" and net in gate_of:
                flops[gate_of[net]].append(inst)

        rows = []
        for inst, kind in tree["kinds"].items():
            if kind != "gate":
                continue
            out = f"{inst}.GCLK"
            if out not in rates:
                raise Unreadable(f"{arguments.activity}: no activity for {out}")
            if not flops[inst]:
                raise Unreadable(f"{inst}: drives no flop")
            duty = rates[out] / rates[CLOCK]
            written = not inst.startswith("clockgate")
            unit = Counter(unit_of(flop) for flop in flops[inst]).most_common(1)[0][0]
            label = re.sub(r"\.u_cell$", "", inst) if written else f"{unit} (inferred)"
            label = re.sub(r"\[\d+\]", "[n]", label)
            rows.append((label, duty, len(flops[inst])))
    except Unreadable as error:
        print(f"gate_duty: {error}", file=sys.stderr)
        return 1

    groups = defaultdict(lambda: [0, 0, 0.0, 1.0, 0.0])
    for label, duty, count in rows:
        group = groups[label]
        group[0] += 1
        group[1] += count
        group[2] += duty * count
        group[3] = min(group[3], duty)
        group[4] = max(group[4], duty)

    print(f"Clock gates of {CLOCK} on the workload, open cycles as a share of {CLOCK}'s")
    print(f"  {'gate or unit':<44} {'gates':>6} {'flops':>6} {'open %':>7} {'least %':>8} {'most %':>7}")
    total_flops = 0
    total_open = 0.0
    for label, (gates, count, weighted, low, high) in sorted(groups.items(), key=lambda item: -item[1][2]):
        print(f"  {label:<44} {gates:>6} {count:>6} {100 * weighted / count:>7.1f} {100 * low:>8.1f} {100 * high:>7.1f}")
        total_flops += count
        total_open += weighted
    print(f"  {'every gate':<44} {len(rows):>6} {total_flops:>6} {100 * total_open / total_flops:>7.1f}")
    print("  open % is weighted by the flops behind each gate")
    return 0


if __name__ == "__main__":
    sys.exit(main())
