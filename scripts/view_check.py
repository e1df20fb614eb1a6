#!/usr/bin/env python3
# ------------------------------------------------------------------------------
# view_check.py - block views at a top against sign-off
# ------------------------------------------------------------------------------
"""Usage: view_check.py --signoff build/signoff/NAME --def 6_final.def
                     --ports slow=FILE --ports typical=FILE --ports fast=FILE
                     [--flat slow=FILE --flat typical=FILE --flat fast=FILE]

Compares the port slacks, forwarded clock phase and insertion that the
views give at an empty top (flow/view_check.tcl) with the block's own
sign-off run on the same layout. With --flat, inputs are compared with the
netlist view timed flat (flow/view_flat.tcl), which is held to sign-off in
turn. Prints the comparison and exits 1 on a difference outside the window,
or on anything that cannot be read.
"""

import argparse
import collections
import hashlib
import json
import os
import re
import sys

# ------------------------------------------------------------------------------
# Limits
# ------------------------------------------------------------------------------

# Top slack less sign-off's, once both count from the same clock edge. A
# model cannot give back the reconvergence credit between a forwarded clock
# and its registers (0.30 ns at slow), so pessimism has the wider bound.
OPTIMISM_LIMIT = 0.100        # ns
PESSIMISM_LIMIT = 0.350       # ns
CLOCK_LIMIT = 0.100           # ns, forwarded clock phase and insertion

# The netlist view timed flat against sign-off's own figure of the same
# input. Flat may read worse by any amount, since sign-off keeps one path a
# register and so misses an input's worst register where another path is
# worse there.
FLAT_LIMIT = 0.050            # ns

# The SDC's derates, which turn the midway latency of a reference pin into
# the late and early latency that sign-off counts a budget from.
LATE, EARLY = 1.05, 0.95

CORNERS = {"slow": ("slow_1p08V_125C", 1.08, 125.0),
           "typical": ("typ_1p20V_25C", 1.20, 25.0),
           "fast": ("fast_1p32V_m40C", 1.32, -40.0)}

# Ports whose func timing no budget of the views describes
LEFT_OUT = {
    "rst_n": "asynchronous, bounded by set_max_delay -ignore_clock_latency",
    "cfg_rst_n": "asynchronous, bounded by set_max_delay -ignore_clock_latency",
    "scan_in": "shift input held off the flops in func; four chains start in reference domains",
}


class Miss(Exception):
    pass


# ------------------------------------------------------------------------------
# Inputs
# ------------------------------------------------------------------------------

def read_signoff(folder, corner):
    path = os.path.join(folder, "timing", "func", CORNERS[corner][0], "sta.tsv")
    if not os.path.exists(path):
        raise Miss(f"{path} not found")
    ports, budgets, references, origins = {}, {}, {}, {}
    sinks = collections.defaultdict(list)
    slacks = collections.defaultdict(dict)
    rows = []
    with open(path) as handle:
        for line in handle:
            rows.append(line.rstrip("\n").split("\t"))
    for row in rows:
        kind = row[0]
        if kind == "port":
            ports[row[1]] = row[2]
        elif kind == "reference":
            references[row[1]] = (row[2], float(row[3]))
        elif kind == "origin":
            origins[row[1]] = float(row[3])
        elif kind == "sink" and not row[2].endswith("/GATE_N"):
            sinks[row[1]].append(float(row[3]))
        elif kind == "sdc" and row[1] in ("set_input_delay", "set_output_delay"):
            port = row[-1].split(":", 1)[1]
            clock = row[row.index("-clock") + 1].split(":", 1)[1]
            pin = row[row.index("-reference_pin") + 1].split(":", 1)[1] if "-reference_pin" in row else None
            budgets[port] = (clock, pin)
    for row in rows:
        if row[0] != "slack":
            continue
        check = {"setup": "setup", "hold": "hold", "output setup": "setup", "output hold": "hold"}.get(row[2])
        end, start = row[5], row[6]
        port = start if ports.get(start) == "input" else end if ports.get(end) == "output" else None
        if check and port:
            slack = float(row[4])
            slacks[port][check] = min(slacks[port].get(check, slack), slack)
    if not ports or not slacks or not references:
        raise Miss(f"{path}: no ports, slacks or reference pins")
    return {"ports": ports, "budgets": budgets, "references": references, "origins": origins,
            "sinks": sinks, "slacks": slacks}


