"""Writes fan-beam cases of reduced geometries: rebinning cases and top-level cases."""

import argparse
import dataclasses
import math
import pathlib
import sys

import numpy as np

from . import fan_tables, fan_timing, fanbeam, fixed, geometry, host, params, phantom, vectors

ROOT = pathlib.Path(__file__).resolve().parent.parent


@dataclasses.dataclass
class Case:
    name: str
    geom: geometry.Geometry
    ring_views: int
    half_angle: float
    rotations: int = 2
    seed: int = 21
    gain: float = 1.0
    rule: str = "nearest"
    # None takes the filter time from the case's filter and frame spacing
    filter_time: int = None
    top: bool = False
    # a top-level case may follow its fan-beam rotations with parallel ones
    # and carry table reloads that the checks must refuse
    parallel_rotations: int = 0
    reloads: bool = False
    # a view case sends only the fan views of the first schedule entry, with
    # frames this many link_clk cycles apart
    view_only: bool = False
    view_frame_period: int = None
    # the default schedule with every view from late_from to V - 1 - s
    # mirrored, so that the last entries leave late (late_schedule below)
    late_from: int = None

    @property
    def frame_period(self):
        if self.view_frame_period:
            return self.view_frame_period
        return fan_timing.frame_period(self.geom.N)

    @property
    def timing(self):
        """RING_VIEWS, FILTER_TIME and LATE_BOUND of the case, as TableState takes them."""
        filter_time = self.filter_time
        if filter_time is None:
            filter_time = fan_timing.case_filter_time(self.geom.det_rows, self.geom.N, self.frame_period)
        return {"ring_views": self.ring_views, "filter_time": filter_time,
                "late_bound": fan_timing.scaled_late_bound(self.geom.views)}


# At V = 16 the fan views are 11.25 degrees apart, and s = 8 = V/2 is the
# widest half-angle at which every parallel view still has a direct or a
# mirrored window inside the rotation. 85 degrees makes the nearest fan view
# reach k = +-8. A ring of 24 views puts the second rotation in other slots
# than the first (32 mod 24 = 8), so the gather addresses differ. The small
# geometry has one detector row, so its filter time is not derived. It is set
# to one fan-view period per parallel view, which the rebinning bench keeps to.
#
# The mid cases run at the widest s of a 24-view ring (7 views, 39.375
# degrees), s + 1 being refused by rule 9. Their second rotation starts in
# slot 64 mod 24 = 16.
CASES = {
    "fan_small": Case("fan_small", geometry.SMALL, ring_views=24, half_angle=85.0, filter_time=1024),
    "fan_small_sat": Case("fan_small_sat", geometry.SMALL, ring_views=24, half_angle=85.0, rotations=1, gain=1.9,
                          filter_time=1024),
    # rebinning unit bench: rule 9 needs k_max - k_min <= R - 3 whatever the
    # filter time, so s = 6 is the widest half-angle of a ring of 16 views,
    # and a ring of 24 puts each rotation of 64 fan views on other slots
    "fan_unit_r16": Case("fan_unit_r16", geometry.MID, ring_views=16, half_angle=33.75, rotations=3,
                         filter_time=896),
    "fan_unit_r24": Case("fan_unit_r24", geometry.MID, ring_views=24, half_angle=39.375, rotations=3,
                         filter_time=896),
    "fan_mid": Case("fan_mid", geometry.MID, ring_views=24, half_angle=39.375, seed=22, top=True),
    "fan_mid_sat": Case("fan_mid_sat", geometry.MID, ring_views=24, half_angle=39.375, rotations=1, seed=23,
                        gain=1.9, top=True),
    "fan_mid_wide": Case("fan_mid_wide", geometry.MID, ring_views=24, half_angle=45.0, rotations=1, seed=24,
                         top=True),
    # one fan-beam rotation, one parallel rotation, and the reloads of
    # reload_groups below
    "fan_mid_mode": Case("fan_mid_mode", geometry.MID, ring_views=24, half_angle=39.375, rotations=1, seed=25,
                         top=True, parallel_rotations=1, reloads=True),
    # fan_mid's scanner with views 21 to 24 mirrored as well, so that the
    # last four entries become ready one per fan-view period and the last
    # needs fan view 63. By the cross check's bound it leaves 4.13 periods
    # after that view, inside the late bound of 4.22, and the next
    # rotation's index pulse finds the first still in the rebinning unit.
    "fan_mid_tail": Case("fan_mid_tail", geometry.MID, ring_views=24, half_angle=39.375, seed=26, top=True,
                         late_from=21),
    # The netlist smoke test simulates a few microseconds per second, so its
    # fan is narrowed to s = 8 (2 degrees), which makes the first entry
    # (direct view 8) ready after 17 fan views. Frames come every 10 us, inside
    # the link's 8.6 us, because one entry never meets the filter's rate.
    "fan_full_view": Case("fan_full_view", geometry.FULL, ring_views=384, half_angle=2.0, rotations=1, seed=14,
                          filter_time=1419, top=True, view_only=True, view_frame_period=1000),
}


