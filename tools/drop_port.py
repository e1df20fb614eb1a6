#!/usr/bin/env python3
# ------------------------------------------------------------------------------
# drop_port.py - turn a port of a flat netlist into a wire
# ------------------------------------------------------------------------------
"""Usage: drop_port.py PORT NETLIST OUTPUT

The port leaves the module's port list and its declaration becomes a wire,
so that its logic stays and only the output is left out of the comparison.
"""

import re
import sys


def main():
    if len(sys.argv) != 4:
        sys.exit(__doc__)
    port, source, target = sys.argv[1:]
    text = open(source).read()

    header = re.search(r"module\s+\S+\s*\((.*?)\);", text, re.S)
    if not header:
        sys.exit(f"drop_port: no module header in {source}")
    names = [name.strip() for name in header.group(1).split(",")]
    if port not in names:
        sys.exit(f"drop_port: {port} is not a port of {source}")
    kept = ",\n    ".join(name for name in names if name != port)
    text = text[:header.start(1)] + kept + text[header.end(1):]

    declaration = re.compile(r"^(\s*)output(\s+(?:\[[^\]]*\]\s*)?)" + re.escape(port) + r"\s*;", re.M)
    text, count = declaration.subn(r"\1wire\2" + port + ";", text)
    if count != 1:
        sys.exit(f"drop_port: {port} has {count} output declarations in {source}")

    open(target, "w").write(text)


if __name__ == "__main__":
    main()
