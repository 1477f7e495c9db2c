#!/usr/bin/env python3
"""Builds and runs the bp_top testbench on one case and compares the images bit for bit."""
import argparse
import json
import os
import subprocess
import sys

import numpy as np

HERE = os.path.dirname(os.path.abspath(__file__))
ROOT = os.path.abspath(os.path.join(HERE, "..", ".."))
sys.path.insert(0, HERE)
sys.path.insert(0, ROOT)

import bp_ref  # noqa: E402
import make_case  # noqa: E402


def reference(geometry, geom):
    """The team model when it offers the backprojection API, else the testbench's own."""
    try:
        from model import fixed, geometry as geometries
        if hasattr(fixed, "backproject") and hasattr(fixed, "scale"):
            return fixed, "model.fixed", geometries.by_name(geometry)
    except ImportError:
        pass
    return bp_ref, "tb/bp/bp_ref.py", geom


def build(geometry, build_dir, rtl):
    geom = make_case.GEOMETRIES[geometry]
    tag = "" if os.path.abspath(rtl) == os.path.join(ROOT, "rtl", "bp") else "_" + os.path.basename(rtl.rstrip("/"))
    obj = os.path.join(build_dir, "obj_" + geometry + tag)
    binary = os.path.join(obj, "Vbp_top")
    sources = [os.path.join(rtl, f) for f in sorted(os.listdir(rtl)) if f.endswith(".v")]
    newest = max(os.path.getmtime(f) for f in sources + [os.path.join(HERE, "tb_bp.cpp")])
    if os.path.exists(binary) and os.path.getmtime(binary) > newest:
        return binary
    cmd = ["verilator", "--cc", "--exe", "--build", "-j", "2", "-Wno-fatal", "--top-module", "bp_top",
           "-Mdir", obj, "-CFLAGS", "-O2"]
    for name in ("IMAGE", "BLOCK", "VIEWS", "STORED"):
        cmd.append("-G%s=%d" % (name, geom[name]))
    cmd += sources + [os.path.join(HERE, "tb_bp.cpp")]
    result = subprocess.run(cmd, stdout=subprocess.PIPE, stderr=subprocess.STDOUT, text=True)
    if result.returncode != 0 or not os.path.exists(binary):
        print(result.stdout[-4000:])
        raise SystemExit("FAIL: verilator build for %s" % geometry)
    return binary


