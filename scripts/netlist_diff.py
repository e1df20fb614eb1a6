#!/usr/bin/env python3
# ------------------------------------------------------------------------------
# netlist_diff.py - cells and registers between two netlists
# ------------------------------------------------------------------------------
"""Usage: netlist_diff.py BEFORE.v AFTER.v

Compares two flat netlists of the same top, such as the synthesized
netlists of releases 1.0 and 1.1. A cell's unit is the first level of its
instance name that is a module instance (u_datapath, g_ref[3].u_ref). Cells
that synthesis names by number alone are counted under the unit of the
named cells or nets that their output reaches, else of those that drive
them, else under (top). Added and removed cells are counted by cell type
within each unit, since numbered names are not kept from one synthesis to
the next. Registers are compared by name, with synthesis's suffix taken off.

Prints the tables and exits 1 on a netlist that cannot be read or on a
change of the ports.
"""

import argparse
import re
import sys
from collections import Counter, defaultdict

OUTPUT_PINS = {"X", "Y", "Q", "Q_N", "GCLK", "L_HI", "L_LO"}
REGISTER_CELL = re.compile(r"^sg13g2_(s?df|dl)")
STATEMENT = re.compile(r"^(\w+)\s+(\\\S+|[\w$]+)\s*\((.*)\)$", re.S)
CONNECTION = re.compile(r"\.(\w+)\s*\(\s*(\\\S+\s|[^()\s]+)?\s*\)")
TOP_UNIT = "(top)"


class Unreadable(Exception):
    pass


# ------------------------------------------------------------------------------
# Reading
# ------------------------------------------------------------------------------

def plain(name):
    return name.strip().lstrip("\\")


def read_netlist(path):
    try:
        text = open(path).read()
    except OSError as error:
        raise Unreadable(f"{path}: {error.strerror}")
    module = re.search(r"\bmodule\s+(\w+)\s*\((.*?)\);(.*)\bendmodule\b", text, re.S)
    if not module:
        raise Unreadable(f"{path}: no complete module")
    netlist = {"path": path, "top": module.group(1), "ports": set(), "cells": {}}
    body = re.sub(r"/\*.*?\*/", "", module.group(3), flags=re.S)
    for raw in body.split(";"):
        statement = raw.strip()
        if not statement:
            continue
        word = statement.split(None, 1)[0]
        if word in ("input", "output", "inout"):
            declared = re.match(r"\w+\s*(\[(\d+):(\d+)\])?\s*(\\\S+|\w+)$", statement)
            if not declared:
                raise Unreadable(f"{path}: unread declaration: {statement[:80]}")
            width = abs(int(declared.group(2)) - int(declared.group(3))) + 1 if declared.group(1) else 1
            netlist["ports"].add((word, plain(declared.group(4)), width))
            continue
        if word == "wire":
            continue
        instance = STATEMENT.match(statement)
        if not instance:
            raise Unreadable(f"{path}: unread statement: {statement[:80]}")
        cell, name, connections = instance.groups()
        pins = {pin: plain(net) for pin, net in CONNECTION.findall(connections) if net}
        netlist["cells"][plain(name)] = {"cell": cell, "pins": pins}
    if not netlist["cells"]:
        raise Unreadable(f"{path}: no cells")
    return netlist


# ------------------------------------------------------------------------------
# Units
# ------------------------------------------------------------------------------

def unit_of_name(name):
    """First module instance of a hierarchical name, or None for a flat one."""
    parts = re.split(r"\.(?![^\[]*\])", name)
    if len(parts) < 2:
        return None
    unit = []
    for part in parts[:-1]:
        unit.append(part)
        if not part.startswith("g_"):
            break
    return ".".join(unit)


def natural(text):
    return [int(part) if part.isdigit() else part for part in re.split(r"(\d+)", text)]


def is_output(cell, pin):
    if cell.startswith("RM_"):
        return pin.startswith("A_DOUT")
    return pin in OUTPUT_PINS


