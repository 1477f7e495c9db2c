"""The fan-beam top-level cases are current and agree with their own files."""

import pathlib

import numpy as np
import pytest

from model import fan_tables as ft
from model import fan_timing, fan_vectors, fixed, geometry, vectors

CASES = pathlib.Path(__file__).resolve().parents[2] / "tests" / "cases"
TOP_CASES = ["fan_mid", "fan_mid_sat", "fan_mid_wide", "fan_mid_tail"]


def signed(value, width):
    return value - (1 << width) if value >> (width - 1) & 1 else value


@pytest.mark.parametrize("name", TOP_CASES)
def test_committed_case_is_current(tmp_path, name):
    committed = CASES / name
    assert committed.is_dir(), f"{committed} missing: run python3 -m model.fan_vectors"
    fan_vectors.write_top(fan_vectors.CASES[name], tmp_path, "python3 -m model.fan_vectors --case " + name)
    fresh = sorted(path.name for path in (tmp_path / name).iterdir())
    assert fresh == sorted(path.name for path in committed.iterdir())
    for file in fresh:
        assert (committed / file).read_text() == (tmp_path / name / file).read_text(), \
            f"{name}/{file} is stale: run python3 -m model.fan_vectors"


def load(name):
    case_dir = CASES / name
    defines = vectors.read_defines(case_dir / "case.vh")
    values = vectors.read_hex(case_dir / "regs.hex")
    writes = list(zip(values[0::2], values[1::2]))
    assert len(writes) == defines["CASE_REGS"]
    return case_dir, defines, writes


def table_state(defines, writes):
    state = ft.TableState(defines["CASE_VIEWS"], defines["CASE_CHANNELS"], ring_views=defines["CASE_RING_VIEWS"],
                          filter_time=defines["CASE_FILTER_TIME"], late_bound=defines["CASE_LATE_BOUND"])
    for address, value in writes:
        if address >= ft.SCHEDULE_BASE or ft.FAN_HALF_VIEWS <= address <= ft.RUN_COUNT["mirrored"]:
            state.write(address, value)
    return state


@pytest.mark.parametrize("name", TOP_CASES)
def test_cross_check_and_half_angle(name):
    _, defines, writes = load(name)
    state = table_state(defines, writes)
    results = state.check_all()
    assert [code for _, code, _ in results[:-1]] == [0] * 5
    assert results[-1][1:] == (defines["CASE_CROSS_CODE"], defines["CASE_CROSS_ENTRY"])
    assert state.half_views == defines["CASE_HALF_VIEWS"]
    views, det_rows = defines["CASE_VIEWS"], defines["CASE_DET_ROWS"]
    assert defines["CASE_FANBEAM"] == 1 and defines["CASE_FAN_VIEWS"] == 2 * views
    assert det_rows % 2 == 0
    assert defines["CASE_FILTER_TIME"] == fan_timing.case_filter_time(
        det_rows, 1 << defines["CASE_FFT_LOG2"], defines["CASE_FRAME_PERIOD"])
    assert defines["CASE_LATE_BOUND"] == fan_timing.scaled_late_bound(views)
    widest = fan_timing.widest_half_views(views, defines["CASE_RING_VIEWS"], defines["CASE_FILTER_TIME"],
                                          defines["CASE_LATE_BOUND"])
    if name == "fan_mid_wide":
        assert defines["CASE_HALF_VIEWS"] == widest + 1 and defines["CASE_CROSS_CODE"] == 9
    else:
        assert defines["CASE_HALF_VIEWS"] == widest and defines["CASE_CROSS_CODE"] == 0


def link_frames(case_dir, defines):
    """Raw samples [rotation, fan view, detector row, channel] from frames.hex, every header and CRC checked."""
    channels, det_rows = defines["CASE_CHANNELS"], defines["CASE_DET_ROWS"]
    fan_views, rotations = defines["CASE_FAN_VIEWS"], defines["CASE_ROTATIONS"]
    values = np.array(vectors.read_hex(case_dir / "frames.hex"), dtype=np.int64)
    assert values.size == defines["CASE_FRAMES"] * (channels + 6)
    frames = values.reshape(defines["CASE_FRAMES"], channels + 6)
    assert np.all(frames[:, 0] == (1 << 16) | vectors.SYNC) and np.all(frames[:, 1:] >> 16 == 0)
    assert defines["CASE_FRAMES"] == rotations * fan_views * det_rows
    raw = np.zeros((rotations, fan_views, det_rows, channels), dtype=np.int64)
    crc = vectors.crc32(frames[:, 1:channels + 4])
    for number, frame in enumerate(frames):
        rotation, rest = divmod(number, fan_views * det_rows)
        view, row = divmod(rest, det_rows)
        assert frame[1] == vectors.FIRST_ROTATION + rotation
        assert frame[2] == (view == 0) << 15 | row << 11 | view
        assert frame[3] == 0
        assert (int(frame[-2]) << 16 | int(frame[-1])) == int(crc[number])
        raw[rotation, view, row] = frame[4:4 + channels]
    return raw


