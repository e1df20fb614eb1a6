#!/usr/bin/env python3
# ------------------------------------------------------------------------------
# cut_reset_sync.py - netlist copy with a reset synchronizer left undriven
# ------------------------------------------------------------------------------
# Writes a bad input for the reset X simulation: the output pin of the
# second stage of one reset synchronizer is disconnected, so that its net
# floats and every register behind it sees an unknown reset.

import argparse
import os
import re
import sys

parser = argparse.ArgumentParser()
parser.add_argument("netlist")
parser.add_argument("output")
parser.add_argument("--instance", default="u_clock_reset.u_cfg_reset.u_sync.second_stage")
args = parser.parse_args()

with open(args.netlist) as stream:
    text = stream.read()

# the synchronizer flop keeps its RTL name with a suffix from synthesis
pattern = re.compile(r"(\n\s*\w+\s+\\" + re.escape(args.instance) + r"\$\S*\s*\()([^;]*);")
matches = pattern.findall(text)
if len(matches) != 1:
    sys.exit("%d instances named %s" % (len(matches), args.instance))

def cut(match):
    pins, count = re.subn(r"\.Q\((\\\S+\s|[^()\s]+)\s*\)", ".Q()", match.group(2))
    if count != 1:
        sys.exit("no Q pin on %s" % args.instance)
    return match.group(1) + pins + ";"

text = pattern.sub(cut, text)
os.makedirs(os.path.dirname(os.path.abspath(args.output)), exist_ok=True)
with open(args.output, "w") as stream:
    stream.write(text)
print("%s: Q disconnected" % args.instance)
