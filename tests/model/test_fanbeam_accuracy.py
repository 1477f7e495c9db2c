"""The fan-beam accuracy chain on a reduced geometry (the full one is python3 -m model.fan_accuracy)."""

import numpy as np

from model import accuracy, fan_accuracy, fan_tables, fanbeam, fixed, geometry, host, reference

REDUCED = geometry.FULL.reduced(name="full-reduced", views=128, image=256, block=64)


def casting(geom):
    return dict(accuracy.phantoms(geom))["casting"]


def test_word_length_is_small_against_the_same_rebinning():
    fan = fanbeam.scanner(REDUCED, 33.75)
    result = fan_accuracy.run("casting", casting(REDUCED), fan, fan_tables.generate(fan))
    assert result.clamps == 0
    assert result.rms_word < 0.1, result
    # the pair approximation is what separates the model from the parallel reference
    assert result.rms_double > 5 * result.rms_word


def test_tables_with_a_gain_fail_the_word_length_bar():
    fan = fanbeam.scanner(REDUCED, 33.75)
    result = fan_accuracy.run("casting", casting(REDUCED), fan, fan_tables.generate(fan, gain=1.9))
    assert result.clamps > 0
    assert result.rms_word > fan_accuracy.TARGET, result


# kernel compensation for the pairs' interpolation

def mid_tables():
    fan = fanbeam.scanner(geometry.MID, 39.375)
    return fan, fan_tables.generate(fan)


def test_uncompensated_kernel_is_the_shipping_one():
    fan, tables = mid_tables()
    taps = fan_tables.compensation_taps(fan, tables, 1.0)
    assert np.abs(taps).max() < 1e-15
    kernel = fan_tables.compensated_kernel(geometry.MID, taps)
    shipping = host.kernel_spectra(geometry.MID)
    assert np.array_equal(kernel.re, shipping.re) and np.array_equal(kernel.im, shipping.im)
    assert kernel.gain == shipping.gain == 8


def test_mean_response_of_the_pairs():
    fan = fanbeam.scanner(geometry.FULL, 34.25)
    response = fan_tables.interpolation_response(fan, fan_tables.generate(fan), [0.0, 0.25, 0.5])
    assert abs(response[0] - 1) < 1e-4 and np.abs(response.imag).max() < 1e-6
    assert np.allclose(response.real[1:], [0.8241, 0.4567], atol=1e-4)


def test_gain_cap_keeps_a_full_step_inside_the_stored_samples():
    fan, tables = mid_tables()
    cap = fan_tables.widest_gain_cap(fan, tables)
    assert 1.05 < cap < 1.2
    assert fan_tables.step_gain(fan_tables.compensation_taps(fan, tables, cap), fan.channels) >= host.FILTER_GAIN
    assert fan_tables.step_gain(fan_tables.compensation_taps(fan, tables, cap + 0.01), fan.channels) \
        < host.FILTER_GAIN

    # a plateau of 30,000 corrected units over half the row through the fixed-point filter
    geom = geometry.MID
    row = np.zeros((2, geom.C), dtype=np.int64)
    row[:, geom.C // 2:] = 30000
    row[1] = -row[1]

    def stored_clamps(kernel):
        events = {}
        fixed.filter_rows(row, kernel.re, kernel.im, geom, events=events)
        return int(events["stored"].sum())

    wide = fan_tables.compensation_taps(fan, tables, 2.0)
    assert stored_clamps(fan_tables.compensated_kernel(geom, fan_tables.compensation_taps(fan, tables, cap))) == 0
    lowered = fan_tables.compensated_kernel(geom, wide)
    assert lowered.gain < 7 and stored_clamps(lowered) == 0
    # the same taps at the shipping filter gain clamp, which the step limit is there to prevent
    assert stored_clamps(fan_tables.compensated_kernel(geom, wide, step=20000)) > 0


def test_double_filter_with_no_taps_is_the_reference():
    fan, tables = mid_tables()
    geom = geometry.MID
    rows = np.random.default_rng(3).normal(size=(4, geom.C))
    taps = fan_tables.compensation_taps(fan, tables, 1.0)
    assert np.allclose(fan_accuracy.filter_double(rows, geom, taps), reference.filter_rows(rows, geom), atol=1e-12)
