#!/usr/bin/env python3
"""Fmax and utilisation of one out-of-context run; fails on a missed clock or a broken report."""

import json
import sys


def main():
    if len(sys.argv) != 4:
        sys.exit("usage: ooc_figures.py REPORT.json PNR.log MHZ")
    report_path, log_path, target = sys.argv[1], sys.argv[2], float(sys.argv[3])
    try:
        report = json.load(open(report_path))
        log = open(log_path).read()
    except (OSError, ValueError) as error:
        sys.exit("ooc: cannot read the run: %s" % error)
    # a missed clock is reported by nextpnr as an ERROR line, and is judged below
    other_errors = [line for line in log.splitlines()
                    if line.startswith("ERROR") and "Max frequency" not in line]
    if other_errors or "Program finished normally" not in log:
        sys.exit("ooc: %s did not finish normally" % log_path)

    fmax = report.get("fmax")
    utilization = report.get("utilization")
    if not fmax or not utilization:
        sys.exit("ooc: %s lacks fmax or utilization" % report_path)

    failed = False
    for clock, figures in sorted(fmax.items()):
        achieved = figures["achieved"]
        verdict = "ok" if achieved >= target else "MISSED"
        failed |= achieved < target
        print("%s: %-20s %7.1f MHz (target %.0f) %s" % (report_path, clock, achieved, target, verdict))
    for cell in ("TRELLIS_COMB", "TRELLIS_FF", "DP16KD", "TRELLIS_RAMW"):
        if cell not in utilization:
            sys.exit("ooc: %s has no %s line" % (report_path, cell))
        print("%s: %-20s %7d / %d" % (report_path, cell, utilization[cell]["used"], utilization[cell]["available"]))
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
