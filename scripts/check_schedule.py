#!/usr/bin/env python3
# ------------------------------------------------------------------------------
# check_schedule.py - routed clock arrivals against the skew schedule
# ------------------------------------------------------------------------------
"""Usage: check_schedule.py --schedule constraints/skew_schedule.csv --def 6_final.def
                          --spef slow=FILE --spef typical=FILE --spef fast=FILE
                          --derived slow=FILE --derived typical=FILE --derived fast=FILE

The slow target of each group is the schedule's offset, and the typical and
fast targets are those that flow/schedule_offsets.tcl derived from the clock
tree of the same layout (4_cts_offsets_CORNER.csv), whose slow figure must
also agree with the schedule. Routed offsets are read as that script reads
them, one OpenROAD session a corner with the given parasitics.

Prints one row for each group and corner and exits 1 on a miss, or on
anything that cannot be read.
"""

import argparse
import csv
import fnmatch
import math
import os
import subprocess
import sys
import tempfile

# ------------------------------------------------------------------------------
# Limits
# ------------------------------------------------------------------------------

CLOCK = "sys_clk"
INSERTION_LIMIT = 2.700       # ns, slow corner, unscheduled registers; --insertion-limit tightens it
SKEW_LIMIT = 0.600            # ns, unscheduled registers, every corner
OFFSET_TOLERANCE = 0.150      # ns, routed offset against its target
OFFSET_LIMIT = 1.000          # ns, any offset against nominal
CORNERS = ("slow", "typical", "fast")
TIMEOUT = 1800                # s, one timing session

PLATFORM = os.path.join(os.environ.get("FLOW_HOME", "/opt/orfs/flow"), "platforms", "ihp-sg13g2")
SRAM = os.path.join(os.environ.get("PDK_ROOT", "/opt/pdk"), "ihp-sg13g2", "libs.ref", "sg13g2_sram")
SRAM_NAMES = ("RM_IHPSG13_1P_256x64_c2_bm_bist", "RM_IHPSG13_1P_256x48_c2_bm_bist",
              "RM_IHPSG13_1P_256x32_c2_bm_bist")
CELL_LIBERTY = {"slow": "sg13g2_stdcell_slow_1p08V_125C.lib",
                "typical": "sg13g2_stdcell_typ_1p20V_25C.lib",
                "fast": "sg13g2_stdcell_fast_1p32V_m40C.lib"}
SRAM_CORNER = {"slow": "slow_1p08V_125C", "typical": "typ_1p20V_25C", "fast": "fast_1p32V_m55C"}

SESSION = """\
read_lef {platform}/lef/sg13g2_tech.lef
read_lef {platform}/lef/sg13g2_stdcell.lef
{macro_lefs}
read_liberty {platform}/lib/{cell_lib}
{macro_libs}
read_def {def_file}
set ::clock_tree_built 1
read_sdc {sdc}
read_spef {spef}
puts "PERIOD [get_property [get_clocks {clock}] period]"
foreach pin [all_registers -clock {clock} -clock_pins -edge_triggered] {{
    puts "ARRIVAL [get_full_name $pin] [get_property $pin arrival_max_rise]"
}}
foreach pattern {{{patterns}}} {{
    foreach pin [get_pins -quiet $pattern] {{
        puts "ARRIVAL [get_full_name $pin] [get_property $pin arrival_max_rise]"
    }}
}}
"""


class Miss(Exception):
    pass


# ------------------------------------------------------------------------------
# Reading
# ------------------------------------------------------------------------------

def csv_rows(path):
    with open(path) as handle:
        return list(csv.DictReader(line for line in handle if not line.startswith("#") and line.strip()))


def number(text, where):
    try:
        value = float(text)
    except (TypeError, ValueError):
        raise Miss(f"{where}: '{text}' is no number")
    if not math.isfinite(value):
        raise Miss(f"{where}: '{text}' is not finite")
    return value


def read_schedule(path):
    rows = csv_rows(path)
    needed = {"group", "clock", "sinks", "slow_ns"}
    if not rows or not needed <= set(rows[0]):
        raise Miss(f"{path}: columns {sorted(needed)} not found")
    for row in rows:
        if row["clock"] != CLOCK:
            raise Miss(f"{path}: group {row['group']} is on {row['clock']}, and only {CLOCK} is timed")
        row["slow_ns"] = number(row["slow_ns"], f"{path}: {row['group']} slow_ns")
    return rows


