#!/usr/bin/env python3
# ------------------------------------------------------------------------------
# ungate.py - RTL with written clock gates turned into enables
# ------------------------------------------------------------------------------
"""Usage: ungate.py OUTDIR FILE...

Writes each SystemVerilog file to OUTDIR, with every register on the gated
clock of a written clock_gate moved to the gate's own clock and loaded only
where the gate would pass the edge. The proofs run on one clock and refuse a
register clocked from the gate's cut output. The kit's latch-based gate
passes a rising edge exactly when its enable or scan_en is high before it,
and the view is that of the functional mode, with scan_en at 0 as in the
equivalence of the RTL against release 1.2, so a register loads where the
enable is high and keeps its value cycle for cycle otherwise. A gated
block with an asynchronous clear keeps the clear, and its else branch loads
only where the enable is high.

Exits 1 when a gate's connections cannot be read, when its gated clock
clocks no always_ff block or is used anywhere else, or when a cleared block
does not begin with its clear or has no else branch.
"""

import os
import re
import sys

GATE = re.compile(
    r"clock_gate\s+(?P<name>\w+)\s*\(\s*"
    r"\.clk\s*\(\s*(?P<clk>\w+)\s*\)\s*,\s*"
    r"\.enable\s*\(\s*(?P<enable>[^()]+?)\s*\)\s*,\s*"
    r"\.scan_en\s*\(\s*(?P<scan_en>\w+)\s*\)\s*,\s*"
    r"\.gclk\s*\(\s*(?P<gclk>\w+)\s*\)\s*\)\s*;")


class Unreadable(Exception):
    pass


def branch_end(text, start, path, name):
    if re.match(r"\s*begin\b", text[start:]):
        depth = 0
        for token in re.finditer(r"\b(begin|end)\b", text[start:]):
            depth += 1 if token.group(1) == "begin" else -1
            if depth == 0:
                return start + token.end()
        raise Unreadable(f"{path}: {name}: no end to its clear branch")
    semicolon = text.find(";", start)
    if semicolon < 0:
        raise Unreadable(f"{path}: {name}: no end to its clear branch")
    return semicolon + 1


def ungate_cleared(text, gate, path):
    header = re.compile(r"always_ff\s*@\(\s*posedge\s+" + gate["gclk"]
                        + r"\s+or\s+negedge\s+(\w+)\s*\)\s*begin\s*if\s*\(\s*!\s*(\w+)\s*\)")
    count = 0
    while True:
        match = header.search(text)
        if not match:
            return text, count
        clear = match.group(1)
        if match.group(2) != clear:
            raise Unreadable(f"{path}: {gate['name']}: the block does not begin with its clear {clear}")
        after = branch_end(text, match.end(), path, gate["name"])
        otherwise = re.match(r"\s*else\b", text[after:])
        if not otherwise:
            raise Unreadable(f"{path}: {gate['name']}: no else after the clear branch")
        split = after + otherwise.end()
        head = f"always_ff @(posedge {gate['clk']} or negedge {clear}) begin\n    if (!{clear})"
        text = (text[:match.start()] + head + text[match.end():split]
                + f" if ({gate['enable']})" + text[split:])
        count += 1


def ungate(text, path):
    gates = list(GATE.finditer(text))
    if len(gates) != len(re.findall(r"\bclock_gate\s+\w+\s*\(", text)):
        raise Unreadable(f"{path}: a clock_gate instance does not read as clk, enable, scan_en, gclk")
    for gate in gates:
        gclk = gate["gclk"]
        block = re.compile(r"always_ff\s*@\(\s*posedge\s+" + gclk + r"\s*\)\s*begin")
        replacement = f"always_ff @(posedge {gate['clk']}) if ({gate['enable']}) begin"
        text, count = block.subn(replacement, text)
        text, cleared = ungate_cleared(text, gate, path)
        count += cleared
        if not count:
            raise Unreadable(f"{path}: {gate['name']}'s clock {gclk} clocks no always_ff block")
        uses = len(re.findall(r"\b" + gclk + r"\b", text))
        if uses != 2:
            raise Unreadable(f"{path}: {gate['name']}'s clock {gclk} is used {uses - 2} more times")
    return text, len(gates)


def main(argv):
    if len(argv) < 3:
        print(__doc__, file=sys.stderr)
        return 1
    outdir, paths = argv[1], argv[2:]
    os.makedirs(outdir, exist_ok=True)
    total = 0
    try:
        for path in paths:
            with open(path) as handle:
                text, count = ungate(handle.read(), path)
            with open(os.path.join(outdir, os.path.basename(path)), "w") as handle:
                handle.write(text)
            total += count
    except (OSError, Unreadable) as error:
        print(f"ungate: {error}", file=sys.stderr)
        return 1
    print(f"ungate: {len(paths)} files, {total} clock gates turned into enables, in {outdir}")
    return 0


if __name__ == "__main__":
    sys.exit(main(sys.argv))
