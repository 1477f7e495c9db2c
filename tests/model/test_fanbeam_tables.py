"""The host's rebinning tables and the Python form of the table checks."""

import numpy as np
import pytest

from model import fan_tables as ft
from model import fan_timing, fanbeam, geometry


def scanner(name, half_angle):
    return fanbeam.scanner(geometry.by_name(name), half_angle)


# the small geometry's timing as its rebinning case sets it
SMALL_TIMING = {"ring_views": 24, "filter_time": 1024}


@pytest.mark.parametrize("name, half_angle, rule", [
    ("full", 10.0, "nearest"), ("full", 33.75, "nearest"), ("small", 85.0, "nearest"),
    ("mid", 40.0, "nearest"), ("full", 33.75, "segment"),
])
def test_generated_tables_pass_every_check(name, half_angle, rule):
    fan = scanner(name, half_angle)
    tables = ft.generate(fan, rule)
    timing = SMALL_TIMING if name == "small" else {}
    assert ft.check_tables(tables, **timing) == []
    state = ft.TableState(tables.views, tables.channels, **timing)
    state.load(ft.register_writes(tables))
    state.check_all()
    assert state.ready and state.status == 0x7E
    for kind in ft.KINDS:
        pairs = tables.pairs[kind]
        assert pairs.index.shape == pairs.weight.shape == (fan.channels, 2)
        assert np.all(pairs.weight.sum(axis=1) == ft.ONE)
        assert np.abs(tables.runs[kind].offset).max() <= tables.half_views


def test_default_schedule_is_ready_ordered():
    fan = scanner("full", 33.75)
    tables = ft.generate(fan)
    assert sorted(tables.view.tolist()) == list(range(720))
    ready = ft.ready_views(tables)
    assert np.all(np.diff(ready) >= 0)
    for flag in (0, 1):
        assert np.all(np.diff(tables.view[tables.mirrored == flag]) > 0)
    # views 0 .. s - 1 only mirrored, views 720 - s .. 719 only direct, the rest alternate
    assert set(tables.mirrored[np.isin(tables.view, range(135))]) == {1}
    assert set(tables.mirrored[np.isin(tables.view, range(585, 720))]) == {0}
    middle = (tables.view >= 135) & (tables.view < 585)
    assert np.all(tables.mirrored[middle] == tables.view[middle] % 2)


def test_runs_of_a_page_are_consecutive_for_every_centre():
    fan = scanner("full", 33.75)
    tables = ft.generate(fan)
    for kind, centres in (("direct", range(135, 143)), ("mirrored", range(720, 728))):
        runs = tables.runs[kind]
        assert np.all(runs.word % 64 + runs.words <= 64)
        for centre in centres:
            pages = [page for page, _ in fanbeam.page_requests(
                fanbeam.gather_accesses(runs, centre, 0, fan, 384))]
            assert len(pages) == len(set(pages))


def test_each_parallel_sample_reads_the_samples_of_its_pair():
    fan = scanner("small", 85.0)
    tables = ft.generate(fan)
    offsets, channels = fanbeam.gather_map(tables.runs["mirrored"])
    index = tables.pairs["mirrored"].index
    # mirrored rows reverse the channel order through the indices
    assert channels[index[0, 1]] == fan.channels - 1 and channels[index[-1, 0]] == 0
    assert np.all(np.abs(offsets[index]) <= 8)


# one bad write per rule, on the small geometry's tables

def loaded():
    tables = ft.generate(scanner("small", 85.0))
    state = ft.TableState(tables.views, tables.channels, **SMALL_TIMING)
    state.load(ft.register_writes(tables))
    assert all(code == 0 for _, code, _ in state.check_all())
    return tables, state


def schedule_entry(tables, view):
    return int(np.flatnonzero(tables.view == view)[0])


def test_rule_1_view_twice():
    tables, state = loaded()
    entry = schedule_entry(tables, 5)
    other = schedule_entry(tables, 6)
    state.write(ft.SCHEDULE_BASE + entry, ft.schedule_word(6, tables.mirrored[other], tables.centre[other]))
    # the second of the two entries is the one refused
    assert state.check(ft.CHECK_SCHEDULE) == (1, max(entry, other))
    assert not state.ready


def test_rule_1_view_out_of_range():
    tables, state = loaded()
    state.write(ft.SCHEDULE_BASE + 3, ft.schedule_word(16, 1, 32))
    assert state.check(ft.CHECK_SCHEDULE) == (1, 3)


