# ------------------------------------------------------------------------------
# def_layout.py - DEF cells, pins, nets and clock trees
# ------------------------------------------------------------------------------

import os
import re
from collections import defaultdict, deque


class Unreadable(Exception):
    pass


# ------------------------------------------------------------------------------
# Kit cells
# ------------------------------------------------------------------------------

CELL_KINDS = (
    ("flop", re.compile(r"^sg13g2_s?df\w+_\d+$")),
    ("latch", re.compile(r"^sg13g2_dl[hl]\w*_\d+$")),
    ("gate", re.compile(r"^sg13g2_s?lgcp_\d+$")),
    ("buffer", re.compile(r"^sg13g2_(buf_\d+|dlygate4sd\d_\d+|ebufn_\d+)$")),
    ("inverter", re.compile(r"^sg13g2_(inv|einvn)_\d+$")),
    ("mux", re.compile(r"^sg13g2_mux[24]_\d+$")),
    ("logic", re.compile(r"^sg13g2_(a2\d*oi?|o21ai|and[234]|or[234]|nand[234]b?|nor[234]b?|xor2|xnor2)_\d+$")),
    ("tie", re.compile(r"^sg13g2_(tiehi|tielo|sighold)$")),
    ("fill", re.compile(r"^sg13g2_(fill|decap)_\d+$")),
    ("antenna", re.compile(r"^sg13g2_antennanp$")),
    ("memory", re.compile(r"^RM_IHPSG13_1P_\w+$")),
)

CLOCK_PINS = {"flop": {"CLK"}, "latch": {"GATE", "GATE_N"}, "gate": {"CLK"}, "memory": {"A_CLK"}}
OUTPUT_PIN = re.compile(r"^(X|Y|Q|Q_N|GCLK|L_HI|L_LO|A_DOUT.*)$")
CLOCK_OUTPUTS = {"cfg_clk_o"}


def cell_kind(master):
    for kind, pattern in CELL_KINDS:
        if pattern.match(master):
            return kind
    return None


def plain(name):
    return name.replace("\\", "")


# ------------------------------------------------------------------------------
# Reading
# ------------------------------------------------------------------------------

CONNECTION = re.compile(r"\(\s*(\S+)\s+(\S+)[^)]*\)")


def read_def(path, nets=True):
    """Components, pins and (with nets) the connections of every net, names without escapes."""
    if not os.path.isfile(path):
        raise Unreadable(f"{path}: not found")
    layout = {"path": path, "units": None, "die": None, "components": {}, "pins": {}, "nets": {}}
    section = None
    statement = []
    net = None
    header = False
    ended = set()
    with open(path) as handle:
        for line in handle:
            text = line.strip()
            if section is None:
                words = text.split()
                if not words:
                    continue
                if words[0] == "UNITS" and len(words) >= 4:
                    layout["units"] = float(words[3])
                elif words[0] == "DIEAREA":
                    numbers = [float(word) for word in words if re.fullmatch(r"-?\d+", word)]
                    layout["die"] = numbers[:4]
                elif words[0] in ("COMPONENTS", "PINS") or (words[0] == "NETS" and nets):
                    section = words[0]
                continue
            if text.startswith("END " + section):
                if statement:
                    raise Unreadable(f"{path}: {section} ends inside a statement")
                ended.add(section)
                section = None
                continue
            if section == "NETS":
                if text.startswith("- "):
                    net = plain(text.split()[1])
                    layout["nets"][net] = []
                    header = True
                if header:
                    head, plus, _ = text.partition(" + ")
                    if head.startswith("+"):
                        plus = "+"
                        head = ""
                    for inst, pin in CONNECTION.findall(head):
                        layout["nets"][net].append((plain(inst), plain(pin)))
                    if plus or text.endswith(";"):
                        header = False
                continue
            statement.append(text)
            if text.endswith(";"):
                read_statement(layout, section, " ".join(statement))
                statement = []
    needed = {"COMPONENTS", "PINS"} | ({"NETS"} if nets else set())
    if layout["units"] is None or layout["die"] is None or len(layout["die"]) != 4 or not needed <= ended:
        raise Unreadable(f"{path}: no UNITS, DIEAREA or complete {', '.join(sorted(needed - ended)) or 'header'}")
    return layout


