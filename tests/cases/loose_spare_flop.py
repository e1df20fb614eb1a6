#!/usr/bin/env python3
# ------------------------------------------------------------------------------
# loose_spare_flop.py - placed DEF copy with one spare flop's clock open
# ------------------------------------------------------------------------------
# Writes a bad input for the floorplan check: the first spare flop loses the
# tie on its clock pin, so it is no longer tied off and the check must miss.

import argparse
import os
import re
import sys

parser = argparse.ArgumentParser()
parser.add_argument("placed_def")
parser.add_argument("output")
args = parser.parse_args()

with open(args.placed_def) as stream:
    text = stream.read()

flop = re.search(r"^\s+- (spare_\d+_\d+_flop) ", text, re.M)
if not flop:
    sys.exit("no spare flop in " + args.placed_def)
connection = re.compile(r"\( " + re.escape(flop.group(1)) + r" CLK \)\s*")
text, count = connection.subn("", text)
if count != 1:
    sys.exit("clock pin of %s found %d times" % (flop.group(1), count))

os.makedirs(os.path.dirname(os.path.abspath(args.output)), exist_ok=True)
with open(args.output, "w") as stream:
    stream.write(text)
print("%s: clock pin of %s left open" % (args.output, flop.group(1)))
