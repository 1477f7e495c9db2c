"""Clamp events of model.fixed, against counts made value by value."""

import numpy as np

from model import fixed, geometry, host, params


def test_clamped_marks_only_changed_values():
    values = np.array([-32769, -32768, 0, 32767, 32768])
    assert fixed.clamped(values, 16).tolist() == [True, False, False, False, True]


def test_correction_events_count_each_clamped_sample():
    rng = np.random.default_rng(3)
    raw = rng.integers(0, 1 << 16, (4, 48))
    offset = rng.integers(0, 4000, (4, 48))
    gain = rng.integers(0, 1 << 16, (4, 48))
    product = (raw - offset) * gain
    exact = (product + (1 << 13)) >> 14
    want = ((exact > 32767) | (exact < -32768)).sum(axis=-1)
    assert fixed.correction_events(raw, offset, gain).tolist() == want.tolist()
    assert want.sum() > 0


def test_transform_events_per_frame():
    rng = np.random.default_rng(5)
    n = 64
    re = rng.choice([-(1 << 17), (1 << 17) - 1], (3, n))
    im = rng.choice([-(1 << 17), (1 << 17) - 1], (3, n))
    re[0] = im[0] = 0
    events = np.zeros(3, dtype=np.int64)
    together = fixed.fft_r22(re, im, 6, events=events)
    assert events[0] == 0 and events[1] > 0 and events[2] > 0
    # the count of a frame does not depend on the other frames of the batch
    for frame in (1, 2):
        alone = np.zeros(1, dtype=np.int64)
        fixed.fft_r22(re[frame:frame + 1], im[frame:frame + 1], 6, events=alone)
        assert alone[0] == events[frame]
    # counting leaves the transform unchanged
    plain = fixed.fft_r22(re, im, 6)
    assert all(np.array_equal(a, b) for a, b in zip(together, plain))


def test_transform_events_inside_the_class_are_zero():
    rng = np.random.default_rng(6)
    re = rng.integers(-1000, 1000, (2, 256))
    events = np.zeros(2, dtype=np.int64)
    fixed.fft_r22(re, np.zeros_like(re), params.FORMAT.fwd_unscaled, events=events)
    assert events.tolist() == [0, 0]


def test_scale_events_count_both_clamps():
    acc = np.array([[-(1 << 30), -1000, 0], [1000, 1 << 24, 1 << 30]])
    shift, gain, offset = 4, 40000, 8192
    shifted = acc >> shift
    first = (shifted > 131071) | (shifted < -131072)
    value = ((np.clip(shifted, -131072, 131071) * gain + (1 << 15)) >> 16) + offset
    second = (value < 0) | (value > 65535)
    assert int(fixed.scale_events(acc, shift, gain, offset)) == int(first.sum() + second.sum())
    assert first.sum() > 0 and second.sum() > 0


def test_filter_rows_follow_the_row_pair_rule():
    geom = geometry.SMALL
    kernel = host.kernel_spectra(geom)
    rng = np.random.default_rng(9)
    rows = rng.integers(-(1 << 15), 1 << 15, (5, geom.C))
    events = {}
    stored = fixed.filter_rows(rows, kernel.re, kernel.im, geom, events=events)
    assert np.array_equal(stored, fixed.filter_rows(rows, kernel.re, kernel.im, geom))
    for stage in ("forward", "kernel", "inverse"):
        assert events[stage][1] == events[stage][3] == 0
    shared = events["forward"] + events["kernel"] + events["inverse"]
    assert shared[0] > 0
    assert events["pair"].tolist() == [shared[0], shared[0], shared[2], shared[2], shared[4]]
    for first in (0, 2):
        trace = fixed.filter_trace(rows[first], rows[first + 1], kernel.re, kernel.im, geom)
        assert events["stored"][first] == trace["events"]["stored_a"][0]
        assert events["stored"][first + 1] == trace["events"]["stored_b"][0]
        assert events["forward"][first] == trace["events"]["forward"][0]