def test_rule_2_centre():
    tables, state = loaded()
    entry = schedule_entry(tables, 9)
    state.write(ft.SCHEDULE_BASE + entry, ft.schedule_word(9, 0, 10))
    assert state.check(ft.CHECK_SCHEDULE) == (2, entry)


def test_rule_3_window_outside_the_rotation():
    # view 3 direct would need fan views 3 - 8 .. 3 + 8
    tables, state = loaded()
    entry = schedule_entry(tables, 3)
    state.write(ft.SCHEDULE_BASE + entry, ft.schedule_word(3, 0, 3))
    assert state.check(ft.CHECK_SCHEDULE) == (3, entry)


def test_rule_4_count():
    tables, state = loaded()
    state.write(ft.RUN_COUNT["direct"], 0)
    assert state.check(ft.CHECK_RUNS["direct"]) == (4, 0)
    state.write(ft.RUN_COUNT["direct"], 513)
    assert state.check(ft.CHECK_RUNS["direct"]) == (4, 0)


def test_rule_4_offset_beyond_half_angle():
    tables, state = loaded()
    state.write(ft.FAN_HALF_VIEWS, 7)
    runs = tables.runs["mirrored"]
    first = int(np.flatnonzero(np.abs(runs.offset) == 8)[0])
    assert state.check(ft.CHECK_RUNS["mirrored"]) == (4, first)


def test_rule_5_run_crosses_a_tile_row():
    fan = scanner("full", 33.75)
    tables = ft.generate(fan)
    state = ft.TableState(tables.views, tables.channels)
    state.load(ft.register_writes(tables))
    state.write(ft.RUNS_BASE["direct"] + 7, ft.run_word(60, 5, 0))
    assert state.check(ft.CHECK_RUNS["direct"]) == (5, 7)
    state.write(ft.RUNS_BASE["direct"] + 7, ft.run_word(60, 4, 0))
    assert state.check(ft.CHECK_RUNS["direct"]) == (0, 0)


def test_rule_5_run_beyond_the_fan_row():
    tables, state = loaded()
    state.write(ft.RUNS_BASE["direct"] + 2, ft.run_word(22, 3, 0))
    assert state.check(ft.CHECK_RUNS["direct"]) == (5, 2)


def test_rule_6_too_many_samples():
    state = ft.TableState(720, 768)
    state.write(ft.FAN_HALF_VIEWS, 135)
    state.write(ft.RUN_COUNT["direct"], 17)
    for r in range(17):
        state.write(ft.RUNS_BASE["direct"] + r, ft.run_word(64 * (r % 6), 64, r - 8))
    # 16 runs of 128 samples fill the gather buffer exactly
    assert state.check(ft.CHECK_RUNS["direct"]) == (6, 16)
    state.write(ft.RUN_COUNT["direct"], 16)
    assert state.check(ft.CHECK_RUNS["direct"]) == (0, 0)


def test_rule_7_index_wider_than_its_field():
    tables, state = loaded()
    state.write(ft.PAIRS_BASE["mirrored"] + 9, ft.pair_word(2048, 100))
    assert state.check(ft.CHECK_PAIRS["mirrored"]) == (7, 9)


def test_rule_8_index_beyond_the_gathered_samples():
    tables, state = loaded()
    samples = tables.runs["mirrored"].samples
    state.write(ft.PAIRS_BASE["mirrored"] + 5, ft.pair_word(samples, 100))
    assert state.check(ft.CHECK_PAIRS["mirrored"]) == (0, 0)
    assert state.check(ft.CHECK_CROSS) == (8, 0x8005)
    assert not state.ready
    state.write(ft.PAIRS_BASE["mirrored"] + 5, ft.pair_word(samples - 1, 100))
    state.check(ft.CHECK_PAIRS["mirrored"])
    assert state.check(ft.CHECK_CROSS) == (0, 0) and state.ready


def test_rule_11_dependencies():
    tables, state = loaded()
    state.write(ft.RUNS_BASE["direct"], ft.run_word(tables.runs["direct"].word[0], tables.runs["direct"].words[0],
                                                    tables.runs["direct"].offset[0]))
    assert state.check(ft.CHECK_SCHEDULE) == (11, ft.CHECK_RUNS["direct"])
    assert state.check(ft.CHECK_CROSS) == (11, ft.CHECK_SCHEDULE)
    assert state.status >> 8 & 0xFF == 11


