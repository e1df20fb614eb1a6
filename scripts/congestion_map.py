#!/usr/bin/env python3
# ------------------------------------------------------------------------------
# congestion_map.py - picture of global-route overflow
# ------------------------------------------------------------------------------
"""Draws the overflow of a global-route congestion report as a PNG.

Each gcell edge in the report adds its overflow (usage over capacity) to the
pixel under its box; macros and the die outline come from the DEF. Prints the
ten worst windows of 50 um with their overflow and the nets seen most there.
"""

import argparse
import collections
import re
import struct
import sys
import zlib

SCALE = 4.0   # um a pixel


def write_png(path, width, height, pixels):
    rows = b"".join(b"\x00" + bytes(pixels[row * width * 3:(row + 1) * width * 3]) for row in range(height))

    def chunk(kind, data):
        return struct.pack(">I", len(data)) + kind + data + struct.pack(">I", zlib.crc32(kind + data) & 0xFFFFFFFF)

    with open(path, "wb") as handle:
        handle.write(b"\x89PNG\r\n\x1a\n")
        handle.write(chunk(b"IHDR", struct.pack(">IIBBBBB", width, height, 8, 2, 0, 0, 0)))
        handle.write(chunk(b"IDAT", zlib.compress(rows, 9)))
        handle.write(chunk(b"IEND", b""))


def read_def(path):
    die = None
    macros = []
    units = 1000.0
    with open(path) as handle:
        in_components = False
        for line in handle:
            if line.startswith("UNITS DISTANCE MICRONS"):
                units = float(line.split()[3])
            elif line.startswith("DIEAREA"):
                numbers = [float(value) for value in re.findall(r"-?\d+", line)]
                die = (numbers[0] / units, numbers[1] / units, numbers[-2] / units, numbers[-1] / units)
            elif line.startswith("COMPONENTS"):
                in_components = True
            elif line.startswith("END COMPONENTS"):
                break
            elif in_components and "RM_IHPSG13" in line:
                place = re.search(r"\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*(\w+)", line)
                if place:
                    macros.append((float(place[1]) / units, float(place[2]) / units, place[3]))
    if die is None:
        raise SystemExit(f"{path}: no DIEAREA")
    return die, macros


def read_report(path):
    edges = []
    with open(path) as handle:
        text = handle.read()
    for block in text.split("violation type:")[1:]:
        comment = re.search(r"capacity:(\d+)\s+usage:(\d+)\s+congestion:(\d+)", block)
        box = re.search(r"bbox = \(([\d.]+), ([\d.]+)\) - \(([\d.]+), ([\d.]+)\)", block)
        sources = re.search(r"srcs:(.*)", block)
        if not comment or not box:
            raise SystemExit(f"{path}: unreadable entry {block[:120]!r}")
        nets = sources[1].split() if sources else []
        edges.append((tuple(float(value) for value in box.groups()), int(comment[3]), nets))
    return edges


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--report", required=True)
    parser.add_argument("--png", required=True)
    args = parser.parse_args()

    die, macros = read_def(args.def_file)
    edges = read_report(args.report)
    width = int((die[2] - die[0]) / SCALE) + 1
    height = int((die[3] - die[1]) / SCALE) + 1
    heat = [0.0] * (width * height)
    windows = collections.Counter()
    window_nets = collections.defaultdict(collections.Counter)
    for (x0, y0, x1, y1), overflow, nets in edges:
        column = min(width - 1, int((0.5 * (x0 + x1) - die[0]) / SCALE))
        row = min(height - 1, int((0.5 * (y0 + y1) - die[1]) / SCALE))
        heat[row * width + column] += overflow
        window = (int(x0 // 50) * 50, int(y0 // 50) * 50)
        windows[window] += overflow
        for net in nets:
            window_nets[window][net.replace("net:", "").replace("\\", "")] += 1

    peak = max(heat) if edges else 1.0
    pixels = bytearray(width * height * 3)
    for row in range(height):
        for column in range(width):
            value = heat[(height - 1 - row) * width + column] / peak
            index = (row * width + column) * 3
            if value > 0:
                pixels[index:index + 3] = bytes((255, int(255 * (1 - min(1.0, 3 * value))), 0))
            else:
                pixels[index:index + 3] = bytes((235, 235, 235))
    write_png(args.png, width, height, pixels)

    print(f"{len(edges)} gcell edges over capacity, {sum(overflow for _, overflow, _ in edges)} tracks")
    print(f"{len(macros)} macros read from the DEF")
    for (x, y), total in windows.most_common(10):
        common = ", ".join(net for net, _ in window_nets[(x, y)].most_common(4))
        print(f"window ({x:5d}, {y:5d}) um: {total:5d} tracks over, nets {common}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
