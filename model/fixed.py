"""Bit-exact model of the datapath of doc/specification.rst."""

import functools

import numpy as np

from . import params


def _format(fmt):
    return params.FORMAT if fmt is None else fmt


def round_shift(value, shift):
    """Round half up by a right shift (every rounding but the butterflies' halving)."""
    value = np.asarray(value, dtype=np.int64)
    if shift == 0:
        return value
    return (value + (np.int64(1) << (shift - 1))) >> shift


def saturate(value, width):
    low = -(1 << (width - 1))
    return np.clip(np.asarray(value, dtype=np.int64), low, (1 << (width - 1)) - 1)


def clamped(value, width):
    """True where saturate(value, width) changes the value."""
    value = np.asarray(value, dtype=np.int64)
    return (value < -(1 << (width - 1))) | (value > (1 << (width - 1)) - 1)


def _count(events, value, width):
    """Add the clamps of value, per leading index, into events."""
    if events is not None:
        changed = clamped(value, width)
        events += changed.reshape(events.shape[0], -1).sum(axis=1)


def wrap(value, width):
    value = np.asarray(value, dtype=np.int64) & ((np.int64(1) << width) - 1)
    return np.where(value >= (np.int64(1) << (width - 1)), value - (np.int64(1) << width), value)


def _check_range(name, value, width):
    low, high = -(1 << (width - 1)), (1 << (width - 1)) - 1
    if value.size and (value.min() < low or value.max() > high):
        raise ValueError(f"{name} exceeds {width}-bit signed range")


# Correction

def correct(raw, offset, gain, fmt=None):
    fmt = _format(fmt)
    raw = np.asarray(raw, dtype=np.int64)
    offset = np.asarray(offset, dtype=np.int64)
    gain = np.asarray(gain, dtype=np.int64)
    for name, value in (("raw", raw), ("offset", offset), ("gain", gain)):
        if value.size and (value.min() < 0 or value.max() > 0xFFFF):
            raise ValueError(f"{name} is not 16-bit unsigned")
    product = (raw - offset) * gain
    return saturate(round_shift(product, fmt.gain_frac), params.SAMPLE_WIDTH)


def correction_events(raw, offset, gain, fmt=None):
    """Clamped corrected samples, per row (summed over the last axis)."""
    fmt = _format(fmt)
    product = (np.asarray(raw, dtype=np.int64) - np.asarray(offset, dtype=np.int64)) \
        * np.asarray(gain, dtype=np.int64)
    return clamped(round_shift(product, fmt.gain_frac), params.SAMPLE_WIDTH).sum(axis=-1)


# Transform

@functools.lru_cache(maxsize=None)
def twiddle(span):
    """W_span^e for e = 0 .. span-1 as 18-bit parts with 16 fraction bits."""
    exponent = np.arange(span, dtype=np.float64)
    angle = 2.0 * np.pi * exponent / span
    one = float(1 << params.TWIDDLE_FRAC)
    real = np.floor(one * np.cos(angle) + 0.5).astype(np.int64)
    imag = np.floor(-one * np.sin(angle) + 0.5).astype(np.int64)
    real.flags.writeable = False
    imag.flags.writeable = False
    return real, imag


@functools.lru_cache(maxsize=None)
def bit_reverse(n):
    bits = n.bit_length() - 1
    index = np.arange(n)
    reverse = np.zeros(n, dtype=np.int64)
    for bit in range(bits):
        reverse |= ((index >> bit) & 1) << (bits - 1 - bit)
    reverse.flags.writeable = False
    return reverse


def halve(value):
    """Halve with round half to even: add 1 only when the two low bits are 11."""
    value = np.asarray(value, dtype=np.int64)
    return (value + ((value >> 1) & value & 1)) >> 1


def _butterfly_out(value, stage, n_unscaled, stats, width, events=None):
    if stage >= n_unscaled:
        value = halve(value) if params.BUTTERFLY_ROUNDING == "half-even" else (value + 1) >> 1
    if stats is not None:
        _record(stats, f"butterfly {stage}", value)
    _count(events, value, width)
    return saturate(value, width)


def _record(stats, name, value):
    peak = int(np.abs(value).max()) if value.size else 0
    stats[name] = max(stats.get(name, 0), peak)


