"""Analytic ellipse phantoms, their parallel-beam sinograms and raw detector rows."""

import dataclasses

import numpy as np


@dataclasses.dataclass(frozen=True)
class Ellipse:
    """Centre and semi-axes in pixels from the image centre, angle in degrees."""
    x: float
    y: float
    a: float
    b: float
    angle: float
    density: float


def moved(ellipses, dx=0.0, dy=0.0, zoom=1.0):
    return [Ellipse(e.x * zoom + dx, e.y * zoom + dy, e.a * zoom, e.b * zoom, e.angle, e.density)
            for e in ellipses]


def shepp_logan(diameter):
    """Modified Shepp-Logan head, diameter pixels tall (major axis)."""
    r = diameter / 2
    table = [
        (0.0, 0.0, 0.69, 0.92, 0.0, 1.0),
        (0.0, -0.0184, 0.6624, 0.874, 0.0, -0.8),
        (0.22, 0.0, 0.11, 0.31, -18.0, -0.2),
        (-0.22, 0.0, 0.16, 0.41, 18.0, -0.2),
        (0.0, 0.35, 0.21, 0.25, 0.0, 0.1),
        (0.0, 0.1, 0.046, 0.046, 0.0, 0.1),
        (0.0, -0.1, 0.046, 0.046, 0.0, 0.1),
        (-0.08, -0.605, 0.046, 0.023, 0.0, 0.1),
        (0.0, -0.605, 0.023, 0.023, 0.0, 0.1),
        (0.06, -0.605, 0.023, 0.046, 0.0, 0.1),
    ]
    # y points down the image rows, so the head is flipped to stand upright
    return [Ellipse(x * r, -y * r, a * r, b * r, -angle, rho) for x, y, a, b, angle, rho in table]


def casting(diameter):
    """A cast part: a large body with a bore, ribs, pores and dense inclusions."""
    r = diameter / 2
    return [
        Ellipse(0.0, 0.0, r, 0.86 * r, 10.0, 1.0),
        Ellipse(-0.15 * r, 0.05 * r, 0.32 * r, 0.28 * r, 0.0, -1.0),
        Ellipse(0.52 * r, -0.2 * r, 0.22 * r, 0.05 * r, 35.0, 0.45),
        Ellipse(0.45 * r, 0.38 * r, 0.06 * r, 0.06 * r, 0.0, -0.6),
        Ellipse(-0.58 * r, -0.35 * r, 0.03 * r, 0.05 * r, 60.0, -1.0),
        Ellipse(0.1 * r, -0.55 * r, 0.04 * r, 0.04 * r, 0.0, 0.8),
        Ellipse(-0.2 * r, 0.05 * r, 0.08 * r, 0.08 * r, 0.0, 0.7),
    ]


def finned(diameter, fins=20, fin_width=4.0, fin_length=120.0, pitch=8.0):
    """A body with a row of parallel fins along one side, which puts a row's
    energy into a few high bins in the views that see the fins edge-on."""
    r = diameter / 2
    out = [Ellipse(0.0, 0.0, 0.79 * r, 0.46 * r, 0.0, 1.0)]
    start = -pitch * (fins - 1) / 2
    for i in range(fins):
        out.append(Ellipse(start + i * pitch, 0.46 * r + fin_length / 2, fin_width / 2, fin_length / 2, 0.0, 1.0))
    return out


def parcel(width, rng):
    """Random objects in a box-like cluster, for differing rotations."""
    out = [Ellipse(0.0, 0.0, width / 2, 0.6 * width / 2, float(rng.uniform(-20, 20)), 0.3)]
    for _ in range(6):
        out.append(Ellipse(float(rng.uniform(-0.3, 0.3) * width), float(rng.uniform(-0.15, 0.15) * width),
                           float(rng.uniform(0.03, 0.12) * width), float(rng.uniform(0.03, 0.1) * width),
                           float(rng.uniform(0, 180)), float(rng.uniform(0.2, 1.0))))
    return out


def sinogram(ellipses, theta, positions):
    """Line integrals p[view, channel] at detector positions s (pixels from the centre)."""
    theta = np.asarray(theta, dtype=np.float64)[:, None]
    s = np.asarray(positions, dtype=np.float64)[None, :]
    return line_integrals(ellipses, theta, s)


def line_integrals(ellipses, theta, s):
    """Exact line integrals of ellipses along the lines x cos(theta) + y sin(theta) = s.

    theta and s broadcast against each other, and theta may take any value."""
    theta, s = np.broadcast_arrays(np.asarray(theta, dtype=np.float64), np.asarray(s, dtype=np.float64))
    out = np.zeros(theta.shape)
    for e in ellipses:
        phi = np.deg2rad(e.angle)
        centre = e.x * np.cos(theta) + e.y * np.sin(theta)
        alpha2 = (e.a * np.cos(theta - phi)) ** 2 + (e.b * np.sin(theta - phi)) ** 2
        inside = alpha2 - (s - centre) ** 2
        out += np.where(inside > 0, 2 * e.density * e.a * e.b / alpha2 * np.sqrt(np.maximum(inside, 0)), 0.0)
    return out


def image(ellipses, size):
    """Density at the pixel centres of a size x size image, img[y, x]."""
    axis = np.arange(size) - (size - 1) / 2
    x = axis[None, :]
    y = axis[:, None]
    out = np.zeros((size, size))
    for e in ellipses:
        phi = np.deg2rad(e.angle)
        u = (x - e.x) * np.cos(phi) + (y - e.y) * np.sin(phi)
        v = -(x - e.x) * np.sin(phi) + (y - e.y) * np.cos(phi)
        out += np.where((u / e.a) ** 2 + (v / e.b) ** 2 <= 1.0, e.density, 0.0)
    return out


# Host calibration: a path of density 1 across the whole image gives this
# many corrected units, which leaves room for denser parts below 2^15.
FULL_PATH = 30000


def projection_scale(geom):
    """Corrected units per unit of line integral (density times pixels)."""
    return FULL_PATH / geom.image


def detector_positions(geom):
    """Channel c sits at s = c - (C - 1)/2 pixels from the rotation centre."""
    return np.arange(geom.C) - (geom.C - 1) / 2


@dataclasses.dataclass
class Detector:
    offsets: np.ndarray
    responses: np.ndarray


def detector(det_rows, channels, seed):
    rng = np.random.default_rng(seed)
    offsets = rng.integers(800, 3200, size=(det_rows, channels))
    responses = rng.uniform(0.8, 1.25, size=(det_rows, channels))
    return Detector(offsets, responses)


def raw_rows(projections, offsets, responses):
    """16-bit raw samples for projections already in corrected-sample units."""
    raw = np.floor(offsets + np.asarray(projections) * responses + 0.5)
    if raw.min() < 0 or raw.max() > 0xFFFF:
        raise ValueError("raw sample out of 16-bit range")
    return raw.astype(np.int64)
