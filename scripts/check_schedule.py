#!/usr/bin/env python3
# ------------------------------------------------------------------------------
# check_schedule.py - routed clock arrivals against the skew schedule
# ------------------------------------------------------------------------------
"""Usage: check_schedule.py --schedule constraints/skew_schedule.csv --def 6_final.def
                          --spef slow=FILE --spef typical=FILE --spef fast=FILE

Times the routed layout in OpenROAD, one session for each corner, with the
functional constraints and the given parasitics, and compares the clock
arrival at every register of sys_clk with the schedule. Prints each figure
and exits 1 on a miss, or on anything that cannot be read.
"""

import argparse
import csv
import fnmatch
import os
import subprocess
import sys
import tempfile

# ------------------------------------------------------------------------------
# Limits
# ------------------------------------------------------------------------------

CLOCK = "sys_clk"
INSERTION_LIMIT = 2.700       # ns, slow corner, unscheduled registers
SKEW_LIMIT = 0.600            # ns, unscheduled registers, every corner
OFFSET_TOLERANCE = 0.150      # ns, routed offset against the schedule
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


def read_schedule(path):
    with open(path) as handle:
        rows = list(csv.DictReader(line for line in handle if not line.startswith("#") and line.strip()))
    needed = {"group", "clock", "sinks"} | {f"{corner}_ns" for corner in ("slow", "typical", "fast")}
    if not rows or not needed <= set(rows[0]):
        raise Miss(f"{path}: columns {sorted(needed)} not found")
    for row in rows:
        for corner in ("slow", "typical", "fast"):
            row[f"{corner}_ns"] = float(row[f"{corner}_ns"])
    return rows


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
            period = float(words[1])
        elif line.startswith("ARRIVAL "):
            if len(words) != 3:
                raise Miss(f"{corner}: cannot read '{line}'")
            try:
                found[words[1].replace("\\", "")] = float(words[2])
            except ValueError:
                continue
    if period is None or not found:
        raise Miss(f"{corner}: no period or no arrivals in the timing session")
    # A register on the inverted clock sees its rising edge half a period on.
    for pin, arrival in found.items():
        if arrival > period / 2:
            found[pin] = arrival - period / 2
    return found


def main():
    parser = argparse.ArgumentParser(description="Holds routed clock arrivals to the skew schedule.")
    parser.add_argument("--schedule", required=True)
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--spef", action="append", default=[], help="CORNER=FILE, once for each corner")
    parser.add_argument("--sdc", default="constraints/troyes_dpll_func.sdc")
    arguments = parser.parse_args()

    misses = 0

    def item(passed, text):
        nonlocal misses
        misses += not passed
        print(f"{'PASS' if passed else 'MISS'} {text}")

    try:
        schedule = read_schedule(arguments.schedule)
        spefs = dict(entry.split("=", 1) for entry in arguments.spef)
        for corner in CORNERS:
            if corner not in spefs:
                raise Miss(f"no parasitics given for {corner}")
        for path in [arguments.def_file] + list(spefs.values()):
            if not os.path.isfile(path):
                raise Miss(f"{path}: not found")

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
                item(insertion <= INSERTION_LIMIT, f"{text}, limit {INSERTION_LIMIT:.1f}")
            else:
                print(f"INFO {text}")
            item(skew <= SKEW_LIMIT, f"{corner}: skew among unscheduled registers {skew:.3f} ns "
                 f"({min(plain):.3f} to {max(plain):.3f}), limit {SKEW_LIMIT:.1f}")

            for row in schedule:
                pins = groups[row["group"]]
                if not pins:
                    raise Miss(f"{corner}: group {row['group']} ({row['sinks']}) matches no timed pin")
                planned = row[f"{corner}_ns"]
                for pin in sorted(pins):
                    offset = found[pin] - mean
                    item(abs(offset - planned) <= OFFSET_TOLERANCE,
                         f"{corner}: {row['group']} {pin} offset {offset:+.3f} ns, "
                         f"scheduled {planned:+.3f} +- {OFFSET_TOLERANCE:.3f}")
    except (Miss, OSError, ValueError, KeyError) as error:
        print(f"MISS cannot read: {error}")
        return 1
    return 1 if misses else 0


if __name__ == "__main__":
    sys.exit(main())
