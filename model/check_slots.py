# ============================================================================
# check_slots.py - checker of the per-slot operation table
# ============================================================================
"""Checks model/slot_table.csv (or the file given) against the slot rules.

Exit status 0 when every rule holds, 1 on any failure or unreadable line."""

import argparse
import csv
import re
import sys
from collections import defaultdict

SLOT_CYCLES = 96
STEP_CYCLES = 8
MAX_PRODUCTS = 192
GAINS_CYCLES = range(0, 16)
CHANNEL_WORDS = 16
WORD = re.compile(r"word (\d+)")
JOINED = re.compile(r"(summed into|added to) (\w+)")
HELD = re.compile(r"held in (\w+)")
SUM_DELAY = 2
ACCUMULATORS = ("acc0", "acc1")

UNITS = {"u_gains", "u_chan_state", "u_estimator", "u_history",
         "mult0", "mult1", "acc0", "acc1", "norm"}
MACROS = {"u_gains", "u_chan_state", "u_estimator", "u_history"}
KINDS = {"read", "write", "mul", "add", "norm"}
UNIT_KINDS = {
    "u_gains": {"read", "write"}, "u_chan_state": {"read", "write"},
    "u_estimator": {"read", "write"}, "u_history": {"read", "write"},
    "mult0": {"mul"}, "mult1": {"mul"}, "acc0": {"add"}, "acc1": {"add"},
    "norm": {"norm"},
}
SLOT_INPUTS = {"ts", "cnt", "m", "snapshot"}
COLUMNS = ["cycle", "unit", "kind", "result", "operands", "note"]


class Row:
    def __init__(self, line, cycle, unit, kind, result, operands, note):
        self.line = line
        self.cycle = cycle
        self.unit = unit
        self.kind = kind
        self.result = result
        self.operands = operands
        self.note = note


def parse(path):
    """Returns (rows, latencies, errors)."""
    rows = []
    latencies = {}
    errors = []
    try:
        handle = open(path, newline="")
    except OSError as error:
        return rows, latencies, ["cannot read %s: %s" % (path, error)]
    with handle:
        for number, text in enumerate(handle, start=1):
            line = text.strip()
            if not line:
                continue
            if line.startswith("#"):
                body = line[1:].strip()
                if body.startswith("latency"):
                    fields = [field.strip() for field in body.split(",")]
                    if (len(fields) != 3 or fields[1] not in KINDS
                            or not fields[2].isdigit()):
                        errors.append("line %d: unreadable latency line: %s" % (number, line))
                        continue
                    if fields[1] in latencies:
                        errors.append("line %d: latency of %s given twice" % (number, fields[1]))
                    latencies[fields[1]] = int(fields[2])
                continue
            fields = next(csv.reader([line]))
            if [field.strip() for field in fields[:6]] == COLUMNS:
                continue
            if len(fields) < 5:
                errors.append("line %d: expected %d columns: %s" % (number, len(COLUMNS), line))
                continue
            fields = [field.strip() for field in fields]
            note = ",".join(fields[5:]) if len(fields) > 5 else ""
            cycle_text, unit, kind, result, operands = fields[:5]
            try:
                cycle = int(cycle_text)
            except ValueError:
                errors.append("line %d: cycle is not a number: %s" % (number, cycle_text))
                continue
            if not 0 <= cycle < SLOT_CYCLES:
                errors.append("line %d: cycle %d outside the slot (0 to %d)"
                              % (number, cycle, SLOT_CYCLES - 1))
                continue
            if unit not in UNITS:
                errors.append("line %d: unknown unit %s" % (number, unit))
                continue
            if kind not in KINDS:
                errors.append("line %d: unknown kind %s" % (number, kind))
                continue
            if kind not in UNIT_KINDS[unit]:
                errors.append("line %d: %s cannot do a %s" % (number, unit, kind))
                continue
            if not result:
                errors.append("line %d: no result name" % number)
                continue
            rows.append(Row(number, cycle, unit, kind, result, operands.split(), note))
    return rows, latencies, errors


