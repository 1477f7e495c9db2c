#!/usr/bin/env python3
"""Timing summary of the routed seeds: setup per clock from nextpnr, hold,
crossings and the lane path from the SDF, and utilisation.

A seed passes when every clock meets its constraint, no register misses
hold with the clock skew allowance, every crossing of the image is inside
its bound, the lane path fits in a proc_clk period and no cell lies outside
its floorplan region. The release needs the committed seed and at least
one other to pass (the specification's bar). The aim beyond it, every seed
passing with at least 5 % above the target on proc_clk and mem_clk for the
committed seed, is reported on its own line and does not decide the exit
status. A seed with no log, SDF or floorplan check fails.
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
# The upgrade's multiplier holds its input and product stages itself, so
# the second stage ends at the multiplier's inputs and a third leaves its
# product register.
LANE_FANBEAM = LANE[:5] + [
    "--path", "lane_multiply", r"^TRELLIS_FF:.*lane.*(diff_q|frac_3).*/Q$", r"^MULT18X18D:.*lane.*mult.*/[AB]\d+$", "11111",
    "--path", "lane_product", r"^MULT18X18D:.*lane.*mult.*/P\d+$", r"^TRELLIS_FF:.*lane.*value", "11111"]


# the aim: the committed seed this far above the target on these clocks
AIM_MARGIN = 1.05
AIM_CLOCKS = ("$glbnet$proc_clk", "$glbnet$mem_clk")


def setup(log_path):
    text = open(log_path).read()
    # the last report of each clock is the routed one
    result = {}
    for clock, fmax, verdict, target in FMAX.findall(text):
        result[clock] = (float(fmax), float(target), verdict)
    if not result:
        raise ValueError("no 'Max frequency' line in %s" % log_path)
    return result


def seed_summary(directory, crossings, image):
    log = os.path.join(directory, "nextpnr.log")
    sdf = os.path.join(directory, "fbp_top.sdf")
    out = {"seed": os.path.basename(directory), "ok": False}
    if not os.path.exists(log) or not os.path.exists(sdf):
        out["error"] = "no log or SDF"
        return out
    out["setup"] = setup(log)
    floorplan = os.path.join(directory, "floorplan_check.log")
    lines = open(floorplan).read().splitlines() if os.path.exists(floorplan) else []
    out["floorplan"] = lines[-1] if lines else "no floorplan check"
    timing_json = os.path.join(directory, "sdf_timing.json")
    command = [sys.executable, os.path.join(HERE, "sdf_timing.py"), "--sdf", sdf,
               "--crossings", crossings, "--image", image, "--json", timing_json] + (LANE_FANBEAM if image == "fanbeam" else LANE)
    run = subprocess.run(command, capture_output=True, text=True)
    out["sdf_output"] = run.stdout + run.stderr
    if not os.path.exists(timing_json):
        out["error"] = "sdf_timing did not finish: " + run.stdout[-400:] + run.stderr[-400:]
        return out
    out["sdf"] = json.load(open(timing_json))
    hold = out["sdf"].get("hold", {})
    if not hold:
        out["error"] = "no hold result"
        return out
    clock, worst = min(hold.items(), key=lambda item: item[1]["worst_slack_with_allowance_ps"])
    out["hold"] = (clock, worst)
    setup_ok = all(v[2] == "PASS" for v in out["setup"].values())
    floorplan_ok = out["floorplan"].endswith(": PASS")
    if not floorplan_ok:
        out["error"] = out["floorplan"]
    out["ok"] = setup_ok and floorplan_ok and run.returncode == 0
    return out


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--pnr", required=True, help="folder with one seedN folder per seed")
    parser.add_argument("--seeds", required=True)
    parser.add_argument("--committed", default="1")
    parser.add_argument("--crossings", default=os.path.join(HERE, "crossings.json"))
    parser.add_argument("--image", default="shipping", choices=("shipping", "fanbeam"))
    parser.add_argument("--markdown", required=True)
    args = parser.parse_args()
    seeds = args.seeds.split()
    rows = []
    lines = ["| Seed | Clock | Fmax (MHz) | Target (MHz) | Setup |", "|---|---|---|---|---|"]
    hold_lines = ["| Seed | Worst hold slack with allowance (ps) | Allowance (ps) | Clock | Path |", "|---|---|---|---|---|"]
    detail = []
    for seed in seeds:
        s = seed_summary(os.path.join(args.pnr, "seed" + seed), args.crossings, args.image)
        rows.append(s)
        if "setup" in s:
            for clock, (fmax, target, verdict) in sorted(s["setup"].items()):
                lines.append("| %s | %s | %.1f | %.1f | %s |" % (seed, clock, fmax, target, verdict))
        if "hold" in s:
            clock, worst = s["hold"]
            hold_lines.append("| %s | %.1f | %.0f | %s | %s -> %s |" % (
                seed, worst["worst_slack_with_allowance_ps"], worst["allowance_ps"], clock,
                worst["startpoint"], worst["endpoint"]))
        else:
            hold_lines.append("| %s | none | | | %s |" % (seed, s.get("error", "")))
        detail.append("Seed %s: %s" % (seed, "pass" if s["ok"] else "FAIL " + s.get("error", "")))
        if "floorplan" in s and s["floorplan"] != s.get("error"):
            detail.append(s["floorplan"])
        detail.append(s.get("sdf_output", "").rstrip())
    committed_ok = any(r["ok"] for r in rows if r["seed"] == "seed" + args.committed)
    others_ok = any(r["ok"] for r in rows if r["seed"] != "seed" + args.committed)
    verdict = "PASS" if committed_ok and others_ok else "FAIL"
    failing = [r["seed"][4:] for r in rows if not r["ok"]]
    committed = next((r for r in rows if r["seed"] == "seed" + args.committed), {})
    short = ["%s %s" % (clock, "%.1f MHz" % committed["setup"][clock][0] if clock in committed.get("setup", {}) else "none")
             for clock in AIM_CLOCKS
             if clock not in committed.get("setup", {})
             or committed["setup"][clock][0] < AIM_MARGIN * committed["setup"][clock][1]]
    aim_ok = not failing and not short
    text = "\n".join(lines) + "\n\n" + "\n".join(hold_lines) + "\n\n```\n" + "\n".join(detail) + "\n```\n\n"
    text += "Release timing: %s (committed seed %s %s, another seed %s)\n" % (
        verdict, args.committed, "passes" if committed_ok else "fails", "passes" if others_ok else "fails")
    text += "Aim: %s (%s; %s)\n" % (
        "met" if aim_ok else "not met",
        "every seed passes" if not failing else "seeds failing: " + " ".join(failing),
        "committed seed 5 % above proc_clk and mem_clk" if not short
        else "committed seed below 5 % margin: " + ", ".join(short))
    open(args.markdown, "w").write(text)
    print(text)
    return 0 if verdict == "PASS" else 1


if __name__ == "__main__":
    sys.exit(main())
