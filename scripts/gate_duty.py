#!/usr/bin/env python3
# ------------------------------------------------------------------------------
# gate_duty.py - clock gates' open cycles on the sign-off workload
# ------------------------------------------------------------------------------
"""Reads sign-off's activity of the workload and the routed DEF, and gives
for every sys_clk clock gate the share of sys_clk cycles that it passes
(the toggle rate of its GCLK pin over sys_clk's) and the flops behind it, summed
by unit. A gate written in the RTL is named by its instance; the gates that
synthesis inferred are summed by the unit of their flops. With --power
(sign-off's power per instance), each row also gives the mean internal power
of its flops, and a row gives that of the sys_clk flops without a gate.

Exits 1 when a file is missing, a gate's output or sys_clk has no
activity, a gate drives no flop, or a flop has no power.
"""

import argparse
import csv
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


def read_power(path):
    if not os.path.isfile(path):
        raise Unreadable(f"{path}: not found")
    with open(path) as handle:
        power = {row["instance"].replace("\\", ""): float(row["internal_w"])
                 for row in csv.DictReader(handle, delimiter="\t")}
    if not power:
        raise Unreadable(f"{path}: no instances")
    return power


def unit_of(name):
    parts = name.split(".")
    return parts[0] if len(parts) > 1 else "top"


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--activity", required=True, help="sign-off's activity/activity.tcl")
    parser.add_argument("--power", help="sign-off's power/instances.tsv")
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
        ungated = []
        for (inst, pin), net in tree["reached"].items():
            if tree["kinds"].get(inst) != "flop":
                continue
            if net in gate_of:
                flops[gate_of[net]].append(inst)
            else:
                ungated.append(inst)

        power = read_power(arguments.power) if arguments.power else None

        def flop_power(names):
            if power is None:
                return 0.0
            missing = [name for name in names if name not in power]
            if missing:
                raise Unreadable(f"{arguments.power}: no power for {missing[0]}")
            return sum(power[name] for name in names)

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
            rows.append((label, duty, len(flops[inst]), flop_power(flops[inst])))
        ungated_power = flop_power(ungated)
    except Unreadable as error:
        print(f"gate_duty: {error}", file=sys.stderr)
        return 1

    groups = defaultdict(lambda: [0, 0, 0.0, 1.0, 0.0, 0.0])
    for label, duty, count, watts in rows:
        group = groups[label]
        group[5] += watts
        group[0] += 1
        group[1] += count
        group[2] += duty * count
        group[3] = min(group[3], duty)
        group[4] = max(group[4], duty)

    print(f"Clock gates of {CLOCK} on the workload, open cycles as a share of {CLOCK}'s")
    heading = f"  {'gate or unit':<44} {'gates':>6} {'flops':>6} {'open %':>7} {'least %':>8} {'most %':>7}"
    print(heading + ("  uW/flop" if power else ""))
    total_flops = 0
    total_open = 0.0
    total_power = 0.0
    for label, (gates, count, weighted, low, high, watts) in sorted(groups.items(), key=lambda item: -item[1][2]):
        line = f"  {label:<44} {gates:>6} {count:>6} {100 * weighted / count:>7.1f} {100 * low:>8.1f} {100 * high:>7.1f}"
        print(line + (f" {1e6 * watts / count:>8.2f}" if power else ""))
        total_flops += count
        total_open += weighted
        total_power += watts
    line = f"  {'every gate':<44} {len(rows):>6} {total_flops:>6} {100 * total_open / total_flops:>7.1f} {'':>8} {'':>7}"
    print(line + (f" {1e6 * total_power / total_flops:>8.2f}" if power else ""))
    if power:
        line = f"  {'no gate':<44} {0:>6} {len(ungated):>6} {100.0:>7.1f} {'':>8} {'':>7}"
        print(line + f" {1e6 * ungated_power / len(ungated):>8.2f}")
        print(f"  flops' internal power: {1e3 * total_power:.3f} mW behind gates, "
              f"{1e3 * ungated_power:.3f} mW without")
    print("  open % is weighted by the flops behind each gate")
    return 0


if __name__ == "__main__":
    sys.exit(main())
