#!/usr/bin/env python3
# ------------------------------------------------------------------------------
# clock_gating.py - flops behind a clock gate and without, per unit and reason
# ------------------------------------------------------------------------------
"""Usage: clock_gating.py NETLIST [--by-instance] [--require-sce] [--allow-no-gates]
                         [--list CLASS] [--csv FILE]

Reads a flat netlist, synthesized or placed (gatesyn's or the layout
tool's), and counts its flip-flops behind a clock gate and without one. A
flop is gated when the net at its clock pin, followed back through
buffers, inverters and delay cells, passes the GCLK output of a clock gate
(sg13g2_slgcp or sg13g2_lgcp) before it reaches a clock root: a test clock
mux, a port, the cfg_clk divider or a tie. Latches (the scan lockup
latches) are not counted.

A flop's unit is the first module instance of its name (netlist_diff.py),
with the numbers of generate blocks folded to [n] unless --by-instance is
given, so that the 16 reference detectors count as g_ref[n].u_ref. Spare
flops of the layout count as (spares).

Each ungated flop gets one reason class, the first that fits, from the
structure of its data cone (the logic behind D up to registers, ports and
macros; SCD of a scan flop is not followed):

  no enable        its own Q is not in its data cone: it loads every cycle,
                   so there is nothing to gate
  count            its own Q reaches its data cone only through XOR or XNOR
                   cells: a counter or toggle, which changes when it loads
  reset bypass     its data cone reaches a reset synchronizer's test bypass
                   (a kit mux whose select is test_mode and whose A1 is a
                   reset port): a synchronous reset taken through the bypass
  clear in logic   its asynchronous clear is driven by logic that reaches
                   test_mode or a reset port, not by a tie
  other clock      its data cone reaches a flop of another clock root
  clock tied       its clock is a constant (spare flops)
  other            none of these: a state, counter or small set that
                   synthesis left ungated

The classes say where the ungated flops are and what their enables read;
that synthesis left a bank ungated for that reason is the finding of the
run that reads them (runs/040).

Each clock gate's SCE is followed back through buffers and inverters; it
counts as on scan_en when it reaches that port with an even number of
inversions. Synthesis leaves inferred gates with SCE tied low, and the scan
swap moves them, so --require-sce is for placed netlists.

Prints the tables and exits 1 when the netlist cannot be read, holds no
flop, holds no clock gate (unless --allow-no-gates), has a flop whose clock
cannot be followed to a root, or, with --require-sce, a gate whose SCE is
not on scan_en.
"""

import argparse
import csv
import os
import re
import sys
from collections import Counter, defaultdict

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
from netlist_diff import Unreadable, is_output, natural, read_netlist, unit_of_name  # noqa: E402

FLOP_CELL = re.compile(r"^sg13g2_s?df")
LATCH_CELL = re.compile(r"^sg13g2_dl[hl]")
GATE_CELL = re.compile(r"^sg13g2_s?lgcp")
MUX_CELL = re.compile(r"^sg13g2_mux2")
XOR_CELL = re.compile(r"^sg13g2_x(n)?or")
TIE_CELL = re.compile(r"^sg13g2_tie(hi|lo)")
PASS_CELL = re.compile(r"^sg13g2_(buf|clkbuf|dlygate|dlygate4sd\d)")
INVERT_CELL = re.compile(r"^sg13g2_(inv|clkinv)")
RESET_PORTS = ("rst_n", "cfg_rst_n")
CLOCK_PIN = "CLK"
DATA_PIN = "D"
CLEAR_PIN = "RESET_B"
CONE_LIMIT = 4000           # cells of one data cone searched for the flop's own Q

CLASSES = [
    ("no_enable", "no enable"),
    ("count", "count"),
    ("reset_bypass", "reset bypass"),
    ("clear_logic", "clear in logic"),
    ("other_clock", "other clock"),
    ("clock_tied", "clock tied"),
    ("other", "other"),
]


class Failed(Exception):
    pass


# ------------------------------------------------------------------------------
# Connectivity
# ------------------------------------------------------------------------------