def rebin_by_formula(corrected, state):
    """Parallel rows [entry, detector row, channel] and clamps by the specification's gather and pair rules."""
    views, channels = state.views, state.channels
    det_rows = corrected.shape[1]
    rows = np.zeros((views, det_rows, channels), dtype=np.int64)
    clamps = np.zeros((views, det_rows), dtype=np.int64)
    for entry, word in enumerate(state.schedule):
        kind = ft.KINDS[word >> 15 & 1]
        centre = word >> 16 & 0x7FF
        for row in range(det_rows):
            gathered = []
            for first, words, k in state._runs(kind):
                gathered += list(corrected[centre + k, row, 2 * first:2 * (first + words)])
            for p in range(channels):
                pair_a, pair_b = state.pairs[kind][2 * p], state.pairs[kind][2 * p + 1]
                total = int(gathered[pair_a & 0x7FF]) * (pair_a >> 16) + int(gathered[pair_b & 0x7FF]) * (pair_b >> 16)
                q = (total + (1 << 14)) >> 15
                clamps[entry, row] += not -32768 <= q <= 32767
                rows[entry, row, p] = min(max(q, -32768), 32767)
    return rows, clamps


@pytest.mark.parametrize("name", ["fan_mid", "fan_mid_sat", "fan_mid_tail"])
def test_case_files_agree_through_the_chain(name):
    case_dir, defines, writes = load(name)
    geom = geometry.MID
    assert (geom.det_rows, geom.views, geom.C, geom.P, geom.fft_log2, geom.image, geom.block) == tuple(
        defines[key] for key in ("CASE_DET_ROWS", "CASE_VIEWS", "CASE_CHANNELS", "CASE_PAD", "CASE_FFT_LOG2",
                                 "CASE_IMAGE", "CASE_BLOCK"))
    state = table_state(defines, writes)
    state.check_all()
    assert state.ready
    regs = dict(writes)

    # shipping tables as the registers hold them
    correction = np.array([[regs[vectors.CORRECTION_BASE + geom.C * row + c] for c in range(geom.C)]
                           for row in range(geom.det_rows)], dtype=np.int64)
    kernel = np.array([[regs[vectors.KERNEL_BASE + 1024 * part + k] for k in range(geom.N)] for part in range(4)],
                      dtype=np.int64)
    kernel_re = np.vectorize(lambda word: signed(word >> 16, 16))(kernel)
    kernel_im = np.vectorize(lambda word: signed(word & 0xFFFF, 16))(kernel)
    trig = {key: np.array([signed(regs[vectors.TRIG_BASE + 4 * view + word], 32) for view in range(geom.views)])
            for word, key in enumerate(("cos", "sin", "t0"))}
    shift, gain, offset = (regs[vectors.SCALE_SHIFT], regs[vectors.SCALE_GAIN], regs[vectors.SCALE_OFFSET])

    raw = link_frames(case_dir, defines)
    parallel = [signed(v, 16) for v in vectors.read_hex(case_dir / "parallel.hex")]
    stored_rows = [signed(v, 16) for v in vectors.read_hex(case_dir / "rows.hex")]
    acc_values = [signed(v, 36) for v in vectors.read_hex(case_dir / "acc.hex")]
    pixels = vectors.read_hex(case_dir / "images.hex")
    listed = [tuple(int(x) for x in line.split()) for line in (case_dir / "images.txt").read_text().splitlines()[1:]]
    rotations = defines["CASE_ROTATIONS"]
    assert len(listed) == defines["CASE_IMAGES"] == rotations * geom.det_rows
    image_size = geom.image * geom.image

    clamps_of_last = 0
    for rotation in range(rotations):
        corrected = fixed.correct(raw[rotation], correction[None] >> 16, correction[None] & 0xFFFF)
        rows, clamps = rebin_by_formula(corrected, state)
        size = geom.views * geom.det_rows * geom.C
        assert parallel[rotation * size:(rotation + 1) * size] == rows.ravel().tolist()
        clamps_of_last = int(clamps.sum())

        stored = fixed.filter_rows(rows.reshape(-1, geom.C), kernel_re, kernel_im, geom)
        size = geom.views * geom.det_rows * geom.S
        assert stored_rows[rotation * size:(rotation + 1) * size] == stored.ravel().tolist()

        stored = stored.reshape(geom.views, geom.det_rows, geom.S)
        by_view = np.zeros_like(stored)
        by_view[[word & 0x3FF for word in state.schedule]] = stored
        for row in range(geom.det_rows):
            image = rotation * geom.det_rows + row
            acc = fixed.backproject(by_view[:, row], trig, geom)
            assert acc_values[image * image_size:(image + 1) * image_size] == acc.ravel().tolist()
            assert pixels[image * image_size:(image + 1) * image_size] == \
                fixed.scale(acc, shift, gain, offset).ravel().tolist()
            flag = listed[image][2]
            assert listed[image][:2] == (vectors.FIRST_ROTATION + rotation, row)
            assert bool(flag & vectors.FLAG_FILTER) == bool(clamps[:, row].sum())

    assert defines["CASE_SAT_REBIN"] == clamps_of_last
    if name == "fan_mid_sat":
        assert clamps_of_last > 0
    else:
        assert clamps_of_last == 0