def fft_r22(re, im, n_unscaled, stats=None, width=None, events=None):
    """Radix-2^2 DIF transform along the last axis, natural order out.

    stats, if given, is a dict that collects the largest magnitude before
    saturation at every butterfly and twiddle stage. events, if given, is an
    int64 array with one entry per transform (the leading axes flattened),
    to which every part that a butterfly or twiddle output clamps adds one."""
    width = params.FFT_WIDTH if width is None else width
    re = np.asarray(re, dtype=np.int64)
    im = np.asarray(im, dtype=np.int64)
    re, im = np.broadcast_arrays(re, im)
    n = re.shape[-1]
    log2 = n.bit_length() - 1
    if n != 1 << log2 or log2 % 2 or n < 4:
        raise ValueError(f"transform length {n} is not a power of 4")
    if n_unscaled < 0:
        raise ValueError(f"n_unscaled = {n_unscaled} out of range")
    _check_range("transform input", re, width)
    _check_range("transform input", im, width)
    shape = re.shape
    x_re = re.reshape(-1, n)
    x_im = im.reshape(-1, n)

    stage = 0
    span = n
    while span >= 4:
        groups, quarter = n // span, span // 4
        r = x_re.reshape(-1, groups, 2, 2, quarter)
        i = x_im.reshape(-1, groups, 2, 2, quarter)

        # first butterfly over n1
        a_re = np.stack([r[:, :, 0] + r[:, :, 1], r[:, :, 0] - r[:, :, 1]], axis=2)
        a_im = np.stack([i[:, :, 0] + i[:, :, 1], i[:, :, 0] - i[:, :, 1]], axis=2)
        a_re = _butterfly_out(a_re, stage, n_unscaled, stats, width, events)
        a_im = _butterfly_out(a_im, stage, n_unscaled, stats, width, events)
        stage += 1

        # -j on k1 = 1, n2 = 1
        d_re = a_re[:, :, 1, 1].copy()
        a_re[:, :, 1, 1] = a_im[:, :, 1, 1]
        a_im[:, :, 1, 1] = -d_re

        # second butterfly over n2
        b_re = np.stack([a_re[:, :, :, 0] + a_re[:, :, :, 1],
                         a_re[:, :, :, 0] - a_re[:, :, :, 1]], axis=3)
        b_im = np.stack([a_im[:, :, :, 0] + a_im[:, :, :, 1],
                         a_im[:, :, :, 0] - a_im[:, :, :, 1]], axis=3)
        b_re = _butterfly_out(b_re, stage, n_unscaled, stats, width, events)
        b_im = _butterfly_out(b_im, stage, n_unscaled, stats, width, events)
        stage += 1

        # twiddle W_span^(n3 (k1 + 2 k2))
        if span > 4:
            k1 = np.arange(2).reshape(2, 1, 1)
            k2 = np.arange(2).reshape(1, 2, 1)
            n3 = np.arange(quarter).reshape(1, 1, quarter)
            exponent = n3 * (k1 + 2 * k2)
            w_re, w_im = twiddle(span)
            w_re, w_im = w_re[exponent], w_im[exponent]
            t_re = round_shift(b_re * w_re - b_im * w_im, params.TWIDDLE_FRAC)
            t_im = round_shift(b_re * w_im + b_im * w_re, params.TWIDDLE_FRAC)
            if stats is not None:
                _record(stats, f"twiddle {stage // 2 - 1}", np.concatenate([t_re.ravel(), t_im.ravel()]))
            _count(events, t_re, width)
            _count(events, t_im, width)
            b_re = saturate(t_re, width)
            b_im = saturate(t_im, width)

        x_re = b_re.reshape(-1, n)
        x_im = b_im.reshape(-1, n)
        span //= 4

    order = bit_reverse(n)
    return x_re[:, order].reshape(shape), x_im[:, order].reshape(shape)


def ifft_r22(re, im, n_unscaled, stats=None, events=None):
    """Inverse transform without 1/N: real and imaginary swapped at both ends."""
    out_im, out_re = fft_r22(im, re, n_unscaled, stats, events=events)
    return out_re, out_im


# Filter

def difference(row):
    """d[n] = x[n] - x[n - 1] for n = 0 .. C, with x zero outside the detector."""
    row = np.asarray(row, dtype=np.int64)
    zero = np.zeros(row.shape[:-1] + (1,), dtype=np.int64)
    return np.concatenate([row, zero], axis=-1) - np.concatenate([zero, row], axis=-1)


