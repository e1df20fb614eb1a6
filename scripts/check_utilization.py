#!/usr/bin/env python3
# ------------------------------------------------------------------------------
# check_utilization.py - routed utilization and hold-buffer area
# ------------------------------------------------------------------------------
"""Usage: check_utilization.py --settings flow/settings.tcl --def 6_final.def [--lef FILE ...]

Prints each figure and exits 1 on a miss, or on anything that cannot be read.
"""

import argparse
import os
import re
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
from check_floorplan import Miss, area, core_box, keepout_box, read_def, read_lef, read_settings  # noqa: E402

# ------------------------------------------------------------------------------
# Limits
# ------------------------------------------------------------------------------

UTILIZATION_RANGE = (0.45, 0.70)      # cells and macros over the core less the keep-out
HOLD_AREA_SHARE = 0.08                # hold buffers over standard-cell area
HOLD_NAME = re.compile(r"^hold\d+$")  # names that hold repair gives its cells
FILL_MASTERS = re.compile(r"^sg13g2_(fill|decap)_\d+$")


def cell_areas(design, lef):
    cells = macros = hold = fill = 0.0
    count = hold_count = 0
    for name, entry in design["components"].items():
        master = lef.get(entry["master"])
        if master is None or master["size"] is None:
            raise Miss(f"no LEF size for {entry['master']}")
        size_area = master["size"][0] * master["size"][1]
        if master["class"] == "BLOCK":
            macros += size_area
        elif FILL_MASTERS.match(entry["master"]):
            fill += size_area
        else:
            cells += size_area
            count += 1
            if HOLD_NAME.match(name):
                hold += size_area
                hold_count += 1
    if count == 0 or macros == 0.0:
        raise Miss(f"{design['path']}: no standard cells or no macros")
    return {"cells": cells, "macros": macros, "hold": hold, "fill": fill,
            "count": count, "hold_count": hold_count}


def main():
    parser = argparse.ArgumentParser(description="Holds the routed layout to its area limits.")
    parser.add_argument("--settings", required=True)
    parser.add_argument("--def", dest="def_file", required=True, help="routed DEF")
    parser.add_argument("--lef", nargs="*", default=None)
    arguments = parser.parse_args()

    platform = os.path.join(os.environ.get("FLOW_HOME", "/opt/orfs/flow"), "platforms", "ihp-sg13g2", "lef")
    sram = os.path.join(os.environ.get("PDK_ROOT", "/opt/pdk"), "ihp-sg13g2", "libs.ref", "sg13g2_sram", "lef")
    lefs = arguments.lef or [os.path.join(platform, "sg13g2_stdcell.lef")] + [
        os.path.join(sram, f"RM_IHPSG13_1P_{size}_c2_bm_bist.lef") for size in ("256x64", "256x48", "256x32")]

    misses = 0
    try:
        settings = read_settings(arguments.settings)
        lef = read_lef(lefs)
        design = read_def(arguments.def_file)
        figures = cell_areas(design, lef)

        die = design["die"]
        core = core_box(settings, die)
        keepout = keepout_box(settings, die)
        free = area(core) - area((keepout[0], keepout[1], core[2], core[3]))
        utilization = (figures["cells"] + figures["macros"]) / free
        low, high = UTILIZATION_RANGE
        passed = low <= utilization <= high
        misses += not passed
        print(f"{'PASS' if passed else 'MISS'} utilization {utilization:.4f} ({low:.2f} to {high:.2f}): "
              f"cells {figures['cells']:.0f} um2 ({figures['count']} instances), macros {figures['macros']:.0f} um2, "
              f"core less keep-out {free:.0f} um2, fill {figures['fill']:.0f} um2")

        share = figures["hold"] / figures["cells"]
        passed = share <= HOLD_AREA_SHARE
        misses += not passed
        print(f"{'PASS' if passed else 'MISS'} hold buffers {figures['hold']:.0f} um2 ({figures['hold_count']} cells), "
              f"{100 * share:.2f}% of standard-cell area (limit {100 * HOLD_AREA_SHARE:.0f}%)")

        width, height = die[2] - die[0], die[3] - die[1]
        print(f"INFO die {width:.2f} x {height:.2f} um, {width * height / 1e6:.3f} mm2")
    except (Miss, OSError, ValueError, KeyError, ZeroDivisionError) as error:
        print(f"MISS cannot read: {error}")
        return 1
    return 1 if misses else 0


if __name__ == "__main__":
    sys.exit(main())
