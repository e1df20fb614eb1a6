#!/usr/bin/env python3
# ------------------------------------------------------------------------------
# layout_diff.py - floorplan, grid and placement between two DEFs
# ------------------------------------------------------------------------------
"""Usage: layout_diff.py BEFORE.def AFTER.def [--lef FILE ...]

Compares the die, the core (the rows' extent), the rows, every pin's
layers, shapes and place, every macro's place, orientation and status and
the special wires and vias of the supply nets. Standard cells of the same
name in both layouts, fill cells aside, are counted as moved when their
place or orientation differs, with the distance between their origins.

Prints a table and exits 1 when the die, the core, a row, a pin, a macro or
the grid differs, or on a file that cannot be read.
"""

import argparse
import math
import os
import re
import sys
from collections import Counter

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
from check_floorplan import read_lef  # noqa: E402

MOVE_BANDS = (1.0, 5.0, 20.0, 100.0)   # um
FILL_MASTERS = re.compile(r"^sg13g2_(fill|decap)_\d+$")


class Unreadable(Exception):
    pass


# ------------------------------------------------------------------------------
# Reading
# ------------------------------------------------------------------------------

def statements(lines):
    """Statements of a DEF section, each as one string."""
    current = []
    for line in lines:
        current.append(line.strip())
        if line.rstrip().endswith(";"):
            yield " ".join(current)
            current = []
    if current:
        raise Unreadable("section ends inside a statement: " + " ".join(current)[:80])


def read_def(path):
    if not os.path.isfile(path):
        raise Unreadable(f"{path}: not found")
    layout = {"path": path, "die": None, "units": None, "rows": [], "pins": {}, "components": {},
              "special": {}}
    sections = {}
    section = None
    with open(path) as handle:
        for line in handle:
            head = line.split(None, 2)
            if not head:
                continue
            if section:
                if head[0] == "END" and len(head) > 1 and head[1] == section:
                    section = None
                elif section != "NETS":
                    sections[section].append(line)
                continue
            if head[0] in ("PINS", "COMPONENTS", "SPECIALNETS", "NETS") and len(head) > 1 and head[1].isdigit():
                section = head[0]
                sections[section] = []
            elif head[0] == "UNITS":
                layout["units"] = float(line.split()[3])
            elif head[0] == "DIEAREA":
                layout["die"] = tuple(int(value) for value in re.findall(r"-?\d+", line))
            elif head[0] == "ROW":
                words = line.split()
                layout["rows"].append(tuple(words[2:]))
    if layout["units"] is None or layout["die"] is None:
        raise Unreadable(f"{path}: no UNITS or DIEAREA")
    if section:
        raise Unreadable(f"{path}: {section} has no END")
    for needed in ("PINS", "COMPONENTS"):
        if needed not in sections:
            raise Unreadable(f"{path}: no {needed} section")

    for statement in statements(sections["PINS"]):
        words = statement.replace("(", " ( ").replace(")", " ) ").split()
        if len(words) < 2 or words[0] != "-":
            raise Unreadable(f"{path}: unread pin: {statement[:80]}")
        layout["pins"][words[1]] = " ".join(words[2:])

    for statement in statements(sections["COMPONENTS"]):
        words = statement.replace("(", " ( ").replace(")", " ) ").split()
        if len(words) < 3 or words[0] != "-":
            raise Unreadable(f"{path}: unread component: {statement[:80]}")
        entry = {"master": words[2], "status": None, "at": None, "orient": None}
        for index, word in enumerate(words):
            if word in ("PLACED", "FIXED", "COVER"):
                entry["status"] = word
                entry["at"] = (int(words[index + 2]), int(words[index + 3]))
                entry["orient"] = words[index + 5]
        layout["components"][words[1]] = entry

    # Supply wires and vias as a multiset of segments by net
    for statement in statements(sections.get("SPECIALNETS", [])):
        text = statement.replace("(", " ( ").replace(")", " ) ")
        name = re.match(r"-\s+(\S+)", text)
        if not name:
            raise Unreadable(f"{path}: unread special net: {statement[:80]}")
        segments = Counter()
        for part in re.split(r"\+ (?:ROUTED|FIXED|COVER|SHIELD \S+)\b|\bNEW\b", text)[1:]:
            segments[" ".join(part.replace(";", " ").split())] += 1
        layout["special"][name.group(1)] = segments
    return layout


# ------------------------------------------------------------------------------
# Comparison
# ------------------------------------------------------------------------------

def core_of(layout):
    if not layout["rows"]:
        return None
    boxes = []
    for row in layout["rows"]:
        x, y, count, step = int(row[1]), int(row[2]), int(row[5]), int(row[9])
        boxes.append((x, y, x + count * step, y))
    return (min(box[0] for box in boxes), min(box[1] for box in boxes),
            max(box[2] for box in boxes), max(box[3] for box in boxes))


def microns(values, units):
    return "(" + ", ".join(f"{value / units:.2f}" for value in values) + ")"