def _windows_in(a, b, geom, fmt):
    length = geom.L
    x_re = np.zeros(a.shape[:-1] + (2 * length,), dtype=np.int64)
    x_im = np.zeros_like(x_re)
    if params.DIFFERENCE:
        x_re[..., :geom.C + 1] = difference(a)
        x_im[..., :geom.C + 1] = difference(b)
    else:
        x_re[..., :geom.C] = a
        x_im[..., :geom.C] = b
    zero = np.zeros(a.shape[:-1] + (length,), dtype=np.int64)
    blocks_re = [zero, x_re[..., :length], x_re[..., length:], zero]
    blocks_im = [zero, x_im[..., :length], x_im[..., length:], zero]
    out = []
    for index in range(3):
        w_re = np.concatenate([blocks_re[index], blocks_re[index + 1]], axis=-1)
        w_im = np.concatenate([blocks_im[index], blocks_im[index + 1]], axis=-1)
        out.append((w_re << fmt.fft_in_shift, w_im << fmt.fft_in_shift))
    return out


def filter_trace(a, b, kernel_re, kernel_im, geom, fmt=None, stats=None):
    """Every intermediate of filter_pair, for debugging against the RTL.

    stats, if given, collects peak magnitudes before saturation per stage."""
    fmt = _format(fmt)
    a = np.asarray(a, dtype=np.int64)
    b = np.zeros_like(a) if b is None else np.asarray(b, dtype=np.int64)
    if a.shape[-1] != geom.C or b.shape != a.shape:
        raise ValueError(f"rows must have C = {geom.C} samples")
    _check_range("corrected sample", a, params.SAMPLE_WIDTH)
    _check_range("corrected sample", b, params.SAMPLE_WIDTH)
    kernel_re = np.asarray(kernel_re, dtype=np.int64)
    kernel_im = np.asarray(kernel_im, dtype=np.int64)
    if kernel_re.shape != (4, geom.N) or kernel_im.shape != (4, geom.N):
        raise ValueError(f"kernel arrays must be [4, {geom.N}]")
    _check_range("kernel", kernel_re, params.KERNEL_WIDTH)
    _check_range("kernel", kernel_im, params.KERNEL_WIDTH)

    windows = _windows_in(a, b, geom, fmt)
    forward = None if stats is None else {}
    inverse = None if stats is None else {}
    batch = int(np.prod(a.shape[:-1], dtype=np.int64))
    events = {stage: np.zeros(batch, dtype=np.int64)
              for stage in ("forward", "kernel", "inverse", "stored_a", "stored_b")}
    spectra = [fft_r22(w_re, w_im, fmt.fwd_unscaled, forward, params.FORWARD_WIDTH, events["forward"])
               for w_re, w_im in windows]

    products = []
    outputs = []
    for block in (2, 3):
        acc_re = np.zeros(a.shape[:-1] + (geom.N,), dtype=np.int64)
        acc_im = np.zeros_like(acc_re)
        for part in range(4):
            index = block - part
            if not 0 <= index <= 2:
                continue
            x_re, x_im = spectra[index]
            acc_re += x_re * kernel_re[part] - x_im * kernel_im[part]
            acc_im += x_re * kernel_im[part] + x_im * kernel_re[part]
        y_re = round_shift(acc_re, fmt.cmac_shift)
        y_im = round_shift(acc_im, fmt.cmac_shift)
        if stats is not None:
            _record(stats, "product", np.concatenate([y_re.ravel(), y_im.ravel()]))
        _count(events["kernel"], y_re, params.FFT_WIDTH)
        _count(events["kernel"], y_im, params.FFT_WIDTH)
        y_re = saturate(y_re, params.FFT_WIDTH)
        y_im = saturate(y_im, params.FFT_WIDTH)
        products.append((y_re, y_im))
        outputs.append(ifft_r22(y_re, y_im, fmt.inv_unscaled, inverse, events["inverse"]))

    time_re = np.concatenate([out[0][..., geom.L:] for out in outputs], axis=-1)
    time_im = np.concatenate([out[1][..., geom.L:] for out in outputs], axis=-1)
    stored_a = round_shift(time_re[..., :geom.S], fmt.out_shift)
    stored_b = round_shift(time_im[..., :geom.S], fmt.out_shift)
    if stats is not None:
        stats.update({f"forward {key}": value for key, value in forward.items()})
        stats.update({f"inverse {key}": value for key, value in inverse.items()})
        _record(stats, "stored", np.concatenate([stored_a.ravel(), stored_b.ravel()]))
    _count(events["stored_a"], stored_a, params.SAMPLE_WIDTH)
    _count(events["stored_b"], stored_b, params.SAMPLE_WIDTH)
    stored_a = saturate(stored_a, params.SAMPLE_WIDTH)
    stored_b = saturate(stored_b, params.SAMPLE_WIDTH)
    return {
        "events": events,
        "windows": windows,
        "spectra": spectra,
        "products": products,
        "inverse": outputs,
        "stored_a": stored_a.astype(np.int16),
        "stored_b": stored_b.astype(np.int16),
    }


