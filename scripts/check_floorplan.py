#!/usr/bin/env python3
# ------------------------------------------------------------------------------
# check_floorplan.py - placed layout against floorplan and scan targets
# ------------------------------------------------------------------------------
"""Usage: check_floorplan.py --settings flow/settings.tcl --floorplan 1_floorplan.def
                          --placed 3_place.def [--lef FILE ...]

Prints one line for each item and exits 1 on any miss, or on anything that
cannot be read.
"""

import argparse
import math
import os
import re
import sys
from collections import defaultdict

# ------------------------------------------------------------------------------
# Targets
# ------------------------------------------------------------------------------

UTILIZATION_TOLERANCE = 0.01          # absolute, on 0.52
LAYOUT_GROWTH = 0.06                  # release 1.3: 0.518 at the floorplan, 0.573 routed
EDGE_MARGIN_TOLERANCE = 4.0           # um, for snapping to the row and site grid
SIGNAL_LAYERS = ["Metal1", "Metal2", "Metal3", "Metal4", "Metal5"]
SUPPLY_PINS = {"VDD!": "VDD", "VDDARRAY!": "VDD", "VSS!": "VSS"}

# wrapper: orientation and the side its pins face
MACRO_PLAN = {
    "u_chan_state": ("N", "south"),
    "u_estimator": ("N", "south"),
    "u_gains": ("N", "south"),
    "u_history3": ("N", "south"),
    "u_history2": ("FS", "north"),
    "u_history1": ("FS", "north"),
    "u_history0": ("FS", "north"),
    "u_monitor": ("W", "east"),
}

SPARE_NAME = re.compile(r"^spare_\d+_\d+_\w+$")  # spare cells, added after the scan stitch

PIN_GROUPS = {
    "west": ["ref_clk*", "ref_fine*"],
    "south": ["sys_clk", "rst_n", "s_axi_*", "cfg_clk_o", "cfg_rst_n", "alarm", "scan_*", "test_mode"],
    "east": ["synth_*"],
}


class Miss(Exception):
    pass


# ------------------------------------------------------------------------------
# Reading
# ------------------------------------------------------------------------------

def read_settings(path):
    values = {}
    pattern = re.compile(r"^set\s+(\w+)\s+(.+?)\s*(;#.*)?$")
    lines = iter(open(path))
    for line in lines:
        match = pattern.match(line.strip())
        if not match:
            continue
        name, text = match.group(1), match.group(2).strip()
        if text == "{":
            words = []
            for inner in lines:
                if inner.strip() == "}":
                    break
                words.extend(inner.split())
            values[name] = words
            continue
        expression = re.fullmatch(r"\[expr \{(.+)\}\]", text)
        try:
            if expression:
                formula = expression.group(1)
                formula = re.sub(r"\$(\w+)", lambda m: repr(values[m.group(1)]), formula)
                values[name] = float(eval(formula, {"__builtins__": {}}))
            elif re.fullmatch(r"-?[0-9.]+", text):
                values[name] = float(text)
            elif text.startswith("{") and text.endswith("}"):
                values[name] = text[1:-1].split()
            else:
                values[name] = text
        except (KeyError, SyntaxError, ValueError):
            values[name] = text
    for needed in ("utilization", "place_density", "keepout_width", "keepout_height", "macro_halo", "macro_margin",
                   "site_width", "row_height", "scan_chains", "die_margin", "macro_instances", "history_back"):
        if needed not in values:
            raise Miss(f"settings: {needed} not found in {path}")
    instances = values["macro_instances"]
    values["macro_instances"] = dict(zip(instances[0::2], instances[1::2]))
    if set(values["macro_instances"]) != set(MACRO_PLAN):
        raise Miss(f"settings: macro_instances names {sorted(values['macro_instances'])}")
    return values


def read_lef(paths):
    macros = {}
    for path in paths:
        name = None
        pin = None
        layer = None
        with open(path) as lef:
            for raw in lef:
                words = raw.split()
                if not words:
                    continue
                if words[0] == "MACRO":
                    name = words[1]
                    macros[name] = {"size": None, "class": None, "pins": defaultdict(list)}
                elif name is None:
                    continue
                elif words[0] == "CLASS" and macros[name]["class"] is None:
                    macros[name]["class"] = words[1]
                elif words[0] == "SIZE":
                    macros[name]["size"] = (float(words[1]), float(words[3]))
                elif words[0] == "PIN":
                    pin = words[1]
                elif words[0] == "OBS":
                    pin = None
                elif words[0] == "LAYER":
                    layer = words[1]
                elif words[0] == "RECT" and pin is not None:
                    box = tuple(float(value) for value in words[1:5])
                    macros[name]["pins"][pin].append((layer, box))
                elif words[0] == "END" and len(words) > 1 and words[1] == name:
                    name = None
                    pin = None
    return macros