def read_images(path, image):
    out = []
    with open(path) as f:
        lines = f.read().splitlines()
    i = 0
    while i < len(lines):
        head = lines[i].split()
        if head[0] != "END":
            raise SystemExit("FAIL: unparsed line in images.txt: %r" % lines[i][:60])
        rows = [[int(p) for p in line.split()] for line in lines[i + 1:i + 1 + image]]
        if len(rows) != image or any(len(r) != image for r in rows):
            raise SystemExit("FAIL: short image in images.txt")
        out.append((tuple(int(x) for x in head[1:4]), np.array(rows, dtype=np.int64)))
        i += 1 + image
    return out


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--geometry", required=True, choices=sorted(make_case.GEOMETRIES))
    parser.add_argument("--slices", type=int, default=2)
    parser.add_argument("--idle", default="")
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--stale", type=float, default=0.0, help="chance of a stale response in each free response cycle")
    parser.add_argument("--generations", type=int, default=0, help="generation changes during the run")
    parser.add_argument("--sink", type=float, default=0.7, help="image sink drain probability per cycle")
    parser.add_argument("--response", type=float, default=0.8, help="response word probability per cycle")
    parser.add_argument("--name", default=None)
    parser.add_argument("--rtl", default=os.path.join(ROOT, "rtl", "bp"), help="RTL folder (a planted copy)")
    parser.add_argument("--reset-at", type=int, default=0, help="reset the unit after this many requests")
    parser.add_argument("--overstate-free", type=int, default=0,
                        help="image crossing reports this many more free entries than it has")
    args = parser.parse_args()

    name = args.name or "%s_s%d" % (args.geometry, args.seed)
    build_dir = os.path.join(ROOT, "build", "bp")
    case_dir = os.path.join(build_dir, "cases", name)
    cmd = [sys.executable, os.path.join(HERE, "make_case.py"), "--geometry", args.geometry,
           "--slices", str(args.slices), "--seed", str(args.seed), "--out", case_dir]
    if args.idle:
        cmd += ["--idle", args.idle]
    subprocess.run(cmd, check=True)
    with open(os.path.join(case_dir, "case.json")) as f:
        case = json.load(f)
    geom = case["geom"]
    quad = geom["BLOCK"] // 2
    blocks = (geom["IMAGE"] // geom["BLOCK"]) ** 2
    groups = geom["VIEWS"] // 16
    scale = case["scale"]
    with open(os.path.join(case_dir, "slices.txt"), "w") as f:
        f.write("%d %d %d %d %d\n" % (geom["VIEWS"], geom["STORED"], scale["shift"], scale["gain"],
                                      scale["offset"]))
        for s in case["slices"]:
            f.write("%d %d %d %d %d %s\n" % (s["page"], s["slot"], s["row"], s["rotation"], s["idle"], s["area"]))
    with open(os.path.join(case_dir, "image.txt"), "w") as f:
        f.write("%d %d\n" % (geom["IMAGE"], geom["BLOCK"]))
    limit = len(case["slices"]) * blocks * groups * (4 * quad * quad + 16 * 800) + 200000
    limit += sum(s["idle"] for s in case["slices"])
    with open(os.path.join(case_dir, "max_cycles.txt"), "w") as f:
        f.write("%d\n" % limit)

    binary = build(args.geometry, build_dir, args.rtl)
    result = subprocess.run([binary, case_dir, case_dir, str(args.seed), str(args.stale), str(args.generations),
                             str(args.sink), str(args.response), str(args.overstate_free), str(args.reset_at)],
                            stdout=subprocess.PIPE, stderr=subprocess.STDOUT, text=True, timeout=3600)
    print(result.stdout.rstrip())
    ok = result.returncode == 0 and "TB DONE" in result.stdout and "ERROR" not in result.stdout

    ref, ref_name, ref_geom = reference(args.geometry, geom)
    trig = dict(np.load(os.path.join(case_dir, "trig.npz")))
    images = read_images(os.path.join(case_dir, "images.txt"), geom["IMAGE"]) if ok else []
    if ok and len(images) != len(case["slices"]):
        print("FAIL: %d images for %d slices" % (len(images), len(case["slices"])))
        ok = False
    for n, s in enumerate(case["slices"]):
        if not ok or n >= len(images):
            break
        (slot, row, rotation), got = images[n]
        if (slot, row, rotation) != (s["slot"], s["row"], s["rotation"]):
            print("FAIL: slice %d ended as slot %d row %d rotation %d" % (n, slot, row, rotation))
            ok = False
            continue
        rows = np.load(os.path.join(case_dir, s["rows"]))
        acc = ref.backproject(rows, trig, ref_geom)
        want = ref.scale(acc, scale["shift"], scale["gain"], scale["offset"]).astype(np.int64)
        if ref is not bp_ref:
            own = bp_ref.scale(bp_ref.backproject(rows, trig, geom), scale["shift"], scale["gain"], scale["offset"])
            if not np.array_equal(own, want):
                print("NOTE: model.fixed and tb/bp/bp_ref.py disagree on slice %d" % n)
        bad = np.argwhere(got != want)
        if len(bad):
            y, x = bad[0]
            print("FAIL: slice %d, %d of %d pixels differ, first (x %d, y %d) got %d want %d"
                  % (n, len(bad), got.size, x, y, got[y, x], want[y, x]))
            ok = False
        else:
            print("slice %d: %d pixels match (%s), %d clamped" % (n, got.size, ref_name,
                                                                 int(np.sum((want == 0) | (want == 65535)))))
    print("PASS %s" % name if ok else "FAIL %s" % name)
    return 0 if ok else 1


if __name__ == "__main__":
    sys.exit(main())
