"""Backprojection and scaling arithmetic of the specification, for the bp testbench."""
import numpy as np


def backproject(rows, trig, geom):
    image = geom["IMAGE"]
    rows = np.asarray(rows, dtype=np.int64)
    acc = np.zeros((image, image), dtype=np.int64)
    y, x = np.mgrid[0:image, 0:image].astype(np.int64)
    for v in range(rows.shape[0]):
        t = int(trig["t0"][v]) + x * int(trig["cos"][v]) + y * int(trig["sin"][v])
        k = t >> 16
        f = (t >> 4) & 0xFFF
        s0 = rows[v][k]
        s1 = rows[v][k + 1]
        acc += (s0 * 4096 + 8 + f * (s1 - s0)) >> 4
    return acc


def scale(acc, shift, gain, offset):
    a = np.clip(np.asarray(acc, dtype=np.int64) >> shift, -(1 << 17), (1 << 17) - 1)
    q = (a * gain + (1 << 15)) >> 16
    return np.clip(q + offset, 0, 65535).astype(np.uint16)
