#!/usr/bin/env python3
"""Picture of the overused wires per tile from a router2 heat map.

nextpnr-ecp5 --router router2 --router2-heatmap PREFIX writes
PREFIX_congestion_by_coordinate_N.csv after each pass N, one line per tile
column. This paints each tile by its count of overused wires (black none,
red to yellow more), prints the sums over 8 x 8 tile squares, and draws the
floorplan regions on top.
"""

import argparse
import os
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
from placement_png import COLUMNS, ROWS, SCALE, load_regions, outline, write_png  # noqa: E402


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--csv", required=True)
    parser.add_argument("--png", required=True)
    parser.add_argument("--floorplan", default=os.path.join(os.path.dirname(os.path.abspath(__file__)),
                                                            "..", "constraints", "floorplan.py"))
    parser.add_argument("--full-scale", type=float, default=12.0, help="overused wires of a yellow tile")
    args = parser.parse_args()

    count = []
    with open(args.csv) as f:
        for line in f:
            count.append([float(v) for v in line.strip().split(",") if v != ""])
    columns, rows = len(count), max(map(len, count))
    if columns < COLUMNS or rows < ROWS:
        sys.exit("congestion_png: %s covers %d x %d tiles, fewer than the device" % (args.csv, columns, rows))
    for column in count:
        column.extend([0.0] * (rows - len(column)))
    if not any(any(column) for column in count):
        sys.exit("congestion_png: %s has no overused wire" % args.csv)

    width, height = columns * SCALE, rows * SCALE
    pixels = bytearray(width * height * 3)
    for x in range(columns):
        for y in range(rows):
            level = min(count[x][y] / args.full_scale, 1.0)
            rgb = (0, 0, 0) if count[x][y] == 0 else (int(120 + 135 * min(2 * level, 1.0)),
                                                       int(255 * max(2 * level - 1, 0.0)), 0)
            for dy in range(SCALE):
                start = ((y * SCALE + dy) * width + x * SCALE) * 3
                pixels[start:start + 3 * SCALE] = bytes(rgb) * SCALE
    for region in load_regions(args.floorplan):
        outline(pixels, width, region)
    write_png(args.png, pixels, width, height)

    print("overused wires in 8 x 8 tile squares, x across, y down")
    for y0 in range(0, rows, 8):
        print(" ".join("%5d" % sum(count[x][y] for x in range(x0, min(x0 + 8, columns))
                                   for y in range(y0, min(y0 + 8, rows))) for x0 in range(0, columns, 8)))
    print("total %d" % sum(map(sum, count)))


if __name__ == "__main__":
    main()
