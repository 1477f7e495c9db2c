"""Writes a backprojector test case: trigonometric table, slice areas and slice commands."""
import argparse
import json
import math
import os

import numpy as np

GEOMETRIES = {
    "full":   dict(IMAGE=512, BLOCK=128, VIEWS=720, CHANNELS=768, PAD=16, STORED=800),
    "row768": dict(IMAGE=32, BLOCK=32, VIEWS=16, CHANNELS=768, PAD=16, STORED=800),
    "mid":    dict(IMAGE=64, BLOCK=32, VIEWS=32, CHANNELS=96, PAD=16, STORED=128),
    "small":  dict(IMAGE=16, BLOCK=16, VIEWS=16, CHANNELS=48, PAD=8, STORED=64),
}


def trig_table(geom, rng, jitter):
    views = geom["VIEWS"]
    image = geom["IMAGE"]
    centre = geom["PAD"] + (geom["CHANNELS"] - 1) / 2
    middle = (image - 1) / 2
    cos, sin, t0 = [], [], []
    for v in range(views):
        theta = math.pi * v / views + (rng.uniform(-0.01, 0.01) if jitter else 0.0)
        c = int(round(65536 * math.cos(theta)))
        s = int(round(65536 * math.sin(theta)))
        offset = rng.uniform(-1.5, 1.5) if jitter else 0.0
        t = int(round(65536 * (centre + offset))) - int(round(middle * c)) - int(round(middle * s))
        cos.append(c)
        sin.append(s)
        t0.append(t)
    return dict(cos=np.array(cos), sin=np.array(sin), t0=np.array(t0))


def check_trig(geom, trig):
    image = geom["IMAGE"]
    corners = [(0, 0), (image - 1, 0), (0, image - 1), (image - 1, image - 1)]
    for v in range(geom["VIEWS"]):
        for x, y in corners:
            t = int(trig["t0"][v]) + x * int(trig["cos"][v]) + y * int(trig["sin"][v])
            assert 0 <= t and (t >> 16) + 1 <= geom["STORED"] - 1, "t outside the stored row"


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--geometry", required=True, choices=sorted(GEOMETRIES))
    parser.add_argument("--slices", type=int, default=2)
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--idle", default="", help="comma list, idle cycles before each slice (0: back to back)")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    geom = GEOMETRIES[args.geometry]
    rng = np.random.default_rng(args.seed)
    import random
    prng = random.Random(args.seed)
    trig = trig_table(geom, prng, jitter=args.geometry != "full")
    check_trig(geom, trig)

    os.makedirs(args.out, exist_ok=True)
    with open(os.path.join(args.out, "trig.hex"), "w") as f:
        for v in range(geom["VIEWS"]):
            f.write("%05x %05x %08x\n" % (trig["cos"][v] & 0x3FFFF, trig["sin"][v] & 0x3FFFF,
                                         trig["t0"][v] & 0xFFFFFFFF))

    idle = [int(x) for x in args.idle.split(",")] if args.idle else [0] * args.slices
    assert len(idle) == args.slices
    slices = []
    stored = geom["STORED"]
    pad = geom["PAD"]
    channels = geom["CHANNELS"]
    for n in range(args.slices):
        area = (3 * n + 1) % 33
        rows = np.zeros((geom["VIEWS"], stored), dtype=np.int64)
        # filtered-looking rows: a smooth profile, noise and full-scale spikes
        profile = rng.normal(0, 4000, size=(geom["VIEWS"], channels))
        profile[:, ::17] = rng.choice([-32768, 32767], size=profile[:, ::17].shape)
        rows[:, pad:pad + channels] = np.clip(np.round(profile), -32768, 32767)
        path = os.path.join(args.out, "area%d.hex" % n)
        with open(path, "w") as f:
            for v in range(geom["VIEWS"]):
                words = [(int(rows[v][2 * i]) & 0xFFFF) | ((int(rows[v][2 * i + 1]) & 0xFFFF) << 16)
                         for i in range(stored // 2)]
                f.write(" ".join("%08x" % w for w in words) + "\n")
        np.save(os.path.join(args.out, "rows%d.npy" % n), rows)
        slices.append(dict(page=720 * area, slot=(5 + n) % 16, row=n % 16, rotation=100 + n // 16,
                           idle=idle[n], rows="rows%d.npy" % n, area="area%d.hex" % n))

    scale = dict(shift=9 if args.geometry != "full" else 12, gain=40000, offset=20000)
    case = dict(geometry=args.geometry, geom=geom, slices=slices, scale=scale, seed=args.seed)
    with open(os.path.join(args.out, "case.json"), "w") as f:
        json.dump(case, f, indent=1)
    np.savez(os.path.join(args.out, "trig.npz"), **trig)


if __name__ == "__main__":
    main()
