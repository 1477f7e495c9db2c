"""Tables and settings that the host computes and loads."""

import dataclasses

import numpy as np

from . import params


def ramp(offsets):
    """Spatial-domain Ram-Lak kernel at integer sample offsets (unit spacing)."""
    offsets = np.asarray(offsets, dtype=np.int64)
    value = np.zeros(offsets.shape, dtype=np.float64)
    value[offsets == 0] = 0.25
    odd = (offsets % 2) != 0
    value[odd] = -1.0 / (np.pi ** 2 * offsets[odd].astype(np.float64) ** 2)
    return value


@dataclasses.dataclass
class KernelTable:
    re: np.ndarray
    im: np.ndarray
    table_scale: float
    gain: float


# Stored samples per corrected unit of ramp output. At this gain a step of
# A corrected units gives stored samples of about +-A across the edge, so a
# flat face never clips, and edge-on fins keep the transforms inside 18 bits.
FILTER_GAIN = 8


def _transform_exponent(geom, fmt):
    stages = geom.fft_log2
    return (fmt.fft_in_shift + min(fmt.fwd_unscaled, stages) + min(fmt.inv_unscaled, stages)
            - fmt.cmac_shift - fmt.out_shift)


def filter_gain(table_scale, geom, fmt=None):
    """Stored samples per unit of (corrected row convolved with the ramp)."""
    fmt = params.FORMAT if fmt is None else fmt
    return table_scale * 2.0 ** _transform_exponent(geom, fmt) / geom.N


def running_ramp(offsets, half_width=None):
    """g[n], the sum of h[m] for m <= n, which filters the differenced row."""
    offsets = np.asarray(offsets, dtype=np.int64)
    reach = 1 << 20 if half_width is None else half_width
    grid = np.arange(-reach, offsets.max() + 1)
    taps = ramp(grid)
    if half_width is not None:
        taps[np.abs(grid) > half_width] = 0.0
    total = np.cumsum(taps)
    if half_width is None:
        # odd taps below -reach sum to about -1 / (2 pi^2 reach)
        total -= 1.0 / (2.0 * np.pi ** 2 * reach)
    out = np.zeros(offsets.shape)
    inside = offsets >= -reach
    out[inside] = total[offsets[inside] + reach]
    return out


def delayed_kernel(geom, half_width=None):
    """h'[n] = h[n - D] over the four partitions, optionally cut to |n - D| <= half_width.

    With the differenced row the running sum g of h takes its place."""
    offsets = np.arange(4 * geom.L) - geom.D
    if params.DIFFERENCE:
        return running_ramp(offsets, half_width)
    taps = ramp(offsets)
    if half_width is not None:
        taps[np.abs(offsets) > half_width] = 0.0
    return taps


def joint_round(values):
    """Round the four partitions of every bin so that the errors cancel in pairs.

    Output block j sums X_(j-p) H_p, and the input spectra of one row pair
    satisfy X_1[k] = (-1)^k (X_0[k] + X_2[k]), so the error of a block only
    depends on d0 + s d1, s d1 + d2 and s d2 + d3 (d the rounding errors,
    s = (-1)^k). Rounding in sequence makes each of those sums the nearest
    reachable value, which matters at the lowest bins where X is large."""
    sign = np.where(np.arange(values.shape[1]) % 2, -1.0, 1.0)
    out = np.empty_like(values)
    out[1] = np.floor(values[1] + 0.5)
    error1 = out[1] - values[1]
    out[0] = np.floor(values[0] - sign * error1 + 0.5)
    out[2] = np.floor(values[2] - sign * error1 + 0.5)
    out[3] = np.floor(values[3] - sign * (out[2] - values[2]) + 0.5)
    return out.astype(np.int64)


def _disc_spectra(geom):
    """Input spectra X_0, X_1, X_2 of centred unit-density discs up to the image circle."""
    position = np.arange(geom.C) - (geom.C - 1) / 2
    zero = np.zeros(geom.L)
    out = []
    for fraction in (0.25, 0.5, 0.75, 0.94):
        radius = fraction * geom.image / 2
        row = np.zeros(2 * geom.L)
        disc = 2 * np.sqrt(np.maximum(radius ** 2 - position ** 2, 0.0))
        if params.DIFFERENCE:
            row[:geom.C + 1] = np.r_[disc, 0.0] - np.r_[0.0, disc]
        else:
            row[:geom.C] = disc
        windows = [np.r_[zero, row[:geom.L]], row, np.r_[row[geom.L:], zero]]
        out.append([np.fft.fft(w) for w in windows])
    return out


def _table_error(spectra, table, table_scale, discs):
    error = table / table_scale - spectra
    total = 0.0
    for inputs in discs:
        for block in (2, 3):
            wrong = sum(inputs[block - part] * error[part] for part in range(4) if 0 <= block - part <= 2)
            total += float(np.sum(np.abs(wrong) ** 2))
    return total


# Plain rounding of the table. The plain row's study variants used "joint"
# (joint_round and a search of the scale), which the differenced row does
# not need.
KERNEL_ROUNDING = "nearest"


