#!/usr/bin/env python3
# ------------------------------------------------------------------------------
# unit_distance.py - interface units placed against their pins
# ------------------------------------------------------------------------------
"""For every interface unit, the centroid of its cells and its farthest flop,
each as a Euclidean distance from the centre of the unit's pins. A unit's
cells are those named in its hierarchy, the registers that its clock
reaches, and the cells whose every reader is one of these or one of the
unit's pins, taken again until no more are found. Synthesis flattens
the design, so most combinational cells carry no hierarchy and are
found only that way. Clock tree, spare, fill and antenna cells are left
out, so that placed and final layouts compare.

Prints every unit of every layout and exits 1 when a centroid is farther
than the limit, or on a missing unit, a unit without pins or a layout that
cannot be read.
"""

import argparse
import fnmatch
import math
import os
import re
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
from check_floorplan import read_lef  # noqa: E402
from def_layout import Unreadable, pin_centre, read_def, trace_clocks  # noqa: E402

CENTROID_LIMIT = 400.0    # um, release target
SPARE_NAME = re.compile(r"^spare_\d+_\d+_\w+$")
LEFT_OUT = ("fill", "antenna")
SWAPPED = ("E", "W", "FE", "FW")


def units():
    """Name, hierarchy prefixes, pin patterns and clock port of each unit."""
    listed = [
        ("axi_slave+registers", ("u_axi_slave.", "u_registers."), ["s_axi_*"], None),
        ("synth_port", ("u_synth_port.",), ["synth_freq_word*", "synth_channel*", "synth_valid", "synth_status*"], None),
    ]
    for n in range(16):
        pins = [f"ref_clk[{n}]"] + [f"ref_fine[{bit}]" for bit in range(6 * n, 6 * n + 6)]
        listed.append((f"ref[{n}]", (f"g_ref[{n}].", f"u_clock_reset.g_ref[{n}]."), pins, f"ref_clk[{n}]"))
    return listed


def default_lefs():
    platform = os.path.join(os.environ.get("FLOW_HOME", "/opt/orfs/flow"), "platforms", "ihp-sg13g2", "lef")
    sram = os.path.join(os.environ.get("PDK_ROOT", "/opt/pdk"), "ihp-sg13g2", "libs.ref", "sg13g2_sram", "lef")
    return [os.path.join(platform, "sg13g2_stdcell.lef")] + [
        os.path.join(sram, f"RM_IHPSG13_1P_{size}_c2_bm_bist.lef") for size in ("256x64", "256x48", "256x32")]


# ------------------------------------------------------------------------------
# Units
# ------------------------------------------------------------------------------

def cell_centre(entry, lef):
    size = lef.get(entry["master"], {}).get("size")
    if entry["at"] is None or size is None:
        return None
    width, height = (size[1], size[0]) if entry["orient"] in SWAPPED else size
    return (entry["at"][0] + width / 2.0, entry["at"][1] + height / 2.0)


def assign_cells(layout, tree, listed):
    """Unit of each cell: by name, by clock, then by readers until no more are found."""
    kinds = tree["kinds"]
    owner = {}
    for name, prefixes, _, clock in listed:
        for inst in layout["components"]:
            if inst.startswith(prefixes):
                owner[inst] = name
        if clock:
            for (inst, _), net in tree["reached"].items():
                if tree["clock_of"][net] == clock and kinds[inst] in ("flop", "latch"):
                    owner[inst] = name

    pin_owner = {}
    for name, _, patterns, _ in listed:
        for pin in layout["pins"]:
            if any(fnmatch.fnmatchcase(pin, pattern.replace("[", "[[]")) for pattern in patterns):
                pin_owner[pin] = name

    readers = {}
    outputs = {}
    for net, connections in layout["nets"].items():
        readers[net] = connections
        for inst, pin in connections:
            if inst != "PIN" and re.match(r"^(X|Y|Q|Q_N|GCLK|L_HI|L_LO)$", pin):
                outputs.setdefault(inst, []).append(net)

    free = [inst for inst in layout["components"]
            if inst not in owner and inst not in tree["drivers"] and kinds[inst] not in LEFT_OUT + ("memory",)
            and not SPARE_NAME.match(inst)]
    changed = True
    while changed:
        changed = False
        still = []
        for inst in free:
            found = set()
            for net in outputs.get(inst, []):
                for reader, pin in readers[net]:
                    if reader == inst:
                        continue
                    found.add(pin_owner.get(pin) if reader == "PIN" else owner.get(reader))
            if len(found) == 1 and None not in found:
                owner[inst] = found.pop()
                changed = True
            else:
                still.append(inst)
        free = still
    return owner, pin_owner


