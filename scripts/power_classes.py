#!/usr/bin/env python3
# ------------------------------------------------------------------------------
# power_classes.py - sign-off power by class and clock tree
# ------------------------------------------------------------------------------
"""Splits sign-off's power per instance into classes that sum to its total,
and the clock tree by clock, tree level and cell. Clock nets are traced from
the clock ports through buffers, inverters, the test clock muxes, clock
gates and the cfg_clk divider, so a tree cell is one that drives a net
reaching a clock pin. With --report, the DEF must be the one whose sum that
sign-off run recorded among its inputs.

Exits 1 when a file is missing or short, an instance or cell differs
between the two files, a cell is of no known class or the classes do not
sum to the total.
"""

import argparse
import csv
import hashlib
import json
import math
import os
import re
import sys
from collections import defaultdict

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
from def_layout import Unreadable, cell_kind, gated, read_def, trace_clocks  # noqa: E402

COLUMNS = ["instance", "cell", "internal_w", "switching_w", "leakage_w", "total_w"]
SUM_TOLERANCE = 1e-6            # relative, classes against the file's total
TREE_LEVEL = re.compile(r"^clkbuf_(leaf|\d+)_")

ROOTS = [("sys_clk", "sys_clk"), ("scan_clk", "scan_clk")] + [(f"ref_clk[{n}]", f"ref_clk[{n}]") for n in range(16)]

CLASSES = [
    ("tree", "clock tree buffers and inverters"),
    ("mux", "test clock muxes"),
    ("clock_pins", "register clock pins (internal)"),
    ("outputs", "register outputs (switching)"),
    ("gates", "clock gates"),
    ("logic", "combinational logic"),
    ("memory", "memories"),
    ("leakage", "leakage, every instance"),
    ("other", "ties, antenna and fill cells"),
]


# ------------------------------------------------------------------------------
# Reading
# ------------------------------------------------------------------------------

def read_power(path):
    if not os.path.isfile(path):
        raise Unreadable(f"{path}: not found")
    rows = {}
    with open(path, newline="") as handle:
        reader = csv.reader(handle, delimiter="\t")
        header = next(reader, None)
        if header != COLUMNS:
            raise Unreadable(f"{path}: header is {header}, not {' '.join(COLUMNS)}")
        for number, row in enumerate(reader, start=2):
            if len(row) != len(COLUMNS):
                raise Unreadable(f"{path}: line {number} has {len(row)} fields")
            try:
                values = [float(value) for value in row[2:]]
            except ValueError:
                raise Unreadable(f"{path}: line {number} has a field that is no number")
            if not all(math.isfinite(value) for value in values):
                raise Unreadable(f"{path}: line {number} has a value that is not finite")
            rows[row[0]] = {"cell": row[1], "internal": values[0], "switching": values[1],
                            "leakage": values[2], "total": values[3]}
    if not rows:
        raise Unreadable(f"{path}: no instances")
    return rows


def check_layout_input(report_path, def_path):
    if not os.path.isfile(report_path):
        raise Unreadable(f"{report_path}: not found")
    inputs = json.load(open(report_path)).get("inputs")
    if not isinstance(inputs, dict) or not inputs:
        raise Unreadable(f"{report_path}: no inputs recorded")
    digest = hashlib.sha256()
    with open(def_path, "rb") as handle:
        for block in iter(lambda: handle.read(1 << 20), b""):
            digest.update(block)
    if digest.hexdigest() not in inputs.values():
        raise Unreadable(f"{def_path} is not among the inputs of {report_path}")


def match_instances(power, layout):
    components = layout["components"]
    missing = set(components) - set(power)
    extra = set(power) - set(components)
    if missing or extra:
        example = sorted(missing)[:1] + sorted(extra)[:1]
        raise Unreadable(f"{len(missing)} layout instances have no power row and {len(extra)} rows "
                         f"no instance (such as {' '.join(example)})")
    for name, row in power.items():
        if row["cell"] != components[name]["master"]:
            raise Unreadable(f"{name} is {row['cell']} in the power file, {components[name]['master']} in the layout")


# ------------------------------------------------------------------------------
# Classes
# ------------------------------------------------------------------------------

class Sum:
    def __init__(self):
        self.cells = 0
        self.internal = 0.0
        self.switching = 0.0
        self.leakage = 0.0

    def add(self, row, leakage=False):
        self.cells += 1
        if leakage:
            self.leakage += row["leakage"]
        else:
            self.internal += row["internal"]
            self.switching += row["switching"]

    @property
    def power(self):
        return self.internal + self.switching + self.leakage


