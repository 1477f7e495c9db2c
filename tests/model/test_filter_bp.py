"""Filter and backprojection against floating point."""

import numpy as np
import pytest

from model import fixed, geometry, host, params, reference
from test_arith import transform_bound


def smooth_rows(geom, count, seed):
    rng = np.random.default_rng(seed)
    channel = np.arange(geom.C)
    rows = []
    for _ in range(count):
        centre = rng.uniform(0.3, 0.7) * geom.C
        width = rng.uniform(0.1, 0.35) * geom.C
        bump = 20000 * np.sqrt(np.maximum(1 - ((channel - centre) / width) ** 2, 0))
        rows.append(np.floor(bump + rng.normal(0, 30, geom.C) + 0.5))
    return np.array(rows, dtype=np.int64)


def exact_filter(a, b, kernel, geom, fmt):
    """The specification's filter equations evaluated without any rounding."""
    stages = geom.fft_log2
    x = fixed.difference(a) + 1j * fixed.difference(b)
    padded = np.zeros(x.shape[:-1] + (2 * geom.L,), dtype=complex)
    padded[..., :geom.C + 1] = x
    zero = np.zeros(x.shape[:-1] + (geom.L,))
    windows = [np.concatenate([zero, padded[..., :geom.L]], -1), padded,
               np.concatenate([padded[..., geom.L:], zero], -1)]
    spectra = [np.fft.fft(w * 2.0 ** fmt.fft_in_shift, axis=-1) * 2.0 ** min(fmt.fwd_unscaled, stages) / geom.N
               for w in windows]
    table = kernel.re + 1j * kernel.im
    out = []
    for block in (2, 3):
        y = sum(spectra[block - p] * table[p] for p in range(4) if 0 <= block - p <= 2) / 2.0 ** fmt.cmac_shift
        time = np.fft.ifft(y, axis=-1) * 2.0 ** min(fmt.inv_unscaled, stages)
        out.append(time[..., geom.L:])
    time = np.concatenate(out, -1)[..., :geom.S] / 2.0 ** fmt.out_shift
    return time.real, time.imag, windows, table


@pytest.mark.parametrize("geom", [geometry.SMALL, geometry.MID, geometry.FULL], ids=lambda g: g.name)
def test_filter_arithmetic_within_bound(geom):
    """Worst-case bound: the forward error E (transform_bound) reaches a product
    as E sum|H| 2^-CMAC plus 0.71 of rounding, the inverse adds up every bin's
    error times 2^INV_UNSCALED, then its own rounding and the output rounding."""
    fmt = params.FORMAT
    stages = geom.fft_log2
    kernel = host.kernel_spectra(geom)
    rows = smooth_rows(geom, 8, geom.N)
    a, b = rows[0::2], rows[1::2]
    stored_a, stored_b = fixed.filter_pair(a, b, kernel.re, kernel.im, geom)
    exact_a, exact_b, windows, table = exact_filter(a, b, kernel, geom, fmt)

    peak_in = max(np.abs(w.real).max() for w in windows) * 2 ** fmt.fft_in_shift
    forward = transform_bound(geom.N, min(fmt.fwd_unscaled, stages), peak_in)
    product = forward * np.abs(table).sum(axis=0).max() / 2.0 ** fmt.cmac_shift + 0.5 * np.sqrt(2)
    peak_product = 2 ** (params.FFT_WIDTH - 1)
    bound = (2 ** min(fmt.inv_unscaled, stages) * product
             + transform_bound(geom.N, min(fmt.inv_unscaled, stages), peak_product) + 0.5)
    error = np.abs(stored_a - exact_a).max(), np.abs(stored_b - exact_b).max()
    assert max(error) <= bound
    # the typical error is far inside the worst case
    assert np.sqrt(np.mean((stored_a - exact_a) ** 2)) < 2.0


def test_filter_follows_the_ramp():
    geom = geometry.FULL
    kernel = host.kernel_spectra(geom)
    rows = smooth_rows(geom, 16, 3)
    stored = fixed.filter_rows(rows, kernel.re, kernel.im, geom)
    ramp = reference.filter_rows(rows, geom) * kernel.gain
    # kernel rounding and transform noise stay below a tenth of a stored step
    # per sample on average at this gain
    assert np.sqrt(np.mean((stored - ramp) ** 2)) < 1.0