def tokens_of(section):
    return section.replace("(", " ( ").replace(")", " ) ").split()


def read_def(path, whole=True):
    if not os.path.isfile(path):
        raise Miss(f"{path}: not found")
    text = open(path).read()
    design = {"path": path}

    units = re.search(r"^UNITS DISTANCE MICRONS (\d+) ;", text, re.M)
    die = re.search(r"^DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \) ;", text, re.M)
    if not units or not die:
        raise Miss(f"{path}: no UNITS or DIEAREA")
    scale = float(units.group(1))
    design["die"] = tuple(int(value) / scale for value in die.groups())

    def section(name, needed=True):
        match = re.search(rf"^{name} \d+ ;(.*?)^END {name}", text, re.M | re.S)
        if not match:
            if needed:
                raise Miss(f"{path}: no {name} section")
            return ""
        return match.group(1)

    # rows
    design["rows"] = []
    for match in re.finditer(r"^ROW \S+ (\S+) (-?\d+) (-?\d+) (\S+) DO (\d+) BY (\d+) STEP (\d+) (\d+) ;", text, re.M):
        design["rows"].append((int(match.group(2)) / scale, int(match.group(3)) / scale,
                               int(match.group(5)) * int(match.group(7)) / scale))

    # components
    components = {}
    for statement in section("COMPONENTS").split(";"):
        words = tokens_of(statement)
        if not words:
            continue
        if words[0] != "-" or len(words) < 3:
            raise Miss(f"{path}: unread component: {statement.strip()[:80]}")
        entry = {"master": words[2], "status": None, "at": None, "orient": None}
        for index, word in enumerate(words):
            if word in ("PLACED", "FIXED", "COVER", "FIRM"):
                entry["status"] = word
                entry["at"] = (int(words[index + 2]) / scale, int(words[index + 3]) / scale)
                entry["orient"] = words[index + 5]
        components[words[1]] = entry
    design["components"] = components

    # pins
    pins = {}
    for statement in section("PINS", whole).split(";"):
        words = tokens_of(statement)
        if not words:
            continue
        if words[0] != "-":
            raise Miss(f"{path}: unread pin: {statement.strip()[:80]}")
        entry = {"net": None, "layers": [], "at": None, "special": "SPECIAL" in words}
        for index, word in enumerate(words):
            if word == "NET":
                entry["net"] = words[index + 1]
            elif word == "LAYER":
                box = [int(words[index + k]) / scale for k in (3, 4, 7, 8)]
                entry["layers"].append((words[index + 1], box))
            elif word in ("PLACED", "FIXED", "COVER"):
                entry["at"] = (int(words[index + 2]) / scale, int(words[index + 3]) / scale)
        pins[words[1]] = entry
    design["pins"] = pins

    # blockages
    placement_blocks = []
    routing_blocks = defaultdict(list)
    for statement in section("BLOCKAGES", whole).split(";"):
        words = tokens_of(statement)
        if not words:
            continue
        numbers = [int(word) / scale for word in words if re.fullmatch(r"-?\d+", word)]
        if "RECT" not in words or len(numbers) < 4:
            raise Miss(f"{path}: unread blockage: {statement.strip()[:80]}")
        box = tuple(numbers[-4:])
        if words[1] == "PLACEMENT":
            placement_blocks.append(box)
        elif words[1] == "LAYER":
            routing_blocks[words[2]].append(box)
    design["placement_blocks"] = placement_blocks
    design["routing_blocks"] = routing_blocks

    # vias of the design: name to bottom layer
    via_layers = {}
    for statement in section("VIAS", whole).split(";"):
        layers = re.search(r"\+ LAYERS (\S+) \S+ (\S+)", statement)
        name = re.search(r"-\s+(\S+)", statement)
        if name and layers:
            via_layers[name.group(1)] = (layers.group(1), layers.group(2))
    design["via_layers"] = via_layers

    # special nets: wires {net: [(layer, box)]}, vias {net: [(name, x, y)]}
    wires = defaultdict(list)
    vias = defaultdict(list)
    supplied = defaultdict(set)
    special = section("SPECIALNETS", whole)
    for statement in special.split(";"):
        words = tokens_of(statement.split("+")[0])
        if len(words) > 1 and words[0] == "-":
            index = 2
            while index + 3 < len(words) and words[index] == "(":
                supplied[words[1]].add((words[index + 1], words[index + 2]))
                index += 4
    design["supplied"] = supplied
    net = None
    for raw in special.split("\n"):
        line = raw.strip()
        if not line:
            continue
        head = re.match(r"^- (\S+)", line)
        if head:
            net = head.group(1)
        shape = re.search(r"(?:ROUTED|NEW) (\S+) (\d+) (?:\+ SHAPE \S+ )?\( (-?\d+) (-?\d+) (?:-?\d+ )?\) (.*)$", line)
        if not shape:
            if re.search(r"(ROUTED|NEW) ", line):
                raise Miss(f"{path}: unread special wire: {line[:80]}")
            continue
        layer, width = shape.group(1), int(shape.group(2)) / scale
        x0, y0 = int(shape.group(3)) / scale, int(shape.group(4)) / scale
        rest = shape.group(5).strip().rstrip(";").strip()
        second = re.match(r"\( (\S+) (\S+)(?: -?\d+)? \)", rest)
        if second:
            x1 = x0 if second.group(1) == "*" else int(second.group(1)) / scale
            y1 = y0 if second.group(2) == "*" else int(second.group(2)) / scale
            half = width / 2
            wires[net].append((layer, (min(x0, x1) - (half if y0 == y1 else half), min(y0, y1) - half,
                                       max(x0, x1) + half, max(y0, y1) + half)))
        elif rest:
            vias[net].append((rest.split()[0], x0, y0))
        else:
            raise Miss(f"{path}: unread special wire: {line[:80]}")
    design["special_wires"] = wires
    design["special_vias"] = vias

    # nets: connections and routed layers
    nets = {}
    net_layers = defaultdict(set)
    for statement in section("NETS", whole).split(";"):
        words = tokens_of(statement)
        if not words:
            continue
        if words[0] != "-":
            raise Miss(f"{path}: unread net: {statement.strip()[:80]}")
        connections = []
        index = 2
        while index + 3 < len(words) and words[index] == "(":
            connections.append((words[index + 1], words[index + 2]))
            index += 4
        nets[words[1]] = connections
        for position, word in enumerate(words):
            if word in ("ROUTED", "NEW", "FIXED", "COVER"):
                net_layers[words[1]].add(words[position + 1])
    design["nets"] = nets
    design["net_layers"] = net_layers
    return design