def build(case):
    geom = case.geom
    fan = fanbeam.scanner(geom, case.half_angle)
    tables = fan_tables.generate(fan, case.rule, case.gain)
    failures = fan_tables.check_tables(tables, **case.timing)
    if failures:
        raise ValueError(f"{case.name}: the tables fail their checks {failures}")
    det = phantom.detector(geom.det_rows, geom.C, case.seed)
    offsets, gains = host.correction_table(det.offsets, det.responses)
    scale = phantom.projection_scale(geom)

    fan_rows = np.zeros((case.rotations, fan.views, geom.det_rows, geom.C), dtype=np.int64)
    parallel = np.zeros((case.rotations, geom.views, geom.det_rows, geom.C), dtype=np.int64)
    clamps = np.zeros((case.rotations, geom.views), dtype=np.int64)
    for rotation in range(case.rotations):
        for row in range(geom.det_rows):
            ellipses = vectors.rotation_phantom(rotation, row, geom, case.seed)
            raw = phantom.raw_rows(fanbeam.projections(ellipses, fan) * scale, det.offsets[row], det.responses[row])
            fan_rows[rotation, :, row] = fixed.correct(raw, offsets[row], gains[row])
            for entry in range(geom.views):
                parallel[rotation, entry, row], count = fanbeam.rebin_row(fan_rows[rotation, :, row], tables, entry)
                clamps[rotation, entry] += count
    return fan, tables, fan_rows, parallel, clamps


def _hex_lines(values, digits):
    mask = (1 << (4 * digits)) - 1
    return "".join(f"{int(v) & mask:0{digits}x}\n" for v in np.asarray(values).ravel())


def write(case, out_dir, command):
    out = pathlib.Path(out_dir) / case.name
    out.mkdir(parents=True, exist_ok=True)
    geom = case.geom
    fan, tables, fan_rows, parallel, clamps = build(case)
    header = f"// written by model/fan_vectors.py: {command}\n"
    writes = fan_tables.register_writes(tables)

    (out / "regs.hex").write_text(header + "".join(f"{a:05x}\n{v:08x}\n" for a, v in writes))
    (out / "fan_rows.hex").write_text(header + _hex_lines(fan_rows, 4))
    (out / "parallel.hex").write_text(header + _hex_lines(parallel, 4))
    (out / "parallel.txt").write_text(header + "".join(
        f"{rotation} {entry} {tables.view[entry]} {tables.mirrored[entry]} {tables.centre[entry]} "
        f"{clamps[rotation, entry]}\n"
        for rotation in range(case.rotations) for entry in range(geom.views)))

    lines = []
    for rotation in range(case.rotations):
        for entry in range(geom.views):
            runs = tables.runs["mirrored" if tables.mirrored[entry] else "direct"]
            for row in range(geom.det_rows):
                accesses = fanbeam.gather_accesses(runs, tables.centre[entry], row, fan, case.ring_views, rotation)
                lines += [f"{rotation} {entry} {row} {page} {column} {words}\n" for page, column, words in accesses]
    (out / "gather.txt").write_text(header + "".join(lines))

    defines = {
        "CASE_DET_ROWS": geom.det_rows, "CASE_VIEWS": geom.views, "CASE_FAN_VIEWS": fan.views,
        "CASE_CHANNELS": geom.C, "CASE_RING_VIEWS": case.ring_views, "CASE_HALF_VIEWS": tables.half_views,
        "CASE_ROTATIONS": case.rotations, "CASE_REGS": len(writes),
        "CASE_RUNS_DIRECT": len(tables.runs["direct"]), "CASE_RUNS_MIRRORED": len(tables.runs["mirrored"]),
        "CASE_GATHER_LINES": len(lines), "CASE_SAT_REBIN": int(clamps[-1].sum()),
    }
    timing = case.timing
    defines["CASE_FILTER_TIME"] = timing["filter_time"]
    defines["CASE_LATE_BOUND"] = timing["late_bound"]
    (out / "case.vh").write_text(header + "".join(f"`define {k} {v}\n" for k, v in defines.items()))

    notes = [
        header.rstrip(),
        "",
        f"Geometry {geom.name} with fan beam: {geom.det_rows} detector row(s), {fan.views} fan views and "
        f"{geom.views} parallel views per rotation, {geom.C} channels, a ring of {case.ring_views} fan views.",
        f"Scanner: equiangular arc, source {fan.distance:.4f} pixels from the centre, channel pitch "
        f"{math.degrees(fan.pitch):.6f} degrees, centre channel {fan.centre}, half-angle "
        f"{case.half_angle} degrees, s = {tables.half_views} (FAN_HALF_VIEWS).",
        f"Pairs: {case.rule} fan view, linear in the fan angle"
        + (f", every weight scaled by {case.gain}, so the weights sum above 1.0 and the rebinning clamps."
           if case.gain != 1.0 else ", the weights of a pair summing to exactly 1.0."),
        f"Runs: {len(tables.runs['direct'])} direct ({tables.runs['direct'].samples} samples), "
        f"{len(tables.runs['mirrored'])} mirrored ({tables.runs['mirrored'].samples} samples).",
        f"{case.rotations} rotation(s). Fan view v of rotation r is at running position {fan.views} r + v, "
        "r = 0 being the first rotation after fan-beam mode is set, and sits in ring slot position mod "
        f"{case.ring_views}. Detector and phantom seed {case.seed}, phantoms as rotation_phantom in "
        "model/vectors.py.",
        "Clamps per rotation (SAT_REBIN): " + ", ".join(
            f"{rotation}: {clamps[rotation].sum()}" for rotation in range(case.rotations)) + ".",
        "",
        "Files (hex files hold one value per line after the comment line):",
        "",
        "regs.hex  register writes, address then value, FAN_HALF_VIEWS, the run counts, both run lists, "
        "both pair tables and the schedule. TABLE_CHECK and MODE are left to the bench, and every check "
        "passes on these tables.",
        "fan_rows.hex  corrected fan samples, 16-bit two's complement, by rotation, fan view, detector row "
        "and channel.",
        "parallel.hex  expected parallel rows, by rotation, schedule entry, detector row and channel.",
        "parallel.txt  one line per rotation and schedule entry: rotation, entry, parallel view, mirrored, "
        "centre fan view and the entry's clamps over its detector rows.",
        "gather.txt  one line per run of every parallel row: rotation, entry, detector row, SDRAM page, "
        f"column and words, in run order. The ring starts at page {fanbeam.RING_FIRST_PAGE}.",
        "case.vh  sizes, the SAT_REBIN value of the last rotation and the rebinning unit's timing "
        f"parameters: RING_VIEWS {case.ring_views}, FILTER_TIME {timing['filter_time']} (one fan-view period "
        f"per parallel view) and LATE_BOUND {timing['late_bound']} (95 periods scaled to {fan.views} fan views).",
    ]
    (out / "README.txt").write_text("\n".join(notes) + "\n")
    return out


