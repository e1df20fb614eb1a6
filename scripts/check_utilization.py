#!/usr/bin/env python3
# ------------------------------------------------------------------------------
# check_utilization.py - routed utilization and hold-buffer area
# ------------------------------------------------------------------------------
"""Usage: check_utilization.py --settings flow/settings.tcl --def 6_final.def
                             [--stage NAME=DEF ...] [--lef FILE ...]

A hold cell is an instance named hold<N>. OpenROAD's repair_timing -hold
gives that name to every buffer and delay cell it inserts, wherever it runs:
the clock-tree stage in func and in scan shift, routing, and the ECO stage in
func and in scan shift. Setup repair, at placement and after the tree, names
a cell so too when it mends hold on the way. The number comes from one
counter per session, so a name tells neither the mode nor the corner that
called for the cell. Every hold cell of the final DEF counts against the
budget.

Each --stage names the DEF that an earlier stage wrote, in flow order. A
hold cell is then counted under the first stage whose DEF holds it, and the
cells new in the final DEF under "final stage". The pins that each hold cell
drives, through any hold cells behind it, are listed by kind, since pin
names are the nearest the layout comes to the mode: an SRAM input or a
register's D is timed in func, a scan input (SCD) mostly in shift.

Prints each figure and exits 1 on a miss, or on anything that cannot be read.
"""

import argparse
import os
import re
import sys
from collections import defaultdict

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
from check_floorplan import Miss, area, core_box, keepout_box, read_def, read_lef, read_settings  # noqa: E402

# ------------------------------------------------------------------------------
# Limits
# ------------------------------------------------------------------------------

UTILIZATION_RANGE = (0.45, 0.70)      # cells and macros over the core less the keep-out
HOLD_AREA_SHARE = 0.08                # hold buffers over standard-cell area
HOLD_NAME = re.compile(r"^hold\d+$")  # names that hold repair gives its cells
FILL_MASTERS = re.compile(r"^sg13g2_(fill|decap)_\d+$")
HOLD_OUTPUT = "X"                     # output pin of every buffer and delay cell of the kit
REGISTER_MASTERS = re.compile(r"^sg13g2_(s?dfr|dll|dlh|slgcp)")
SRAM_PIN_KINDS = (("A_ADDR", "SRAM address"), ("A_DIN", "SRAM write data"), ("A_BM", "SRAM write data"))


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


# ------------------------------------------------------------------------------
# Hold cells by stage and by the pins they drive
# ------------------------------------------------------------------------------

def component_names(path):
    if not os.path.isfile(path):
        raise Miss(f"{path}: not found")
    names = set()
    inside = False
    with open(path) as handle:
        for line in handle:
            if line.startswith("COMPONENTS "):
                inside = True
            elif line.startswith("END COMPONENTS"):
                return names
            elif inside:
                words = line.split()
                if len(words) > 2 and words[0] == "-":
                    names.add(words[1])
    raise Miss(f"{path}: no COMPONENTS section")


def net_pins(path):
    """Pins of every net, as (instance, pin) pairs, ports as ('PIN', name)."""
    nets = []
    inside = False
    header = None
    with open(path) as handle:
        for line in handle:
            if not inside:
                inside = line.startswith("NETS ")
                continue
            if line.startswith("END NETS"):
                return nets
            text = line.strip()
            if text.startswith("- "):
                header = text[2:]
            elif header is not None:
                header += " " + text
            else:
                continue
            cut = min((index for index in (header.find(" + "), header.find(";")) if index >= 0), default=-1)
            if cut >= 0:
                nets.append(re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", header[:cut]))
                header = None
    raise Miss(f"{path}: no NETS section")


def load_kind(instance, pin, design, lef):
    if instance == "PIN":
        return "output port"
    master = lef.get(design["components"].get(instance, {}).get("master"))
    if master is not None and master["class"] == "BLOCK":
        for prefix, kind in SRAM_PIN_KINDS:
            if pin.startswith(prefix):
                return kind
        return "SRAM control"
    if pin == "SCD":
        return "scan input SCD"
    if REGISTER_MASTERS.match(design["components"].get(instance, {}).get("master", "")):
        return f"register {pin}"
    return "logic gate"


def hold_destinations(design, lef, holds):
    loads = {}
    for pins in net_pins(design["path"]):
        for instance, pin in pins:
            if instance in holds and pin == HOLD_OUTPUT:
                loads[instance] = [entry for entry in pins if entry != (instance, pin)]
    kinds = {}
    for name in holds:
        found = set()
        queue = [name]
        seen = set()
        while queue:
            current = queue.pop()
            if current in seen:
                continue
            seen.add(current)
            for instance, pin in loads.get(current, [("", f"no net on {HOLD_OUTPUT}")]):
                if instance in holds:
                    queue.append(instance)
                elif not instance:
                    found.add(pin)
                else:
                    found.add(load_kind(instance, pin, design, lef))
        kinds[name] = found.pop() if len(found) == 1 else "several kinds" if found else "none"
    return kinds


def main():
    parser = argparse.ArgumentParser(description="Holds the routed layout to its area limits.")
    parser.add_argument("--settings", required=True)
    parser.add_argument("--def", dest="def_file", required=True, help="routed DEF")
    parser.add_argument("--stage", action="append", default=[], help="NAME=DEF of an earlier stage, in flow order")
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

        # Split of the hold cells
        components = design["components"]
        holds = {name for name in components if HOLD_NAME.match(name)}

        def cell_area(name):
            size = lef[components[name]["master"]]["size"]
            return size[0] * size[1]

        def show(label, names):
            print(f"INFO hold cells, {label}: {len(names)} cells, {sum(cell_area(name) for name in names):.0f} um2")

        remaining = set(holds)
        for entry in arguments.stage:
            stage, separator, path = entry.partition("=")
            if not separator:
                raise Miss(f"--stage {entry}: not NAME=DEF")
            present = remaining & component_names(path)
            show(f"stage {stage}", present)
            remaining -= present
        if arguments.stage:
            show("final stage", remaining)
        masters = defaultdict(set)
        for name in holds:
            masters[components[name]["master"]].add(name)
        for master in sorted(masters):
            show(master, masters[master])
        kinds = hold_destinations(design, lef, holds)
        grouped = defaultdict(set)
        for name, kind in kinds.items():
            grouped[kind].add(name)
        for kind in sorted(grouped):
            show(f"driving {kind}", grouped[kind])
        print("INFO hold cells by mode and corner: not told by their names")

        width, height = die[2] - die[0], die[3] - die[1]
        print(f"INFO die {width:.2f} x {height:.2f} um, {width * height / 1e6:.3f} mm2")
    except (Miss, OSError, ValueError, KeyError, ZeroDivisionError) as error:
        print(f"MISS cannot read: {error}")
        return 1
    return 1 if misses else 0


if __name__ == "__main__":
    sys.exit(main())
