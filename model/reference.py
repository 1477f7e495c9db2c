"""Double-precision filtered backprojection with the full-support ramp."""

import numpy as np

from . import host


def filter_rows(projections, geom, half_width=None):
    """Ramp-filtered rows q[view, k] at the S stored samples (channel k - P).

    The convolution runs in the spatial domain over every channel difference
    (through a zero-padded FFT, which is exact for a finite kernel)."""
    projections = np.asarray(projections, dtype=np.float64)
    offsets = np.arange(-(geom.C - 1) - geom.P, geom.S - geom.P)
    kernel = host.ramp(offsets)
    if half_width is not None:
        kernel[np.abs(offsets) > half_width] = 0.0
    size = 1 << int(np.ceil(np.log2(geom.C + kernel.size)))
    spectrum = np.fft.rfft(projections, size, axis=-1) * np.fft.rfft(kernel, size)
    full = np.fft.irfft(spectrum, size, axis=-1)
    # full[m] holds stored sample k = m - (C - 1)
    start = geom.C - 1
    return full[..., start:start + geom.S]


def backproject(filtered, geom, theta=None):
    """f[y, x] = pi / views * sum of linearly interpolated q at t of each pixel."""
    theta = host.angles(geom) if theta is None else theta
    axis = np.arange(geom.image) - (geom.image - 1) / 2
    out = np.zeros((geom.image, geom.image))
    for view in range(geom.views):
        t = (geom.t_centre + axis * np.cos(theta[view]))[None, :] + (axis * np.sin(theta[view]))[:, None]
        index = np.floor(t).astype(np.int64)
        if index.min() < 0 or index.max() > geom.S - 2:
            raise ValueError("t outside the stored row")
        fraction = t - index
        row = filtered[view]
        out += row[index] * (1 - fraction) + row[index + 1] * fraction
    return out * np.pi / geom.views


def reconstruct(projections, geom, half_width=None):
    return backproject(filter_rows(projections, geom, half_width), geom)
