#!/usr/bin/env python3
# ------------------------------------------------------------------------------
# scan_shift_sim.py - scan shift simulation of every chain
# ------------------------------------------------------------------------------

import argparse
import os
import re
import shutil
import subprocess
import sys
import time

CHAINS = 8
REPOSITORY = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
BENCH = os.path.join(REPOSITORY, "tests", "scan_shift_tb.sv")
SRAM_SIZES = ("256x64", "256x48", "256x32")
PASS_THROUGH = ("sg13g2_buf_", "sg13g2_dlygate", "sg13g2_inv_")

# ------------------------------------------------------------------------------
# Netlist
# ------------------------------------------------------------------------------

INSTANCE = re.compile(r"^\s*(\w+)\s+(\\\S+|\w+)\s*\((.*)\)\s*$", re.S)
PIN = re.compile(r"\.(\w+)\s*\(\s*(\\\S+\s|[^()\s]+)?\s*\)")


class Netlist:
    def __init__(self, path):
        self.cells = {}
        self.pins = {}
        self.loads = {}
        self.driver = {}
        self.inputs = set()
        self.outputs = set()
        with open(path) as stream:
            text = stream.read()
        body = text[text.index(";") + 1:text.rindex("endmodule")]
        for statement in body.split(";"):
            statement = statement.strip()
            if not statement:
                continue
            word = statement.split(None, 1)[0]
            if word in ("input", "output", "wire"):
                self._declare(word, statement)
                continue
            match = INSTANCE.match(statement)
            if not match:
                raise ValueError("unparsed statement: " + statement[:80])
            cell, name, connections = match.groups()
            name = name.strip()
            pins = {}
            for pin, net in PIN.findall(connections):
                if net:
                    pins[pin] = net.strip()
            self.cells[name] = cell
            self.pins[name] = pins
            for pin, net in pins.items():
                if is_output_pin(cell, pin):
                    self.driver[net] = (name, pin)
                else:
                    self.loads.setdefault(net, []).append((name, pin))

    def _declare(self, word, statement):
        match = re.match(r"(input|output|wire)\s*(\[(\d+):(\d+)\])?\s*(\\\S+|\w+)", statement)
        if not match:
            raise ValueError("unparsed declaration: " + statement[:80])
        if word == "wire":
            return
        kind, bus, high, low, name = match.groups()
        names = [name]
        if bus:
            names = ["%s[%d]" % (name, bit) for bit in range(int(low), int(high) + 1)]
        (self.inputs if kind == "input" else self.outputs).update(names)


def is_output_pin(cell, pin):
    if cell.startswith("RM_IHPSG13"):
        return pin.startswith("A_DOUT")
    return pin in ("X", "Y", "Q", "Q_N", "GCLK", "L_HI", "L_LO")


def is_scan_flop(cell):
    return cell.startswith("sg13g2_sdf")


def is_lockup(cell):
    return cell.startswith("sg13g2_dl")


# ------------------------------------------------------------------------------
# Chains
# ------------------------------------------------------------------------------

def chain_successors(netlist, net):
    """Scan pins and scan_out ports reached from net through buffers and
    inverters, each with the count of inversions on the way."""
    found = []
    pending = [(net, 0)]
    seen = set()
    while pending:
        net, inversions = pending.pop()
        if net in seen:
            continue
        seen.add(net)
        if net in netlist.outputs and net.startswith("scan_out["):
            found.append(("port", net, inversions))
        for name, pin in netlist.loads.get(net, []):
            cell = netlist.cells[name]
            if cell.startswith(PASS_THROUGH):
                output = "Y" if cell.startswith("sg13g2_inv_") else "X"
                step = 1 if cell.startswith("sg13g2_inv_") else 0
                if output in netlist.pins[name]:
                    pending.append((netlist.pins[name][output], inversions + step))
            elif is_scan_flop(cell) and pin == "SCD":
                found.append(("flop", name, inversions))
            elif is_lockup(cell) and pin == "D":
                found.append(("lockup", name, inversions))
    return found


