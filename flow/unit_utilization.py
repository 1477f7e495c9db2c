#!/usr/bin/env python3
"""Per-unit utilisation from the hierarchical statistics of synthesis.

Reads the 'stat' output that flow/synth.sh writes before flattening, adds
every module's own cells to the unit that contains it, and compares each
unit with the unit table of the architecture. A LUT is a LUT4, two for a
CCU2C carry cell, and four for a TRELLIS_DPR16X4 distributed RAM, whose
slice is taken whole. A unit that is not found stops the run, except the
units added after shipping image 1.0 (the flash writer and the fan-beam
units). With --base, the statistics of shipping image 1.0, it prints what
the upgrade adds unit by unit, and with --cap it fails when the added LUTs
exceed the cap.
"""

import argparse
import re
import sys

UNITS = [
    # module, description, LUTs, EBR, multipliers (the architecture's table)
    ("link_top", "LVDS receiver, deskew, framing, CRC", 2500, 4, 0),
    ("front_top", "Offset and gain correction, row formatter", 1500, 24, 1),
    ("filter_top", "Ramp filter, 1,024-point FFT pair, kernel multiply", 9500, 26, 40),
    ("mem_top", "SDRAM controller, arbiter, row and image DMA", 4000, 8, 0),
    ("bp_top", "Four tile engines with segment crossbar", 31000, 96, 64),
    ("net_top", "Gigabit MAC, UDP, register bridge", 3500, 6, 0),
    ("seq_top", "Sequencer, trig tables, registers, counters", 1500, 2, 0),
]
# units added after shipping image 1.0, with no table of their own
UPGRADE_UNITS = [
    ("flash_writer", "Configuration flash writer", 0, 0, 0),
    ("rebin_top", "Rebinning unit, tables and checks", 0, 0, 0),
    ("fan_writer", "Fan-row writer", 0, 0, 0),
]
KINDS = ["LUT4", "CCU2C", "TRELLIS_DPR16X4", "TRELLIS_FF", "DP16KD", "PDPW16KD", "MULT18X18D"]


def base_name(module):
    if module.startswith("$paramod"):
        return module.split("\\")[1] if "\\" in module else module
    return module


def parse(path):
    text = open(path).read()
    modules = {}
    for m in re.finditer(r"^=== (.+?) ===\n(.*?)(?=^=== |\Z)", text, re.S | re.M):
        name, body = m.group(1), m.group(2)
        if name == "design hierarchy":
            continue
        cells = {}
        subs = {}
        for line in body.splitlines():
            mm = re.match(r"^\s+(\d+)\s+(\S+)\s*$", line)
            if not mm:
                continue
            count, kind = int(mm.group(1)), mm.group(2)
            if kind in KINDS:
                cells[kind] = cells.get(kind, 0) + count
            elif kind.startswith("$paramod") or re.match(r"^[a-z][a-z0-9_]*$", kind):
                subs[kind] = subs.get(kind, 0) + count
        modules[name] = (cells, subs)
    if not modules:
        sys.exit("unit_utilization: no module statistics in %s" % path)
    return modules


def total(modules, name, memo):
    if name in memo:
        return memo[name]
    cells, subs = modules.get(name, ({}, {}))
    result = dict(cells)
    for sub, count in subs.items():
        if sub not in modules:
            continue
        for kind, value in total(modules, sub, memo).items():
            result[kind] = result.get(kind, 0) + count * value
    memo[name] = result
    return result


def luts(cells):
    return cells.get("LUT4", 0) + 2 * cells.get("CCU2C", 0) + 4 * cells.get("TRELLIS_DPR16X4", 0)


def unit_rows(path):
    modules = parse(path)
    memo = {}
    rows = []
    found = {base_name(m): m for m in modules}
    missing = [u for u, *_ in UNITS if u not in found]
    if missing:
        sys.exit("unit_utilization: units not in the statistics: " + ", ".join(missing))
    if "fbp_top" not in found:
        sys.exit("unit_utilization: no fbp_top in %s" % path)
    grand = total(modules, found["fbp_top"], memo)
    accounted = {}
    units = UNITS + [u for u in UPGRADE_UNITS if u[0] in found]
    for unit, description, lut_budget, ebr_budget, mult_budget in units:
        cells = total(modules, found[unit], memo)
        for k, v in cells.items():
            accounted[k] = accounted.get(k, 0) + v
        rows.append((description, luts(cells), lut_budget, cells.get("TRELLIS_FF", 0),
                     cells.get("DP16KD", 0) + cells.get("PDPW16KD", 0), ebr_budget,
                     cells.get("MULT18X18D", 0), mult_budget))
    rest = {k: grand.get(k, 0) - accounted.get(k, 0) for k in KINDS}
    rows.append(("Crossings, register decode, clocks and I/O", luts(rest), 0, rest.get("TRELLIS_FF", 0),
                 rest.get("DP16KD", 0) + rest.get("PDPW16KD", 0), 0, rest.get("MULT18X18D", 0), 0))
    rows.append(("Total", luts(grand), 54300, grand.get("TRELLIS_FF", 0),
                 grand.get("DP16KD", 0) + grand.get("PDPW16KD", 0), 168, grand.get("MULT18X18D", 0), 107))
    return rows


def added(rows, base_rows, cap):
    """What the upgrade adds, unit by unit, and whether it is inside the cap."""
    base = {r[0]: r for r in base_rows}
    lines = ["| Unit | Shipping LUTs | Upgrade LUTs | Added LUTs | Added flops | Added EBR | Added multipliers |",
             "|---|---|---|---|---|---|---|"]
    for r in rows:
        b = base.get(r[0], (r[0], 0, 0, 0, 0, 0, 0, 0))
        lines.append("| %s | %d | %d | %d | %d | %d | %d |" % (r[0], b[1], r[1], r[1] - b[1], r[3] - b[3],
                                                               r[4] - b[4], r[6] - b[6]))
    extra = rows[-1][1] - base_rows[-1][1]
    verdict = "inside" if cap is None or extra <= cap else "OVER"
    lines.append("")
    lines.append("Added LUTs %d%s: %s" % (extra, "" if cap is None else " against a cap of %d" % cap, verdict))
    return lines, verdict == "OVER"


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--stat", required=True)
    parser.add_argument("--markdown", help="write the table here too")
    parser.add_argument("--base", help="statistics of the shipping image, to print what is added")
    parser.add_argument("--cap", type=int, help="most LUTs that may be added to the base")
    args = parser.parse_args()
    rows = unit_rows(args.stat)
    header = "| Unit | LUTs | Table | Flops | EBR | Table | Multipliers | Table |"
    lines = [header, "|---|---|---|---|---|---|---|---|"]
    for r in rows:
        lines.append("| %s | %d | %d | %d | %d | %d | %d | %d |" % r)
    over = False
    if args.base:
        more, over = added(rows, unit_rows(args.base), args.cap)
        lines += [""] + more
    elif args.cap is not None:
        sys.exit("unit_utilization: --cap needs --base")
    print("\n".join(lines))
    if args.markdown:
        open(args.markdown, "w").write("\n".join(lines) + "\n")
    return 1 if over else 0


if __name__ == "__main__":
    sys.exit(main())