def read_top(path):
    if not os.path.exists(path):
        raise Miss(f"{path} not found")
    top = {"model": {}, "tree": collections.defaultdict(dict), "pin": {}, "forwarded": {},
           "slacks": collections.defaultdict(dict)}
    with open(path) as handle:
        for number, line in enumerate(handle, 1):
            if line.startswith("#") or not line.strip():
                continue
            fields = line.split()
            try:
                if fields[0] == "model" and len(fields) == 3:
                    top["model"][fields[1]] = float(fields[2])
                elif fields[0] == "tree" and len(fields) == 4:
                    top["tree"][fields[1]][fields[2]] = float(fields[3])
                elif fields[0] == "pin" and len(fields) == 3:
                    top["pin"][fields[1]] = float(fields[2])
                elif fields[0] == "forwarded" and len(fields) == 4:
                    top["forwarded"][fields[2]] = float(fields[3])
                elif fields[0] == "slack" and len(fields) == 4:
                    top["slacks"][fields[1]][fields[2]] = float(fields[3])
                else:
                    raise ValueError
            except ValueError:
                raise Miss(f"{path}:{number}: unread line: {line.strip()}")
    return top


def read_flat(path):
    if not os.path.exists(path):
        raise Miss(f"{path} not found")
    flat = collections.defaultdict(dict)
    with open(path) as handle:
        for number, line in enumerate(handle, 1):
            if line.startswith("#") or not line.strip():
                continue
            fields = line.split("\t")
            try:
                if fields[0] != "flat" or len(fields) != 5 or fields[2] not in ("setup", "hold"):
                    raise ValueError
                flat[fields[1]][fields[2]] = float(fields[3])
            except ValueError:
                raise Miss(f"{path}:{number}: unread line: {line.strip()}")
    if not flat:
        raise Miss(f"{path}: no input slacks")
    return flat


# ------------------------------------------------------------------------------
# Comparison
# ------------------------------------------------------------------------------

def group_of(port, direction):
    if port.startswith("s_axi_"):
        return f"s_axi_* {'in' if direction == 'input' else 'out'}puts"
    return re.sub(r"\[\d+\]", "[*]", port)


def expected(signoff, port, check, slack):
    """Sign-off's slack moved to the top's frame, where budgets count from the
    clock at the block's pin. Sign-off counts an input's launch from the
    reference pin's late latency for setup and early for hold, and an
    output's required time likewise."""
    clock, pin = signoff["budgets"][port]
    if pin is None:
        return slack, 0.0
    if clock not in signoff["references"] or signoff["references"][clock][0] != pin:
        raise Miss(f"{port}: reference pin {pin} of {clock} has no latency")
    latency = signoff["references"][clock][1]
    shift = latency * (LATE if check == "setup" else EARLY)
    if signoff["ports"][port] == "input":
        return (slack + shift if check == "setup" else slack - shift), shift
    return (slack - shift if check == "setup" else slack + shift), shift