def read_statement(layout, section, text):
    words = text.replace("(", " ( ").replace(")", " ) ").split()
    if not words or words[0] != "-" or len(words) < 3:
        raise Unreadable(f"{layout['path']}: unread {section} statement: {text[:80]}")
    scale = layout["units"]
    if section == "COMPONENTS":
        entry = {"master": words[2], "at": None, "orient": None, "status": None}
        for index, word in enumerate(words):
            if word in ("PLACED", "FIXED", "COVER", "FIRM"):
                entry["status"] = word
                entry["at"] = (int(words[index + 2]) / scale, int(words[index + 3]) / scale)
                entry["orient"] = words[index + 5]
        layout["components"][plain(words[1])] = entry
        return
    entry = {"net": None, "box": None, "at": None}
    for index, word in enumerate(words):
        if word == "NET":
            entry["net"] = plain(words[index + 1])
        elif word == "LAYER" and entry["box"] is None:
            entry["box"] = [int(words[index + k]) / scale for k in (3, 4, 7, 8)]
        elif word in ("PLACED", "FIXED", "COVER"):
            entry["at"] = (int(words[index + 2]) / scale, int(words[index + 3]) / scale)
    layout["pins"][plain(words[1])] = entry


def pin_centre(pin):
    """Centre of a pin's first shape; every signal pin of this block is placed N."""
    if pin["at"] is None or pin["box"] is None:
        return None
    box = pin["box"]
    return (pin["at"][0] + (box[0] + box[2]) / 2.0, pin["at"][1] + (box[1] + box[3]) / 2.0)


# ------------------------------------------------------------------------------
# Clock trees
# ------------------------------------------------------------------------------

def trace_clocks(layout, roots):
    """Follows each root port through buffers, inverters, muxes (A0) and clock gates.

    Returns the clock of every net that reaches a clock pin, the net above it,
    the cells that drive such nets and the clock pins reached. A register
    whose output reaches clock pins (the cfg_clk divider) is followed too.
    A mux's A1 input ends the tree that feeds it, because A1 is the scan
    clock of the test clock muxes.
    """
    components = layout["components"]
    kinds = {name: cell_kind(entry["master"]) for name, entry in components.items()}
    outputs = defaultdict(dict)
    sinks = {}
    for net, connections in layout["nets"].items():
        readers = []
        for inst, pin in connections:
            if inst == "PIN":
                readers.append((inst, pin))
            elif OUTPUT_PIN.match(pin) and kinds.get(inst) != "antenna":
                outputs[inst][pin] = net
            else:
                readers.append((inst, pin))
        sinks[net] = readers

    clock_of = {}
    parent = {}
    driver = {}
    live = set()
    reached = {}
    from_register = deque()
    queue = deque()
    for port, clock in roots:
        if port not in sinks:
            raise Unreadable(f"{layout['path']}: no net for clock port {port}")
        clock_of[port] = clock
        parent[port] = None
        queue.append((port, False))

    def follow(net, inst, pin, source, derived):
        if net in clock_of:
            return
        clock_of[net] = clock_of[source]
        parent[net] = source
        driver[net] = inst
        (from_register if pin in ("Q", "Q_N") else queue).append((net, derived or pin in ("Q", "Q_N")))

    def mark(net):
        while net is not None and net not in live:
            live.add(net)
            net = parent[net]

    while queue or from_register:
        source, derived = queue.popleft() if queue else from_register.popleft()
        for inst, pin in sinks.get(source, []):
            if inst == "PIN":
                if pin in CLOCK_OUTPUTS:
                    mark(source)
                continue
            kind = kinds.get(inst)
            if pin in CLOCK_PINS.get(kind, ()):
                reached[(inst, pin)] = source
                mark(source)
                for out_pin, net in outputs[inst].items():
                    if kind == "gate" or out_pin in ("Q", "Q_N"):
                        follow(net, inst, out_pin, source, derived)
            elif kind in ("buffer", "inverter") or (kind == "mux" and pin == "A0"):
                for out_pin, net in outputs[inst].items():
                    follow(net, inst, out_pin, source, derived)
            elif kind == "mux" and pin == "A1" and not derived:
                mark(source)

    nets = {net: clock_of[net] for net in live}
    drivers = {driver[net]: net for net in live if net in driver}
    return {"clock_of": nets, "parent": parent, "driver": driver, "drivers": drivers,
            "reached": {key: net for key, net in reached.items() if net in live}, "kinds": kinds}


def gated(tree, net):
    """True when a clock gate drives the net, directly or through tree cells."""
    while net is not None:
        inst = tree["driver"].get(net)
        if inst is not None and tree["kinds"].get(inst) == "gate":
            return True
        net = tree["parent"].get(net)
    return False