def filter_pair(a, b, kernel_re, kernel_im, geom, fmt=None):
    """Filter rows a and b (b may be None: row absent, zeros in) to stored rows of S."""
    trace = filter_trace(a, b, kernel_re, kernel_im, geom, fmt)
    return trace["stored_a"], trace["stored_b"]


FILTER_STAGES = ("forward", "kernel", "inverse", "stored")


def filter_rows(rows, kernel_re, kernel_im, geom, fmt=None, events=None):
    """Filter consecutive rows in pairs (0, 1), (2, 3) ..., a lone last row with b absent.

    events, if given, is a dict that receives one int64 array per stage of
    FILTER_STAGES with an entry per row. A pair's transform and product
    clamps are entered on its row a and zero on row b, so that a sum over
    rows counts them once. events["pair"] holds, for every row, the pair's
    forward, kernel and inverse clamps together, which is what sets the
    slice flag of both rows."""
    rows = np.asarray(rows, dtype=np.int64)
    count = rows.shape[0]
    out = np.zeros((count, geom.S), dtype=np.int16)
    counts = {stage: np.zeros(count, dtype=np.int64) for stage in FILTER_STAGES + ("pair",)}
    even = count - count % 2

    def enter(first, trace, lone):
        step = 1 if lone else 2
        found = trace["events"]
        shared = found["forward"] + found["kernel"] + found["inverse"]
        stop = first + step * len(shared)
        for stage in ("forward", "kernel", "inverse"):
            counts[stage][first:stop:step] = found[stage]
        counts["stored"][first:stop:step] = found["stored_a"]
        counts["pair"][first:stop:step] = shared
        if not lone:
            counts["stored"][first + 1:stop:2] = found["stored_b"]
            counts["pair"][first + 1:stop:2] = shared

    # a few hundred pairs at a time keeps the transforms' arrays small
    for start in range(0, even, 512):
        stop = min(start + 512, even)
        trace = filter_trace(rows[start:stop:2], rows[start + 1:stop:2], kernel_re, kernel_im, geom, fmt)
        out[start:stop:2] = trace["stored_a"]
        out[start + 1:stop:2] = trace["stored_b"]
        enter(start, trace, False)
    if count % 2:
        trace = filter_trace(rows[-1], None, kernel_re, kernel_im, geom, fmt)
        out[-1] = trace["stored_a"]
        enter(count - 1, trace, True)
    if events is not None:
        events.update(counts)
    return out


# Backprojection

def _trig(trig):
    cos = np.asarray(trig["cos"], dtype=np.int64)
    sin = np.asarray(trig["sin"], dtype=np.int64)
    t0 = np.asarray(trig["t0"], dtype=np.int64)
    _check_range("cos", cos, params.TRIG_WIDTH)
    _check_range("sin", sin, params.TRIG_WIDTH)
    _check_range("t0", t0, params.T0_WIDTH)
    return cos, sin, t0


def _block_origin(block, geom):
    per_side = geom.image // geom.block
    if isinstance(block, (tuple, list)):
        bx, by = block
    else:
        by, bx = divmod(int(block), per_side)
    if not (0 <= bx < per_side and 0 <= by < per_side):
        raise ValueError(f"block {block} outside the image")
    return bx, by