def classify(power, tree):
    classes = {key: Sum() for key, _ in CLASSES}
    classes["registers"] = Sum()
    drivers = tree["drivers"]
    for name, row in power.items():
        kind = cell_kind(row["cell"])
        if kind is None:
            raise Unreadable(f"{name}: cell {row['cell']} is of no known class")
        classes["leakage"].add(row, leakage=True)
        if kind in ("flop", "latch"):
            classes["clock_pins"].cells += 1
            classes["clock_pins"].internal += row["internal"]
            classes["outputs"].cells += 1
            classes["outputs"].switching += row["switching"]
            classes["registers"].add(row)
            classes["registers"].leakage += row["leakage"]
        elif kind == "gate":
            classes["gates"].add(row)
        elif kind == "memory":
            classes["memory"].add(row)
        elif kind in ("tie", "fill", "antenna"):
            classes["other"].add(row)
        elif name in drivers and kind in ("buffer", "inverter"):
            classes["tree"].add(row)
        elif name in drivers and kind == "mux":
            classes["mux"].add(row)
        else:
            classes["logic"].add(row)
    return classes


def tree_cells(power, tree):
    """Tree buffers and inverters by clock, by level of the sys_clk tree and by cell."""
    by_clock = defaultdict(Sum)
    builder = defaultdict(Sum)
    levels = defaultdict(Sum)
    cells = {scope: defaultdict(Sum) for scope in ("sys_clk", "every")}
    leaf_cells = {scope: defaultdict(Sum) for scope in ("sys_clk", "every")}
    for name, net in tree["drivers"].items():
        if tree["kinds"][name] not in ("buffer", "inverter"):
            continue
        row = power[name]
        clock = tree["clock_of"][net]
        group = "ref_clk[0..15]" if clock.startswith("ref_clk") else clock
        by_clock[group].add(row)
        level = TREE_LEVEL.match(name)
        if level:
            builder[group].add(row)
        for scope in ("sys_clk", "every") if clock == "sys_clk" else ("every",):
            cells[scope][row["cell"]].add(row)
            if level and level.group(1) == "leaf":
                leaf_cells[scope][row["cell"]].add(row)
        if clock == "sys_clk" and level:
            levels["leaf" if level.group(1) == "leaf" else int(level.group(1))].add(row)
        elif clock == "sys_clk":
            levels["other"].add(row)
    return by_clock, builder, levels, cells, leaf_cells


def flop_clocks(layout, tree):
    counts = defaultdict(lambda: [0, 0])
    for name, entry in layout["components"].items():
        if tree["kinds"][name] != "flop":
            continue
        net = tree["reached"].get((name, "CLK"))
        if net is None:
            counts["no clock (tied)"][1] += 1
            continue
        clock = tree["clock_of"][net]
        group = "ref_clk[0..15]" if clock.startswith("ref_clk") else clock
        counts[group][0 if gated(tree, net) else 1] += 1
    return counts


# ------------------------------------------------------------------------------
# Output
# ------------------------------------------------------------------------------

def mw(value):
    return f"{round(value * 1e3, 3) + 0.0:10.3f}"


def print_table(title, header, rows):
    print()
    print(title)
    widths = [max(len(str(row[index])) for row in [header] + rows) for index in range(len(header))]
    for row in [header] + rows:
        cells = [str(value).ljust(widths[0]) if index == 0 else str(value).rjust(widths[index])
                 for index, value in enumerate(row)]
        print("  " + "  ".join(cells))


def sum_rows(sums, order):
    rows = []
    for key, label in order:
        entry = sums[key]
        rows.append([label, f"{entry.cells:,}", mw(entry.internal), mw(entry.switching), mw(entry.power)])
    return rows