def flat_inputs(corner, signoff, flat, misses):
    """Inputs' slacks from the flat netlist view, after holding it to every
    figure that sign-off gives an input."""
    inputs = {port for port, direction in signoff["ports"].items()
              if direction == "input" and port in signoff["budgets"] and port.split("[")[0] not in LEFT_OUT}
    unrecorded = recorded_worse = 0
    for port in sorted(inputs):
        for check in ("setup", "hold"):
            slack = signoff["slacks"].get(port, {}).get(check)
            if slack is None:
                unrecorded += check in flat.get(port, {})
            elif check not in flat.get(port, {}):
                misses.append(f"{corner}: {port} {check}: no flat slack against {slack:.3f} from sign-off")
            elif flat[port][check] - slack > FLAT_LIMIT:
                misses.append(f"{corner}: {port} {check}: flat {flat[port][check]:.3f} ns against "
                              f"{slack:.3f} from sign-off")
            elif flat[port][check] - slack < -FLAT_LIMIT:
                recorded_worse += 1
    print(f"flat inputs: {unrecorded} figures without one in sign-off, {recorded_worse} more than "
          f"{FLAT_LIMIT * 1000:.0f} ps worse than sign-off's (another path holds the register there)")
    return {port: checks for port, checks in flat.items() if port in inputs}


def compare(corner, signoff, top, misses, flat=None):
    name, volts, degrees = CORNERS[corner]
    if top["model"].get("nom_voltage") != volts or top["model"].get("nom_temperature") != degrees:
        misses.append(f"{corner}: the model is made for {top['model']} and not {volts} V, {degrees} C")

    print(f"\n{corner} ({name})")
    reference = {port: checks for port, checks in signoff["slacks"].items() if port.split("[")[0] not in LEFT_OUT}
    source = {port: "sign-off" for port in reference}
    if flat is not None:
        for port in [port for port in reference if signoff["ports"][port] == "input"]:
            del reference[port]
        reference.update(flat_inputs(corner, signoff, flat, misses))
        source.update({port: "flat" for port in flat})

    groups = collections.defaultdict(list)
    for port, checks in sorted(reference.items()):
        for check, slack in checks.items():
            if check not in top["slacks"].get(port, {}):
                misses.append(f"{corner}: {port} {check}: no slack at the top")
                continue
            moved, shift = expected(signoff, port, check, slack)
            difference = top["slacks"][port][check] - moved
            groups[(group_of(port, signoff["ports"][port]), check)].append((difference, port, slack, top["slacks"][port][check], shift))
            if not -PESSIMISM_LIMIT <= difference <= OPTIMISM_LIMIT:
                misses.append(f"{corner}: {port} {check}: top {top['slacks'][port][check]:.3f} ns against "
                              f"{moved:.3f} from {source[port]}, {difference:+.3f}")

    print(f"{'ports':24s} {'check':6s} {'n':>4s} {'block':>9s} {'top':>8s} {'latency':>8s} "
          f"{'difference':>16s}")
    for (group, check), items in sorted(groups.items()):
        worst = min(items, key=lambda item: item[2])
        differences = [item[0] for item in items]
        latency = f"{worst[4]:8.3f}" if worst[4] else f"{'-':>8s}"
        print(f"{group:24s} {check:6s} {len(items):4d} {worst[2]:9.3f} {worst[3]:8.3f} {latency} "
              f"{min(differences):+8.3f}{max(differences):+8.3f}")

    # Clock arrivals that the budgets count from
    references = signoff["references"]
    ref_times = [references[f"ref_clk{n}"][1] for n in range(16) if f"ref_clk{n}" in references]
    if "sys_clk" in references and "cfg_clk" in references and ref_times:
        print(f"budgets count from sys_clk {references['sys_clk'][1]:.3f}, cfg_clk {references['cfg_clk'][1]:.3f}, "
              f"ref_clk {min(ref_times):.3f} to {max(ref_times):.3f} ns (midway latency of the reference pin)")

    # Forwarded clock
    if set(top["forwarded"]) != {"late", "early"} or "cfg_clk_o" not in signoff["origins"]:
        misses.append(f"{corner}: cfg_clk_o phase missing at the top or in sign-off")
    else:
        phase = (top["forwarded"]["late"] + top["forwarded"]["early"]) / 2
        difference = phase - signoff["origins"]["cfg_clk_o"]
        print(f"{'cfg_clk_o phase':24s} {'':6s} {'':4s} {signoff['origins']['cfg_clk_o']:9.3f} {phase:8.3f} "
              f"{'':8s} {difference:+8.3f}")
        if abs(difference) > CLOCK_LIMIT:
            misses.append(f"{corner}: cfg_clk_o phase {phase:.3f} ns against {signoff['origins']['cfg_clk_o']:.3f}")

    # Insertion: the model's latest rising-edge path behind the top's
    # driver, against the latest register of the clock's tree in sign-off
    # (for sys_clk, cfg_clk's too). The lockup latches, open while the clock
    # is low, are left out on both sides.
    clocks = {"sys_clk": ("sys_clk", "cfg_clk")}
    clocks.update({f"ref_clk[{n}]": (f"ref_clk{n}",) for n in range(16)})
    differences = {}
    for pin, names in clocks.items():
        tree = top["tree"].get(pin, {})
        latest = [value for clock in names for value in signoff["sinks"].get(clock, [])]
        if set(tree) != {"min", "max"} or pin not in top["pin"] or not latest:
            misses.append(f"{corner}: no insertion for {pin} in the model or in sign-off")
            continue
        differences[pin] = (max(latest), top["pin"][pin] + tree["max"])
        if abs(differences[pin][1] - differences[pin][0]) > CLOCK_LIMIT:
            misses.append(f"{corner}: insertion of {pin} {differences[pin][1]:.3f} ns against "
                          f"{differences[pin][0]:.3f}")
    for label, pins in (("sys_clk", ["sys_clk"]), ("ref_clk[*]", [f"ref_clk[{n}]" for n in range(16)])):
        found = [differences[pin] for pin in pins if pin in differences]
        if found:
            spread = [model - latest for latest, model in found]
            print(f"{'insertion ' + label:24s} {'max':6s} {len(found):4d} {max(f[0] for f in found):9.3f} "
                  f"{max(f[1] for f in found):8.3f} {'-':>8s} {min(spread):+8.3f}{max(spread):+8.3f}")