def test_writes_clear_what_depends_on_them():
    tables, state = loaded()
    state.write(ft.PAIRS_BASE["direct"], ft.pair_word(tables.pairs["direct"].index[0, 0],
                                                      tables.pairs["direct"].weight[0, 0]))
    assert state.good == {1: True, 2: True, 3: True, 4: False, 5: True} and not state.cross
    state.check(4)
    state.write(ft.SCHEDULE_BASE, ft.schedule_word(tables.view[0], tables.mirrored[0], tables.centre[0]))
    assert state.good == {1: False, 2: True, 3: True, 4: True, 5: True}
    state.write(ft.RUN_COUNT["mirrored"], len(tables.runs["mirrored"]))
    assert state.good == {1: False, 2: True, 3: False, 4: True, 5: False}
    state.write(ft.FAN_HALF_VIEWS, 8)
    assert not any(state.good.values()) and not state.cross


def test_shorter_run_list_reloaded_alone_is_refused():
    # a wide run list and its pair table pass, then a narrower run list is loaded on its own
    wide = ft.generate(scanner("full", 30.0))
    narrow = ft.generate(scanner("full", 25.0))
    state = ft.TableState(720, 768)
    state.load(ft.register_writes(wide))
    state.check_all()
    assert state.ready
    state.write(ft.RUN_COUNT["direct"], len(narrow.runs["direct"]))
    for r in range(len(narrow.runs["direct"])):
        runs = narrow.runs["direct"]
        state.write(ft.RUNS_BASE["direct"] + r, ft.run_word(runs.word[r], runs.words[r], runs.offset[r]))
    assert not state.ready
    assert state.check(ft.CHECK_CROSS)[0] == 11
    for number in (2, 4, 1):
        assert state.check(number) == (0, 0)
    code, entry = state.check(ft.CHECK_CROSS)
    assert code == 8 and entry < 0x8000 and not state.ready


# rules 9 and 10, on the mid geometry at the timing of its top-level cases

MID_TIMING = {"ring_views": 24, "filter_time": fan_timing.case_filter_time(2, 256, fan_timing.frame_period(256)),
              "late_bound": fan_timing.scaled_late_bound(32)}


def mid_state(half_views, **timing):
    tables = ft.generate(scanner("mid", half_views * 180 / 32))
    assert tables.half_views == half_views
    state = ft.TableState(tables.views, tables.channels, **(timing or MID_TIMING))
    state.load(ft.register_writes(tables))
    return tables, state


def stepped(tables, ring_views, filter_time, late_bound):
    """The same schedule through model/fan_timing.py."""
    schedule = [fan_timing.Entry(int(v), bool(m), int(c)) for v, m, c in zip(tables.view, tables.mirrored,
                                                                                tables.centre)]
    offsets = {flag == 1: (int(tables.runs[kind].offset.min()), int(tables.runs[kind].offset.max()))
               for flag, kind in enumerate(ft.KINDS)}
    timing = fan_timing.cross_check(schedule, offsets, ring_views, filter_time, late_bound, tables.views)
    return timing.code, timing.entry


def test_mid_timing_constants():
    assert MID_TIMING == {"ring_views": 24, "filter_time": 1439, "late_bound": 4323}
    assert fan_timing.widest_half_views(32, 24, 1439, 4323) == 7


def test_rule_9_widest_s_of_a_reduced_ring():
    tables, state = mid_state(7)
    assert [code for _, code, _ in state.check_all()] == [0] * 6 and state.ready
    assert stepped(tables, **MID_TIMING) == (0, 0)

    # one view wider: the stretch's backlog reaches the slots of an early window
    tables, state = mid_state(8)
    results = state.check_all()
    assert [code for _, code, _ in results[:-1]] == [0] * 5
    assert results[-1] == (ft.CHECK_CROSS, 9, 20)
    assert not state.ready and state.status == 0x0014_093E
    assert stepped(tables, **MID_TIMING) == (9, 20)

    # a ring of 32 holds it
    tables, state = mid_state(8, **dict(MID_TIMING, ring_views=32))
    assert state.check_all()[-1] == (ft.CHECK_CROSS, 0, 0) and state.ready


def split_schedule(state, tables, first_direct):
    """Views below first_direct mirrored and the rest direct, direct entries first."""
    views = tables.views
    order = [(view, 0) for view in range(first_direct, views)] + [(view, 1) for view in range(first_direct)]
    for i, (view, flag) in enumerate(order):
        state.write(ft.SCHEDULE_BASE + i, ft.schedule_word(view, flag, view + flag * views))


