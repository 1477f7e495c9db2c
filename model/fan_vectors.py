"""Writes rebinning cases of reduced fan-beam geometries for the RTL benches."""

import argparse
import dataclasses
import math
import pathlib
import sys

import numpy as np

from . import fan_tables, fanbeam, fixed, geometry, host, phantom, vectors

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


# At V = 16 the fan views are 11.25 degrees apart, and s = 8 = V/2 is the
# widest half-angle at which every parallel view still has a direct or a
# mirrored window inside the rotation. 85 degrees makes the nearest fan view
# reach k = +-8. A ring of 24 views puts the second rotation in other slots
# than the first (32 mod 24 = 8), so the gather addresses differ.
CASES = {
    "fan_small": Case("fan_small", geometry.SMALL, ring_views=24, half_angle=85.0),
    "fan_small_sat": Case("fan_small_sat", geometry.SMALL, ring_views=24, half_angle=85.0, rotations=1, gain=1.9),
}


def build(case):
    geom = case.geom
    fan = fanbeam.scanner(geom, case.half_angle)
    tables = fan_tables.generate(fan, case.rule, case.gain)
    failures = fan_tables.check_tables(tables)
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
        "case.vh  sizes and the SAT_REBIN value of the last rotation.",
    ]
    (out / "README.txt").write_text("\n".join(notes) + "\n")
    return out


def main(argv=None):
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--case", action="append", choices=sorted(CASES),
                        help="case to write (default fan_small)")
    parser.add_argument("--out", default=str(ROOT / "tests" / "cases"))
    args = parser.parse_args(argv)
    for name in args.case or ["fan_small"]:
        command = "python3 -m model.fan_vectors --case " + name
        if args.out != str(ROOT / "tests" / "cases"):
            command += " --out " + args.out
        print(f"wrote {write(CASES[name], args.out, command)}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