# Top-level cases

def cross_result(case, tables):
    """Code, entry and REBIN_STATUS of the cross check, which runs after every other check has passed."""
    state = fan_tables.TableState(tables.views, tables.channels, **case.timing)
    state.load(fan_tables.register_writes(tables))
    results = state.check_all()
    for number, code, entry in results[:-1]:
        if code:
            raise ValueError(f"{case.name}: TABLE_CHECK {number} fails with code {code} at entry {entry}")
    return results[-1][1], results[-1][2], state.status


# Table reloads of a top-level case. Each group is written while the
# pipeline is stopped, every check is run again in the bench's order, and the
# group after it restores the case's own tables.
RELOAD_RESTORE, RELOAD_NARROW, RELOAD_WIDE, RELOAD_LATE = 0, 1, 2, 3


def late_schedule(views, half, first_late):
    """Default schedule with every view from first_late to V - 1 - s mirrored.

    Those views become ready one per fan-view period at the end of the
    rotation, faster than the filter takes them, so the earlier first_late
    is, the later the last entry leaves. From V/2 + 1 the filter cannot
    follow within the late bound (design review U2)."""
    entries = []
    for m in range(views):
        mirrored = m < half or (m % 2 == 1 and m <= views - 1 - half) or first_late <= m <= views - 1 - half
        entries.append(fan_timing.Entry(m, mirrored, m + views if mirrored else m))
    return sorted(entries, key=lambda entry: entry.centre)


def _run_writes(tables, kinds):
    writes = []
    for kind in kinds:
        runs = tables.runs[kind]
        writes.append((fan_tables.RUN_COUNT[kind], len(runs)))
        writes += [(fan_tables.RUNS_BASE[kind] + r, fan_tables.run_word(runs.word[r], runs.words[r], runs.offset[r]))
                   for r in range(len(runs))]
    return writes


