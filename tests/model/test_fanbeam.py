"""Fan geometry, analytic fan projections, rebinning arithmetic and gather addresses."""

import math

import numpy as np
import pytest

from model import fan_tables, fanbeam, geometry, phantom


@pytest.mark.parametrize("half_angle", [10.0, 33.75])
def test_centred_disc_matches_closed_form(half_angle):
    fan = fanbeam.scanner(geometry.FULL, half_angle)
    radius, density = 200.0, 0.7
    got = fanbeam.projections([phantom.Ellipse(0.0, 0.0, radius, radius, 0.0, density)], fan, views=[0, 77, 1439])
    s = fan.distance * np.sin(fan.gammas())
    expected = 2 * density * np.sqrt(np.maximum(radius ** 2 - s ** 2, 0.0))
    assert np.allclose(got, expected[None, :], rtol=0, atol=1e-9)
    assert got[0, 0] == 0 and got[0, 383] > 279.9


def test_off_centre_disc_follows_the_source():
    # a ray from source angle beta at fan angle gamma is the line theta = beta + gamma, s = D sin(gamma)
    fan = fanbeam.scanner(geometry.FULL, 20.0)
    x, y, radius = 120.0, -50.0, 40.0
    got = fanbeam.projections([phantom.Ellipse(x, y, radius, radius, 0.0, 1.0)], fan, views=[300])[0]
    beta = 300 * math.pi / 720
    gamma = fan.gammas()
    centre = x * np.cos(beta + gamma) + y * np.sin(beta + gamma)
    expected = 2 * np.sqrt(np.maximum(radius ** 2 - (fan.distance * np.sin(gamma) - centre) ** 2, 0.0))
    assert np.allclose(got, expected, atol=1e-9) and got.max() > 79


def test_scanner_covers_the_parallel_grid():
    fan = fanbeam.scanner(geometry.FULL, 33.75)
    assert fan.half_views == 135
    assert math.isclose(fan.distance * math.sin(fan.half_angle), 383.5)
    assert fanbeam.scanner(geometry.FULL, 33.8).half_views == 136
    assert fanbeam.scanner(geometry.SMALL, 85.0).half_views == 8


@pytest.mark.parametrize("a, b, weight_a, weight_b, q, clamp", [
    (1000, 3000, 24576, 8192, 1500, False),
    (1, 0, 16384, 0, 1, False),          # +0.5 rounds up
    (-1, 0, 16384, 0, 0, False),         # -0.5 rounds up to 0
    (-3, 0, 16384, 0, -1, False),        # -1.5 rounds up to -1
    (7, 8, 16384, 16384, 8, False),      # 7.5
    (32767, 32767, 16384, 16384, 32767, False),
    (32767, -32768, 0, 32768, -32768, False),
    (30000, 30000, 24576, 24576, 32767, True),
    (-32768, -32768, 32768, 32768, -32768, True),
    (-32768, -32768, 65535, 65535, -32768, True),
    (32767, 1, 32768, 16384, 32767, True),   # 32767.5 rounds to 32768
])
def test_rebin_sample_hand_worked(a, b, weight_a, weight_b, q, clamp):
    value, clamped = fanbeam.rebin_sample(a, b, weight_a, weight_b)
    assert int(value) == q and bool(clamped) == clamp


def test_rebin_sample_refuses_wide_input():
    with pytest.raises(ValueError):
        fanbeam.rebin_sample(40000, 0, 1, 0)
    with pytest.raises(ValueError):
        fanbeam.rebin_sample(0, 0, 65536, 0)


def small_tables(gain=1.0):
    fan = fanbeam.scanner(geometry.SMALL, 85.0)
    return fan, fan_tables.generate(fan, gain=gain)


