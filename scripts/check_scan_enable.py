#!/usr/bin/env python3
# ------------------------------------------------------------------------------
# check_scan_enable.py - every scan enable pin on scan_en
# ------------------------------------------------------------------------------
"""Usage: check_scan_enable.py NETLIST [--liberty FILE] [--port scan_en]

The func SDC drops hold between registers and every SCD pin on the ground
that each scan flop's SCE follows scan_en, which case analysis holds at 0.
The plan puts the clock gates' SCE on scan_en as well, so that shift clocks
every flop. A cell whose Liberty view has an SCE pin is checked, and its
SCE must reach the port through buffers and inverters alone. Inverters must
come in pairs, since an odd count would enable scan in func.

Prints one FAIL line for each pin that breaks the rule, and exits 1 on any
of them, on a netlist that cannot be read, or on one without a scan flop.
"""

import argparse
import os
import re
import sys
from collections import Counter, defaultdict

DEFAULT_LIBERTY = os.path.join(os.environ.get("PDK_ROOT", "/opt/pdk"),
                               "ihp-sg13g2/libs.ref/sg13g2_stdcell/lib/sg13g2_stdcell_typ_1p20V_25C.lib")
ENABLE_PIN = "SCE"
SCAN_FLOP = re.compile(r"^sg13g2_sdf")
CLOCK_GATE = re.compile(r"^sg13g2_slgcp")
REPORTED = 20

STATEMENT = re.compile(r"^(\w+)\s+(\\\S+|[\w$]+)\s*\((.*)\)$", re.S)
CONNECTION = re.compile(r"\.(\w+)\s*\(\s*(\{[^{}]*\}|\\\S+\s|[^()\s]+)?\s*\)")
NET = re.compile(r"\\\S+\s|[^,\s{}]+")
DECLARATION = re.compile(r"^(input|output|inout|wire)\s*(\[(\d+):(\d+)\])?\s*(\\\S+|[\w$]+)$")


class Unreadable(Exception):
    pass


def plain(name):
    return name.strip().lstrip("\\")


# ------------------------------------------------------------------------------
# Liberty
# ------------------------------------------------------------------------------

def read_liberty(path):
    """Pins of every cell with direction and function, cell level only."""
    try:
        text = open(path).read()
    except OSError as error:
        raise Unreadable(f"{path}: {error.strerror}")
    cells = {}
    cell = pin = None
    depth = 0
    for line in text.splitlines():
        stripped = line.strip()
        opened = re.match(r"(cell|pin)\s*\(\s*\"?([\w!]+)\"?\s*\)\s*\{", stripped)
        if opened and opened.group(1) == "cell" and depth == 1:
            cell = opened.group(2)
            cells[cell] = {}
        elif opened and opened.group(1) == "pin" and cell and depth == 2:
            pin = opened.group(2)
            cells[cell][pin] = {"direction": None, "function": None}
        elif pin and depth == 3:
            attribute = re.match(r"(direction|function)\s*:\s*\"?([^\";]*)\"?\s*;", stripped)
            if attribute:
                cells[cell][pin][attribute.group(1)] = attribute.group(2).strip()
        depth += stripped.count("{") - stripped.count("}")
        if depth < 3:
            pin = None
        if depth < 2:
            cell = None
    if not cells:
        raise Unreadable(f"{path}: no cell")
    return cells


def pass_through(pins):
    """(input, output, inverts) of a buffer or inverter, else None."""
    inputs = [name for name, pin in pins.items() if pin["direction"] == "input"]
    outputs = [name for name, pin in pins.items() if pin["direction"] == "output"]
    if len(inputs) != 1 or len(outputs) != 1:
        return None
    function = (pins[outputs[0]]["function"] or "").replace(" ", "")
    if function in (inputs[0], f"({inputs[0]})"):
        return inputs[0], outputs[0], False
    if function in (f"!{inputs[0]}", f"{inputs[0]}'", f"!({inputs[0]})"):
        return inputs[0], outputs[0], True
    return None


# ------------------------------------------------------------------------------
# Netlist
# ------------------------------------------------------------------------------

def read_netlist(path):
    try:
        text = open(path).read()
    except OSError as error:
        raise Unreadable(f"{path}: {error.strerror}")
    start = re.search(r"\bmodule\s+\w+\s*\(", text)
    end = text.rfind("endmodule")
    if not start or end < start.end():
        raise Unreadable(f"{path}: no complete module")
    header_end = text.find(");", start.end())
    if header_end < 0 or header_end > end:
        raise Unreadable(f"{path}: no complete module")
    netlist = {"inputs": set(), "cells": {}}
    body = re.sub(r"/\*.*?\*/", "", text[header_end + 2:end], flags=re.S)
    for raw in body.split(";"):
        statement = raw.strip()
        if not statement:
            continue
        word = statement.split(None, 1)[0]
        if word in ("input", "output", "inout", "wire"):
            declared = DECLARATION.match(statement)
            if not declared:
                raise Unreadable(f"{path}: unread declaration: {statement[:80]}")
            if word == "input":
                name = plain(declared.group(5))
                if declared.group(2):
                    low, high = sorted((int(declared.group(3)), int(declared.group(4))))
                    netlist["inputs"].update(f"{name}[{bit}]" for bit in range(low, high + 1))
                else:
                    netlist["inputs"].add(name)
            continue
        if word == "assign":
            raise Unreadable(f"{path}: assign statements are not read: {statement[:80]}")
        instance = STATEMENT.match(statement)
        if not instance:
            raise Unreadable(f"{path}: unread statement: {statement[:80]}")
        cell, name, connections = instance.groups()
        pins = {}
        for pin, net in CONNECTION.findall(connections):
            if net.startswith("{"):
                # bus pins: the bits are named pin[n], most significant first
                bits = NET.findall(net[1:-1])
                for index, bit in enumerate(bits):
                    pins[f"{pin}[{len(bits) - 1 - index}]"] = plain(bit)
            elif net:
                pins[pin] = plain(net)
        netlist["cells"][plain(name)] = (cell, pins)
    if not netlist["cells"]:
        raise Unreadable(f"{path}: no cell")
    return netlist