def check(rows, latencies):
    """Returns (errors, summary lines)."""
    errors = []
    summary = []
    if not rows:
        errors.append("the table has no operations")
        return errors, summary

    used_kinds = {row.kind for row in rows}
    for kind in sorted(used_kinds):
        if kind not in latencies:
            errors.append("no latency line for kind %s" % kind)
    if errors:
        return errors, summary

    # one operation per unit and cycle
    by_slot = defaultdict(list)
    for row in rows:
        by_slot[(row.unit, row.cycle)].append(row)
    for (unit, cycle), group in sorted(by_slot.items()):
        if len(group) > 1:
            lines = ", ".join(str(row.line) for row in group)
            if unit in MACROS:
                kinds = sorted({row.kind for row in group})
                what = "a read and a write" if kinds == ["read", "write"] else "two accesses"
                errors.append("%s has %s in cycle %d (lines %s)" % (unit, what, cycle, lines))
            else:
                errors.append("%s has two operations in cycle %d (lines %s)"
                              % (unit, cycle, lines))

    # u_gains only in slot cycles 0 to 15
    for row in rows:
        if row.unit == "u_gains" and row.cycle not in GAINS_CYCLES:
            errors.append("line %d: u_gains used in cycle %d, outside cycles 0 to 15"
                          % (row.line, row.cycle))

    # results defined once, operands ready in time
    usable = {}
    defined = {}
    for row in rows:
        if row.result in defined:
            errors.append("line %d: result %s already defined on line %d"
                          % (row.line, row.result, defined[row.result].line))
            continue
        defined[row.result] = row
        usable[row.result] = row.cycle + latencies[row.kind]

    for row in sorted(rows, key=lambda item: (item.cycle, item.line)):
        for operand in row.operands:
            if operand in SLOT_INPUTS:
                continue
            if operand not in defined:
                errors.append("line %d: operand %s is neither a result nor a slot input"
                              % (row.line, operand))
                continue
            if operand == row.result:
                errors.append("line %d: %s uses itself" % (row.line, operand))
                continue
            if usable[operand] > row.cycle:
                errors.append("line %d: %s used in cycle %d but usable from cycle %d"
                              % (row.line, operand, row.cycle, usable[operand]))

    # chain length counted by latencies alone
    chain = {}

    def chain_length(name, trail=()):
        if name in chain:
            return chain[name]
        if name in trail:
            errors.append("operand loop through %s" % name)
            return 0
        row = defined[name]
        before = 0
        for operand in row.operands:
            if operand in defined and operand != name:
                before = max(before, chain_length(operand, trail + (name,)))
        chain[name] = before + latencies[row.kind]
        return chain[name]

    longest = max(chain_length(name) for name in defined)
    last = max(usable.values())
    if last > SLOT_CYCLES:
        latest = max(defined.values(), key=lambda item: usable[item.result])
        errors.append("last result %s usable in cycle %d, after cycle %d"
                      % (latest.result, last, SLOT_CYCLES))

    # each memory word read and written at most once, within the channel's 16
    for macro in ("u_chan_state", "u_estimator"):
        for kind in ("read", "write"):
            seen = {}
            for row in rows:
                if row.unit != macro or row.kind != kind:
                    continue
                match = WORD.match(row.note)
                if not match:
                    continue
                word = int(match.group(1))
                if word >= CHANNEL_WORDS:
                    errors.append("line %d: %s word %d outside the channel's %d words"
                                  % (row.line, macro, word, CHANNEL_WORDS))
                elif word in seen:
                    errors.append("line %d: %s word %d %s again (line %d)"
                                  % (row.line, macro, word, kind, seen[word]))
                seen.setdefault(word, row.line)

    errors.extend(check_accumulations(rows, defined))

    products = [row for row in rows if row.kind == "mul"]
    if len(products) > MAX_PRODUCTS:
        errors.append("%d products, at most %d" % (len(products), MAX_PRODUCTS))

    # summary
    summary.append("products: %d (%s)" % (len(products), ", ".join(
        "%s %d" % (unit, sum(1 for row in products if row.unit == unit))
        for unit in ("mult0", "mult1"))))
    for macro in sorted(MACROS):
        reads = sum(1 for row in rows if row.unit == macro and row.kind == "read")
        writes = sum(1 for row in rows if row.unit == macro and row.kind == "write")
        summary.append("%-12s %3d reads %3d writes" % (macro, reads, writes))
    summary.append("longest dependent chain: %d cycles, %d steps of %d; last result usable "
                   "in cycle %d" % (longest, -(-longest // STEP_CYCLES), STEP_CYCLES, last))
    return errors, summary


def check_accumulations(rows, defined):
    """Sums per accumulator and cycle, and where each product result goes."""
    errors = []
    plain = defaultdict(list)
    landing = defaultdict(list)
    for row in rows:
        if row.unit in ACCUMULATORS:
            plain[row.cycle].append(row)
        if row.kind != "mul":
            continue
        joined = JOINED.search(row.note)
        if not joined:
            landing[row.cycle + SUM_DELAY].append(row)
            continue

        # A partial product is summed with its partner only if both land together.
        partner = defined.get(joined.group(2))
        if (partner is None or partner.kind != "mul" or partner.cycle != row.cycle
                or JOINED.search(partner.note)):
            errors.append("line %d: product %s is neither summed on arrival nor held in a "
                          "named register (%s)" % (row.line, row.result, joined.group(0)))
            continue
        held = HELD.search(row.note)
        if held and held.group(1) == row.result:
            continue
        for reader in rows:
            if row.result in reader.operands and reader is not partner:
                errors.append("line %d: %s reads %s, which is summed into %s in cycle %d "
                              "and held in no named register"
                              % (reader.line, reader.result, row.result, partner.result,
                                 row.cycle + SUM_DELAY))

    # each product lands in whichever accumulator its cycle leaves free
    for cycle in sorted(set(plain) | set(landing)):
        names = [row.result for row in plain[cycle] + landing[cycle]]
        if len(names) > len(ACCUMULATORS):
            errors.append("cycle %d has %d sums on %d accumulators (%s)"
                          % (cycle, len(names), len(ACCUMULATORS), ", ".join(names)))
    return errors


def main(argv=None):
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("table", nargs="?", default="model/slot_table.csv")
    args = parser.parse_args(argv)

    rows, latencies, errors = parse(args.table)
    more, summary = check(rows, latencies)
    errors.extend(more)
    for line in summary:
        print(line)
    for error in errors:
        print("FAIL " + error)
    print("%s: %s" % (args.table, "FAIL" if errors else "PASS"))
    return 1 if errors else 0


if __name__ == "__main__":
    sys.exit(main())