class Graph:
    def __init__(self, netlist):
        self.cells = netlist["cells"]
        self.ports = {name: direction for direction, name, _ in netlist["ports"]}
        self.driver = {}
        for name, entry in self.cells.items():
            for pin, net in entry["pins"].items():
                if is_output(entry["cell"], pin):
                    if net in self.driver:
                        raise Unreadable(f"net {net} has two drivers, {self.driver[net][0]} and {name}")
                    self.driver[net] = (name, pin)

    def port_of(self, net):
        """The input port that a net is, a bit of a bus counted as the bus."""
        base = re.sub(r"\[\d+\]$", "", net)
        if self.ports.get(net) == "input" or self.ports.get(base) == "input":
            return net
        return None

    def back(self, net, limit=64):
        """Follows a net back through buffers, inverters and delay cells.

        Returns (net, driver cell name or None, inversions)."""
        inversions = 0
        for _ in range(limit):
            if net in ("1'b0", "1'b1") or self.port_of(net):
                return net, None, inversions
            driver = self.driver.get(net)
            if driver is None:
                return net, None, inversions
            name = driver[0]
            cell = self.cells[name]["cell"]
            if PASS_CELL.match(cell) or INVERT_CELL.match(cell):
                if INVERT_CELL.match(cell):
                    inversions += 1
                net = self.cells[name]["pins"].get("A")
                if net is None:
                    return None, name, inversions
                continue
            return net, name, inversions
        raise Failed(f"a chain of more than {limit} buffers ends at {net}")


def clock_of(graph, flop, memo):
    """(gate names in order from the flop, root label) of a flop's clock."""
    net = graph.cells[flop]["pins"].get(CLOCK_PIN)
    if net is None:
        return [], "unconnected"
    if net in memo:
        return memo[net]
    gates = []
    seen = set()
    current = net
    while True:
        if current in seen:
            result = (gates, "loop")
            break
        seen.add(current)
        current, driver, _ = graph.back(current)
        if driver is None:
            if current in ("1'b0", "1'b1"):
                result = (gates, "tied")
            elif current is not None and graph.port_of(current):
                result = (gates, current)
            else:
                result = (gates, "undriven")
            break
        cell = graph.cells[driver]["cell"]
        if GATE_CELL.match(cell):
            gates.append(driver)
            current = graph.cells[driver]["pins"].get("CLK")
            continue
        if MUX_CELL.match(cell):
            result = (gates, root_label(graph, driver))
            break
        if TIE_CELL.match(cell):
            result = (gates, "tied")
            break
        if FLOP_CELL.match(cell):
            result = (gates, "divided:" + driver)
            break
        result = (gates, f"untraced:{cell}")
        break
    memo[net] = result
    return result


def root_label(graph, mux):
    """A test clock mux named by the functional clock at its A0."""
    source, driver, _ = graph.back(graph.cells[mux]["pins"].get("A0", ""))
    if driver is None and source and graph.port_of(source):
        return source
    if driver and FLOP_CELL.match(graph.cells[driver]["cell"]):
        return "cfg_clk" if "cfg_divider" in driver else "divided:" + driver
    return "mux:" + mux


def sce_on_scan_en(graph, gate):
    net = graph.cells[gate]["pins"].get("SCE")
    if net is None:
        return False
    source, driver, inversions = graph.back(net)
    return driver is None and source == "scan_en" and inversions % 2 == 0


def bypass_muxes(graph):
    """Kit muxes with test_mode at S and a reset port at A1."""
    found = set()
    for name, entry in graph.cells.items():
        if not MUX_CELL.match(entry["cell"]):
            continue
        select, select_driver, _ = graph.back(entry["pins"].get("S", ""))
        high, high_driver, _ = graph.back(entry["pins"].get("A1", ""))
        if select_driver is None and select == "test_mode" and high_driver is None and high in RESET_PORTS:
            found.add(name)
    return found


# ------------------------------------------------------------------------------
# Data cones
# ------------------------------------------------------------------------------

def is_stop(graph, name):
    cell = graph.cells[name]["cell"]
    return bool(FLOP_CELL.match(cell) or LATCH_CELL.match(cell) or cell.startswith("RM_")
                or TIE_CELL.match(cell) or GATE_CELL.match(cell))


def input_nets(graph, name):
    entry = graph.cells[name]
    return [net for pin, net in entry["pins"].items() if not is_output(entry["cell"], pin)]


def cone_summary(graph, net, memo, bypasses, roots):
    """For a net: (reaches a bypass mux, reaches test_mode or a reset port,
    set of clock roots of the flops it reads). Iterative, memoized."""
    stack = [(net, False)]
    while stack:
        current, expanded = stack.pop()
        if current in memo:
            continue
        driver = graph.driver.get(current)
        if driver is None:
            port = graph.port_of(current)
            test = bool(port) and re.sub(r"\[\d+\]$", "", port) in ("test_mode",) + RESET_PORTS
            memo[current] = (False, test, frozenset())
            continue
        name = driver[0]
        if is_stop(graph, name):
            root = roots.get(name)
            memo[current] = (False, False, frozenset([root]) if root else frozenset())
            continue
        inputs = input_nets(graph, name)
        if not expanded:
            stack.append((current, True))
            stack.extend((child, False) for child in inputs if child not in memo)
            continue
        bypass = name in bypasses
        test = bypass
        clocks = set()
        for child in inputs:
            child_bypass, child_test, child_clocks = memo.get(child, (False, False, frozenset()))
            bypass |= child_bypass
            test |= child_test
            clocks |= child_clocks
        memo[current] = (bypass, test, frozenset(clocks))
    return memo[net]