def trace_chain(netlist, chain):
    port = "scan_in[%d]" % chain
    if port not in netlist.inputs:
        raise ValueError("no port " + port)
    members = []
    lockups = 0
    inversions = 0
    net = port
    while True:
        found = chain_successors(netlist, net)
        if len(found) != 1:
            where = members[-1] if members else port
            raise ValueError("chain %d: %d scan loads after %s" % (chain, len(found), where))
        kind, name, steps = found[0]
        inversions += steps
        if kind == "port":
            if name != "scan_out[%d]" % chain:
                raise ValueError("chain %d ends on %s" % (chain, name))
            return members, lockups, inversions % 2
        if name in members:
            raise ValueError("chain %d loops at %s" % (chain, name))
        if kind == "lockup":
            lockups += 1
        else:
            members.append(name)
        net = netlist.pins[name].get("Q")
        if net is None:
            raise ValueError("chain %d: %s has no Q" % (chain, name))


def reset_source(netlist, flop):
    """First cell behind a flop's RESET_B that is not a buffer or inverter."""
    net = netlist.pins[flop].get("RESET_B")
    while net is not None:
        if net in netlist.inputs:
            return "port"
        if net not in netlist.driver:
            return "undriven"
        name, pin = netlist.driver[net]
        cell = netlist.cells[name]
        if not cell.startswith(PASS_THROUGH):
            return "tie" if cell.startswith("sg13g2_tie") else "logic"
        net = netlist.pins[name].get("A")
    return "undriven"


def stitch_report(path):
    lengths = {}
    with open(path) as stream:
        for line in stream:
            match = re.match(r"chain (\d+)\s+flops\s+(\d+)\s+lockups\s+(\d+)", line)
            if not match:
                raise ValueError("unparsed line in %s: %s" % (path, line.strip()))
            lengths[int(match.group(1))] = int(match.group(2))
    if sorted(lengths) != list(range(CHAINS)):
        raise ValueError("%s lists chains %s" % (path, sorted(lengths)))
    return lengths


# ------------------------------------------------------------------------------
# Cell models
# ------------------------------------------------------------------------------

# read_liberty leaves the integrated clock gates out, because their latch is
# given as a state table.
CLOCK_GATES = """
module sg13g2_slgcp_1 (GATE, SCE, CLK, GCLK);
  input GATE, SCE, CLK;
  output GCLK;
  reg enable;
  always @*
    if (!CLK) enable = GATE | SCE;
  assign GCLK = CLK & enable;
endmodule

module sg13g2_lgcp_1 (GATE, CLK, GCLK);
  input GATE, CLK;
  output GCLK;
  reg enable;
  always @*
    if (!CLK) enable = GATE;
  assign GCLK = CLK & enable;
endmodule
"""


def write_cell_models(work, liberty, latch_delay):
    cells = os.path.join(work, "cells.v")
    command = ["yosys", "-q", "-p",
               "read_liberty -ignore_miss_func %s; write_verilog -noattr %s" % (liberty, cells)]
    run_logged(command, os.path.join(work, "cells.log"), 300)

    # Latches get an output delay over an ideal clock tree. Without it a
    # lockup latch that opens on the capturing edge passes its new bit to the
    # next flop in the same instant, which hides a one-cycle slip. Flops need
    # none in this simulator, and a delay on each of them makes the build
    # several times slower.
    with open(cells) as stream:
        text = stream.read()
    modules = re.split(r"(?m)^(?=module )", text)
    for index, module in enumerate(modules):
        if re.match(r"module sg13g2_dl", module):
            modules[index] = re.sub(r"(?m)^(\s*)assign (Q|Q_N) = ",
                                    r"\1assign #%g \2 = " % latch_delay, module)
    with open(cells, "w") as stream:
        stream.write("`timescale 1ns / 1ps\n" + "".join(modules))
    gates = os.path.join(work, "clock_gates.v")
    with open(gates, "w") as stream:
        stream.write(CLOCK_GATES)
    return [cells, gates]


