"""The accuracy check on a reduced geometry (the full one is python3 -m model.accuracy)."""

import io

from model import accuracy, geometry, params

REDUCED = geometry.FULL.reduced(name="full-reduced", views=128, image=256, block=64)


def test_reduced_geometry_meets_target_and_cut_kernel_misses():
    # a cut at a quarter of the image is as harmful here as 513 taps at full size
    report = io.StringIO()
    passed = accuracy.check(REDUCED, cut=REDUCED.image // 4, out=report)
    print(report.getvalue())
    assert passed, report.getvalue()
    assert "cut to 129 taps" in report.getvalue()


def test_check_fails_on_a_bad_format():
    # no unscaled forward stages with the differenced row: the check must miss
    report = io.StringIO()
    fmt = params.FORMAT.replace(fwd_unscaled=0, cmac_shift=params.FORMAT.cmac_shift - 8)
    assert not accuracy.check(REDUCED, fmt, cut=None, out=report)
    assert "MISS" in report.getvalue()
