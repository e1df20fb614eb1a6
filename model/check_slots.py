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
MAX_ADDENDS = 3
GAINS_CYCLES = range(0, 16)
CHANNEL_WORDS = 16
WORD = re.compile(r"word (\d+)")
ACCUMULATORS = ("acc0", "acc1")
MULTIPLIERS = ("mult0", "mult1")

UNITS = {"u_gains", "u_chan_state", "u_estimator", "u_history",
         "mult0", "mult1", "acc0", "acc1", "norm", "step_counter", "checks"}
MACROS = {"u_gains", "u_chan_state", "u_estimator", "u_history"}
KINDS = {"read", "write", "mul", "add", "norm", "count", "test"}
UNIT_KINDS = {
    "u_gains": {"read", "write"}, "u_chan_state": {"read", "write"},
    "u_estimator": {"read", "write"}, "u_history": {"read", "write"},
    "mult0": {"mul"}, "mult1": {"mul"}, "acc0": {"add"}, "acc1": {"add"},
    "norm": {"norm"}, "step_counter": {"count"}, "checks": {"test"},
}
SLOT_INPUTS = {"ts", "cnt", "m", "snapshot"}
SLOT_FLAGS = {"TRACK", "HOLD", "SAMPLE"}
FLAG_KINDS = {"test", "count"}
COLUMNS = ["cycle", "unit", "kind", "result", "operands", "controls", "register", "sum", "note"]


class Row:
    def __init__(self, line, cycle, unit, kind, result, operands, controls, registers,
                 running, note):
        self.line = line
        self.cycle = cycle
        self.unit = unit
        self.kind = kind
        self.result = result
        self.operands = operands
        self.controls = controls
        self.registers = registers
        self.running = running
        self.note = note