def reads_own_q(graph, flop):
    """How the flop's own Q (or Q_N) reaches its data cone: "hold" if some
    path avoids XOR and XNOR cells (an enable or a state that can stay),
    "count" if every path passes one (counts and toggles), None if not at all."""
    outputs = {net for pin, net in graph.cells[flop]["pins"].items() if pin in ("Q", "Q_N")}
    start = graph.cells[flop]["pins"].get(DATA_PIN)
    if start is None:
        return None
    found = None
    seen = set()
    stack = [(start, False)]
    while stack and len(seen) < CONE_LIMIT:
        net, through_xor = stack.pop()
        if net in outputs:
            if not through_xor:
                return "hold"
            found = "count"
            continue
        if (net, through_xor) in seen:
            continue
        seen.add((net, through_xor))
        driver = graph.driver.get(net)
        if driver is None or is_stop(graph, driver[0]):
            continue
        xor = bool(XOR_CELL.match(graph.cells[driver[0]]["cell"]))
        stack.extend((child, through_xor or xor) for child in input_nets(graph, driver[0]))
    return found


def clear_in_logic(graph, flop, memo, bypasses, roots):
    net = graph.cells[flop]["pins"].get(CLEAR_PIN)
    if net is None:
        return False
    source, driver, _ = graph.back(net)
    if driver is None:
        return bool(source and graph.port_of(source))
    if TIE_CELL.match(graph.cells[driver]["cell"]):
        return False
    return cone_summary(graph, net, memo, bypasses, roots)[1]


# ------------------------------------------------------------------------------
# Counting
# ------------------------------------------------------------------------------

def unit_label(name, by_instance):
    unit = unit_of_name(name)
    if unit is None:
        return "(spares)" if name.startswith("spare_") else "(top)"
    return unit if by_instance else re.sub(r"\[\d+\]", "[n]", unit)


def count(netlist, by_instance):
    graph = Graph(netlist)
    flops = sorted(name for name, entry in graph.cells.items() if FLOP_CELL.match(entry["cell"]))
    gates = sorted(name for name, entry in graph.cells.items() if GATE_CELL.match(entry["cell"]))
    latches = sum(1 for entry in graph.cells.values() if LATCH_CELL.match(entry["cell"]))
    if not flops:
        raise Failed("the netlist holds no flip-flop")

    memo = {}
    clocks = {flop: clock_of(graph, flop, memo) for flop in flops}
    roots = {flop: root for flop, (_, root) in clocks.items()}
    bypasses = bypass_muxes(graph)
    cones = {}

    rows = {}
    per_flop = []
    gate_flops = defaultdict(list)
    for flop in flops:
        gate_chain, root = clocks[flop]
        unit = unit_label(flop, by_instance)
        row = rows.setdefault(unit, Counter())
        row["flops"] += 1
        if root.startswith(("untraced:", "undriven", "loop", "unconnected", "mux:")):
            reason = "untraced"
        elif gate_chain:
            reason = "gated"
            gate_flops[gate_chain[0]].append(flop)
        elif root == "tied":
            reason = "clock_tied"
        elif (feedback := reads_own_q(graph, flop)) is None:
            reason = "no_enable"
        elif feedback == "count":
            reason = "count"
        else:
            data = graph.cells[flop]["pins"].get(DATA_PIN)
            bypass, _, cone_clocks = cone_summary(graph, data, cones, bypasses, roots) if data else (False, False, frozenset())
            if bypass:
                reason = "reset_bypass"
            elif clear_in_logic(graph, flop, cones, bypasses, roots):
                reason = "clear_logic"
            elif any(clock != root for clock in cone_clocks if clock and clock != "tied"):
                reason = "other_clock"
            else:
                reason = "other"
        row[reason] += 1
        per_flop.append((flop, unit, root, gate_chain[0] if gate_chain else "", reason))

    # a gate counts under the unit that most of its flops are in
    for gate, behind in gate_flops.items():
        units = Counter(unit_label(flop, by_instance) for flop in behind)
        rows[units.most_common(1)[0][0]]["gates"] += 1
    unused = [gate for gate in gates if gate not in gate_flops]
    sce_off = [gate for gate in gates if not sce_on_scan_en(graph, gate)]
    sizes = Counter(len(behind) for behind in gate_flops.values())
    root_counts = Counter((root if not root.startswith("ref_clk[") else "ref_clk[n]",
                           "gated" if chain else "ungated") for _, (chain, root) in clocks.items())
    return {"rows": rows, "per_flop": per_flop, "gates": gates, "unused": unused, "sce_off": sce_off,
            "sizes": sizes, "latches": latches, "bypasses": sorted(bypasses), "roots": root_counts}


