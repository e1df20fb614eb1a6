#!/usr/bin/env python3
# ------------------------------------------------------------------------------
# fine_margin.py - routed fine-code margin of every phase detector
# ------------------------------------------------------------------------------
"""Usage: fine_margin.py --def 6_final.def --spef slow=FILE --spef typical=FILE
                       --spef fast=FILE [--first 9]

Reads, one OpenROAD session a corner, the slack of the toggle paths that the
func constraints hold to a window of 0 to 1.6 ns (set_max_delay and
set_min_delay with both clock latencies), for the rising and the falling
sampler of each input. The slack of the upper bound gives the latest toggle
w_late = 1.6 - slack, with the sampler's setup and the setup uncertainty
inside it, and the slack of the lower bound gives the earliest toggle
w_early = slack, with hold and the hold uncertainty inside it.

With FINE_SPLIT = s, the rising sampler takes codes s to s + 31, and the
falling sampler the codes from s + 32 up in the next cycle's middle and the
codes below s in their own cycle's middle. The margins of the window's ends
against the sampler's two edges, in ns from the sys_clk edge at the pin and
with q = T / 64, are

    rising   before  s q + w_early         after  T - (s + 32) q - w_late
    falling  before  (s + 32) q - T/2 + w_early
             after   T/2 - s q - w_late

The smallest before-margin is how far the interpolator's step 0 may lie
after the block's sys_clk edge, and the smallest after-margin how far
before it. Prints a row for each input and exits 1 where either is below
the plan's 1.05 ns, or on anything that cannot be read.
"""

import argparse
import os
import re
import subprocess
import sys
import tempfile

PERIOD = 7.5                  # ns, sys_clk
WINDOW = 1.6                  # ns, the toggle's set_max_delay
MARGIN = 1.05                 # ns, the plan's margin at FINE_SPLIT 9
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
foreach sampler {{rise fall}} {{
    set pins [get_pins *.u_sample_$sampler.first_stage*/D]
    foreach toggle [get_cells *.edge_toggle*] {{
        foreach delay {{max min}} {{
            set ends [find_timing_paths -from $toggle -to $pins -path_delay $delay -group_path_count 1]
            foreach end $ends {{
                puts "PATH [get_full_name $toggle] $sampler $delay [get_property $end slack]"
            }}
        }}
    }}
}}
"""

NAME = re.compile(r"g_ref\\?\[(\d+)\\?\]\.u_ref\.edge_toggle")


class Miss(Exception):
    pass


def number(text, where):
    try:
        return float(text)
    except (TypeError, ValueError):
        raise Miss(f"{where}: '{text}' is no number")


def slacks(corner, def_file, spef, sdc):
    with tempfile.TemporaryDirectory() as folder:
        script = os.path.join(folder, "toggles.tcl")
        with open(script, "w") as handle:
            handle.write(SESSION.format(
                platform=PLATFORM, def_file=def_file, spef=spef, sdc=sdc,
                cell_lib=CELL_LIBERTY[corner],
                macro_lefs="\n".join(f"read_lef {SRAM}/lef/{name}.lef" for name in SRAM_NAMES),
                macro_libs="\n".join(f"read_liberty {SRAM}/lib/{name}_{SRAM_CORNER[corner]}.lib"
                                     for name in SRAM_NAMES)))
        try:
            result = subprocess.run(["openroad", "-no_splash", "-exit", script], capture_output=True,
                                    text=True, timeout=TIMEOUT)
        except subprocess.TimeoutExpired:
            raise Miss(f"{corner}: timing session over {TIMEOUT} s")
    if result.returncode != 0:
        raise Miss(f"{corner}: timing session exit {result.returncode}: {result.stderr.strip()[-300:]}")
    found = {}
    for line in result.stdout.splitlines():
        if not line.startswith("PATH "):
            continue
        words = line.split()
        match = NAME.search(words[1]) if len(words) == 5 else None
        if not match:
            raise Miss(f"{corner}: cannot read '{line}'")
        found[(int(match.group(1)), words[2], words[3])] = number(words[4], f"{corner}: {line}")
    return found


def main():
    parser = argparse.ArgumentParser(description="Routed fine-code margin of every phase detector.")
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--spef", action="append", default=[], help="CORNER=FILE, once for each corner")
    parser.add_argument("--sdc", default="constraints/troyes_dpll_func.sdc")
    parser.add_argument("--first", type=int, default=9, help="FINE_SPLIT, the rising sampler's first code")
    parser.add_argument("--inputs", type=int, default=16)
    arguments = parser.parse_args()

    try:
        spefs = {}
        for entry in arguments.spef:
            corner, separator, path = entry.partition("=")
            if not separator or corner not in CORNERS:
                raise Miss(f"--spef {entry}: not CORNER=FILE with a corner of {', '.join(CORNERS)}")
            spefs[corner] = path
        for path in [arguments.def_file] + list(spefs.values()):
            if not os.path.isfile(path):
                raise Miss(f"{path} not found")
        if set(spefs) != set(CORNERS):
            raise Miss(f"--spef needed for each of {', '.join(CORNERS)}")
        per_corner = {corner: slacks(corner, arguments.def_file, spefs[corner], arguments.sdc)
                      for corner in CORNERS}
    except Miss as error:
        print(f"FAIL fine_margin: {error}", file=sys.stderr)
        return 1

    step = PERIOD / 64
    first = arguments.first
    misses = 0
    least_before = least_after = None
    print(f"{'input':>5} {'corner':>8} {'rise early':>10} {'rise late':>9} {'fall early':>10} "
          f"{'fall late':>9} {'before':>7} {'after':>7}")
    for input_index in range(arguments.inputs):
        for corner in CORNERS:
            values = {}
            for sampler in ("rise", "fall"):
                for delay in ("max", "min"):
                    key = (input_index, sampler, delay)
                    if key not in per_corner[corner]:
                        print(f"FAIL fine_margin: {corner}: no {delay} path from input {input_index}'s toggle "
                              f"to its {sampler} sampler", file=sys.stderr)
                        return 1
                    values[key[1:]] = per_corner[corner][key]
            rise_early, fall_early = values[("rise", "min")], values[("fall", "min")]
            rise_late = WINDOW - values[("rise", "max")]
            fall_late = WINDOW - values[("fall", "max")]
            before = min(first * step + rise_early, (first + 32) * step - PERIOD / 2 + fall_early)
            after = min(PERIOD - (first + 32) * step - rise_late, PERIOD / 2 - first * step - fall_late)
            least_before = before if least_before is None else min(least_before, before)
            least_after = after if least_after is None else min(least_after, after)
            miss = before < MARGIN or after < MARGIN
            misses += miss
            print(f"{input_index:>5} {corner:>8} {rise_early:>10.3f} {rise_late:>9.3f} {fall_early:>10.3f} "
                  f"{fall_late:>9.3f} {before:>7.3f} {after:>7.3f}{'  MISS' if miss else ''}")
    print(f"step 0 of the code may lie from {least_after:.3f} ns before to {least_before:.3f} ns after "
          f"the sys_clk edge at the pin (FINE_SPLIT {first}, plan {MARGIN:.2f} ns)")
    if misses:
        print(f"FAIL fine_margin: {misses} input and corner rows under {MARGIN:.2f} ns", file=sys.stderr)
        return 1
    print("PASS fine_margin")
    return 0


if __name__ == "__main__":
    sys.exit(main())