def read_derived(path, corner, schedule):
    if not os.path.isfile(path):
        raise Miss(f"{corner}: derived offsets {path} not found")
    rows = csv_rows(path)
    needed = {"corner", "group", "sinks", "offset_ns"}
    if not rows or not needed <= set(rows[0]):
        raise Miss(f"{path}: columns {sorted(needed)} not found")
    derived = {}
    for row in rows:
        if row["corner"] != corner:
            raise Miss(f"{path}: row of corner {row['corner']} given for {corner}")
        derived[row["group"]] = (number(row["offset_ns"], f"{path}: {row['group']}"),
                                 int(number(row["sinks"], f"{path}: {row['group']} sinks")))
    groups = {row["group"] for row in schedule}
    if set(derived) != groups:
        raise Miss(f"{path}: groups {sorted(derived)} against the schedule's {sorted(groups)}")
    return derived


# ------------------------------------------------------------------------------
# Routed arrivals
# ------------------------------------------------------------------------------

def arrivals(corner, def_file, spef, sdc, schedule):
    with tempfile.TemporaryDirectory() as folder:
        script = os.path.join(folder, "arrivals.tcl")
        with open(script, "w") as handle:
            handle.write(SESSION.format(
                platform=PLATFORM, def_file=def_file, spef=spef, sdc=sdc, clock=CLOCK,
                cell_lib=CELL_LIBERTY[corner],
                macro_lefs="\n".join(f"read_lef {SRAM}/lef/{name}.lef" for name in SRAM_NAMES),
                macro_libs="\n".join(f"read_liberty {SRAM}/lib/{name}_{SRAM_CORNER[corner]}.lib"
                                     for name in SRAM_NAMES),
                patterns=" ".join(row["sinks"] for row in schedule)))
        try:
            result = subprocess.run(["openroad", "-no_splash", "-exit", script], capture_output=True,
                                    text=True, timeout=TIMEOUT)
        except subprocess.TimeoutExpired:
            raise Miss(f"{corner}: timing session over {TIMEOUT} s")
    if result.returncode != 0:
        raise Miss(f"{corner}: timing session exit {result.returncode}: {result.stderr.strip()[-300:]}")
    period = None
    found = {}
    for line in result.stdout.splitlines():
        words = line.split()
        if line.startswith("PERIOD "):
            period = number(words[1] if len(words) == 2 else None, f"{corner}: period")
        elif line.startswith("ARRIVAL "):
            if len(words) != 3:
                raise Miss(f"{corner}: cannot read '{line}'")
            found[words[1].replace("\\", "")] = number(words[2], f"{corner}: arrival at {words[1]}")
    if period is None or not found:
        raise Miss(f"{corner}: no period or no arrivals in the timing session")
    # A register on the inverted clock sees its rising edge half a period on.
    for pin, arrival in found.items():
        if arrival > period / 2:
            found[pin] = arrival - period / 2
    return found


# ------------------------------------------------------------------------------
# Check
# ------------------------------------------------------------------------------

def pairs(entries, what):
    given = {}
    for entry in entries:
        corner, separator, path = entry.partition("=")
        if not separator or corner not in CORNERS:
            raise Miss(f"--{what} {entry}: not CORNER=FILE with a corner of {', '.join(CORNERS)}")
        given[corner] = path
    for corner in CORNERS:
        if corner not in given:
            raise Miss(f"no --{what} given for {corner}")
    return given