# ------------------------------------------------------------------------------
# Runs
# ------------------------------------------------------------------------------

class RunError(Exception):
    pass


def run_logged(command, log, timeout):
    with open(log, "w") as stream:
        try:
            result = subprocess.run(command, stdout=stream, stderr=subprocess.STDOUT,
                                    timeout=timeout)
        except FileNotFoundError:
            raise RunError("%s not found" % command[0])
        except subprocess.TimeoutExpired:
            raise RunError("%s timed out after %d s, see %s" % (command[0], timeout, log))
    if result.returncode != 0:
        with open(log) as stream:
            tail = stream.read().splitlines()[-15:]
        raise RunError("%s exited %d, see %s\n%s" % (command[0], result.returncode, log,
                                                      "\n".join(tail)))


def build_bench(work, netlist_path, models, threads, timeout):
    sram = os.path.join(os.environ.get("PDK_ROOT", "/opt/pdk"),
                        "ihp-sg13g2/libs.ref/sg13g2_sram/verilog")
    sources = [BENCH, os.path.abspath(netlist_path)] + models
    sources.append(os.path.join(sram, "RM_IHPSG13_1P_core_behavioral_bm_bist.v"))
    for size in SRAM_SIZES:
        sources.append(os.path.join(sram, "RM_IHPSG13_1P_%s_c2_bm_bist.v" % size))
    for source in sources:
        if not os.path.isfile(source):
            raise RunError("missing " + source)
    build = os.path.join(work, "obj")
    shutil.rmtree(build, ignore_errors=True)
    command = ["verilator", "--binary", "--timing", "-j", str(threads),
               "--build-jobs", str(threads), "-Wno-fatal", "-Wno-lint", "-Wno-style",
               "-Wno-MULTIDRIVEN", "--x-assign", "unique", "--x-initial", "unique",
               "--timescale", "1ns/1ps", "-DFUNCTIONAL", "--top-module", "scan_shift_tb",
               "-Mdir", build] + sources
    run_logged(command, os.path.join(work, "build.log"), timeout)
    return os.path.join(build, "Vscan_shift_tb")


def run_bench(work, binary, lengths, inversions, seed, timeout):
    command = [binary, "+verilator+rand+reset+2", "+verilator+seed+%d" % seed,
               "+seed=%d" % seed]
    for chain in range(CHAINS):
        command += ["+length%d=%d" % (chain, lengths[chain]),
                    "+invert%d=%d" % (chain, inversions[chain])]
    log = os.path.join(work, "run.log")
    run_logged(command, log, timeout)
    with open(log) as stream:
        return stream.read().splitlines()


RESULT = re.compile(r"chain (\d+) length (\d+) random (\d+) errors (\d+) "
                    r"alternating (\d+) errors (\d+) measured (-?\d+)$")


def parse_results(lines):
    results = {}
    done = False
    for line in lines:
        if line.startswith("SCAN FAIL"):
            raise RunError("bench: " + line)
        match = RESULT.match(line.strip())
        if match:
            values = [int(value) for value in match.groups()]
            results[values[0]] = values[1:]
        elif line.startswith("SCAN DONE"):
            done = True
    if not done or sorted(results) != list(range(CHAINS)):
        raise RunError("bench ended without a result for every chain")
    return results


# ------------------------------------------------------------------------------
# Main
# ------------------------------------------------------------------------------

