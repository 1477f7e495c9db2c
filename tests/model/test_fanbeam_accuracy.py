"""The fan-beam accuracy chain on a reduced geometry (the full one is python3 -m model.fan_accuracy)."""

from model import accuracy, fan_accuracy, fan_tables, fanbeam, geometry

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