def test_rebin_matches_row_by_row_and_double():
    fan, tables = small_tables()
    rng = np.random.default_rng(3)
    rows = rng.integers(-20000, 20000, size=(fan.views, fan.channels))
    fast, clamps = fanbeam.rebin(rows, tables, fan)
    slow = [fanbeam.rebin_row(rows, tables, entry) for entry in range(len(tables.view))]
    assert np.array_equal(fast, np.stack([row for row, _ in slow]))
    assert clamps == sum(count for _, count in slow) == 0
    exact = fanbeam.rebin_double(rows, tables, fan)
    assert np.abs(fast - exact).max() <= 0.5


def test_rebin_counts_clamps_of_a_gain():
    fan, tables = small_tables(gain=1.9)
    rows = np.full((fan.views, fan.channels), 20000)
    rows[:, ::2] = -20000
    out, clamps = fanbeam.rebin(rows, tables, fan)
    saturated = np.abs(out.astype(np.int64)) >= 32767
    assert clamps == int(saturated.sum()) > 0


def test_gather_accesses_hand_worked():
    # full ring: T = 6 tiles across, 48 tile columns of views
    fan = fanbeam.scanner(geometry.FULL, 33.75)
    runs = fan_tables.RunList(np.array([70, 60]), np.array([3, 4]), np.array([-2, 5]))
    got = fanbeam.gather_accesses(runs, 100, det_row=3, fan=fan, ring_views=384, rotation=1)
    # position 1,440 + 98 = 1,538 is slot 2; 1,440 + 105 is slot 9
    assert got == [(27856 + (3 * 6 + 1) * 48 + 0, 64 * 2 + 6, 3),
                   (27856 + (3 * 6 + 0) * 48 + 1, 64 * 1 + 60, 4)]
    assert fanbeam.page_requests(got + [(got[-1][0], 10, 1)]) == [
        (got[0][0], [(134, 3)]), (got[1][0], [(124, 4), (10, 1)])]


def test_gather_reads_the_listed_words():
    fan, tables = small_tables()
    rows = np.arange(fan.views * fan.channels).reshape(fan.views, fan.channels)
    runs = tables.runs["direct"]
    samples = fanbeam.gathered(rows, runs, 12)
    start = 0
    for word, words, k in zip(runs.word, runs.words, runs.offset):
        assert samples[start:start + 2 * words].tolist() == rows[12 + k, 2 * word:2 * (word + words)].tolist()
        start += 2 * words
    assert start == runs.samples == len(samples)


@pytest.mark.parametrize("half_angle", [10.0, 33.75])
def test_rebinned_rows_follow_the_parallel_projections(half_angle):
    # an off-centre ellipse, so that a wrong view or a wrong channel order shows
    fan = fanbeam.scanner(geometry.FULL, half_angle)
    tables = fan_tables.generate(fan)
    ellipse = [phantom.Ellipse(90.0, -60.0, 120.0, 70.0, 30.0, 1.0)]
    rows = fanbeam.by_view(fanbeam.rebin_double(fanbeam.projections(ellipse, fan), tables, fan), tables)
    wanted = phantom.sinogram(ellipse, np.pi * np.arange(720) / 720, phantom.detector_positions(geometry.FULL))
    for flag in (0, 1):
        views = tables.view[tables.mirrored == flag]
        inside = wanted[views] > 0
        error = np.abs(rows[views] - wanted[views])[inside]
        assert np.mean(error) < 2e-3 * wanted.max()


def test_rebin_takes_every_detector_row():
    fan, tables = small_tables(gain=1.9)
    rng = np.random.default_rng(4)
    rows = rng.integers(-30000, 30000, size=(fan.views, 3, fan.channels))
    out, clamps = fanbeam.rebin(rows, tables, fan)
    parts = [fanbeam.rebin(rows[:, row], tables, fan) for row in range(3)]
    assert out.shape == (len(tables.view), 3, fan.channels)
    assert all(np.array_equal(out[:, row], parts[row][0]) for row in range(3))
    assert clamps == sum(count for _, count in parts) > 0