def main():
    parser = argparse.ArgumentParser(description="Floorplan, grid and placement between two DEFs.")
    parser.add_argument("before")
    parser.add_argument("after")
    parser.add_argument("--lef", nargs="*", default=None)
    arguments = parser.parse_args()

    platform = os.path.join(os.environ.get("FLOW_HOME", "/opt/orfs/flow"), "platforms", "ihp-sg13g2", "lef")
    sram = os.path.join(os.environ.get("PDK_ROOT", "/opt/pdk"), "ihp-sg13g2", "libs.ref", "sg13g2_sram", "lef")
    lefs = arguments.lef or [os.path.join(platform, "sg13g2_stdcell.lef")] + [
        os.path.join(sram, f"RM_IHPSG13_1P_{size}_c2_bm_bist.lef") for size in ("256x64", "256x48", "256x32")]

    try:
        lef = read_lef(lefs)
        before = read_def(arguments.before)
        after = read_def(arguments.after)
    except (Unreadable, OSError, ValueError, IndexError) as error:
        print(f"FAIL cannot read: {error}")
        return 1
    if before["units"] != after["units"]:
        print(f"FAIL units differ: {before['units']:.0f} and {after['units']:.0f}")
        return 1
    units = before["units"]
    for layout in (before, after):
        unknown = {entry["master"] for entry in layout["components"].values()} - set(lef)
        if unknown:
            print(f"FAIL cannot read: {layout['path']}: no LEF for {' '.join(sorted(unknown))}")
            return 1

    print(f"before {arguments.before}")
    print(f"after  {arguments.after}")
    print()
    rows = []
    details = []
    failed = False

    def line(item, old, new, same, judged=True):
        nonlocal failed
        result = ("same" if same else "DIFFERS") if judged else ""
        failed |= judged and not same
        rows.append((item, str(old), str(new), result))

    # Outline
    line("die (um)", microns(before["die"], units), microns(after["die"], units), before["die"] == after["die"])
    core_before, core_after = core_of(before), core_of(after)
    line("core, rows' extent (um)", microns(core_before or (), units), microns(core_after or (), units),
         core_before == core_after)
    rows_gone = sorted(set(before["rows"]) - set(after["rows"]))
    rows_new = sorted(set(after["rows"]) - set(before["rows"]))
    line("rows", len(before["rows"]), len(after["rows"]), not rows_gone and not rows_new)
    details += [f"row only before: {' '.join(row)}" for row in rows_gone[:5]]
    details += [f"row only after:  {' '.join(row)}" for row in rows_new[:5]]

    # Pins
    names = set(before["pins"]) | set(after["pins"])
    changed = sorted(name for name in names if before["pins"].get(name) != after["pins"].get(name))
    line("pins: layers, shapes, places", len(before["pins"]), len(after["pins"]), not changed)
    for name in changed[:10]:
        details.append(f"pin {name}: before {before['pins'].get(name, 'none')}")
        details.append(f"pin {name}: after  {after['pins'].get(name, 'none')}")

    # Macros
    def macros(layout):
        return {name: entry for name, entry in layout["components"].items() if lef[entry["master"]]["class"] == "BLOCK"}

    macros_before, macros_after = macros(before), macros(after)
    moved_macros = sorted(name for name in set(macros_before) | set(macros_after)
                          if macros_before.get(name) != macros_after.get(name))
    line("macros: place, orientation", len(macros_before), len(macros_after), not moved_macros)
    for name in moved_macros:
        for label, table in (("before", macros_before), ("after ", macros_after)):
            entry = table.get(name)
            text = "none" if entry is None else \
                f"{entry['master']} {entry['status']} {microns(entry['at'] or (), units)} {entry['orient']}"
            details.append(f"macro {name} {label}: {text}")

    # Power grid
    nets = set(before["special"]) | set(after["special"])
    for net in sorted(nets):
        old = before["special"].get(net, Counter())
        new = after["special"].get(net, Counter())
        line(f"grid {net}: wires and vias", sum(old.values()), sum(new.values()), old == new)
        for segment in list((old - new).elements())[:3]:
            details.append(f"grid {net} only before: {segment[:100]}")
        for segment in list((new - old).elements())[:3]:
            details.append(f"grid {net} only after:  {segment[:100]}")
    if not nets:
        line("grid", "none", "none", True)

    # Standard cells
    def cells(layout):
        return {name: entry for name, entry in layout["components"].items()
                if lef[entry["master"]]["class"] != "BLOCK" and entry["at"] is not None
                and not FILL_MASTERS.match(entry["master"])}

    cells_before, cells_after = cells(before), cells(after)
    common = set(cells_before) & set(cells_after)
    distances = []
    for name in common:
        old, new = cells_before[name], cells_after[name]
        if old["at"] != new["at"] or old["orient"] != new["orient"]:
            distances.append(math.dist(old["at"], new["at"]) / units)
    line("placed standard cells", len(cells_before), len(cells_after), True, judged=False)
    line("  in one layout alone", len(set(cells_before) - common), len(set(cells_after) - common), True, judged=False)
    line("  in both, and of those moved", len(common), len(distances), True, judged=False)
    if distances:
        limits = (0.0,) + MOVE_BANDS
        for low, high in zip(limits, MOVE_BANDS + (math.inf,)):
            count = sum(1 for distance in distances if low < distance <= high or (low == 0.0 and distance == 0.0))
            band = f"{low:.0f} to {high:.0f} um" if high != math.inf else f"over {low:.0f} um"
            line(f"  moved {band}", "", count, True, judged=False)
        line("  moved mean, max (um)", "", f"{sum(distances) / len(distances):.2f}, {max(distances):.2f}",
             True, judged=False)

    widths = [max(len(row[column]) for row in rows + [("item", "before", "after", "result")]) for column in range(4)]
    header = ("item", "before", "after", "result")
    print("  ".join(text.ljust(width) for text, width in zip(header, widths)))
    print("  ".join("-" * width for width in widths))
    for row in rows:
        print("  ".join(text.ljust(width) for text, width in zip(row, widths)))
    if details:
        print()
        for text in details:
            print(text)
    print()
    print("FAIL the floorplan or grid differs" if failed else "PASS die, core, rows, pins, macros and grid are the same")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