def assign_units(netlist):
    cells = netlist["cells"]
    units = {name: unit_of_name(name) for name in cells}
    loads = defaultdict(list)
    drivers = defaultdict(list)
    for name, entry in cells.items():
        for pin, net in entry["pins"].items():
            (drivers if is_output(entry["cell"], pin) else loads)[net].append(name)

    def vote(candidates):
        counted = Counter(unit for unit in candidates if unit)
        if not counted:
            return None
        best = max(counted.values())
        return sorted(unit for unit, count in counted.items() if count == best)[0]

    # Forward: the units that a cell's outputs reach, step by step back from
    # the named cells.
    changed = True
    while changed:
        changed = False
        for name, entry in cells.items():
            if units[name]:
                continue
            reached = []
            for pin, net in entry["pins"].items():
                if is_output(entry["cell"], pin):
                    reached.append(unit_of_name(net))
                    reached.extend(units[load] for load in loads[net])
            unit = vote(reached)
            if unit:
                units[name] = unit
                changed = True

    # Backward: cells that reach only ports take the units that drive them.
    changed = True
    while changed:
        changed = False
        for name, entry in cells.items():
            if units[name]:
                continue
            sources = []
            for pin, net in entry["pins"].items():
                if not is_output(entry["cell"], pin):
                    sources.append(unit_of_name(net))
                    sources.extend(units[driver] for driver in drivers[net])
            unit = vote(sources)
            if unit:
                units[name] = unit
                changed = True
    return {name: unit or TOP_UNIT for name, unit in units.items()}


def registers(netlist):
    names = set()
    for name, entry in netlist["cells"].items():
        if REGISTER_CELL.match(entry["cell"]):
            names.add(name.split("$", 1)[0])
    return names


def ranges(names):
    """Bits of one register joined: a[0], a[1], a[2] as a[2:0]."""
    bits = defaultdict(list)
    single = []
    for name in names:
        match = re.fullmatch(r"(.*)\[(\d+)\]", name)
        if match:
            bits[match.group(1)].append(int(match.group(2)))
        else:
            single.append(name)
    joined = list(single)
    for stem, indices in bits.items():
        indices.sort()
        start = previous = indices[0]
        for index in indices[1:] + [None]:
            if index is not None and index == previous + 1:
                previous = index
                continue
            joined.append(f"{stem}[{previous}:{start}]" if previous != start else f"{stem}[{start}]")
            if index is not None:
                start = previous = index
    return sorted(joined, key=natural)


# ------------------------------------------------------------------------------
# Main
# ------------------------------------------------------------------------------

def main():
    parser = argparse.ArgumentParser(description="Cells and registers between two netlists.")
    parser.add_argument("before")
    parser.add_argument("after")
    arguments = parser.parse_args()

    try:
        before = read_netlist(arguments.before)
        after = read_netlist(arguments.after)
    except Unreadable as error:
        print(f"FAIL cannot read: {error}")
        return 1

    failed = False
    if before["top"] != after["top"]:
        print(f"FAIL tops differ: {before['top']} and {after['top']}")
        return 1
    ports_gone = sorted(before["ports"] - after["ports"])
    ports_new = sorted(after["ports"] - before["ports"])
    for kind, name, width in ports_gone:
        print(f"FAIL port removed or changed: {kind} {name} ({width} bits)")
    for kind, name, width in ports_new:
        print(f"FAIL port added or changed: {kind} {name} ({width} bits)")
    failed = bool(ports_gone or ports_new)

    print(f"before {arguments.before}: {len(before['cells'])} cells")
    print(f"after  {arguments.after}: {len(after['cells'])} cells")
    print()

    # Cells by unit
    tallies = {}
    for label, netlist in (("before", before), ("after", after)):
        units = assign_units(netlist)
        tally = defaultdict(Counter)
        for name, entry in netlist["cells"].items():
            tally[units[name]][entry["cell"]] += 1
        tallies[label] = tally
    header = f"{'unit':<28} {'before':>8} {'after':>8} {'added':>8} {'removed':>8}"
    print(header)
    print("-" * len(header))
    totals = Counter()
    for unit in sorted(set(tallies["before"]) | set(tallies["after"]), key=natural):
        old = tallies["before"].get(unit, Counter())
        new = tallies["after"].get(unit, Counter())
        added = sum((new - old).values())
        removed = sum((old - new).values())
        row = (sum(old.values()), sum(new.values()), added, removed)
        totals.update(dict(zip(("before", "after", "added", "removed"), row)))
        print(f"{unit:<28} {row[0]:>8} {row[1]:>8} {row[2]:>8} {row[3]:>8}")
    print("-" * len(header))
    print(f"{'all':<28} {totals['before']:>8} {totals['after']:>8} {totals['added']:>8} {totals['removed']:>8}")
    print()

    # Registers by name
    old_registers = registers(before)
    new_registers = registers(after)
    added = ranges(new_registers - old_registers)
    removed = ranges(old_registers - new_registers)
    print(f"registers: before {len(old_registers)}, after {len(new_registers)}, "
          f"{len(new_registers - old_registers)} bits added, {len(old_registers - new_registers)} removed")
    print(f"{'change':<10} register")
    for name in added:
        print(f"{'added':<10} {name}")
    for name in removed:
        print(f"{'removed':<10} {name}")
    if not added and not removed:
        print(f"{'none':<10} every register of one netlist is in the other")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
