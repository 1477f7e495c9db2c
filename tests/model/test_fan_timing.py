"""Fan-beam schedule timing and SDRAM budget figures of the specification."""

import pytest

from model import fan_timing as ft


def full_check(schedule, half):
    return ft.cross_check(schedule, ft.symmetric(half), ft.RING_VIEWS, ft.FILTER_TIME,
                          ft.LATE_BOUND, ft.VIEWS)


def test_constants():
    assert ft.FILTER_TIME == 1419
    assert ft.late_bound_periods()["periods"] == 95
    assert ft.LATE_BOUND == 97_280


@pytest.mark.parametrize("views, half", [(720, 0), (720, 120), (720, 137), (720, 359), (16, 3), (32, 8)])
def test_default_schedule_is_legal(views, half):
    schedule = ft.default_schedule(views, half)
    ft.check_schedule(schedule, views, ft.symmetric(half))
    centres = [entry.centre for entry in schedule]
    assert centres == sorted(centres)


def test_full_ring_limit():
    assert ft.widest_half_views(ft.VIEWS, ft.RING_VIEWS, ft.FILTER_TIME, ft.LATE_BOUND) == 137
    at_limit = full_check(ft.default_schedule(ft.VIEWS, 137), 137)
    assert at_limit.code == 0 and min(at_limit.margins) == 0
    assert at_limit.ends[-1] - at_limit.fan_end == 395
    above = full_check(ft.default_schedule(ft.VIEWS, 138), 138)
    assert (above.code, above.entry) == (9, 494)


def test_late_schedule_refused():
    late = full_check(ft.split_schedule(ft.VIEWS, 680), 40)
    assert (late.code, late.entry) == (10, 719)
    assert min(late.margins) == 23
    assert late.ends[-1] - late.fan_end == 285_424


@pytest.mark.parametrize("views, ring, expected", [(32, 16, 4), (32, 24, 7), (32, 32, 9), (48, 32, 10)])
def test_reduced_limits(views, ring, expected):
    late = ft.LATE_BOUND * 2 * views // ft.FAN_VIEWS
    assert ft.widest_half_views(views, ring, ft.FILTER_TIME, late) == expected
    assert ft.closed_form_half(views, ring, ft.FILTER_TIME, late) == expected
    above = ft.cross_check(ft.default_schedule(views, expected + 1), ft.symmetric(expected + 1),
                           ring, ft.FILTER_TIME, late, views)
    assert above.code in (9, 10)


def test_closed_form_matches_stepping():
    for views in (16, 32, 64):
        for ring in range(16, 2 * views + 1, 8):
            for filter_units in (1100, 1419, 1800):
                late = ft.LATE_BOUND * 2 * views // ft.FAN_VIEWS
                formula = ft.closed_form_half(views, ring, filter_units, late)
                if formula is None or late > (2 * formula + 1) * ft.UNIT:
                    continue
                assert ft.widest_half_views(views, ring, filter_units, late) == formula


def test_bad_tables_are_refused():
    schedule = ft.default_schedule(32, 4)
    offsets = ft.symmetric(4)
    twice = schedule[:-1] + [schedule[0]]
    with pytest.raises(ValueError, match="rule 1"):
        ft.cross_check(twice, offsets, 24, ft.FILTER_TIME, 4323, 32)
    shifted = [ft.Entry(entry.view, entry.mirrored, entry.centre + 1) for entry in schedule]
    with pytest.raises(ValueError, match="rule 2"):
        ft.cross_check(shifted, offsets, 24, ft.FILTER_TIME, 4323, 32)
    with pytest.raises(ValueError, match="rule 3"):
        ft.cross_check(schedule, ft.symmetric(6), 24, ft.FILTER_TIME, 4323, 32)
    with pytest.raises(ValueError, match="multiple of 8"):
        ft.cross_check(schedule, offsets, 20, ft.FILTER_TIME, 4323, 32)
    with pytest.raises(ValueError):
        ft.default_schedule(32, 16)


def test_budget_figures():
    shipping, upgrade = ft.traffic()
    assert round(sum(shipping.values()) / 1e6, 1) == 151.8
    assert round(sum(upgrade.values()) / 1e6, 1) == 280.9
    average = ft.drain(ft.controller_share())
    assert round(float(average["rate"]) / 1e6, 1) == 178.9
    assert round(float(average["stall"]) * 100, 2) == 6.30
    peak = ft.drain(ft.controller_share(peak=True, pages=ft.LIMIT_PAGES))
    assert round(float(peak["stall"]) * 100, 2) == 9.25
    waits = ft.waits()
    assert waits["fan-row writes"] == 526
    assert waits["gather reads"] == 1789
    assert waits["segment reads"] == 4931
    assert waits["image reads"] == 8520
    assert waits["image writes"] == 79_507
    assert waits["gather of one row"] == 3574


def test_wait_counts_arrivals_within_it():
    # 10 blocked, then 6 cycles at once and every 10: 10 + 6 x 3 = 28
    assert ft.busy_wait(10, {"above": (1, 1, 10, 6)}) == (28, {"above": 3})
    _, made_up = ft.waits(detail=True)
    image_reads = made_up["image reads"]
    assert image_reads["segment reads"] == 2 and image_reads["fan-row writes"] == 3
    assert made_up["image writes"]["image reads"] == 72


def test_wait_without_bound_is_refused():
    with pytest.raises(ValueError, match="no bound"):
        ft.busy_wait(10, {"above": (1, 1, 10, 10)})