def quadrant_origin(block, engine, geom):
    bx, by = _block_origin(block, geom)
    if not 0 <= engine <= 3:
        raise ValueError(f"engine {engine} out of range")
    q = geom.Q
    return bx * geom.block + (engine % 2) * q, by * geom.block + (engine // 2) * q


def windows(trig, geom, block, engine, fmt=None):
    """Pair range [k_min, k_max] of every view for one engine's quadrant of a block.

    block is a raster index or (bx, by)."""
    fmt = _format(fmt)
    cos, sin, t0 = _trig(trig)
    x0, y0 = quadrant_origin(block, engine, geom)
    corner = t0 + x0 * cos + y0 * sin
    span_x = (geom.Q - 1) * cos
    span_y = (geom.Q - 1) * sin
    t_min = corner + np.minimum(0, span_x) + np.minimum(0, span_y)
    t_max = corner + np.maximum(0, span_x) + np.maximum(0, span_y)
    return t_min >> fmt.t_frac, t_max >> fmt.t_frac


def segments(trig, geom, block, fmt=None):
    """Union of the four engines' windows of a block, per view."""
    low, high = zip(*(windows(trig, geom, block, engine, fmt) for engine in range(4)))
    return np.minimum.reduce(low), np.maximum.reduce(high)


def lane_values(row, t, fmt=None):
    """Interpolated lane value u for detector positions t (integer, T_FRAC fraction bits)."""
    fmt = _format(fmt)
    row = np.asarray(row, dtype=np.int64)
    t = np.asarray(t, dtype=np.int64)
    index = t >> fmt.t_frac
    if t.size and (index.min() < 0 or index.max() > row.shape[-1] - 2):
        raise ValueError("t outside [0, S - 1): the host's trigonometric table is wrong")
    fraction = (t >> (fmt.t_frac - fmt.interp_bits)) & ((1 << fmt.interp_bits) - 1)
    s0 = row[index]
    s1 = row[index + 1]
    half = (1 << (fmt.lane_shift - 1)) if fmt.lane_shift else 0
    return ((s0 << fmt.interp_bits) + half + fraction * (s1 - s0)) >> fmt.lane_shift


def detector_positions(trig, view, geom):
    cos, sin, t0 = _trig(trig)
    axis = np.arange(geom.image, dtype=np.int64)
    return (t0[view] + axis * cos[view])[None, :] + (axis * sin[view])[:, None]


def backproject(rows, trig, geom, fmt=None):
    """Accumulator image acc[y, x] (int64 holding the 36-bit value)."""
    fmt = _format(fmt)
    rows = np.asarray(rows, dtype=np.int64)
    if rows.shape != (geom.views, geom.S):
        raise ValueError(f"rows must be [{geom.views}, {geom.S}]")
    cos, sin, t0 = _trig(trig)
    if not cos.shape == sin.shape == t0.shape == (geom.views,):
        raise ValueError(f"trigonometric table must have {geom.views} views")
    acc = np.zeros((geom.image, geom.image), dtype=np.int64)
    for view in range(geom.views):
        acc += lane_values(rows[view], detector_positions(trig, view, geom), fmt)
    return wrap(acc, fmt.acc_width)


# Scaler

def scale(acc, shift, gain, offset):
    if not 0 <= shift <= 31:
        raise ValueError("SCALE_SHIFT is 0 to 31")
    if not 0 <= gain <= 0xFFFF:
        raise ValueError("SCALE_GAIN is 16-bit unsigned")
    if 0x8000 <= offset <= 0xFFFF:
        offset -= 0x10000
    if not -0x8000 <= offset <= 0x7FFF:
        raise ValueError("SCALE_OFFSET is 16-bit signed")
    acc = np.asarray(acc, dtype=np.int64)
    value = saturate(acc >> shift, params.SCALER_WIDTH)
    value = round_shift(value * gain, 16)
    return np.clip(value + offset, 0, 0xFFFF).astype(np.uint16)


def scale_events(acc, shift, gain, offset):
    """Clamps of the scaler per image (summed over the last two axes): the
    18-bit saturation and the pixel clamp each count once per pixel."""
    if 0x8000 <= offset <= 0xFFFF:
        offset -= 0x10000
    acc = np.asarray(acc, dtype=np.int64)
    shifted = acc >> shift
    first = clamped(shifted, params.SCALER_WIDTH)
    value = round_shift(saturate(shifted, params.SCALER_WIDTH) * gain, 16) + offset
    second = (value < 0) | (value > 0xFFFF)
    return (first.astype(np.int64) + second).sum(axis=(-2, -1))