def main():
    parser = argparse.ArgumentParser(description="Holds routed clock arrivals to the skew schedule.")
    parser.add_argument("--schedule", required=True)
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--spef", action="append", default=[], help="CORNER=FILE, once for each corner")
    parser.add_argument("--derived", action="append", default=[],
                        help="CORNER=FILE, offsets of flow/schedule_offsets.tcl, once for each corner")
    parser.add_argument("--sdc", default="constraints/troyes_dpll_func.sdc")
    parser.add_argument("--insertion-limit", type=float, default=INSERTION_LIMIT,
                        help="ns at slow, at most the specification's limit")
    arguments = parser.parse_args()
    limit = arguments.insertion_limit
    if limit > INSERTION_LIMIT:
        parser.error(f"--insertion-limit {limit} is above the specification's {INSERTION_LIMIT}")

    misses = 0

    def item(passed, text):
        nonlocal misses
        misses += not passed
        print(f"{'PASS' if passed else 'MISS'} {text}")

    try:
        schedule = read_schedule(arguments.schedule)
        spefs = pairs(arguments.spef, "spef")
        derived_files = pairs(arguments.derived, "derived")
        derived = {corner: read_derived(derived_files[corner], corner, schedule) for corner in CORNERS}
        for path in [arguments.def_file] + list(spefs.values()):
            if not os.path.isfile(path):
                raise Miss(f"{path}: not found")

        table = []
        for corner in CORNERS:
            found = arrivals(corner, arguments.def_file, spefs[corner], arguments.sdc, schedule)
            groups = {row["group"]: [pin for pin in found if fnmatch.fnmatchcase(pin, row["sinks"])]
                      for row in schedule}
            scheduled = {pin for pins in groups.values() for pin in pins}
            plain = [arrival for pin, arrival in found.items() if pin not in scheduled]
            if not plain:
                raise Miss(f"{corner}: no unscheduled registers of {CLOCK}")
            mean = sum(plain) / len(plain)
            insertion, skew = max(plain), max(plain) - min(plain)
            text = f"{corner}: {CLOCK} insertion {insertion:.3f} ns over {len(plain)} registers (mean {mean:.3f})"
            if corner == "slow":
                item(insertion <= limit, f"{text}, limit {limit:.2f}")
            else:
                print(f"INFO {text}")
            item(skew <= SKEW_LIMIT, f"{corner}: skew among unscheduled registers {skew:.3f} ns "
                 f"({min(plain):.3f} to {max(plain):.3f}), limit {SKEW_LIMIT:.1f}")

            for row in schedule:
                pins = groups[row["group"]]
                derived_offset, derived_sinks = derived[corner][row["group"]]
                if not pins:
                    raise Miss(f"{corner}: group {row['group']} ({row['sinks']}) matches no timed pin")
                if len(pins) != derived_sinks:
                    raise Miss(f"{corner}: group {row['group']} has {len(pins)} routed sinks "
                               f"and {derived_sinks} in {derived_files[corner]}")
                offsets = [found[pin] - mean for pin in pins]
                routed = sum(offsets) / len(offsets)
                planned = row["slow_ns"] if corner == "slow" else None
                target = planned if corner == "slow" else derived_offset
                faults = []
                if any(abs(offset - target) > OFFSET_TOLERANCE for offset in offsets):
                    faults.append("routed off target")
                if planned is not None and abs(derived_offset - planned) > OFFSET_TOLERANCE:
                    faults.append("derived off schedule")
                if any(abs(value) > OFFSET_LIMIT for value in offsets + [target, derived_offset]):
                    faults.append(f"beyond {OFFSET_LIMIT:.1f} ns")
                misses += bool(faults)
                table.append((corner, row["group"], planned, derived_offset, routed, routed - target,
                              ", ".join(faults)))

        print(f"\noffsets in ns against the unscheduled mean; targets: schedule at slow, derived at typical "
              f"and fast; tolerance {OFFSET_TOLERANCE:.3f}, bound {OFFSET_LIMIT:.1f}")
        print(f"{'corner':<8} {'group':<16} {'schedule':>9} {'derived':>9} {'routed':>9} {'difference':>11}  result")
        for corner, group, planned, derived_offset, routed, difference, faults in table:
            schedule_text = f"{planned:+9.3f}" if planned is not None else f"{'-':>9}"
            print(f"{corner:<8} {group:<16} {schedule_text} {derived_offset:+9.3f} {routed:+9.3f} "
                  f"{difference:+11.3f}  {'MISS ' + faults if faults else 'PASS'}")
    except (Miss, OSError, ValueError, KeyError) as error:
        print(f"MISS cannot read: {error}")
        return 1
    print(f"\n{'MISS' if misses else 'PASS'} schedule: {misses} misses")
    return 1 if misses else 0


if __name__ == "__main__":
    sys.exit(main())
