#!/usr/bin/env python3
# ------------------------------------------------------------------------------
# skip_scan_flop.py - netlist copy with one scan flop bypassed
# ------------------------------------------------------------------------------
# Writes a bad input for the scan shift simulation: the flop after position
# POSITION of chain CHAIN takes its scan input from the net before that flop,
# so the chain loses one flop.

import argparse
import os
import re
import sys

sys.path.insert(0, os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", "..", "scripts"))
from scan_shift_sim import Netlist, trace_chain  # noqa: E402

parser = argparse.ArgumentParser()
parser.add_argument("netlist")
parser.add_argument("output")
parser.add_argument("--chain", type=int, default=5)
parser.add_argument("--position", type=int, default=400)
args = parser.parse_args()

netlist = Netlist(args.netlist)
members, lockups, inversion = trace_chain(netlist, args.chain)

# first flop from POSITION on whose successor takes its Q straight
for index in range(args.position, len(members) - 1):
    skipped, successor = members[index], members[index + 1]
    if netlist.pins[successor]["SCD"] == netlist.pins[skipped]["Q"]:
        break
else:
    sys.exit("no directly joined pair of flops after position %d" % args.position)

old_net = netlist.pins[successor]["SCD"]
new_net = netlist.pins[skipped]["SCD"]

with open(args.netlist) as stream:
    text = stream.read()
start = text.index(" " + successor + " ")
end = text.index(";", start)
statement = text[start:end]
pin = re.compile(r"\.SCD\(" + re.escape(old_net) + r"\s*\)")
if len(pin.findall(statement)) != 1:
    sys.exit("SCD of %s not found" % successor)
separator = " " if new_net.startswith("\\") else ""
statement = pin.sub(lambda match: ".SCD(" + new_net + separator + ")", statement)

os.makedirs(os.path.dirname(os.path.abspath(args.output)), exist_ok=True)
with open(args.output, "w") as stream:
    stream.write(text[:start] + statement + text[end:])
print("chain %d: %s bypassed, %s takes %s" % (args.chain, skipped, successor, new_net))