def test_absent_row_b_is_zero():
    geom = geometry.SMALL
    kernel = host.kernel_spectra(geom)
    a = smooth_rows(geom, 1, 9)[0]
    alone, _ = fixed.filter_pair(a, None, kernel.re, kernel.im, geom)
    paired, zero = fixed.filter_pair(a, np.zeros_like(a), kernel.re, kernel.im, geom)
    assert np.array_equal(alone, paired)


def test_filter_refuses_bad_kernel_shape():
    geom = geometry.SMALL
    with pytest.raises(ValueError):
        fixed.filter_pair(np.zeros(geom.C), None, np.zeros((3, geom.N)), np.zeros((3, geom.N)), geom)


@pytest.mark.parametrize("geom", [geometry.SMALL, geometry.MID, geometry.ROW768, geometry.FULL],
                         ids=lambda g: g.name)
def test_windows_contain_every_t(geom):
    trig = host.trig_table(geom)
    fmt = params.FORMAT
    q = geom.Q
    blocks = (geom.image // geom.block) ** 2
    views = np.arange(geom.views)[:: max(1, geom.views // 48)]
    widest = 0
    for block in sorted({0, blocks // 2, blocks - 1}):
        segment_low, segment_high = fixed.segments(trig, geom, block)
        for engine in range(4):
            low, high = fixed.windows(trig, geom, block, engine)
            x0, y0 = fixed.quadrant_origin(block, engine, geom)
            axis = np.arange(q)
            for view in views:
                t = (trig["t0"][view] + (x0 + axis) * trig["cos"][view])[None, :] \
                    + ((y0 + axis) * trig["sin"][view])[:, None]
                k = t >> fmt.t_frac
                assert k.min() >= low[view] and k.max() <= high[view]
                assert k.min() == low[view] and k.max() == high[view]
            assert np.all(segment_low <= low) and np.all(high <= segment_high)
            widest = max(widest, int((high - low).max()) + 1)
        assert (segment_high + 1).max() <= geom.S - 1 and segment_low.min() >= 0
    if geom.name == "full":
        assert widest <= 91


def test_backprojection_matches_float():
    """Per view, the lane value differs from exact interpolation by at most
    2^-9 (its rounding) plus |s[k+1] - s[k]| 2^-12 (the fraction's dropped bits)."""
    geom = geometry.MID
    fmt = params.FORMAT
    rng = np.random.default_rng(4)
    rows = rng.integers(-30000, 30000, size=(geom.views, geom.S))
    trig = host.trig_table(geom)
    acc = fixed.backproject(rows, trig, geom)
    exact = np.zeros(acc.shape)
    bound = np.zeros(acc.shape)
    for view in range(geom.views):
        t = fixed.detector_positions(trig, view, geom)
        k = t >> fmt.t_frac
        frac = (t - (k << fmt.t_frac)) / 2.0 ** fmt.t_frac
        s0, s1 = rows[view][k], rows[view][k + 1]
        exact += s0 + frac * (s1 - s0)
        bound += 2.0 ** -9 + np.abs(s1 - s0) * 2.0 ** -fmt.interp_bits
    scale = 2.0 ** (fmt.interp_bits - fmt.lane_shift)
    assert np.all(np.abs(acc / scale - exact) <= bound)


def test_backprojection_refuses_t_outside_the_row():
    geom = geometry.SMALL
    trig = host.trig_table(geom)
    trig = dict(trig, t0=trig["t0"] - (30 << 16))
    with pytest.raises(ValueError):
        fixed.backproject(np.zeros((geom.views, geom.S)), trig, geom)
    with pytest.raises(ValueError):
        host.check_trig(trig, geom)


def test_accumulator_fits_its_width():
    geom = geometry.FULL
    lane_peak = (1 << 15) << (params.FORMAT.interp_bits - params.FORMAT.lane_shift)
    assert geom.views * lane_peak < 1 << (params.FORMAT.acc_width - 1)