def kernel_spectra(geom, half_width=None, fmt=None):
    """Partition spectra H_p, scaled and rounded for the kernel table.

    The scale is the largest that fits the table and gives at most
    FILTER_GAIN, which undoes the transforms' scaling at every N."""
    fmt = params.FORMAT if fmt is None else fmt
    taps = delayed_kernel(geom, half_width).reshape(4, geom.L)
    padded = np.concatenate([taps, np.zeros_like(taps)], axis=1)
    spectra = np.fft.fft(padded, axis=1)
    peak = max(np.abs(spectra.real).max(), np.abs(spectra.imag).max())
    limit = (1 << (params.KERNEL_WIDTH - 1)) - 1
    top = min(limit / peak, FILTER_GAIN * geom.N / 2.0 ** _transform_exponent(geom, fmt))
    if KERNEL_ROUNDING == "nearest":
        re = np.floor(spectra.real * top + 0.5).astype(np.int64)
        im = np.floor(spectra.imag * top + 0.5).astype(np.int64)
        return KernelTable(re, im, top, filter_gain(top, geom, fmt))

    # within the top 5%, the scale whose joint rounding errs least on a few discs
    discs = _disc_spectra(geom)
    best = None
    for table_scale in top * np.linspace(0.95, 1.0, 1001):
        re = joint_round(spectra.real * table_scale)
        im = joint_round(spectra.imag * table_scale)
        if max(np.abs(re).max(), np.abs(im).max()) > limit:
            continue
        error = _table_error(spectra, re + 1j * im, table_scale, discs)
        if best is None or error < best[0]:
            best = (error, re, im, table_scale)
    if best is None:
        raise ValueError("no kernel scale fits the table")
    _, re, im, table_scale = best
    return KernelTable(re, im, table_scale, filter_gain(table_scale, geom, fmt))


def angles(geom):
    return np.pi * np.arange(geom.views) / geom.views


def trig_table(geom, fmt=None):
    """cos, sin and t0 per view for the image centred on t_c = P + (C - 1)/2."""
    fmt = params.FORMAT if fmt is None else fmt
    one = 1 << fmt.t_frac
    theta = angles(geom)
    cos = np.floor(one * np.cos(theta) + 0.5).astype(np.int64)
    sin = np.floor(one * np.sin(theta) + 0.5).astype(np.int64)
    centre = (geom.image - 1) / 2
    t0 = np.floor(one * geom.t_centre - centre * (cos + sin) + 0.5).astype(np.int64)
    trig = {"cos": cos, "sin": sin, "t0": t0}
    check_trig(trig, geom, fmt)
    return trig


def check_trig(trig, geom, fmt=None):
    """Every t of every view must lie in [0, S - 1), which the hardware does not check."""
    fmt = params.FORMAT if fmt is None else fmt
    cos, sin, t0 = (np.asarray(trig[key], dtype=np.int64) for key in ("cos", "sin", "t0"))
    last = geom.image - 1
    low = t0 + np.minimum(0, last * cos) + np.minimum(0, last * sin)
    high = t0 + np.maximum(0, last * cos) + np.maximum(0, last * sin)
    if low.min() < 0 or high.max() >= (geom.S - 1) << fmt.t_frac:
        raise ValueError("trigonometric table puts t outside [0, S - 1)")


def correction_table(offsets, responses, fmt=None):
    """Offset and gain (2.14) words that undo a detector's offsets and responses."""
    fmt = params.FORMAT if fmt is None else fmt
    offsets = np.asarray(offsets, dtype=np.int64)
    gains = np.floor((1 << fmt.gain_frac) / np.asarray(responses) + 0.5).astype(np.int64)
    if offsets.min() < 0 or offsets.max() > 0xFFFF or gains.min() < 0 or gains.max() > 0xFFFF:
        raise ValueError("correction table entries are not 16-bit unsigned")
    return offsets, gains


def accumulator_gain(filter_gain_value, geom, fmt=None):
    """Accumulator counts per unit of the reference image (pi / views backprojection)."""
    fmt = params.FORMAT if fmt is None else fmt
    lane = 2.0 ** (fmt.interp_bits - fmt.lane_shift)
    return lane * filter_gain_value * geom.views / np.pi


@dataclasses.dataclass
class ScalerSettings:
    shift: int
    gain: int
    offset: int
    counts_per_unit: float

    def to_image(self, pixels):
        """Undo the scaler in floating point, giving reference image units."""
        return (np.asarray(pixels, dtype=np.float64) - self.offset) / self.counts_per_unit


def scaler_settings(acc_per_unit, full_scale, top=48000, offset=8192):
    """Map full_scale (reference units) to pixel value top, zero to offset.

    The defaults leave 40% of full scale above it and 20% below zero for
    ringing and streaks, which the clamp would otherwise cut off."""
    span = top - offset
    acc_full = acc_per_unit * full_scale
    shift = 0
    limit = (1 << (params.SCALER_WIDTH - 1)) - 1
    while acc_full / 2 ** shift > limit * 0.65:
        shift += 1
    if shift > 31:
        raise ValueError("full scale too large for SCALE_SHIFT")
    gain = int(np.floor(65536.0 * span / (acc_full / 2 ** shift) + 0.5))
    gain = min(gain, 0xFFFF)
    counts = acc_per_unit / 2 ** shift * gain / 65536.0
    return ScalerSettings(shift, gain, offset, counts)