def parts(token):
    """(name, accumulator) of each word of an operand: a, a:b or a@acc0."""
    names, _, accumulator = token.partition("@")
    return [(name, accumulator or None) for name in names.split(":")]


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
            fields = [field.strip() for field in next(csv.reader([line]))]
            if fields[:len(COLUMNS)] == COLUMNS:
                continue
            if len(fields) < len(COLUMNS) - 1:
                errors.append("line %d: expected %d columns: %s" % (number, len(COLUMNS), line))
                continue
            note = ",".join(fields[len(COLUMNS) - 1:])
            cycle_text, unit, kind, result, operands, controls, registers, running = \
                fields[:len(COLUMNS) - 1]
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
            tokens = operands.split()
            unknown = sorted({accumulator for token in tokens for _, accumulator in parts(token)
                              if accumulator and accumulator not in ACCUMULATORS})
            if unknown:
                errors.append("line %d: %s is no accumulator" % (number, ", ".join(unknown)))
                continue
            rows.append(Row(number, cycle, unit, kind, result, tokens, controls.split(),
                            registers.split(), running, note))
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
        for name, gate in inputs(row, defined):
            if name in SLOT_INPUTS or name in SLOT_FLAGS:
                continue
            if name not in defined:
                errors.append("line %d: operand %s is neither a result nor a slot input"
                              % (row.line, name))
                continue
            if name == row.result:
                errors.append("line %d: %s uses itself" % (row.line, name))
                continue
            # A write condition is taken at the write, a cycle after operand select.
            if usable[name] > row.cycle + gate:
                errors.append("line %d: %s used in cycle %d but usable from cycle %d"
                              % (row.line, name, row.cycle, usable[name]))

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
        for operand, _ in inputs(row, defined):
            if operand in defined and operand != name:
                before = max(before, chain_length(operand, trail + (name,)))
        chain[name] = before + latencies[row.kind]
        return chain[name]

    longest = max(chain_length(name) for name in defined)
    if longest > SLOT_CYCLES:
        errors.append("longest dependent chain %d cycles, more than the slot's %d"
                      % (longest, SLOT_CYCLES))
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

    errors.extend(check_addends(rows, defined))
    errors.extend(check_running_sums(rows, latencies))
    errors.extend(check_holding(rows, defined, latencies))

    products = [row for row in rows if row.kind == "mul"]
    if len(products) > MAX_PRODUCTS:
        errors.append("%d products, at most %d" % (len(products), MAX_PRODUCTS))

    # summary
    sums = [row for row in rows if row.kind == "add"]
    summary.append("products: %d (%s)" % (len(products), ", ".join(
        "%s %d" % (unit, sum(1 for row in products if row.unit == unit))
        for unit in MULTIPLIERS)))
    summary.append("accumulations: %d (%s), at most %d addends, %d keep the running sum"
                   % (len(sums), ", ".join(
                       "%s %d" % (unit, sum(1 for row in sums if row.unit == unit))
                       for unit in ACCUMULATORS),
                      max((len(row.operands) for row in sums), default=0),
                      sum(1 for row in sums if row.running and row.running != row.result)))
    for macro in sorted(MACROS):
        reads = sum(1 for row in rows if row.unit == macro and row.kind == "read")
        writes = sum(1 for row in rows if row.unit == macro and row.kind == "write")
        summary.append("%-12s %3d reads %3d writes" % (macro, reads, writes))
    summary.append("longest dependent chain: %d cycles, %d steps of %d; last result usable "
                   "in cycle %d" % (longest, -(-longest // STEP_CYCLES), STEP_CYCLES, last))
    return errors, summary


def is_flag(name, defined):
    return name in SLOT_FLAGS or (name in defined and defined[name].kind in FLAG_KINDS)


def inputs(row, defined):
    """(name, slack) of each operand word and control; a write condition has slack 1."""
    for token in row.operands:
        for name, _ in parts(token):
            yield name, 0
    for name in row.controls:
        yield name, 1 if is_flag(name, defined) else 0


def gated(row, defined):
    return any(is_flag(name, defined) for name in row.controls)


# ----------------------------------------------------------------------------
# Accumulations
# ----------------------------------------------------------------------------

def check_addends(rows, defined):
    """Addends of each accumulation against the accumulator's three inputs."""
    errors = []
    per_cycle = defaultdict(list)
    for row in rows:
        if row.kind != "add":
            continue
        per_cycle[row.cycle].append(row)
        if len(row.operands) > MAX_ADDENDS:
            errors.append("line %d: %s sums %d addends, at most %d"
                          % (row.line, row.result, len(row.operands), MAX_ADDENDS))
        products = [defined[token] for token in row.operands
                    if token in defined and defined[token].kind == "mul"]
        for unit in MULTIPLIERS:
            taken = [product.result for product in products if product.unit == unit]
            if len(taken) > 1:
                errors.append("line %d: %s takes %d products of %s (%s), at most one"
                              % (row.line, row.result, len(taken), unit, ", ".join(taken)))

        # mult0's product enters on the second operand's port
        others = len(row.operands) - len(products)
        ports = 1 if any(product.unit == "mult0" for product in products) else 2
        if others > ports:
            errors.append("line %d: %s takes %d addends other than products, at most %d%s"
                          % (row.line, row.result, others, ports,
                             " beside a product of mult0" if ports == 1 else ""))

    for cycle, group in sorted(per_cycle.items()):
        if len(group) > len(ACCUMULATORS):
            errors.append("cycle %d has %d sums on %d accumulators (%s)"
                          % (cycle, len(group), len(ACCUMULATORS),
                             ", ".join(row.result for row in group)))
    return errors


def check_running_sums(rows, latencies):
    """One running sum per accumulator, and reads of it while it is held."""
    errors = []
    held = {}
    for accumulator in ACCUMULATORS:
        current = None
        timeline = []
        for row in sorted((row for row in rows if row.unit == accumulator),
                          key=lambda item: item.cycle):
            if row.running == row.result:
                current = row.result
            elif not row.running:
                errors.append("line %d: %s names no running sum" % (row.line, row.result))
            elif row.running != current:
                errors.append("line %d: %s keeps %s in %s, whose running sum is %s"
                              % (row.line, row.result, row.running, accumulator,
                                 current or "empty"))
            if row.running and row.running != row.result and not row.registers:
                errors.append("line %d: %s keeps the running sum and names no register"
                              % (row.line, row.result))
            timeline.append((row.cycle, current))
        held[accumulator] = timeline

    for row in rows:
        if row.running and row.unit not in ACCUMULATORS:
            errors.append("line %d: %s is no accumulation and has no running sum"
                          % (row.line, row.result))

    # The operands of row r are selected in cycle r - 1, when the running sum
    # holds the rows up to r - 2.
    for row in rows:
        for token in row.operands:
            for name, accumulator in parts(token):
                if accumulator is None:
                    continue
                holding = None
                for cycle, value in held[accumulator]:
                    if cycle + latencies["add"] <= row.cycle:
                        holding = value
                if holding != name:
                    errors.append("line %d: %s reads %s from %s in cycle %d, whose running "
                                  "sum is %s" % (row.line, row.result, name, accumulator,
                                                 row.cycle, holding or "empty"))
    return errors


def check_holding(rows, defined, latencies):
    """Products summed as they arrive, and other results read from their registers."""
    errors = []
    readers = defaultdict(list)
    for row in rows:
        for token in row.operands:
            for name, accumulator in parts(token):
                if accumulator is None:
                    readers[name].append(row)
        for name in row.controls:
            readers[name].append(row)

    for name, source in sorted(defined.items(), key=lambda item: item[1].line):
        if source.kind == "mul" and not source.registers:
            arrival = source.cycle + latencies["mul"]
            summed = [row for row in readers[name] if row.kind == "add" and row.cycle == arrival]
            if not summed:
                errors.append("line %d: product %s is neither summed on arrival nor held in a "
                              "named register" % (source.line, name))
            for row in readers[name]:
                if row not in summed:
                    errors.append("line %d: %s reads %s, a product that reaches the "
                                  "accumulators in cycle %d only and is held in no named "
                                  "register" % (row.line, row.result, name, arrival))
            continue

        written = source.cycle + latencies[source.kind]
        for row in readers[name]:
            if not source.registers:
                errors.append("line %d: %s reads %s, which no register holds (a running sum "
                              "is read as %s@acc0 or %s@acc1)"
                              % (row.line, row.result, name, name, name))
                continue

            # Only a write without a condition is sure to replace the value.
            replaced = []
            for register in source.registers:
                times = [other.cycle + latencies[other.kind] for other in rows
                         if other is not source and register in other.registers
                         and not gated(other, defined)
                         and other.cycle + latencies[other.kind] > written]
                if not times or row.cycle < min(times):
                    break
                replaced.append((min(times), register))
            else:
                cycle, register = max(replaced)
                errors.append("line %d: %s reads %s from %s in cycle %d, which holds another "
                              "value from cycle %d" % (row.line, row.result, name, register,
                                                       row.cycle, cycle))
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
