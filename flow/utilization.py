#!/usr/bin/env python3
"""Device utilisation of a packed or routed design, from the nextpnr log."""

import argparse
import re
import sys

LINE = re.compile(r"^Info:\s+([A-Za-z0-9_]+):\s+(\d+)/\s*(\d+)\s+(\d+)%\s*$")


def read_utilisation(path):
    lines = open(path).read().splitlines()
    try:
        start = max(i for i, line in enumerate(lines) if "Device utilisation:" in line)
    except ValueError:
        sys.exit("utilization: no 'Device utilisation' section in %s" % path)
    table = {}
    for line in lines[start + 1:]:
        m = LINE.match(line)
        if not m:
            break
        table[m.group(1)] = (int(m.group(2)), int(m.group(3)))
    if "TRELLIS_COMB" not in table or "DP16KD" not in table or "MULT18X18D" not in table:
        sys.exit("utilization: section in %s lacks LUT, EBR or multiplier lines" % path)
    return table


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--log", required=True)
    args = parser.parse_args()
    table = read_utilisation(args.log)
    over = []
    for name in sorted(table):
        used, available = table[name]
        if used:
            print("%-14s %7d / %7d  %5.1f %%" % (name, used, available, 100.0 * used / available))
        if used > available:
            over.append(name)
    if over:
        print("utilization: over capacity: " + ", ".join(over))
        return 1
    return 0


if __name__ == "__main__":
    sys.exit(main())
