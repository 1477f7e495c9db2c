#!/usr/bin/env python3
"""Small placement picture of a routed design, one colour per unit.

Reads the JSON that nextpnr writes with --write and paints every placed
cell at its tile, coloured by the first part of its hierarchical name.
Block RAMs and multipliers are drawn larger so that the floorplan of the
tile engines can be seen, and the outline of every floorplan region is drawn
on top. Writes a PNG with no library beyond zlib.
"""

import argparse
import importlib.util
import json
import os
import re
import struct
import sys
import zlib

COLUMNS, ROWS = 126, 95
SCALE = 6

UNITS = [
    ("backprojector", (214, 39, 40)),
    ("filter", (31, 119, 180)),
    ("front", (44, 160, 44)),
    ("sequencer", (148, 103, 189)),
    ("memory", (255, 127, 14)),
    ("network", (140, 86, 75)),
    ("link", (227, 119, 194)),
    ("fanbeam", (23, 190, 207)),
    ("flash", (188, 189, 34)),
]
OTHER = (127, 127, 127)
BEL = re.compile(r"X(\d+)/Y(\d+)/")


def colour(name):
    for prefix, rgb in UNITS:
        if name.startswith(prefix + ".") or name.startswith(prefix + "_") or ("." + prefix + ".") in name:
            return rgb
    return OTHER


def load_regions(path):
    spec = importlib.util.spec_from_file_location("floorplan", path)
    module = importlib.util.module_from_spec(spec)
    spec.loader.exec_module(module)
    return module.REGIONS


def outline(pixels, width, region):
    x0, y0, x1, y1, prefixes = region[1:6]
    rgb = tuple(c // 2 for c in colour(prefixes[0]))
    left, top = x0 * SCALE, y0 * SCALE
    right, bottom = (x1 + 1) * SCALE - 1, (y1 + 1) * SCALE - 1
    points = [(x, y) for x in range(left, right + 1) for y in (top, bottom)]
    points += [(x, y) for y in range(top, bottom + 1) for x in (left, right)]
    for x, y in points:
        i = (y * width + x) * 3
        pixels[i:i + 3] = bytes(rgb)


def write_png(path, pixels, width, height):
    raw = b"".join(b"\x00" + bytes(pixels[y * width * 3:(y + 1) * width * 3]) for y in range(height))
    def chunk(kind, data):
        return struct.pack(">I", len(data)) + kind + data + struct.pack(">I", zlib.crc32(kind + data) & 0xFFFFFFFF)
    with open(path, "wb") as out:
        out.write(b"\x89PNG\r\n\x1a\n")
        out.write(chunk(b"IHDR", struct.pack(">IIBBBBB", width, height, 8, 2, 0, 0, 0)))
        out.write(chunk(b"IDAT", zlib.compress(raw, 9)))
        out.write(chunk(b"IEND", b""))


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--routed", required=True)
    parser.add_argument("--png", required=True)
    parser.add_argument("--floorplan", default=os.path.join(os.path.dirname(os.path.abspath(__file__)),
                                                            "..", "constraints", "floorplan.py"))
    args = parser.parse_args()
    regions = load_regions(args.floorplan)
    design = json.load(open(args.routed))
    modules = design["modules"]
    top = next(iter(modules))
    width, height = (COLUMNS + 1) * SCALE, (ROWS + 1) * SCALE
    pixels = bytearray([255] * (width * height * 3))
    # DSP rows shaded blue, EBR rows shaded yellow
    for rows, shade in (((10, 34, 58), (215, 225, 245)), ((22, 46, 70, 82), (245, 240, 200))):
        for row in rows:
            for y in range(row * SCALE, (row + 1) * SCALE):
                for x in range(width):
                    pixels[(y * width + x) * 3:(y * width + x) * 3 + 3] = bytes(shade)
    counts = {}
    placed = 0
    for name, cell in modules[top]["cells"].items():
        bel = cell.get("attributes", {}).get("NEXTPNR_BEL")
        if not bel:
            continue
        m = BEL.match(bel)
        if not m:
            continue
        x, y = int(m.group(1)), int(m.group(2))
        rgb = colour(name)
        big = cell["type"] in ("DP16KD", "PDPW16KD", "MULT18X18D", "ALU54B")
        size = SCALE if big else SCALE - 2
        x0, y0 = x * SCALE, y * SCALE
        for dy in range(size):
            row = (y0 + dy) * width
            for dx in range(size):
                i = (row + x0 + dx) * 3
                pixels[i:i + 3] = bytes(rgb)
        counts[rgb] = counts.get(rgb, 0) + 1
        placed += 1
    if not placed:
        sys.exit("placement_png: no placed cell in %s" % args.routed)
    for region in regions:
        outline(pixels, width, region)
    write_png(args.png, pixels, width, height)
    legend = ", ".join("%s %d" % (p, counts.get(c, 0)) for p, c in UNITS) + ", other %d" % counts.get(OTHER, 0)
    print("placement_png: %d cells, %s" % (placed, legend))
    return 0


if __name__ == "__main__":
    sys.exit(main())