def last_entry_late(name):
    """Units by which the cross check's bound has the last entry leave after the rotation's last fan view."""
    _, defines, writes = load(name)
    state = table_state(defines, writes)
    assert state.check_all()[-1][1] == 0
    offsets = {kind == "mirrored": (min(k for _, _, k in state._runs(kind)), max(k for _, _, k in state._runs(kind)))
               for kind in ft.KINDS}
    schedule = [fan_timing.Entry(word & 0x3FF, bool(word >> 15 & 1), word >> 16 & 0x7FF) for word in state.schedule]
    timing = fan_timing.timing_pass(schedule, offsets, defines["CASE_RING_VIEWS"], defines["CASE_FILTER_TIME"],
                                    defines["CASE_LATE_BOUND"], defines["CASE_VIEWS"])
    return timing.ends[-1] - timing.fan_end, defines["CASE_LATE_BOUND"]


def test_tail_case_leaves_late():
    # fan_mid's last entry needs fan view 62 and has left before the next
    # index pulse in the bench, 1.73 periods inside the bound; the tail case
    # must leave more than two periods later than that, within the late bound
    default, _ = last_entry_late("fan_mid")
    tail, bound = last_entry_late("fan_mid_tail")
    assert tail - default > 2 * 1024
    assert tail <= bound


def test_refused_case_holds_no_results():
    case_dir, defines, _ = load("fan_mid_wide")
    for file in ("images.hex", "acc.hex", "rows.hex", "parallel.hex"):
        assert vectors.read_hex(case_dir / file) == []
    assert defines["CASE_SAT_REBIN"] == 0
    link_frames(case_dir, defines)


def test_view_case_is_current(tmp_path):
    name = "fan_full_view"
    committed = CASES / name
    assert committed.is_dir(), f"{committed} missing: run python3 -m model.fan_vectors --case {name}"
    fan_vectors.write_view(fan_vectors.CASES[name], tmp_path, "python3 -m model.fan_vectors --case " + name)
    fresh = sorted(path.name for path in (tmp_path / name).iterdir())
    assert fresh == sorted(path.name for path in committed.iterdir())
    for file in fresh:
        assert (committed / file).read_text() == (tmp_path / name / file).read_text(), \
            f"{name}/{file} is stale: run python3 -m model.fan_vectors --case {name}"


def test_view_case_first_entry():
    _, defines, writes = load("fan_full_view")
    state = table_state(defines, writes)
    assert [code for _, code, _ in state.check_all()] == [0] * 6
    half = defines["CASE_HALF_VIEWS"]
    assert defines["CASE_FIRST_VIEW"] == half
    assert defines["CASE_VIEWS_SENT"] == 2 * half + 1
    assert defines["CASE_FRAMES"] == defines["CASE_VIEWS_SENT"] * defines["CASE_DET_ROWS"]
