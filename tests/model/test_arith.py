"""Correction, transform, scaler and header parsing."""

import numpy as np
import pytest

from model import fixed, params


def test_header_values_parse():
    fmt = params.read_header()
    assert fmt.acc_width == 36 and fmt.t_frac == 16


@pytest.mark.parametrize("text", [
    "`define FBP_GAIN_FRAC 14\n",
    "`define FBP_GAIN_FRAC 14\n`define FBP_NEW 3\n",
    "`define FBP_GAIN_FRAC fourteen\n",
])
def test_bad_header_is_refused(tmp_path, text):
    header = tmp_path / "bad.vh"
    header.write_text(text)
    with pytest.raises(ValueError):
        params.read_header(header)


def test_correct_matches_formula():
    rng = np.random.default_rng(1)
    raw = rng.integers(0, 65536, 5000)
    offset = rng.integers(0, 4000, 5000)
    gain = rng.integers(8000, 30000, 5000)
    exact = (raw - offset) * gain / 2.0 ** 14
    out = fixed.correct(raw, offset, gain)
    inside = np.abs(exact) < 32767
    assert np.all(np.abs(out[inside] - exact[inside]) <= 0.5)
    assert np.all(out[exact >= 32767.5] == 32767)
    assert np.all(out[exact < -32768.5] == -32768)


def test_correct_refuses_wide_input():
    with pytest.raises(ValueError):
        fixed.correct([70000], [0], [16384])


def test_halve_rounds_half_to_even():
    value = np.arange(-8, 9)
    assert fixed.halve(value).tolist() == [-4, -4, -3, -2, -2, -2, -1, 0, 0, 0, 1, 2, 2, 2, 3, 4, 4]


def transform_bound(n, n_unscaled, peak):
    """Largest complex error of fft_r22 against the exact scaled DFT.

    A halving butterfly keeps the incoming error and adds at most 0.5 per
    part, an unscaled one doubles the error, a twiddle adds 0.5 per part of
    rounding and at most |value| sqrt(2) 2^-17 of coefficient error, and the
    magnitude of a value never exceeds the input's times the unscaled gain."""
    stages = n.bit_length() - 1
    error = 0.0
    magnitude = peak * np.sqrt(2)
    span = n
    stage = 0
    while span >= 4:
        for _ in range(2):
            if stage < n_unscaled:
                error *= 2
                magnitude *= 2
            else:
                error += 0.5 * np.sqrt(2)
            stage += 1
        if span > 4:
            error += 0.5 * np.sqrt(2) + magnitude * np.sqrt(2) * 2.0 ** -17
        span //= 4
    assert stage == stages
    return error


@pytest.mark.parametrize("n", [16, 64, 256, 1024])
@pytest.mark.parametrize("n_unscaled", [0, 3])
def test_fft_matches_numpy(n, n_unscaled):
    rng = np.random.default_rng(n + n_unscaled)
    peak = (1 << 17) >> n_unscaled
    re = rng.integers(-peak, peak, size=(8, n)) // 2
    im = rng.integers(-peak, peak, size=(8, n)) // 2
    out_re, out_im = fixed.fft_r22(re, im, n_unscaled)
    exact = np.fft.fft(re + 1j * im) * 2.0 ** n_unscaled / n
    error = np.abs(out_re + 1j * out_im - exact)
    assert error.max() <= transform_bound(n, n_unscaled, peak / 2)


def test_inverse_undoes_forward():
    # forward keeps 3 stages and the inverse 5, so the pair has gain 1
    rng = np.random.default_rng(5)
    re = rng.integers(-10000, 10000, 256)
    im = rng.integers(-10000, 10000, 256)
    fwd = fixed.fft_r22(re, im, 3)
    back_re, back_im = fixed.ifft_r22(*fwd, 5)
    forward_error = transform_bound(256, 3, 10000)
    peak = np.abs(np.r_[fwd[0], fwd[1]]).max()
    bound = 32 * forward_error + transform_bound(256, 5, peak)
    assert np.abs(back_re + 1j * back_im - (re + 1j * im)).max() <= bound


def test_fft_refuses_bad_length_and_range():
    with pytest.raises(ValueError):
        fixed.fft_r22(np.zeros(32), np.zeros(32), 0)
    with pytest.raises(ValueError):
        fixed.fft_r22(np.full(16, 1 << 17), np.zeros(16), 0)


@pytest.mark.parametrize("span", [4, 16, 64, 256, 1024])
def test_twiddle_has_no_near_ties(span):
    # a generator computing the angle another way must round the same way
    angle = 2 * np.pi * np.arange(span) / span
    for part in (65536 * np.cos(angle), -65536 * np.sin(angle)):
        distance = np.abs(part - np.floor(part) - 0.5)
        assert distance.min() > 1e-6
    w_re, w_im = fixed.twiddle(span)
    assert w_re[0] == 65536 and w_im[0] == 0


def test_scale():
    acc = np.array([-(1 << 30), -5, 0, 7, 1 << 20, 1 << 35 - 1])
    out = fixed.scale(acc, 3, 0x8000, 100)
    a = np.clip(acc >> 3, -(1 << 17), (1 << 17) - 1)
    expected = np.clip(((a * 0x8000 + (1 << 15)) >> 16) + 100, 0, 65535)
    assert out.tolist() == expected.tolist()
    assert fixed.scale(np.array([0]), 0, 0, 0xFFFF).tolist() == [0]
    with pytest.raises(ValueError):
        fixed.scale(acc, 32, 1, 0)