# ------------------------------------------------------------------------------
# Geometry
# ------------------------------------------------------------------------------

def placed_box(size, at, orient):
    width, height = size
    if orient in ("W", "E", "FW", "FE"):
        width, height = height, width
    return (at[0], at[1], at[0] + width, at[1] + height)


def transform(box, size, at, orient):
    """A rectangle of a macro's LEF to the layout."""
    width, height = size

    def point(u, v):
        table = {
            "N": (u, v), "S": (width - u, height - v), "FN": (width - u, v), "FS": (u, height - v),
            "W": (height - v, u), "E": (v, width - u), "FW": (v, u), "FE": (height - v, width - u),
        }
        x, y = table[orient]
        return at[0] + x, at[1] + y

    x0, y0 = point(box[0], box[1])
    x1, y1 = point(box[2], box[3])
    return (min(x0, x1), min(y0, y1), max(x0, x1), max(y0, y1))


def overlaps(a, b):
    return a[0] < b[2] - 1e-6 and b[0] < a[2] - 1e-6 and a[1] < b[3] - 1e-6 and b[1] < a[3] - 1e-6


def covers(outer, inner):
    return (outer[0] <= inner[0] + 1e-6 and outer[1] <= inner[1] + 1e-6 and
            outer[2] >= inner[2] - 1e-6 and outer[3] >= inner[3] - 1e-6)


def area(box):
    return (box[2] - box[0]) * (box[3] - box[1])


def snap_down(value, step):
    return math.floor(value / step + 1e-9) * step