def main():
    parser = argparse.ArgumentParser(description="Sign-off power by class and clock tree.")
    parser.add_argument("--power", required=True, help="instances.tsv of a sign-off run")
    parser.add_argument("--def", dest="def_path", required=True, help="DEF of the layout that the run timed")
    parser.add_argument("--report", help="report.json of the same run, to check the DEF against its inputs")
    parser.add_argument("--csv", help="write the tables here too")
    arguments = parser.parse_args()

    try:
        power = read_power(arguments.power)
        if arguments.report:
            check_layout_input(arguments.report, arguments.def_path)
        layout = read_def(arguments.def_path)
        match_instances(power, layout)
        tree = trace_clocks(layout, ROOTS)
        classes = classify(power, tree)
        by_clock, builder, levels, cells, leaf_cells = tree_cells(power, tree)
        flops = flop_clocks(layout, tree)
    except (Unreadable, OSError, ValueError, KeyError) as error:
        print(f"FAIL  cannot measure: {error}")
        sys.exit(1)

    total = sum(row["total"] for row in power.values())
    summed = sum(classes[key].power for key, _ in CLASSES)
    print(f"Power by class, typical corner, workload activity, from {arguments.power}")
    print(f"layout {arguments.def_path}, {len(power):,} instances, in mW")

    # classes
    header = ["class", "cells", "internal", "switching", "power", "share %"]
    rows = [row + [f"{round(classes[key].power / total * 100, 1) + 0.0:7.1f}"] for row, (key, _) in zip(sum_rows(classes, CLASSES), CLASSES)]
    rows[CLASSES.index(("leakage", "leakage, every instance"))][2:4] = ["", ""]
    rows.append(["total", f"{len(power):,}", "", "", mw(total), "100.0"])
    print_table("Classes", header, rows)
    print("  A flop's internal power is mostly that of its clock pin, which switches every cycle,")
    print("  so the register clock pins row holds the whole internal power of flops and latches.")
    print(f"  Flops and latches take {classes['registers'].power * 1e3:.3f} mW in all, with their outputs and leakage.")
    difference = summed - total
    if abs(difference) > SUM_TOLERANCE * abs(total):
        print(f"FAIL  the classes sum to {summed * 1e3:.6f} mW against a total of {total * 1e3:.6f} mW")
        sys.exit(1)
    print(f"  The classes sum to the total within {abs(difference) * 1e3:.1e} mW.")

    # clock tree
    clock_order = [(key, key + (" with cfg_clk" if key == "sys_clk" else "")) for key in ("sys_clk", "ref_clk[0..15]", "scan_clk")]
    rows = [row + [f"{builder[key].cells:,}", mw(builder[key].power)] for row, (key, _) in
            zip(sum_rows(by_clock, clock_order), clock_order)]
    every = [sum(entry.cells for entry in by_clock.values()), sum(entry.power for entry in by_clock.values()),
             sum(entry.cells for entry in builder.values()), sum(entry.power for entry in builder.values())]
    rows.append(["every clock", f"{every[0]:,}", "", "", mw(every[1]), f"{every[2]:,}", mw(every[3])])
    print_table("Clock tree buffers and inverters by clock",
                ["clock", "cells", "internal", "switching", "power", "clkbuf_*", "clkbuf_* power"], rows)

    level_order = [(key, f"clkbuf_{key}_*") for key in sorted(key for key in levels if isinstance(key, int))]
    level_order += [(key, label) for key, label in (("leaf", "clkbuf_leaf_*"), ("other", "other names (taps, delays, inverters)"))
                    if key in levels]
    print_table("sys_clk tree by level", ["level", "cells", "internal", "switching", "power"], sum_rows(levels, level_order))

    print("  Every tree behind a clock gate is built on its own, so its levels count from 0 at the gate.")

    cell_orders = {}
    for scope, title in (("sys_clk", "sys_clk tree by cell"), ("every", "Every clock tree by cell")):
        order = sorted(cells[scope], key=lambda cell: -cells[scope][cell].power)
        leaf = leaf_cells[scope]
        rows = [row + [f"{leaf[cell].cells:,}", mw(leaf[cell].power)] for row, cell in
                zip(sum_rows(cells[scope], [(cell, cell) for cell in order]), order)]
        print_table(title, ["cell", "cells", "internal", "switching", "power", "clkbuf_leaf_*", "leaf power"], rows)
        cell_orders[scope] = order

    # flops
    rows = [[group, f"{sum(flops[group]):,}", f"{flops[group][0]:,}", f"{flops[group][1]:,}"]
            for group in ("sys_clk", "ref_clk[0..15]", "scan_clk", "no clock (tied)") if group in flops]
    rows.append(["every flop", f"{sum(map(sum, flops.values())):,}", f"{sum(count[0] for count in flops.values()):,}",
                 f"{sum(count[1] for count in flops.values()):,}"])
    print_table("Flops behind a clock gate", ["clock", "flops", "gated", "not gated"], rows)

    if arguments.csv:
        with open(arguments.csv, "w", newline="") as handle:
            writer = csv.writer(handle)
            writer.writerow(["table", "name", "cells", "internal_mw", "switching_mw", "leakage_mw", "power_mw"])

            def write(table, sums, order):
                for key, label in order:
                    entry = sums[key]
                    writer.writerow([table, label, entry.cells, f"{entry.internal * 1e3:.6f}", f"{entry.switching * 1e3:.6f}",
                                     f"{entry.leakage * 1e3:.6f}", f"{entry.power * 1e3:.6f}"])

            write("class", classes, CLASSES)
            writer.writerow(["class", "total", len(power), "", "", "", f"{total * 1e3:.6f}"])
            write("tree_clock", by_clock, clock_order)
            write("tree_clock_clkbuf", builder, clock_order)
            write("sys_clk_level", levels, level_order)
            for scope, order in cell_orders.items():
                write(f"{scope}_tree_cell", cells[scope], [(cell, cell) for cell in order])
                write(f"{scope}_tree_leaf_cell", leaf_cells[scope], [(cell, cell) for cell in order if cell in leaf_cells[scope]])
            for group, (gated_count, plain_count) in flops.items():
                writer.writerow(["flops_gated", group, gated_count, "", "", "", ""])
                writer.writerow(["flops_not_gated", group, plain_count, "", "", "", ""])
        print(f"\nwrote {arguments.csv}")


if __name__ == "__main__":
    main()