def reload_groups(case, tables):
    """Reload groups as (kind, writes, REBIN_STATUS after the writes, after the checks).

    narrow: the direct run list of a narrower scanner, whose pairs no longer
    fit, so rule 8 refuses the old direct pair table (design review U4).
    wide: FAN_HALF_VIEWS and both run lists of one view more (design review
    U1 and U4). late: a schedule whose tail the filter cannot follow, which
    passes rule 9 and fails rule 10 (design review U2)."""
    geom = case.geom
    narrow = fan_tables.generate(fanbeam.scanner(geom, case.half_angle - 9.375))
    wide = fan_tables.generate(fanbeam.scanner(geom, case.half_angle + 5.625))
    late = late_schedule(geom.views, tables.half_views, geom.views // 2 + 1)
    own_schedule = [(fan_tables.SCHEDULE_BASE + i,
                     fan_tables.schedule_word(tables.view[i], tables.mirrored[i], tables.centre[i]))
                    for i in range(geom.views)]
    plan = [
        (RELOAD_NARROW, _run_writes(narrow, ["direct"])),
        (RELOAD_RESTORE, _run_writes(tables, ["direct"])),
        (RELOAD_WIDE, [(fan_tables.FAN_HALF_VIEWS, wide.half_views)] + _run_writes(wide, fan_tables.KINDS)),
        (RELOAD_RESTORE, [(fan_tables.FAN_HALF_VIEWS, tables.half_views)] + _run_writes(tables, fan_tables.KINDS)),
        (RELOAD_LATE, [(fan_tables.SCHEDULE_BASE + i, fan_tables.schedule_word(e.view, int(e.mirrored), e.centre))
                       for i, e in enumerate(late)]),
        (RELOAD_RESTORE, own_schedule),
    ]
    state = fan_tables.TableState(tables.views, tables.channels, **case.timing)
    state.load(fan_tables.register_writes(tables))
    state.check_all()
    groups = []
    for kind, writes in plan:
        state.load(writes)
        written = state.status
        results = state.check_all()
        refused = [result for result in results if result[1]]
        if (kind == RELOAD_RESTORE) != (not refused):
            raise ValueError(f"{case.name}: reload group {kind} gives {refused}")
        groups.append((kind, writes, written, state.status))
    return groups


def top_tables(case, fan):
    """The host's tables of a top-level case, with its late schedule if it has one."""
    tables = fan_tables.generate(fan, case.rule, case.gain)
    if case.late_from is None:
        return tables
    late = late_schedule(case.geom.views, tables.half_views, case.late_from)
    return dataclasses.replace(
        tables, view=np.array([e.view for e in late], dtype=np.int64),
        mirrored=np.array([int(e.mirrored) for e in late], dtype=np.int64),
        centre=np.array([e.centre for e in late], dtype=np.int64))


def schedule_note(case, tables):
    """One sentence on the schedule of a top-level case for its README."""
    if case.late_from is None:
        return "The schedule is the host's default."
    views, half = case.geom.views, tables.half_views
    offsets = {kind == "mirrored": (int(tables.runs[kind].offset.min()), int(tables.runs[kind].offset.max()))
               for kind in fan_tables.KINDS}
    entries = [fan_timing.Entry(int(v), bool(m), int(c)) for v, m, c in zip(tables.view, tables.mirrored, tables.centre)]
    timing = fan_timing.timing_pass(entries, offsets, case.ring_views, case.timing["filter_time"],
                                    case.timing["late_bound"], views)
    late = (timing.ends[-1] - timing.fan_end) / 1024
    return (f"The schedule is the host's default with views {case.late_from} to {views - 1 - half} mirrored as "
            f"well, so that by the cross check's bound its last entry leaves {late:.2f} fan-view periods after "
            f"fan view {2 * views - 1} is written, and the next rotation's index pulse finds this one still in the "
            "rebinning unit.")


def build_top(case):
    """Link frames, register writes and the expected results of a top-level case."""
    geom = case.geom
    fmt = params.FORMAT
    fan = fanbeam.scanner(geom, case.half_angle)
    tables = top_tables(case, fan)
    cross = cross_result(case, tables)
    det = phantom.detector(geom.det_rows, geom.C, case.seed)
    offsets, gains = host.correction_table(det.offsets, det.responses, fmt)
    kernel = host.kernel_spectra(geom, fmt=fmt)
    trig = host.trig_table(geom, fmt)
    scale = phantom.projection_scale(geom)

    link, rotations = [], []
    for rotation in range(case.rotations):
        raw = np.zeros((fan.views, geom.det_rows, geom.C), dtype=np.int64)
        for row in range(geom.det_rows):
            ellipses = vectors.rotation_phantom(rotation, row, geom, case.seed)
            raw[:, row] = phantom.raw_rows(fanbeam.projections(ellipses, fan) * scale,
                                           det.offsets[row], det.responses[row])
        link.append(vectors.frames(vectors.FIRST_ROTATION + rotation, raw, geom.det_rows))
        corrected = fixed.correct(raw, offsets[None], gains[None], fmt)
        found = {"correction": fixed.correction_events(raw, offsets[None], gains[None], fmt).sum(axis=0)}

        # rebinning, every detector row of an entry before the next entry
        parallel = np.zeros((geom.views, geom.det_rows, geom.C), dtype=np.int64)
        rebin_clamps = np.zeros((geom.views, geom.det_rows), dtype=np.int64)
        for entry in range(geom.views):
            for row in range(geom.det_rows):
                parallel[entry, row], rebin_clamps[entry, row] = fanbeam.rebin_row(corrected[:, row], tables, entry)

        # the filter pairs the detector rows of one entry, as in parallel mode
        events = {}
        stored = fixed.filter_rows(parallel.reshape(-1, geom.C), kernel.re, kernel.im, geom, fmt, events=events)
        stored = stored.reshape(geom.views, geom.det_rows, geom.S)
        for stage in fixed.FILTER_STAGES + ("pair",):
            found[stage] = events[stage].reshape(geom.views, geom.det_rows).sum(axis=0)
        found["rebin"] = rebin_clamps.sum(axis=0)
        by_view = fanbeam.by_view(stored, tables)
        acc = np.stack([fixed.backproject(by_view[:, row], trig, geom, fmt) for row in range(geom.det_rows)])
        rotations.append({"parallel": parallel, "rebin": rebin_clamps, "stored": stored, "acc": acc,
                          "found": found})

    # parallel rotations after the fan-beam ones, as the shipping cases make them
    theta = host.angles(geom)
    positions = phantom.detector_positions(geom)
    for number in range(case.rotations, case.rotations + case.parallel_rotations):
        raw = np.zeros((geom.views, geom.det_rows, geom.C), dtype=np.int64)
        for row in range(geom.det_rows):
            sino = phantom.sinogram(vectors.rotation_phantom(number, row, geom, case.seed), theta, positions)
            raw[:, row] = phantom.raw_rows(sino * scale, det.offsets[row], det.responses[row])
        link.append(vectors.frames(vectors.FIRST_ROTATION + number, raw, geom.det_rows))
        corrected = fixed.correct(raw, offsets[None], gains[None], fmt).reshape(-1, geom.C)
        found = {"correction": fixed.correction_events(raw, offsets[None], gains[None], fmt).reshape(-1)}
        stored = fixed.filter_rows(corrected, kernel.re, kernel.im, geom, fmt, events=found)
        stored = stored.reshape(geom.views, geom.det_rows, geom.S)
        acc = np.stack([fixed.backproject(stored[:, row], trig, geom, fmt) for row in range(geom.det_rows)])
        rotations.append({"parallel": None, "rebin": None, "stored": stored, "acc": acc, "found": found})

    acc_per_unit = host.accumulator_gain(kernel.gain, geom, fmt) * scale
    full_scale = max(float(r["acc"].max()) for r in rotations) / acc_per_unit
    scaler = host.scaler_settings(acc_per_unit, full_scale)
    for r in rotations:
        r["images"] = fixed.scale(r["acc"], scaler.shift, scaler.gain, scaler.offset)
        if r["parallel"] is None:
            r["saturation"] = vectors.saturation_report(r["found"], r["acc"], scaler, geom)
            r["saturation"]["counts"]["rebin"] = 0
        else:
            r["saturation"] = saturation_report(r["found"], r["acc"], scaler)
    writes = fan_tables.register_writes(tables) + vectors.register_writes(geom, trig, offsets, gains, kernel, scaler)
    return {"fan": fan, "tables": tables, "cross": cross, "link": link, "rotations": rotations,
            "writes": writes, "scaler": scaler, "kernel": kernel}


def saturation_report(found, acc, scaler):
    """SAT_* values and header flags of one rotation, found holding clamps per detector row.

    A slice's filter flag is set by a clamp of its own fan rows in the
    correction, of its parallel rows in the rebinning or the stored samples,
    or of a shared transform or product of its row pairs."""
    scaled = fixed.scale_events(acc, scaler.shift, scaler.gain, scaler.offset)
    counts = {stage: int(np.sum(found[stage])) for stage in vectors.SAT_STAGES[:-1] + ("rebin",)}
    counts["scaler"] = int(scaled.sum())
    before = found["correction"] + found["rebin"] + found["stored"] + found["pair"]
    flags = [(vectors.FLAG_FILTER if before[row] else 0) | (vectors.FLAG_SCALER if scaled[row] else 0)
             for row in range(len(before))]
    return {"counts": counts, "flags": flags}


def write_top(case, out_dir, command):
    out = pathlib.Path(out_dir) / case.name
    out.mkdir(parents=True, exist_ok=True)
    geom = case.geom
    data = build_top(case)
    fan, tables = data["fan"], data["tables"]
    code, entry, status = data["cross"]
    runs = code == 0
    header = f"// written by model/fan_vectors.py: {command}\n"
    rotations = data["rotations"] if runs else []

    frame_words = np.concatenate(data["link"])
    first = np.zeros_like(frame_words)
    first[:, 0] = 1 << 16
    (out / "frames.hex").write_text(header + _hex_lines(frame_words | first, 5))
    (out / "regs.hex").write_text(header + "".join(f"{a:05x}\n{v:08x}\n" for a, v in data["writes"]))

    image_list = [(r, row) for r in range(len(rotations)) for row in range(geom.det_rows)]
    if runs:
        (out / "images.hex").write_text(header + _hex_lines([rotations[r]["images"][row] for r, row in image_list], 4))
        (out / "images.txt").write_text(header + "".join(
            f"{vectors.FIRST_ROTATION + r} {row} {rotations[r]['saturation']['flags'][row]}\n"
            for r, row in image_list))
    else:
        # the host model needs one listed image, which never arrives
        (out / "images.hex").write_text(header)
        (out / "images.txt").write_text(header + f"{vectors.FIRST_ROTATION} 0 0\n")
    (out / "acc.hex").write_text(header + "".join(
        _hex_lines(rotations[r]["acc"][row], 9) for r, row in image_list))
    (out / "rows.hex").write_text(header + "".join(_hex_lines(r["stored"], 4) for r in rotations))
    fan_rotations = [r for r in rotations if r["parallel"] is not None]
    (out / "parallel.hex").write_text(header + "".join(_hex_lines(r["parallel"], 4) for r in fan_rotations))
    (out / "parallel.txt").write_text(header + "".join(
        f"{rotation} {e} {tables.view[e]} {tables.mirrored[e]} {tables.centre[e]} {r['rebin'][e].sum()}\n"
        for rotation, r in enumerate(fan_rotations) for e in range(geom.views)))
    groups = reload_groups(case, tables) if case.reloads else []
    if groups:
        reload_writes = [write for _, writes, _, _ in groups for write in writes]
        (out / "reload.hex").write_text(header + "".join(f"{a:05x}\n{v:08x}\n" for a, v in reload_writes))
        lines, first = [], 0
        for kind, writes, written, checked in groups:
            lines.append(f"{kind:08x}\n{first:08x}\n{len(writes):08x}\n{written:08x}\n{checked:08x}\n")
            first += len(writes)
        (out / "reload_groups.hex").write_text(header + "".join(lines))

    timing = case.timing
    defines = {
        "CASE_DET_ROWS": geom.det_rows, "CASE_VIEWS": geom.views, "CASE_CHANNELS": geom.C,
        "CASE_PAD": geom.P, "CASE_FFT_LOG2": geom.fft_log2, "CASE_IMAGE": geom.image,
        "CASE_BLOCK": geom.block, "CASE_ROTATIONS": case.rotations + case.parallel_rotations,
        "CASE_FRAMES": frame_words.shape[0],
        "CASE_IMAGES": max(len(image_list), 1), "CASE_REGS": len(data["writes"]),
    }
    last = rotations[-1]["saturation"]["counts"] if runs else None
    for stage in vectors.SAT_STAGES:
        defines[f"CASE_SAT_{stage.upper()}"] = last[stage] if runs else 0
    defines["CASE_SAT_ROTATION"] = vectors.FIRST_ROTATION + len(rotations) - 1 if runs else 0
    defines.update({
        "CASE_FANBEAM": 1, "CASE_FAN_VIEWS": fan.views, "CASE_RING_VIEWS": case.ring_views,
        "CASE_HALF_VIEWS": tables.half_views, "CASE_FILTER_TIME": timing["filter_time"],
        "CASE_LATE_BOUND": timing["late_bound"], "CASE_FRAME_PERIOD": case.frame_period,
        "CASE_RUNS_DIRECT": len(tables.runs["direct"]), "CASE_RUNS_MIRRORED": len(tables.runs["mirrored"]),
        "CASE_SAT_REBIN": last["rebin"] if runs else 0, "CASE_CROSS_CODE": code, "CASE_CROSS_ENTRY": entry,
    })
    if case.parallel_rotations:
        defines["CASE_FAN_ROTATIONS"] = case.rotations
        defines["CASE_FAN_FRAMES"] = sum(len(frames) for frames in data["link"][:case.rotations])
    if groups:
        defines["CASE_RELOAD_GROUPS"] = len(groups)
        defines["CASE_RELOAD_WRITES"] = len(reload_writes)
    (out / "case.vh").write_text(header + "".join(f"`define {k} {v}\n" for k, v in defines.items()))

    scaler, kernel = data["scaler"], data["kernel"]
    fan_writes = len(fan_tables.register_writes(tables))
    notes = [
        header.rstrip(),
        "",
        f"Fan-beam top-level case. Geometry {geom.name}: {geom.det_rows} detector rows, {fan.views} fan views "
        f"and {geom.views} parallel views per rotation, {geom.C} channels, pad {geom.P}, {geom.S} stored "
        f"samples, N = {geom.N}, image {geom.image}, block {geom.block}.",
        f"Scanner: equiangular arc, source {fan.distance:.4f} pixels from the centre, channel pitch "
        f"{math.degrees(fan.pitch):.6f} degrees, centre channel {fan.centre}, half-angle {case.half_angle} "
        f"degrees, s = {tables.half_views} (FAN_HALF_VIEWS).",
        f"Pairs: {case.rule} fan view, linear in the fan angle"
        + (f", every weight scaled by {case.gain}, so the weights sum above 1.0 and the rebinning clamps."
           if case.gain != 1.0 else ", the weights of a pair summing to exactly 1.0."),
        f"Runs: {len(tables.runs['direct'])} direct ({tables.runs['direct'].samples} samples), "
        f"{len(tables.runs['mirrored'])} mirrored ({tables.runs['mirrored'].samples} samples). "
        + schedule_note(case, tables),
        f"Rebinning unit parameters: RING_VIEWS {case.ring_views}, FILTER_TIME {timing['filter_time']}, "
        f"LATE_BOUND {timing['late_bound']}. FILTER_TIME is 1024 units per fan-view period times "
        f"{fan_timing.pair_cycles(geom.N)} filter cycles per pair over the shortest fan-view period, "
        f"{geom.det_rows} frames of {case.frame_period} link_clk cycles at 100 ppm below nominal, and the "
        "frames must be sent no closer than that. LATE_BOUND is 95 periods scaled to "
        f"{fan.views} fan views.",
        f"{case.rotations} rotation(s) numbered {vectors.FIRST_ROTATION} to "
        f"{vectors.FIRST_ROTATION + case.rotations - 1}, detector and phantom seed {case.seed}, phantoms as "
        "rotation_phantom in model/vectors.py. The first rotation starts in ring slot 0 when fan-beam mode is "
        f"set, and fan view v of rotation r is in slot ({fan.views} r + v) mod {case.ring_views}.",
        f"Kernel table scale {kernel.table_scale:.3f}, filter gain {kernel.gain:.4f}.",
        f"Scaler: SCALE_SHIFT {scaler.shift}, SCALE_GAIN {scaler.gain}, SCALE_OFFSET {scaler.offset}.",
        f"Formats: {params.FORMAT}.",
    ]
    if runs:
        notes.append("Clamps per rotation (" + ", ".join(vectors.SAT_STAGES + ("rebin",)) + "): " + "; ".join(
            f"{vectors.FIRST_ROTATION + r}: " + " ".join(
                str(rotations[r]["saturation"]["counts"][stage]) for stage in vectors.SAT_STAGES + ("rebin",))
            for r in range(len(rotations))) + ".")
        notes.append("Every table check and the cross check pass, so MODE can be set to fan-beam.")
    else:
        notes.append(f"The five arrays pass their own checks, and the cross check refuses them with code {code} "
                     f"at entry {entry} (REBIN_STATUS {status:#010x} after it). MODE cannot be "
                     "set to fan-beam, so no rotation is rebinned and no image is made.")
    notes += [
        "",
        "frames.hex  link words of every frame, the first word of a frame marked by bit 16. A frame is one "
        "detector row of one fan view, the header's view field counts fan views 0 to "
        f"{fan.views - 1} and the index pulse is set on fan view 0.",
        f"regs.hex  register writes, address then value. The first {fan_writes} load FAN_HALF_VIEWS, the run "
        "counts, both run lists, both pair tables and the schedule, and the rest are those of a shipping case "
        "(trigonometric, correction and kernel tables, then the scaler). TABLE_CHECK, MODE and RUN are left "
        "to the bench.",
        "parallel.hex  parallel rows of the rebinning unit, by rotation, schedule entry, detector row and "
        "channel.",
        "parallel.txt  rotation, schedule entry, parallel view, mirrored, centre fan view and the entry's "
        "rebinning clamps.",
        "rows.hex  stored rows by rotation, schedule entry and detector row, S values each, in the order that "
        "the filter sends them. The filter takes the detector rows of one entry in pairs.",
        "acc.hex, images.hex  accumulators and pixels of the images in images.txt, each row-major.",
        "images.txt  rotation, detector row and the expected flag bits of header byte 4 (128 filter, "
        "64 scaler) per image.",
        "case.vh  sizes, the SAT values after the last rotation, the rebinning unit's parameters, the link "
        "frame spacing (CASE_FRAME_PERIOD) and the expected result of the cross check (CASE_CROSS_CODE, "
        "CASE_CROSS_ENTRY).",
    ]
    if not runs:
        notes.append("acc.hex, rows.hex, parallel.hex and parallel.txt hold no values, and images.txt lists "
                     "one image only because the host model needs one.")
    if case.parallel_rotations:
        notes.append(f"The last {case.parallel_rotations} rotation(s) are parallel rows of the same detector, "
                     "scaler and tables, sent in parallel mode (MODE 0). Their frames follow the fan-beam "
                     "frames in frames.hex, the first CASE_FAN_FRAMES frames being fan rows. parallel.hex and "
                     "parallel.txt cover the fan-beam rotations only.")
    if groups:
        names = {RELOAD_RESTORE: "restore", RELOAD_NARROW: "narrow", RELOAD_WIDE: "wide", RELOAD_LATE: "late"}
        notes.append("reload.hex  table reloads, address then value, in groups. reload_groups.hex  five words a "
                     "group: kind (0 restore, 1 narrower direct run list, 2 one view wider, 3 late schedule), "
                     "first write, writes, REBIN_STATUS after the writes and after every check is run again "
                     "(TABLE_CHECK 2, 3, 4, 5, 1, 7):")
        notes += [f"  {names[kind]}: {len(writes)} writes, REBIN_STATUS {written:#010x}, then {checked:#010x}"
                  for kind, writes, written, checked in groups]
    (out / "README.txt").write_text("\n".join(notes) + "\n")
    return out


def write_view(case, out_dir, command):
    """Full-geometry case of the fan views that the first schedule entry needs.

    The rotation never completes, so the case holds the first parallel
    view's stored rows and no image."""
    out = pathlib.Path(out_dir) / case.name
    out.mkdir(parents=True, exist_ok=True)
    geom = case.geom
    fmt = params.FORMAT
    header = f"// written by model/fan_vectors.py: {command}\n"
    fan = fanbeam.scanner(geom, case.half_angle)
    tables = fan_tables.generate(fan, case.rule, case.gain)
    code, entry, status = cross_result(case, tables)
    if code:
        raise ValueError(f"{case.name}: the cross check refuses the tables with code {code} at entry {entry}")
    kind = "mirrored" if tables.mirrored[0] else "direct"
    offsets = tables.runs[kind].offset
    views = int(tables.centre[0]) + int(max(offsets)) + 1

    det = phantom.detector(geom.det_rows, geom.C, case.seed)
    corrections, gains = host.correction_table(det.offsets, det.responses, fmt)
    kernel = host.kernel_spectra(geom, fmt=fmt)
    trig = host.trig_table(geom, fmt)
    scale = phantom.projection_scale(geom)
    raw = np.zeros((views, geom.det_rows, geom.C), dtype=np.int64)
    for row in range(geom.det_rows):
        ellipses = vectors.rotation_phantom(0, row, geom, case.seed)
        raw[:, row] = phantom.raw_rows(fanbeam.projections(ellipses, fan, range(views)) * scale,
                                       det.offsets[row], det.responses[row])
    link = vectors.frames(vectors.FIRST_ROTATION, raw, geom.det_rows)

    # the rebinning reads only views inside the window, so the views never sent stay zero
    corrected = np.zeros((fan.views, geom.det_rows, geom.C), dtype=np.int64)
    corrected[:views] = fixed.correct(raw, corrections[None], gains[None], fmt)
    parallel = np.stack([fanbeam.rebin_row(corrected[:, row], tables, 0)[0] for row in range(geom.det_rows)])
    stored = fixed.filter_rows(parallel.astype(np.int64), kernel.re, kernel.im, geom, fmt)

    # the scaler is loaded but never reached; density 1 is taken as full scale
    scaler = host.scaler_settings(host.accumulator_gain(kernel.gain, geom, fmt) * scale, 1.0)
    writes = fan_tables.register_writes(tables) + vectors.register_writes(geom, trig, corrections, gains, kernel,
                                                                          scaler)
    first = np.zeros_like(link)
    first[:, 0] = 1 << 16
    (out / "frames.hex").write_text(header + _hex_lines(link | first, 5))
    (out / "regs.hex").write_text(header + "".join(f"{a:05x}\n{v:08x}\n" for a, v in writes))
    (out / "parallel.hex").write_text(header + _hex_lines(parallel, 4))
    (out / "rows.hex").write_text(header + _hex_lines(stored, 4))
    (out / "images.txt").write_text(header + f"{vectors.FIRST_ROTATION} 0 0\n")
    (out / "images.hex").write_text(header)

    timing = case.timing
    defines = {
        "CASE_DET_ROWS": geom.det_rows, "CASE_VIEWS": geom.views, "CASE_CHANNELS": geom.C,
        "CASE_PAD": geom.P, "CASE_FFT_LOG2": geom.fft_log2, "CASE_IMAGE": geom.image,
        "CASE_BLOCK": geom.block, "CASE_ROTATIONS": case.rotations, "CASE_FRAMES": link.shape[0],
        "CASE_IMAGES": 1, "CASE_REGS": len(writes), "CASE_VIEWS_SENT": views,
    }
    for stage in vectors.SAT_STAGES + ("rotation",):
        defines[f"CASE_SAT_{stage.upper()}"] = 0
    defines.update({
        "CASE_FANBEAM": 1, "CASE_FAN_VIEWS": fan.views, "CASE_RING_VIEWS": case.ring_views,
        "CASE_HALF_VIEWS": tables.half_views, "CASE_FILTER_TIME": timing["filter_time"],
        "CASE_LATE_BOUND": timing["late_bound"], "CASE_FRAME_PERIOD": case.frame_period,
        "CASE_RUNS_DIRECT": len(tables.runs["direct"]), "CASE_RUNS_MIRRORED": len(tables.runs["mirrored"]),
        "CASE_SAT_REBIN": 0, "CASE_CROSS_CODE": 0, "CASE_CROSS_ENTRY": 0,
        "CASE_FIRST_VIEW": int(tables.view[0]),
    })
    (out / "case.vh").write_text(header + "".join(f"`define {k} {v}\n" for k, v in defines.items()))

    notes = [
        header.rstrip(),
        "",
        f"Fan-beam view case. Geometry {geom.name}: {geom.det_rows} detector rows, {fan.views} fan views and "
        f"{geom.views} parallel views per rotation, {geom.C} channels, pad {geom.P}, {geom.S} stored samples, "
        f"N = {geom.N}.",
        f"Scanner: equiangular arc, source {fan.distance:.4f} pixels from the centre, half-angle "
        f"{case.half_angle} degrees, s = {tables.half_views} (FAN_HALF_VIEWS). The default schedule starts with "
        f"{kind} parallel view {tables.view[0]} (centre fan view {tables.centre[0]}).",
        f"Runs: {len(tables.runs['direct'])} direct ({tables.runs['direct'].samples} samples), "
        f"{len(tables.runs['mirrored'])} mirrored ({tables.runs['mirrored'].samples} samples).",
        f"Rebinning unit parameters of the full geometry: RING_VIEWS {case.ring_views}, FILTER_TIME "
        f"{timing['filter_time']}, LATE_BOUND {timing['late_bound']}.",
        f"Only fan views 0 to {views - 1} of rotation {vectors.FIRST_ROTATION} are sent, {link.shape[0]} frames "
        f"{case.frame_period} link_clk cycles apart, so the first entry is produced and the rotation never "
        f"completes. Detector and phantom seed {case.seed}, phantom as rotation 0 of rotation_phantom in "
        "model/vectors.py.",
        f"Scaler (loaded, not reached): SCALE_SHIFT {scaler.shift}, SCALE_GAIN {scaler.gain}, "
        f"SCALE_OFFSET {scaler.offset}.",
        f"Formats: {fmt}.",
        "",
        "frames.hex  link words of every frame, the first word of a frame marked by bit 16.",
        f"regs.hex  register writes, address then value, the fan-beam tables ({len(fan_tables.register_writes(tables))} "
        "writes) and then those of a shipping case. TABLE_CHECK, MODE and RUN are left to the bench.",
        "parallel.hex  the first entry's parallel rows by detector row, C values each.",
        "rows.hex  the same rows as the filter stores them, S values each.",
        "images.txt lists one image only because the host model needs one, and images.hex is empty.",
    ]
    (out / "README.txt").write_text("\n".join(notes) + "\n")
    return out


def main(argv=None):
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--case", action="append", choices=sorted(CASES),
                        help="case to write (default: every committed case)")
    parser.add_argument("--out", default=str(ROOT / "tests" / "cases"))
    args = parser.parse_args(argv)
    for name in args.case or ["fan_small", "fan_mid", "fan_mid_sat", "fan_mid_wide", "fan_mid_mode", "fan_mid_tail"]:
        command = "python3 -m model.fan_vectors --case " + name
        if args.out != str(ROOT / "tests" / "cases"):
            command += " --out " + args.out
        writer = write_view if CASES[name].view_only else write_top if CASES[name].top else write
        print(f"wrote {writer(CASES[name], args.out, command)}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