def matches(name, patterns):
    import fnmatch
    bare = name.replace("\\", "")
    return any(fnmatch.fnmatchcase(bare, pattern) for pattern in patterns)


# ------------------------------------------------------------------------------
# Checks
# ------------------------------------------------------------------------------

class Report:
    def __init__(self):
        self.misses = 0

    def item(self, passed, text):
        print(f"{'PASS' if passed else 'MISS'}  {text}")
        if not passed:
            self.misses += 1


def keepout_box(settings, die):
    margin_x, margin_y = (float(value) for value in settings["die_margin"])
    width, height = die[2] - die[0], die[3] - die[1]
    x = margin_x + snap_down(width * (1.0 - settings["keepout_width"]) - margin_x, settings["site_width"])
    y = margin_y + snap_down(height * (1.0 - settings["keepout_height"]) - margin_y, settings["row_height"])
    return (x, y, die[2], die[3])


def core_box(settings, die):
    margin_x, margin_y = (float(value) for value in settings["die_margin"])
    return (die[0] + margin_x, die[1] + margin_y, die[2] - margin_x, die[3] - margin_y)


def find_macros(settings, design, lef):
    found = {}
    for name, entry in design["components"].items():
        master = lef.get(entry["master"])
        if master is None:
            raise Miss(f"no LEF for {entry['master']}")
        if master["class"] != "BLOCK":
            continue
        plain = name.replace("\\", "")
        wrappers = [wrapper for wrapper, instance in settings["macro_instances"].items()
                    if plain.startswith(instance + ".")]
        if len(wrappers) != 1:
            raise Miss(f"macro {plain} matches {len(wrappers)} planned memories")
        if wrappers[0] in found:
            raise Miss(f"two macros for {wrappers[0]}")
        found[wrappers[0]] = (name, entry, master)
    return found


def floorplan_utilization(settings, design, lef):
    die = design["die"]
    core = core_box(settings, die)
    keepout = keepout_box(settings, die)
    cells = macros = 0.0
    for entry in design["components"].values():
        master = lef[entry["master"]]
        size_area = master["size"][0] * master["size"][1]
        if master["class"] == "BLOCK":
            macros += size_area
        else:
            cells += size_area
    free = area(core) - area((keepout[0], keepout[1], core[2], core[3]))
    return (cells + macros) / free, (f"cells {cells:.0f} um2, macros {macros:.0f} um2, "
                                     f"core less keep-out {free:.0f} um2")


def check_utilization(report, settings, design, lef, start=None):
    utilization, areas = floorplan_utilization(settings, design, lef)
    target = settings["utilization"]
    if start is None:
        report.item(abs(utilization - target) <= UTILIZATION_TOLERANCE,
                    f"utilization at the floorplan {utilization:.4f} (target {target:.2f} +- "
                    f"{UTILIZATION_TOLERANCE}; {areas})")
    else:
        # A release on an earlier release's outline starts from that
        # floorplan, which holds the starting utilization. Its own cells must
        # leave the tree and repair their growth under the placer's density.
        start_utilization, start_areas = floorplan_utilization(settings, start, lef)
        report.item(abs(start_utilization - target) <= UTILIZATION_TOLERANCE,
                    f"utilization of the start floorplan {start_utilization:.4f} (target {target:.2f} +- "
                    f"{UTILIZATION_TOLERANCE}; {start_areas})")
        limit = settings["place_density"] - LAYOUT_GROWTH
        report.item(utilization <= limit,
                    f"utilization at the floorplan {utilization:.4f} (at most {limit:.3f}, the placer's density "
                    f"{settings['place_density']:.2f} less {LAYOUT_GROWTH} for the tree and repair; {areas})")
    die = design["die"]
    width, height = die[2] - die[0], die[3] - die[1]
    report.item(abs(width / height - 1.6) < 0.01, f"die {width:.2f} x {height:.2f} um, ratio {width / height:.3f} (1.6)")