# ------------------------------------------------------------------------------
# Report
# ------------------------------------------------------------------------------

def table(result):
    columns = ["flops", "gates", "gated", "ungated"] + [key for key, _ in CLASSES] + ["untraced"]
    titles = ["unit", "flops", "gates", "gated", "ungated"] + [title for _, title in CLASSES] + ["untraced"]
    lines = []
    widths = [max(24, max(len(unit) for unit in result["rows"]))] + [max(7, len(t)) for t in titles[1:]]
    lines.append("  ".join(t.ljust(widths[0]) if i == 0 else t.rjust(widths[i]) for i, t in enumerate(titles)))
    total = Counter()
    for unit in sorted(result["rows"], key=natural):
        row = Counter(result["rows"][unit])
        row["ungated"] = row["flops"] - row["gated"]
        total.update(row)
        lines.append("  ".join([unit.ljust(widths[0])] + [str(row[c]).rjust(widths[i + 1]) for i, c in enumerate(columns)]))
    lines.append("  ".join(["all".ljust(widths[0])] + [str(total[c]).rjust(widths[i + 1]) for i, c in enumerate(columns)]))
    return lines, total


def main():
    parser = argparse.ArgumentParser(description=__doc__, formatter_class=argparse.RawDescriptionHelpFormatter)
    parser.add_argument("netlist")
    parser.add_argument("--by-instance", action="store_true", help="one row per generate instance")
    parser.add_argument("--require-sce", action="store_true", help="fail on a gate whose SCE is not on scan_en")
    parser.add_argument("--allow-no-gates", action="store_true", help="a netlist without clock gates passes")
    parser.add_argument("--list", metavar="CLASS", help="print the flops of one class (gated, no_enable, ...)")
    parser.add_argument("--csv", metavar="FILE", help="write one row per flop")
    args = parser.parse_args()

    try:
        netlist = read_netlist(args.netlist)
        result = count(netlist, args.by_instance)
    except (Unreadable, Failed) as error:
        print(f"FAIL clock_gating: {error}")
        return 1

    print(f"netlist {args.netlist} (top {netlist['top']})")
    lines, total = table(result)
    for line in lines:
        print(line)
    gated, flops = total["gated"], total["flops"]
    print()
    print(f"clock gates {len(result['gates'])}, {len(result['gates']) - len(result['unused'])} driving flops; "
          f"flops gated {gated} of {flops} ({100.0 * gated / flops:.1f}%), ungated {flops - gated}; latches {latches_text(result)}")
    print("flops per gate: " + ", ".join(f"{size} ({n})" for size, n in sorted(result["sizes"].items(), reverse=True)))
    print("by clock root: " + ", ".join(f"{root} {kind} {n}" for (root, kind), n in sorted(result["roots"].items())))
    print(f"reset bypass muxes: {len(result['bypasses'])}; gates with SCE on scan_en: "
          f"{len(result['gates']) - len(result['sce_off'])} of {len(result['gates'])}")

    if args.list:
        for flop, unit, root, gate, reason in result["per_flop"]:
            if reason == args.list:
                print(f"  {reason}\t{unit}\t{root}\t{gate or '-'}\t{flop}")
    if args.csv:
        with open(args.csv, "w", newline="") as handle:
            writer = csv.writer(handle)
            writer.writerow(["flop", "unit", "root", "gate", "class"])
            writer.writerows(result["per_flop"])

    failures = []
    if total["untraced"]:
        failures.append(f"{total['untraced']} flops whose clock does not reach a root")
    if not result["gates"] and not args.allow_no_gates:
        failures.append("no clock gate in the netlist")
    if result["unused"]:
        failures.append(f"{len(result['unused'])} clock gates drive no flop, such as {result['unused'][0]}")
    if args.require_sce and result["sce_off"]:
        failures.append(f"{len(result['sce_off'])} clock gates with SCE off scan_en, such as {result['sce_off'][0]}")
    if failures:
        print("FAIL clock_gating: " + "; ".join(failures))
        return 1
    print("PASS clock_gating")
    return 0


def latches_text(result):
    return str(result["latches"])


if __name__ == "__main__":
    sys.exit(main())
