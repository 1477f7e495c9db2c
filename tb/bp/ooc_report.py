#!/usr/bin/env python3
"""Prints Fmax, utilization and the lane path delays from a nextpnr report and log; fails on a missing part."""
import json
import re
import sys


def main():
    report_path, log_path = sys.argv[1], sys.argv[2]
    with open(report_path) as f:
        report = json.load(f)
    fmax = report.get("fmax")
    util = report.get("utilization")
    if not fmax or not util:
        raise SystemExit("FAIL: report has no fmax or utilization section")
    ok = True
    for clock, figures in fmax.items():
        achieved = figures["achieved"]
        constraint = figures["constraint"]
        print("clock %s: Fmax %.1f MHz, target %.1f MHz%s" % (clock, achieved, constraint,
                                                             "" if achieved >= constraint else "  MISSED"))
        ok = ok and achieved >= constraint
    for kind in ("TRELLIS_COMB", "TRELLIS_FF", "DP16KD", "MULT18X18D", "TRELLIS_RAMW"):
        if kind in util:
            print("%-13s %6d of %6d" % (kind, util[kind]["used"], util[kind]["available"]))
    with open(log_path) as f:
        log = f.read()
    if "Program finished normally" not in log and "Info: Program finished normally." not in log:
        raise SystemExit("FAIL: nextpnr log does not end normally")
    # lane path, one register stage at a time: worst arrival time over all
    # lanes at each register from the bank read to the product (the
    # multiplier is combinational, so its input pins are no end point)
    detail = report.get("detailed_net_timings")
    if detail is None:
        print("lane path: no detailed net timings in the report")
    else:
        stages = [("bank read to bank output register", ".lane.bank.mem", None),
                  ("bank output register to difference register", None, ".lane.diff_q"),
                  ("difference register to multiplier input register", None, ".lane.diff_4"),
                  ("multiplier input register to product register", "MULT18X18D", None)]
        # with MULT_REGS the multiplier holds the input and product registers
        if any(".lane.dsp_regs.mult." in end["cell"] for net in detail for end in net.get("endpoints", [])):
            stages = stages[:2] + [
                ("difference register to multiplier input register", None, ".lane.dsp_regs.mult."),
                ("multiplier product register to lane value", None, ".lane.value")]
        total = 0.0
        for label, driver_key, sink_key in stages:
            worst = None
            for net in detail:
                driver = net.get("driver", "")
                if driver_key and not (driver_key in driver and ".lane." in driver):
                    continue
                for end in net.get("endpoints", []):
                    cell = end["cell"]
                    if ".lane." not in cell or cell == driver:
                        continue
                    if sink_key and sink_key not in cell:
                        continue
                    if driver_key and sink_key is None and ("MULT18X18D" in cell or ".bank.mem" in cell and "TRELLIS" not in cell):
                        continue
                    arrival = max(end["delay"])
                    if worst is None or arrival > worst[0]:
                        worst = (arrival, cell)
            if worst is None:
                raise SystemExit("FAIL: no lane net found for stage '%s'" % label)
            print("lane path, %s: %.2f ns (%s)" % (label, worst[0], worst[1]))
            total += worst[0]
        print("lane path, bank read to %s, four register stages: %.2f ns in all" % (stages[-1][0].split(" to ")[-1], total))
    print("Fmax %s" % ("met" if ok else "MISSED"))
    return 0 if ok else 1


if __name__ == "__main__":
    sys.exit(main())