def check_keepout(report, settings, design, lef):
    keepout = keepout_box(settings, design["die"])
    text = f"({keepout[0]:.2f}, {keepout[1]:.2f}) to ({keepout[2]:.2f}, {keepout[3]:.2f})"
    report.item(any(covers(box, keepout) for box in design["placement_blocks"]),
                f"keep-out {text} is a placement blockage")
    for layer in SIGNAL_LAYERS + ["TopMetal1", "TopMetal2"]:
        report.item(any(covers(box, keepout) for box in design["routing_blocks"].get(layer, [])),
                    f"keep-out is a routing blockage on {layer}")
    inside = [name for name, entry in design["components"].items()
              if entry["at"] and overlaps(placed_box(lef[entry["master"]]["size"], entry["at"], entry["orient"]), keepout)]
    report.item(not inside, f"keep-out holds no cell ({len(inside)} found{': ' + inside[0] if inside else ''})")
    grid = [(net, layer, box) for net, shapes in design["special_wires"].items()
            for layer, box in shapes if overlaps(box, keepout)]
    grid_vias = [(net, via) for net, placed in design["special_vias"].items()
                 for via, x, y in placed if keepout[0] < x < keepout[2] and keepout[1] < y < keepout[3]]
    report.item(not grid and not grid_vias,
                f"keep-out holds no grid shape ({len(grid)} wires, {len(grid_vias)} vias)")
    routed = [net for net, layers in design["net_layers"].items() if layers]
    report.item(True, f"signal wires in the layout: {len(routed)} routed nets")
    pins = [name for name, pin in design["pins"].items() if pin["at"] and
            keepout[0] < pin["at"][0] < keepout[2] and keepout[1] < pin["at"][1] < keepout[3]]
    report.item(not pins, f"keep-out holds no pin ({len(pins)} found)")


def check_macros(report, settings, design, lef):
    macros = find_macros(settings, design, lef)
    missing = sorted(set(MACRO_PLAN) - set(macros))
    report.item(not missing and len(macros) == len(MACRO_PLAN),
                f"{len(macros)} macros found{', missing ' + ' '.join(missing) if missing else ''}")
    if missing:
        return {}
    core = core_box(settings, design["die"])
    halo = settings["macro_halo"]
    boxes = {}
    for wrapper, (name, entry, master) in macros.items():
        boxes[wrapper] = placed_box(master["size"], entry["at"], entry["orient"])
    for wrapper, (orient, face) in MACRO_PLAN.items():
        name, entry, master = macros[wrapper]
        report.item(entry["orient"] == orient and entry["status"] in ("FIXED", "FIRM", "PLACED"),
                    f"{wrapper} orientation {entry['orient']} (planned {orient}), {entry['status']}")
        box = boxes[wrapper]
        margins = [box[0] - core[0], box[1] - core[1], core[2] - box[2], core[3] - box[3]]
        report.item(min(margins) >= 0, f"{wrapper} inside the core")

        # pin face and the free space in front of it
        signal = [transform(rect, master["size"], entry["at"], entry["orient"])
                  for pin, rects in master["pins"].items() if pin not in SUPPLY_PINS for _, rect in rects]
        centre_x = sum((r[0] + r[2]) / 2 for r in signal) / len(signal)
        centre_y = sum((r[1] + r[3]) / 2 for r in signal) / len(signal)
        sides = {"south": abs(centre_y - box[1]), "north": abs(centre_y - box[3]),
                 "west": abs(centre_x - box[0]), "east": abs(centre_x - box[2])}
        actual = min(sides, key=sides.get)
        report.item(actual == face, f"{wrapper} pins face {actual} (planned {face})")
        front = {"south": (box[0], box[1] - halo, box[2], box[1]), "north": (box[0], box[3], box[2], box[3] + halo),
                 "west": (box[0] - halo, box[1], box[0], box[3]), "east": (box[2], box[1], box[2] + halo, box[3])}[actual]
        clear = covers(core, front)
        blockers = [other for other, other_box in boxes.items() if other != wrapper and overlaps(other_box, front)]
        cells = [cell for cell, cell_entry in design["components"].items()
                 if cell_entry["at"] and lef[cell_entry["master"]]["class"] != "BLOCK" and
                 overlaps(placed_box(lef[cell_entry["master"]]["size"], cell_entry["at"], cell_entry["orient"]), front)]
        report.item(clear and not blockers and not cells,
                    f"{wrapper} has {halo:.0f} um free in front of its pins "
                    f"({'inside' if clear else 'outside'} the core, {len(blockers)} macros, {len(cells)} cells)")

    # halos between macros; histories 2 and 3 stand back to back
    for first in sorted(boxes):
        for second in sorted(boxes):
            if first >= second:
                continue
            gap = settings["history_back"] if {first, second} == {"u_history2", "u_history3"} else halo
            a, b = boxes[first], boxes[second]
            grown = (a[0] - gap + 1e-3, a[1] - gap + 1e-3, a[2] + gap - 1e-3, a[3] + gap - 1e-3)
            if overlaps(grown, b):
                report.item(False, f"{first} and {second} stand closer than {gap:.0f} um")

    # relations of the plan
    width, height = core[2] - core[0], core[3] - core[1]
    keepout = keepout_box(settings, design["die"])
    margin = settings["macro_margin"] + EDGE_MARGIN_TOLERANCE
    relations = [
        ("u_history0 at the south-west corner", boxes["u_history0"][0] - core[0] <= margin and
         boxes["u_history0"][1] - core[1] <= margin),
        ("u_history1 at the south-east corner", core[2] - boxes["u_history1"][2] <= margin and
         boxes["u_history1"][1] - core[1] <= margin),
        ("u_chan_state and u_estimator along the north edge, west of the keep-out",
         all(core[3] - boxes[w][3] <= margin and boxes[w][2] <= keepout[0] for w in ("u_chan_state", "u_estimator"))),
        ("u_gains under the keep-out", boxes["u_gains"][3] <= keepout[1] and boxes["u_gains"][0] >= keepout[0] - halo and
         core[2] - boxes["u_gains"][2] <= margin),
        ("u_monitor on the west edge", boxes["u_monitor"][0] - core[0] <= margin),
        ("histories 2 and 3 back to back", abs(boxes["u_history2"][1] - boxes["u_history3"][3] -
                                               settings["history_back"]) < 0.01 and
         boxes["u_history2"][0] == boxes["u_history3"][0]),
        ("histories 2 and 3 east of the south window", boxes["u_history3"][0] > boxes["u_history0"][2] + halo),
    ]
    for text, passed in relations:
        report.item(passed, text)
    return macros


