#!/usr/bin/env python3
# ------------------------------------------------------------------------------
# scan_enable_bad.py - netlist copies with a broken scan enable
# ------------------------------------------------------------------------------
# Writes bad inputs of scripts/check_scan_enable.py from a real netlist into
# OUTPUT, and one good input with an inverter pair. The changed flop is the
# first scan flop by name, so every copy changes the same pin.

import argparse
import os
import re
import sys

SCAN_FLOP = re.compile(r"(sg13g2_sdf\w+)\s+(\\\S+ |[\w$]+)\s*\(([^;]*)\);")

parser = argparse.ArgumentParser()
parser.add_argument("netlist")
parser.add_argument("output")
args = parser.parse_args()

with open(args.netlist) as stream:
    text = stream.read()
flops = sorted(SCAN_FLOP.finditer(text), key=lambda match: match.group(2).strip())
if not flops:
    sys.exit(f"{args.netlist}: no scan flop")
flop = flops[0]
name = flop.group(2).strip().lstrip("\\")
pins = dict((pin, net.strip()) for pin, net in re.findall(r"\.(\w+)\s*\(\s*(\\\S+ |[^()\s]+)\s*\)", flop.group(3)))
enable_net, data_net, reset_net = pins["SCE"], pins["D"], pins["RESET_B"]
header_end = text.index(";", text.index("input scan_en")) + 1


def with_enable(net, cells="", wires=()):
    """The netlist with the flop's SCE on net, and cells added before endmodule."""
    connection = re.compile(r"\.SCE\(\s*" + re.escape(enable_net) + r"\s*\)")
    statement = connection.sub(".SCE(" + net + ")", flop.group(0), count=1)
    changed = text[:flop.start()] + statement + text[flop.end():]
    end = changed.rindex("endmodule")
    changed = changed[:end] + cells + changed[end:]
    declarations = "".join(f"\n wire {wire};" for wire in wires)
    return changed[:header_end] + declarations + changed[header_end:]


def write(file_name, content):
    with open(os.path.join(args.output, file_name), "w") as stream:
        stream.write(content)
    print(f"{file_name}: {name}")


os.makedirs(args.output, exist_ok=True)

# SCE moved to the flop's reset net
write("sce_moved.v", with_enable(reset_net + " "))

# SCE through an AND gate with the flop's data
write("sce_through_gate.v", with_enable(
    "scan_enable_gated",
    f" sg13g2_and2_1 scan_enable_and (.A({enable_net} ),\n    .B({data_net} ),\n"
    "    .X(scan_enable_gated));\n",
    ["scan_enable_gated"]))

# SCE through one inverter, and through a pair, which keeps the polarity
inverter = f" sg13g2_inv_1 scan_enable_inverter (.A({enable_net} ),\n    .Y(scan_enable_inverted));\n"
write("sce_one_inverter.v", with_enable("scan_enable_inverted", inverter, ["scan_enable_inverted"]))
write("sce_inverter_pair.v", with_enable(
    "scan_enable_restored",
    inverter + " sg13g2_inv_1 scan_enable_restorer (.A(scan_enable_inverted),\n    .Y(scan_enable_restored));\n",
    ["scan_enable_inverted", "scan_enable_restored"]))

# Cut in the middle of a cell, as a full disk leaves it
cut = text.index(".SCE(", len(text) * 3 // 5)
write("truncated.v", text[:cut + 3])


# Every scan flop swapped back to its functional twin, as before the scan swap
def unscanned(match):
    connections = re.sub(r"\s*\.(SCE|SCD)\(\s*(\\\S+ |[^()\s]+)\s*\),?", "", match.group(3))
    connections = re.sub(r",\s*$", "", connections.rstrip())
    return f"{match.group(1).replace('sg13g2_sdf', 'sg13g2_df')} {match.group(2)}({connections});"


write("no_scan_flops.v", SCAN_FLOP.sub(unscanned, text))
