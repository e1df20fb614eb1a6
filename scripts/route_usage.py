#!/usr/bin/env python3
# ------------------------------------------------------------------------------
# route_usage.py - track fill that detailed routing reached, by layer
# ------------------------------------------------------------------------------
"""Measures how full detailed routing made each layer, gcell by gcell.

Reads the routed wires of a DEF, adds up each layer's wire length inside every
gcell of the given size, and divides it by the track length that the gcell
holds on that layer. Gcells that carry no wire on a layer are left out. Prints,
per layer, the
fill that the fullest gcells reached (percentiles), which is the capacity
the global router may count on there. Exits 1 when the DEF holds no routed wire.
"""

import argparse
import collections
import re
import sys

LAYERS = {"Metal2": ("v", 0.48), "Metal3": ("h", 0.42), "Metal4": ("v", 0.48), "Metal5": ("h", 0.42)}
POINT = re.compile(r"\(\s*(\S+)\s+(\S+)(?:\s+\S+)?\s*\)")


def read(path, gcell):
    units = 1000.0
    die = None
    macros = []
    length = collections.defaultdict(float)
    section = None
    with open(path) as handle:
        for line in handle:
            if line.startswith("UNITS DISTANCE MICRONS"):
                units = float(line.split()[3])
            elif line.startswith("DIEAREA"):
                numbers = [float(value) for value in re.findall(r"-?\d+", line)]
                die = (numbers[0] / units, numbers[1] / units, numbers[-2] / units, numbers[-1] / units)
            elif line.startswith("COMPONENTS"):
                section = "components"
            elif line.startswith("NETS") or line.startswith("SPECIALNETS"):
                section = line.split()[0].lower()
            elif line.startswith("END "):
                section = None
            elif section == "components" and "RM_IHPSG13" in line:
                place = re.search(r"\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*(\w+)", line)
                macros.append((float(place[1]) / units, float(place[2]) / units, place[3]))
            elif section == "nets":
                match = re.search(r"(?:ROUTED|NEW)\s+(Metal\d)\s+(.*)", line)
                if not match or match[1] not in LAYERS:
                    continue
                points = POINT.findall(match[2])
                if len(points) < 2:
                    continue
                x = y = None
                path_points = []
                for px, py in points:
                    x = x if px == "*" else int(px)
                    y = y if py == "*" else int(py)
                    path_points.append((x, y))
                for (x0, y0), (x1, y1) in zip(path_points, path_points[1:]):
                    add_segment(length, match[1], x0, y0, x1, y1, int(round(gcell * units)))
    if die is None:
        raise SystemExit(f"{path}: no DIEAREA")
    return die, macros, {key: value / units for key, value in length.items()}


def add_segment(length, layer, x0, y0, x1, y1, gcell):
    """Adds a straight wire, cut at gcell edges; coordinates in database units."""
    if x0 == x1:
        low, high = sorted((y0, y1))
        column = x0 // gcell
        for row in range(low // gcell, high // gcell + 1):
            part = min(high, (row + 1) * gcell) - max(low, row * gcell)
            if part > 0:
                length[(layer, column, row)] += part
    elif y0 == y1:
        low, high = sorted((x0, x1))
        row = y0 // gcell
        for column in range(low // gcell, high // gcell + 1):
            part = min(high, (column + 1) * gcell) - max(low, column * gcell)
            if part > 0:
                length[(layer, column, row)] += part


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("def_file")
    parser.add_argument("--gcell", type=float, default=7.2, help="um")
    args = parser.parse_args()

    die, macros, length = read(args.def_file, args.gcell)
    if not length:
        print(f"{args.def_file}: no routed wire on Metal2 to Metal5")
        return 1

    print(f"{'layer':<8} {'gcells':>7} {'mean':>6} {'p90':>6} {'p99':>6} {'p99.9':>6} {'max':>6}")
    for layer, (direction, pitch) in LAYERS.items():
        capacity = args.gcell * (args.gcell / pitch)
        fills = sorted(value / capacity for (name, column, row), value in length.items()
                       if name == layer)
        if not fills:
            print(f"{layer:<8} no wires")
            continue

        def percentile(share):
            return fills[min(len(fills) - 1, int(share * len(fills)))]

        print(f"{layer:<8} {len(fills):>7} {sum(fills) / len(fills):>6.2f} {percentile(0.90):>6.2f} "
              f"{percentile(0.99):>6.2f} {percentile(0.999):>6.2f} {fills[-1]:>6.2f}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