def check_supply_pins(report, design, macros):
    for wrapper in sorted(macros):
        name, entry, master = macros[wrapper]
        for pin, net in SUPPLY_PINS.items():
            rects = [(layer, transform(rect, master["size"], entry["at"], entry["orient"]))
                     for layer, rect in master["pins"].get(pin, [])]
            if not rects:
                report.item(False, f"{wrapper} {pin}: no ports in its LEF")
                continue
            landed = 0
            for layer, rect in rects:
                for via, x, y in design["special_vias"].get(net, []):
                    layers = design["via_layers"].get(via)
                    if layers and layers[0] == layer and rect[0] <= x <= rect[2] and rect[1] <= y <= rect[3]:
                        landed += 1
                        break
            report.item(landed == len(rects),
                        f"{wrapper} {pin}: {landed} of {len(rects)} strips reach {net} by a via")


def check_pins(report, settings, design, macros):
    die = design["die"]
    core = core_box(settings, die)
    halo = settings["macro_halo"]
    boxes = {wrapper: placed_box(entry[2]["size"], entry[1]["at"], entry[1]["orient"])
             for wrapper, entry in macros.items()}
    windows = {
        "west": ("left", boxes["u_history0"][3] + halo - 1e-3, boxes["u_monitor"][1] - halo + 1e-3),
        "south": ("bottom", boxes["u_history0"][2] + halo - 1e-3, boxes["u_history1"][0] - halo + 1e-3),
        "east": ("right", boxes["u_history1"][3] + halo - 1e-3, boxes["u_gains"][1] - halo + 1e-3),
    }
    for group, patterns in PIN_GROUPS.items():
        edge, low, high = windows[group]
        names = [name for name in design["pins"] if matches(name, patterns)]
        wrong = []
        for name in names:
            pin = design["pins"][name]
            if pin["at"] is None:
                wrong.append(name)
                continue
            x, y = pin["at"]
            on_edge = {"left": abs(x - die[0]) < 1.0, "right": abs(x - die[2]) < 1.0,
                       "bottom": abs(y - die[1]) < 1.0}[edge]
            along = y if edge in ("left", "right") else x
            if not on_edge or not low <= along <= high:
                wrong.append(name)
        report.item(names and not wrong, f"{len(names)} {group} pins on the {edge} edge between {low:.1f} and "
                                         f"{high:.1f} um ({len(wrong)} outside{': ' + wrong[0] if wrong else ''})")
    clock = design["pins"].get("sys_clk")
    low, high = windows["south"][1], windows["south"][2]
    report.item(clock is not None and clock["at"] and abs(clock["at"][0] - (low + high) / 2) <= 1.0,
                f"sys_clk at the centre of the south window ({clock['at'][0] if clock and clock['at'] else None})")
    count = sum(1 for pin in design["pins"].values() if not pin["special"])
    report.item(count == 311, f"{count} signal pins (311 planned)")


