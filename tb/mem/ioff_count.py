#!/usr/bin/env python3
"""Counts SDRAM flops with syn_useioff before and after packing; every one must land in an IOLOGIC."""

import json
import sys

# cs_n, ras_n, cas_n, we_n, ba, a, dqm: one flop each; dq: output, tristate and input
EXPECTED_FLOPS = 4 + 2 + 13 + 4 + 3 * 32
EXPECTED_IOLOGIC = 4 + 2 + 13 + 4 + 32


def cells(path):
    try:
        design = json.load(open(path))
    except (OSError, ValueError) as error:
        sys.exit("ioff: cannot read %s: %s" % (path, error))
    found = []
    for module in design["modules"].values():
        found.extend(module.get("cells", {}).items())
    return found


def marked(cell):
    value = cell.get("attributes", {}).get("syn_useioff")
    return value is not None and int(str(value), 2 if set(str(value)) <= {"0", "1"} else 10) != 0


def main():
    if len(sys.argv) != 4:
        sys.exit("usage: ioff_count.py SYNTH.json ROUTED.json PNR.log")
    synth, routed, log_path = sys.argv[1:]
    flops = [name for name, cell in cells(synth) if cell["type"] == "TRELLIS_FF" and marked(cell)]
    print("ioff: %d flops marked syn_useioff after synthesis (expected %d)" % (len(flops), EXPECTED_FLOPS))
    try:
        log = open(log_path).read()
    except OSError as error:
        sys.exit("ioff: cannot read %s: %s" % (log_path, error))
    if "Failed to pack" in log or "Program finished normally" not in log:
        sys.exit("ioff: place and route failed, see %s" % log_path)
    # the wrapper is routed at 125 MHz with the pins in place, and must meet it
    fmax = [line for line in log.splitlines() if "Max frequency for clock" in line]
    if not fmax or "FAIL" in fmax[-1]:
        sys.exit("ioff: 125 MHz not met or not reported: %s" % (fmax[-1] if fmax else "no line"))
    print("ioff: " + fmax[-1].split("Info: ")[-1])
    after = cells(routed)
    left = [name for name, cell in after if cell["type"] == "TRELLIS_FF" and marked(cell)]
    iologic = [name for name, cell in after if cell["type"] == "IOLOGIC"]
    print("ioff: %d IOLOGIC cells after packing (expected %d), %d marked flops left in the fabric"
          % (len(iologic), EXPECTED_IOLOGIC, len(left)))
    if len(flops) != EXPECTED_FLOPS or len(iologic) != EXPECTED_IOLOGIC or left:
        print("ioff: FAIL")
        return 1
    print("ioff: PASS")
    return 0


if __name__ == "__main__":
    sys.exit(main())
