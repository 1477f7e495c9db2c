#!/usr/bin/env python3
"""Timing summary of the routed seeds: setup per clock from nextpnr, hold,
crossings and the lane path from the SDF, and utilisation.

A seed passes when every clock meets its constraint, no register misses
hold, every crossing is inside its bound and the lane path fits in a
proc_clk period. The release needs the committed seed and at least one
other to pass. A seed with no log, report or SDF fails.
"""

import argparse
import json
import os
import re
import subprocess
import sys

HERE = os.path.dirname(os.path.abspath(__file__))
FMAX = re.compile(r"Max frequency for clock\s+'([^']+)':\s+([\d.]+) MHz \((PASS|FAIL) at ([\d.]+) MHz\)")
# the lane path of each tile engine, bank read to product, in its two
# register-to-register stages that cross between the EBR and DSP rows
LANE = ["--path", "lane_bank", r"^DP16KD:.*lane.*bank.*/DO", r"^TRELLIS_FF:.*lane.*pair_q", "11111",
        "--path", "lane_multiply", r"^TRELLIS_FF:.*lane.*(diff_4|frac_4).*/Q$", r"^TRELLIS_FF:.*lane.*product", "11111"]


def setup(log_path):
    text = open(log_path).read()
    # the last report of each clock is the routed one
    result = {}
    for clock, fmax, verdict, target in FMAX.findall(text):
        result[clock] = (float(fmax), float(target), verdict)
    if not result:
        raise ValueError("no 'Max frequency' line in %s" % log_path)
    return result


def seed_summary(directory, crossings, committed):
    log = os.path.join(directory, "nextpnr.log")
    sdf = os.path.join(directory, "fbp_top.sdf")
    out = {"seed": os.path.basename(directory), "ok": False}
    if not os.path.exists(log) or not os.path.exists(sdf):
        out["error"] = "no log or SDF"
        return out
    out["setup"] = setup(log)
    timing_json = os.path.join(directory, "sdf_timing.json")
    command = [sys.executable, os.path.join(HERE, "sdf_timing.py"), "--sdf", sdf,
               "--crossings", crossings, "--json", timing_json] + LANE
    run = subprocess.run(command, capture_output=True, text=True)
    out["sdf_output"] = run.stdout + run.stderr
    if not os.path.exists(timing_json):
        out["error"] = "sdf_timing did not finish: " + run.stdout[-400:] + run.stderr[-400:]
        return out
    out["sdf"] = json.load(open(timing_json))
    setup_ok = all(v[2] == "PASS" for v in out["setup"].values())
    out["ok"] = setup_ok and run.returncode == 0
    return out


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--pnr", required=True, help="folder with one seedN folder per seed")
    parser.add_argument("--seeds", required=True)
    parser.add_argument("--committed", default="1")
    parser.add_argument("--crossings", default=os.path.join(HERE, "crossings.json"))
    parser.add_argument("--markdown", required=True)
    args = parser.parse_args()
    seeds = args.seeds.split()
    rows = []
    lines = ["| Seed | Clock | Fmax (MHz) | Target (MHz) | Setup |", "|---|---|---|---|---|"]
    detail = []
    for seed in seeds:
        s = seed_summary(os.path.join(args.pnr, "seed" + seed), args.crossings, args.committed)
        rows.append(s)
        if "setup" in s:
            for clock, (fmax, target, verdict) in sorted(s["setup"].items()):
                lines.append("| %s | %s | %.1f | %.1f | %s |" % (seed, clock, fmax, target, verdict))
        detail.append("Seed %s: %s" % (seed, "pass" if s["ok"] else "FAIL " + s.get("error", "")))
        detail.append(s.get("sdf_output", "").rstrip())
    committed_ok = any(r["ok"] for r in rows if r["seed"] == "seed" + args.committed)
    others_ok = any(r["ok"] for r in rows if r["seed"] != "seed" + args.committed)
    verdict = "PASS" if committed_ok and others_ok else "FAIL"
    text = "\n".join(lines) + "\n\n```\n" + "\n".join(detail) + "\n```\n\nRelease timing: %s (committed seed %s %s, another seed %s)\n" % (
        verdict, args.committed, "passes" if committed_ok else "fails", "passes" if others_ok else "fails")
    open(args.markdown, "w").write(text)
    print(text)
    return 0 if verdict == "PASS" else 1


if __name__ == "__main__":
    sys.exit(main())