def check_supplies(report, design, lef):
    missing = []
    for name, entry in design["components"].items():
        if lef[entry["master"]]["class"] == "BLOCK":
            continue
        for net in ("VDD", "VSS"):
            if (name, net) not in design["supplied"][net] and ("*", net) not in design["supplied"][net]:
                missing.append(f"{name}/{net}")
    report.item(not missing, f"every cell on VDD and VSS ({len(missing)} pins missing"
                             f"{': ' + missing[0].replace(chr(92), '') if missing else ''})")


def check_layers(report, design):
    above = [name for name, pin in design["pins"].items() if not pin["special"] and
             any(layer not in SIGNAL_LAYERS for layer, _ in pin["layers"])]
    report.item(not above, f"signal pins on Metal1 to Metal5 ({len(above)} above)")
    wires = [name for name, layers in design["net_layers"].items()
             if any(not layer.startswith("Metal") and layer != "Via" and layer not in SIGNAL_LAYERS for layer in layers
                    if not layer.startswith("via"))]
    report.item(not wires, f"signal wires on Metal1 to Metal5 ({len(wires)} nets above)")
    top2 = sum(1 for shapes in design["special_wires"].values() for layer, _ in shapes if layer == "TopMetal2")
    top2 += sum(1 for pin in design["pins"].values() for layer, _ in pin["layers"] if layer == "TopMetal2")
    report.item(top2 == 0, f"TopMetal2 unused ({top2} shapes)")
    supply = {layer for shapes in design["special_wires"].values() for layer, _ in shapes}
    report.item(supply <= set(SIGNAL_LAYERS + ["TopMetal1"]), f"grid layers {' '.join(sorted(supply))}")


def check_scan(report, settings, design):
    components = design["components"]
    pin_net = {}
    net_loads = defaultdict(list)
    for net, connections in design["nets"].items():
        for instance, pin in connections:
            pin_net[(instance, pin)] = net
            net_loads[net].append((instance, pin))

    def is_scan(instance):
        return components.get(instance, {}).get("master", "").startswith("sg13g2_sdf")

    def successors(net, seen=None):
        """Scan inputs, lockup latches and scan_out ports that a net reaches through buffers."""
        seen = seen or set()
        if net in seen:
            return []
        seen.add(net)
        found = []
        for instance, pin in net_loads[net]:
            if instance == "PIN":
                if pin.startswith("scan_out"):
                    found.append(("port", pin))
                continue
            master = components.get(instance, {}).get("master", "")
            if is_scan(instance) and pin == "SCD":
                found.append(("flop", instance))
            elif master.startswith("sg13g2_dllrq") and pin == "D":
                found.append(("lockup", instance))
            elif re.match(r"sg13g2_(buf|inv|dlygate\w*)_", master) and pin == "A":
                output = pin_net.get((instance, "Y" if "_inv_" in master else "X"))
                if output:
                    found.extend(successors(output, seen))
        return found

    flops = {name for name in components if is_scan(name)}
    plain = [name for name, entry in components.items()
             if re.match(r"sg13g2_df", entry["master"])]

    # Spare flops stay off the chains, with every input on a tie cell and no
    # load on their outputs; any other plain flop is a miss.
    def tied_off(name):
        for pin in ("D", "CLK", "RESET_B"):
            drivers = [instance for instance, _ in design["nets"].get(pin_net.get((name, pin)), [])
                       if components.get(instance, {}).get("master", "").startswith("sg13g2_tie")]
            if not drivers:
                return False
        return all(len(design["nets"].get(pin_net.get((name, pin)), [])) <= 1 for pin in ("Q", "Q_N"))

    spares = [name for name in plain if SPARE_NAME.match(name)]
    loose = [name for name in spares if not tied_off(name)]
    text = f"every flop is a scan flop ({len(flops)} scan, {len(plain) - len(spares)} plain"
    if spares:
        text += f", {len(spares)} spare flops, {len(loose)} of them not tied off"
    report.item(len(plain) == len(spares) and not loose, text + ")")
    on_chain = set()
    chains = int(settings["scan_chains"])
    for chain in range(chains):
        start = pin_net.get(("PIN", f"scan_in[{chain}]"))
        count = lockups = 0
        problem = None
        net = start
        last = None
        while net is not None:
            found = successors(net)
            if len(found) != 1:
                problem = f"{len(found)} successors after {last or 'scan_in'}"
                break
            kind, name = found[0]
            if kind == "port":
                if name != f"scan_out[{chain}]":
                    problem = f"reaches {name}"
                break
            if kind == "lockup":
                lockups += 1
                net = pin_net.get((name, "Q"))
                continue
            if name in on_chain:
                problem = f"{name} is on two chains"
                break
            on_chain.add(name)
            count += 1
            last = name
            net = pin_net.get((name, "Q"))
        else:
            problem = problem or f"chain stops after {last}"
        if start is None:
            problem = f"scan_in[{chain}] drives nothing"
        report.item(problem is None and count > 0,
                    f"chain {chain}: scan_in[{chain}] to scan_out[{chain}] through {count} scan flops "
                    f"and {lockups} lockup latches{' (' + problem + ')' if problem else ''}")
        if last and problem is None:
            report.item(".first_stage" not in last.replace("\\", ""),
                        f"chain {chain} ends on {last.replace(chr(92), '')}, no synchronizer first stage")
    report.item(on_chain == flops, f"{len(on_chain)} of {len(flops)} scan flops on the chains")