def test_rule_10_late_schedule_scaled():
    # the late schedule of the full geometry (s = 40, views 0 to 679 mirrored) at V = 32: s = 2, 0 to 29 mirrored
    tables, state = mid_state(2)
    state.check_all()
    assert state.ready
    split_schedule(state, tables, 30)
    assert not state.ready
    assert state.check(ft.CHECK_SCHEDULE) == (0, 0)
    assert state.check(ft.CHECK_CROSS) == (10, 31)
    assert not state.ready and state.status >> 8 == 10 | 31 << 8
    # a late bound of the whole backlog lets it pass
    tables, state = mid_state(2, **dict(MID_TIMING, late_bound=33 * 1024 + 32 * 1439 - 64 * 1024))
    state.check_all()
    split_schedule(state, tables, 30)
    assert state.check(ft.CHECK_SCHEDULE) == (0, 0)
    assert state.check(ft.CHECK_CROSS) == (0, 0) and state.ready


def test_timing_rules_at_the_full_geometry():
    # the cross check gives the figures of the specification's table of two schedules
    for half_angle, expected in ((34.25, (0, 0)), (34.5, (9, 494))):
        tables = ft.generate(scanner("full", half_angle))
        state = ft.TableState(tables.views, tables.channels)
        state.load(ft.register_writes(tables))
        assert state.check_all()[-1][1:] == expected
    tables = ft.generate(scanner("full", 10.0))
    state = ft.TableState(tables.views, tables.channels)
    state.load(ft.register_writes(tables))
    state.check_all()
    split_schedule(state, tables, 680)
    assert state.check(ft.CHECK_SCHEDULE) == (0, 0)
    assert state.check(ft.CHECK_CROSS) == (10, 719)



# host rule: one gather access holds at most 512 words, which the device does not check

def runs_of(*runs):
    word, words, offset = (np.array(column, dtype=np.int64) for column in zip(*runs))
    return ft.RunList(word, words, offset)


def extended(tables, kind, *runs):
    old = tables.runs[kind]
    new = runs_of(*runs)
    tables.runs[kind] = ft.RunList(np.r_[old.word, new.word], np.r_[old.words, new.words],
                                   np.r_[old.offset, new.offset])


def test_host_refuses_an_access_past_512_words():
    # eight reads of one tile row of the centre view fill one access exactly
    tables = ft.generate(scanner("full", 10.0))
    first = len(tables.runs["direct"])
    extended(tables, "direct", *[(0, 64, 0)] * 8)
    assert ft.check_tables(tables) == []

    # one word more passes every rule of the device and would hang it
    extended(tables, "direct", (0, 1, 0))
    assert ft.check_tables(tables) == [(ft.CHECK_RUNS["direct"], ft.HOST_ACCESS, first + 8)]


def test_host_access_ends_after_16_runs():
    # 576 words in one page, but the 17th run opens a second access
    assert ft.access_overrun(runs_of(*[(0, 32, 0)] * 16, (0, 64, 0)), 384) is None
    assert ft.access_overrun(runs_of(*[(0, 32, 0)] * 15, (0, 64, 0), (0, 64, 0)), 384) == 15


def test_host_access_pages_follow_the_centre_slot():
    # views 0 to 4 share a page only when the centre's slot is 0 to 3 mod 8
    assert ft.access_overrun(runs_of(*[(0, 52, k // 2) for k in range(10)]), 384) == 9

    # views -6 and 7 are 13 apart, which a 16-view ring folds into one page
    wrapped = runs_of(*[(0, 52, -6)] * 5, *[(0, 52, 7)] * 5)
    assert ft.access_overrun(wrapped, 16) == 9
    assert ft.access_overrun(wrapped, 24) is None


def test_host_access_rule_follows_the_gather_requests():
    fan = scanner("full", 33.75)
    rng = np.random.default_rng(3)
    refused = 0
    for _ in range(40):
        count = int(rng.integers(8, 24))
        words = rng.integers(24, 65, count)
        word = 64 * (rng.random(count) < 0.1) + rng.integers(0, 65 - words)
        runs = runs_of(*zip(word, words, rng.integers(-3, 4, count)))

        # the first run past the limit at any centre slot, from the model's own page requests
        expected = None
        for centre in range(24):
            total, length, page = 0, 0, None
            for run, (this_page, _, this_words) in enumerate(fanbeam.gather_accesses(runs, centre, 0, fan, 24)):
                if this_page != page or length == ft.ACCESS_RUNS:
                    total, length, page = 0, 0, this_page
                total, length = total + this_words, length + 1
                if total > ft.ACCESS_WORDS:
                    expected = run if expected is None else min(expected, run)
                    break
        assert ft.access_overrun(runs, 24) == expected
        refused += expected is not None
    assert 0 < refused < 40