def main():
    parser = argparse.ArgumentParser(description="Scan shift simulation of every chain.")
    parser.add_argument("netlist")
    parser.add_argument("--chains", help="stitch report (default: scan_chains.txt beside the netlist)")
    parser.add_argument("--work", help="build folder (default: build/scansim/NETLIST_NAME)")
    parser.add_argument("--liberty", default=os.path.join(
        os.environ.get("PDK_ROOT", "/opt/pdk"),
        "ihp-sg13g2/libs.ref/sg13g2_stdcell/lib/sg13g2_stdcell_typ_1p20V_25C.lib"))
    parser.add_argument("--latch-delay", type=float, default=0.1, help="output delay of latches, ns")
    parser.add_argument("--threads", type=int, default=4)
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--timeout", type=int, default=1800, help="seconds for build and for run")
    args = parser.parse_args()

    stem = os.path.splitext(os.path.basename(args.netlist))[0]
    work = os.path.abspath(args.work or os.path.join(REPOSITORY, "build", "scansim", stem))
    chains_path = args.chains or os.path.join(os.path.dirname(args.netlist), "scan_chains.txt")
    os.makedirs(work, exist_ok=True)
    start = time.time()
    failed = False

    try:
        # chains in the netlist against the stitch report
        netlist = Netlist(args.netlist)
        planned = stitch_report(chains_path)
        traced = {}
        trace_errors = {}
        for chain in range(CHAINS):
            try:
                traced[chain] = trace_chain(netlist, chain)
            except ValueError as error:
                trace_errors[chain] = str(error)
                traced[chain] = ([], 0, 0)
        on_chains = set()
        for members, lockups, inversion in traced.values():
            on_chains.update(members)
        off_chains = sorted(name for name, cell in netlist.cells.items()
                            if is_scan_flop(cell) and name not in on_chains)
        if off_chains and not trace_errors:
            for name in off_chains[:5]:
                print("scan flop on no chain: %s" % name)
            print("%d scan flops on no chain" % len(off_chains))
            failed = True
        print("netlist read and chains traced in %.0f s" % (time.time() - start))

        # simulation
        models = write_cell_models(work, args.liberty, args.latch_delay)
        binary = build_bench(work, args.netlist, models, args.threads, args.timeout)
        built = time.time()
        print("bench built in %.0f s" % (built - start))
        inversions = {chain: traced[chain][2] for chain in range(CHAINS)}
        results = parse_results(run_bench(work, binary, planned, inversions, args.seed,
                                          args.timeout))
        print("shift simulated in %.0f s" % (time.time() - built))
    except (OSError, ValueError, RunError) as error:
        print("error: %s" % error)
        print("FAIL scan shift simulation of %s did not run" % args.netlist)
        return 2

    # one line per chain
    for chain in range(CHAINS):
        members, lockups, inversion = traced[chain]
        length, random_checked, random_errors, toggle_checked, toggle_errors, measured = results[chain]
        reset_from_logic = sum(1 for flop in members if reset_source(netlist, flop) == "logic")
        verdict = "ok"
        notes = []
        if chain in trace_errors:
            notes.append("trace: " + trace_errors[chain])
        elif len(members) != planned[chain]:
            notes.append("netlist holds %d flops, stitch report %d" % (len(members), planned[chain]))
        if random_errors or toggle_errors:
            if measured >= 0:
                notes.append("bits arrive after %d cycles" % measured)
            else:
                notes.append("no delay within 3 cycles of %d matches" % length)
        if random_checked < 2 * length or toggle_checked < 2 * length:
            notes.append("too few bits compared")
        if notes:
            verdict = "FAIL " + ", ".join(notes)
            failed = True
        print("chain %d  flops %4d  lockups %d  reset from logic %3d  random %4d bits %4d wrong"
              "  alternating %4d bits %4d wrong  %s"
              % (chain, len(members), lockups, reset_from_logic, random_checked, random_errors,
                 toggle_checked, toggle_errors, verdict))

    total = time.time() - start
    if failed:
        print("FAIL scan shift of %s (%.0f s)" % (args.netlist, total))
        return 1
    print("PASS scan shift of %s, %d chains, %d flops (%.0f s)"
          % (args.netlist, CHAINS, len(on_chains), total))
    return 0


if __name__ == "__main__":
    sys.exit(main())