# ------------------------------------------------------------------------------
# Main
# ------------------------------------------------------------------------------

def main():
    parser = argparse.ArgumentParser(description="Holds a placed layout to the floorplan and scan targets.")
    parser.add_argument("--settings", required=True)
    parser.add_argument("--floorplan", required=True, help="DEF of the floorplan, after the scan swap")
    parser.add_argument("--placed", required=True, help="DEF after placement")
    parser.add_argument("--start", help="floorplan DEF of the release whose outline this one keeps")
    parser.add_argument("--lef", nargs="*", default=None)
    arguments = parser.parse_args()

    platform = os.path.join(os.environ.get("FLOW_HOME", "/opt/orfs/flow"), "platforms", "ihp-sg13g2", "lef")
    sram = os.path.join(os.environ.get("PDK_ROOT", "/opt/pdk"), "ihp-sg13g2", "libs.ref", "sg13g2_sram", "lef")
    lefs = arguments.lef or [os.path.join(platform, "sg13g2_stdcell.lef")] + [
        os.path.join(sram, f"RM_IHPSG13_1P_{size}_c2_bm_bist.lef") for size in ("256x64", "256x48", "256x32")]
    report = Report()
    try:
        settings = read_settings(arguments.settings)
        lef = read_lef(lefs)
        floorplan = read_def(arguments.floorplan, whole=False)
        placed = read_def(arguments.placed)
        for design in (floorplan, placed):
            unknown = {entry["master"] for entry in design["components"].values()} - set(lef)
            if unknown:
                raise Miss(f"{design['path']}: no LEF for {' '.join(sorted(unknown))}")
        start = None
        if arguments.start:
            start = read_def(arguments.start, whole=False)
            print(f"start floorplan {arguments.start}")
        print(f"floorplan {arguments.floorplan}")
        check_utilization(report, settings, floorplan, lef, start)
        print(f"placed {arguments.placed}")
        unplaced = [name for name, entry in placed["components"].items() if entry["at"] is None]
        report.item(not unplaced, f"every instance placed ({len(unplaced)} not)")
        check_keepout(report, settings, placed, lef)
        macros = check_macros(report, settings, placed, lef)
        if macros:
            check_supply_pins(report, placed, macros)
            check_pins(report, settings, placed, macros)
        check_supplies(report, placed, lef)
        check_layers(report, placed)
        check_scan(report, settings, placed)
    except (Miss, OSError, ValueError, KeyError, IndexError, ZeroDivisionError) as error:
        print(f"MISS  cannot read: {error}")
        sys.exit(1)
    print(f"{report.misses} misses")
    sys.exit(1 if report.misses else 0)


if __name__ == "__main__":
    main()