def same_layout(folder, def_file):
    path = os.path.join(folder, "report.json")
    if not os.path.exists(path):
        raise Miss(f"{path} not found")
    with open(path) as handle:
        report = json.load(handle)
    if "slack" not in report.get("checks", {}):
        raise Miss(f"{path}: the run holds no slack check")
    with open(def_file, "rb") as handle:
        digest = hashlib.sha256(handle.read()).hexdigest()
    if digest not in report.get("inputs", {}).values():
        raise Miss(f"{path}: sign-off ran on another layout than {def_file}")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--signoff", required=True)
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--ports", action="append", required=True, metavar="CORNER=FILE")
    parser.add_argument("--flat", action="append", default=[], metavar="CORNER=FILE")
    args = parser.parse_args()

    misses = []
    try:
        same_layout(args.signoff, args.def_file)
        flats = dict(item.partition("=")[::2] for item in args.flat)
        for item in args.ports:
            corner, _, path = item.partition("=")
            if corner not in CORNERS:
                raise Miss(f"unknown corner {corner}")
            if flats and corner not in flats:
                raise Miss(f"no flat slacks of the {corner} corner")
            flat = read_flat(flats[corner]) if flats else None
            compare(corner, read_signoff(args.signoff, corner), read_top(path), misses, flat)
    except (OSError, ValueError, KeyError, Miss) as error:
        print(f"view check: cannot compare: {error}", file=sys.stderr)
        return 1

    print("\nleft out: " + "; ".join(f"{port} ({reason})" for port, reason in LEFT_OUT.items()))
    for miss in misses:
        print(f"MISS {miss}")
    print(f"view check: {'FAIL' if misses else 'PASS'}, {len(misses)} misses")
    return 1 if misses else 0


if __name__ == "__main__":
    sys.exit(main())