# ------------------------------------------------------------------------------
# Trace
# ------------------------------------------------------------------------------

def drivers_by_net(netlist, liberty):
    drivers = defaultdict(list)
    for name, (cell, pins) in netlist["cells"].items():
        view = liberty.get(cell)
        for pin, net in pins.items():
            if view is None or pin not in view:
                # SRAMs and unknown cells: any pin on a traced net stops the trace
                drivers[net].append((name, pin, None))
            elif view[pin]["direction"] in ("output", "inout"):
                drivers[net].append((name, pin, view[pin]["direction"]))
    return drivers


def trace(netlist, liberty, drivers, net, port):
    """Cells from an enable pin back to the port; returns (error, stages, inversions)."""
    stages = inversions = 0
    seen = set()
    while True:
        if re.match(r"^\d*'[bhd]", net):
            return f"tied to the constant {net}", stages, inversions
        if net == port:
            if inversions % 2:
                return f"reaches {port} through an odd count of inverters ({inversions})", stages, inversions
            return None, stages, inversions
        if net in netlist["inputs"]:
            return f"driven from the port {net}", stages, inversions
        if net in seen:
            return f"loop at net {net}", stages, inversions
        seen.add(net)
        found = drivers.get(net, [])
        if not found:
            return f"net {net} has no driver", stages, inversions
        if len(found) > 1:
            return f"net {net} has {len(found)} drivers", stages, inversions
        name, pin, direction = found[0]
        cell = netlist["cells"][name][0]
        if direction is None:
            return f"net {net} meets {cell} {name} pin {pin}, which has no view", stages, inversions
        if not any(view["direction"] == "input" for view in liberty[cell].values()):
            return f"tied by {cell} {name}", stages, inversions
        step = pass_through(liberty[cell])
        if step is None:
            return f"through {cell} {name}, which is no buffer or inverter", stages, inversions
        input_pin, _, inverts = step
        stages += 1
        inversions += inverts
        net = netlist["cells"][name][1].get(input_pin)
        if net is None:
            return f"{cell} {name} has no {input_pin}", stages, inversions


def main():
    parser = argparse.ArgumentParser(description="Every SCE pin driven from the scan enable port.")
    parser.add_argument("netlist")
    parser.add_argument("--liberty", default=DEFAULT_LIBERTY)
    parser.add_argument("--port", default="scan_en")
    args = parser.parse_args()

    try:
        liberty = read_liberty(args.liberty)
        netlist = read_netlist(args.netlist)
    except Unreadable as error:
        print(f"FAIL scan enable: cannot read {error}")
        return 1
    if args.port not in netlist["inputs"]:
        print(f"FAIL scan enable: {args.netlist} has no input port {args.port}")
        return 1

    drivers = drivers_by_net(netlist, liberty)
    kinds = Counter()
    stages = Counter()
    inverted = 0
    failures = []
    for name, (cell, pins) in sorted(netlist["cells"].items()):
        if cell not in liberty or ENABLE_PIN not in liberty[cell]:
            continue
        kind = "scan flop" if SCAN_FLOP.match(cell) else "clock gate" if CLOCK_GATE.match(cell) else "other"
        kinds[kind] += 1
        net = pins.get(ENABLE_PIN)
        if net is None:
            failures.append(f"{kind} {name} ({cell}): {ENABLE_PIN} not connected")
            continue
        error, count, inversions = trace(netlist, liberty, drivers, net, args.port)
        if error:
            failures.append(f"{kind} {name} ({cell}): {ENABLE_PIN} {error}")
            continue
        stages[count] += 1
        inverted += bool(inversions)

    deepest = max(stages) if stages else 0
    print(f"{args.netlist}: {kinds['scan flop']} scan flops, {kinds['clock gate']} clock gates, "
          f"{kinds['other']} other cells with {ENABLE_PIN}")
    print(f"{sum(stages.values())} pins on {args.port} through at most {deepest} buffers or inverters, "
          f"{inverted} of them through inverter pairs")
    for line in failures[:REPORTED]:
        print(f"FAIL {line}")
    if len(failures) > REPORTED:
        print(f"FAIL ... and {len(failures) - REPORTED} more")
    if not kinds["scan flop"]:
        print(f"FAIL scan enable: {args.netlist} holds no scan flop")
        return 1
    if failures:
        print(f"FAIL scan enable: {len(failures)} of {sum(kinds.values())} {ENABLE_PIN} pins off {args.port}")
        return 1
    print(f"PASS scan enable: {sum(kinds.values())} {ENABLE_PIN} pins on {args.port}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