def measure(path, lef):
    layout = read_def(path)
    missing = {entry["master"] for entry in layout["components"].values()} - set(lef)
    if missing:
        raise Unreadable(f"{path}: no LEF size for {' '.join(sorted(missing)[:3])}")
    roots = [(f"ref_clk[{n}]", f"ref_clk[{n}]") for n in range(16)]
    tree = trace_clocks(layout, roots)
    listed = units()
    owner, pin_owner = assign_cells(layout, tree, listed)

    results = []
    for name, prefixes, _, _ in listed:
        if not any(inst.startswith(prefixes) for inst in layout["components"]):
            raise Unreadable(f"{path}: no cell of unit {name} ({', '.join(prefix + '*' for prefix in prefixes)})")
        pins = [pin_centre(layout["pins"][pin]) for pin, unit in pin_owner.items() if unit == name]
        if not pins or None in pins:
            raise Unreadable(f"{path}: unit {name} has no placed pins")
        members = [inst for inst, unit in owner.items() if unit == name and tree["kinds"][inst] not in LEFT_OUT]
        if not members:
            raise Unreadable(f"{path}: unit {name} has no cells")
        centres = {inst: cell_centre(layout["components"][inst], lef) for inst in members}
        unplaced = [inst for inst, centre in centres.items() if centre is None]
        if unplaced:
            raise Unreadable(f"{path}: {unplaced[0]} of unit {name} is not placed")
        origin = (sum(x for x, _ in pins) / len(pins), sum(y for _, y in pins) / len(pins))
        centroid = (sum(x for x, _ in centres.values()) / len(centres), sum(y for _, y in centres.values()) / len(centres))
        flops = [inst for inst in members if tree["kinds"][inst] == "flop"]
        if not flops:
            raise Unreadable(f"{path}: unit {name} has no flops")
        farthest = max(flops, key=lambda inst: math.dist(centres[inst], origin))
        results.append({"unit": name, "pins": len(pins), "cells": len(members), "flops": len(flops),
                        "origin": origin, "centroid": centroid, "distance": math.dist(centroid, origin),
                        "farthest": farthest, "far": math.dist(centres[farthest], origin)})
    return results


# ------------------------------------------------------------------------------
# Main
# ------------------------------------------------------------------------------

def main():
    parser = argparse.ArgumentParser(description="Interface units placed against their pins.")
    parser.add_argument("layouts", nargs="+", metavar="DEF")
    parser.add_argument("--limit", type=float, default=CENTROID_LIMIT, help="largest centroid distance, um")
    parser.add_argument("--lef", nargs="*", default=None)
    arguments = parser.parse_args()

    failed = False
    try:
        lef = read_lef(arguments.lef or default_lefs())
    except OSError as error:
        print(f"FAIL  cannot read LEF: {error}")
        sys.exit(1)
    for path in arguments.layouts:
        print(f"{path}")
        print(f"Euclidean distance from the centre of the unit's pins, um; centroid limit {arguments.limit:.0f} um")
        try:
            results = measure(path, lef)
        except (Unreadable, OSError, ValueError, KeyError, IndexError) as error:
            print(f"FAIL  cannot measure: {error}")
            failed = True
            print()
            continue
        header = ["unit", "pins", "pin centre", "cells", "flops", "centroid", "distance", "farthest flop", "distance", ""]
        rows = []
        for result in results:
            over = result["distance"] > arguments.limit
            failed |= over
            rows.append([result["unit"], str(result["pins"]),
                         f"({result['origin'][0]:.0f}, {result['origin'][1]:.0f})",
                         f"{result['cells']:,}", f"{result['flops']:,}",
                         f"({result['centroid'][0]:.0f}, {result['centroid'][1]:.0f})",
                         f"{result['distance']:.1f}", result["farthest"], f"{result['far']:.1f}",
                         "FAIL" if over else "ok"])
        widths = [max(len(row[index]) for row in [header] + rows) for index in range(len(header))]
        for row in [header] + rows:
            print("  " + "  ".join(value.ljust(widths[index]) if index in (0, 7) else value.rjust(widths[index])
                                   for index, value in enumerate(row)))
        worst = max(results, key=lambda result: result["distance"])
        print(f"  largest centroid distance {worst['distance']:.1f} um ({worst['unit']}), "
              f"farthest flop {max(result['far'] for result in results):.1f} um")
        print()
    sys.exit(1 if failed else 0)


if __name__ == "__main__":
    main()
