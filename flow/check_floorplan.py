#!/usr/bin/env python3
"""Cells placed outside their floorplan region, from the JSON that nextpnr writes.

constraints/floorplan.py marks every constrained cell with the attribute
FLOORPLAN_REGION. A design with no marked cell fails, because then the
floorplan was not applied. The tile engines' block RAMs and multipliers
must be inside their regions, which keep each lane by its banks and
multipliers. Any other cell may sit up to STRAY_TILES tiles past its region's
edge, because the static placer treats regions as strong but not absolute:
on run 8 it left 5 to 26 cells per seed outside, up to 10 tiles out and one
of them a front-end block RAM. A cell further out fails.
"""

import argparse
import importlib.util
import json
import os
import re
import sys

HERE = os.path.dirname(os.path.abspath(__file__))
BEL = re.compile(r"X(\d+)/Y(\d+)/")
BLOCKS = ("DP16KD", "MULT18X18D")
STRAY_TILES = 10


def load_regions(path):
    spec = importlib.util.spec_from_file_location("floorplan", path)
    module = importlib.util.module_from_spec(spec)
    spec.loader.exec_module(module)
    return {r[0]: r[1:5] for r in module.REGIONS}


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--placed", required=True, help="JSON written by nextpnr with --write")
    parser.add_argument("--floorplan", default=os.path.join(HERE, "..", "constraints", "floorplan.py"))
    parser.add_argument("--list", type=int, default=10, help="cells outside listed")
    args = parser.parse_args()
    regions = load_regions(args.floorplan)
    design = json.load(open(args.placed))
    modules = design["modules"]
    cells = modules[next(iter(modules))]["cells"]

    checked = 0
    outside = []
    per_region = {name: [0, 0] for name in regions}
    for name, cell in cells.items():
        attributes = cell.get("attributes", {})
        region = attributes.get("FLOORPLAN_REGION")
        if region is None:
            continue
        if region not in regions:
            sys.exit("check_floorplan: %s is marked with unknown region %s" % (name, region))
        bel = attributes.get("NEXTPNR_BEL")
        m = BEL.match(bel or "")
        if not m:
            sys.exit("check_floorplan: %s of region %s is not placed" % (name, region))
        x, y = int(m.group(1)), int(m.group(2))
        x0, y0, x1, y1 = regions[region]
        checked += 1
        per_region[region][0] += 1
        if not (x0 <= x <= x1 and y0 <= y <= y1):
            per_region[region][1] += 1
            distance = max(x0 - x, x - x1, y0 - y, y - y1)
            outside.append((name, region, x, y, distance, cell["type"]))
    if not checked:
        sys.exit("check_floorplan: no cell carries FLOORPLAN_REGION in %s" % args.placed)
    for region, (count, out) in per_region.items():
        print("region %-10s %6d cells  %5d outside" % (region, count, out))
    outside.sort(key=lambda item: -item[4])
    for name, region, x, y, distance, kind in outside[:args.list]:
        print("outside  %s  region %s  at X%d/Y%d, %d tiles out" % (name, region, x, y, distance))
    blocks = [item for item in outside if item[5] in BLOCKS and item[1].startswith("engine")]
    far = [item for item in outside if item[4] > STRAY_TILES]
    failed = bool(blocks or far)
    print("check_floorplan: %d cells checked, %d outside their region (%d engine block RAMs or multipliers, "
          "%d more than %d tiles out): %s"
          % (checked, len(outside), len(blocks), len(far), STRAY_TILES, "FAIL" if failed else "PASS"))
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
