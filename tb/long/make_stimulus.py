"""Raw rows, register writes and expected images of the full-length run, as binary files."""

import argparse
import pathlib
import sys
import time

import numpy as np

ROOT = pathlib.Path(__file__).resolve().parent.parent.parent
sys.path.insert(0, str(ROOT))

from model import fan_tables, fan_vectors, fanbeam, fixed, geometry, host, params, phantom, vectors  # noqa: E402

SEED = 14

# the 384-view ring's widest half-angle, s = 137
FAN_HALF_ANGLE = 34.25
FAN_CASE = fan_vectors.Case("fan_full", geometry.FULL, ring_views=384, half_angle=FAN_HALF_ANGLE, rotations=4,
                            seed=SEED, filter_time=1419, top=True)


def main(argv=None):
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--out", required=True)
    parser.add_argument("--rotations", type=int, default=4)
    parser.add_argument("--checked", type=int, default=1,
                        help="rotations whose images the model computes (the first ones)")
    parser.add_argument("--slices", default="all",
                        help="detector rows of the checked rotations to compute, comma list or 'all'")
    parser.add_argument("--fanbeam", action="store_true",
                        help="fan-beam rows of 1,440 views, rebinned by the upgrade image")
    args = parser.parse_args(argv)
    if args.fanbeam:
        return fan_main(args)

    out = pathlib.Path(args.out)
    out.mkdir(parents=True, exist_ok=True)
    geom = geometry.FULL
    fmt = params.FORMAT
    started = time.time()

    det = phantom.detector(geom.det_rows, geom.C, SEED)
    offsets, gains = host.correction_table(det.offsets, det.responses, fmt)
    kernel = host.kernel_spectra(geom, fmt=fmt)
    trig = host.trig_table(geom, fmt)
    theta = host.angles(geom)
    positions = phantom.detector_positions(geom)
    scale = phantom.projection_scale(geom)
    slices = list(range(geom.det_rows)) if args.slices == "all" else [int(s) for s in args.slices.split(",")]

    # raw rows, in arrival order (view, then detector row)
    raws = []
    with open(out / "raw.bin", "wb") as raw_file:
        for rotation in range(args.rotations):
            raw = np.zeros((geom.views, geom.det_rows, geom.C), dtype=np.int64)
            for row in range(geom.det_rows):
                ellipses = vectors.rotation_phantom(rotation, row, geom, SEED)
                sino = phantom.sinogram(ellipses, theta, positions)
                raw[:, row] = phantom.raw_rows(sino * scale, det.offsets[row], det.responses[row])
            raw.astype("<u2").tofile(raw_file)
            if rotation < args.checked:
                raws.append(raw)
    print(f"raw rows written, {time.time() - started:.0f} s", flush=True)

    # accumulators of the checked slices
    accs = {}
    for rotation, raw in enumerate(raws):
        corrected = fixed.correct(raw, offsets[None], gains[None], fmt).reshape(-1, geom.C)
        stored = fixed.filter_rows(corrected, kernel.re, kernel.im, geom, fmt)
        stored = stored.reshape(geom.views, geom.det_rows, geom.S)
        for row in slices:
            accs[(rotation, row)] = fixed.backproject(stored[:, row], trig, geom, fmt)
            print(f"rotation {rotation} slice {row} done, {time.time() - started:.0f} s", flush=True)

    # scaler from the checked slices, as the host would set it
    acc_per_unit = host.accumulator_gain(kernel.gain, geom, fmt) * scale
    full_scale = max(float(acc.max()) for acc in accs.values()) / acc_per_unit
    scaler = host.scaler_settings(acc_per_unit, full_scale)
    writes = vectors.register_writes(geom, trig, offsets, gains, kernel, scaler)
    np.array(writes, dtype="<u4").tofile(out / "regs.bin")

    listing = []
    with open(out / "expected.bin", "wb") as expected_file:
        for (rotation, row), acc in sorted(accs.items()):
            image = fixed.scale(acc, scaler.shift, scaler.gain, scaler.offset)
            np.asarray(image).astype("<u2").tofile(expected_file)
            listing.append(f"{vectors.FIRST_ROTATION + rotation} {row}")

    # written last, so that its presence means a complete set
    (out / "stimulus.txt").write_text(
        f"rotations {args.rotations}\nfirst_rotation {vectors.FIRST_ROTATION}\n"
        f"det_rows {geom.det_rows}\nviews {geom.views}\nchannels {geom.C}\nimage {geom.image}\n"
        f"regs {len(writes)}\nexpected {len(listing)}\n" + "".join(f"image {line}\n" for line in listing))
    print(f"stimulus complete in {out}, scaler shift {scaler.shift} gain {scaler.gain} "
          f"offset {scaler.offset}, {time.time() - started:.0f} s", flush=True)
    return 0


def fan_main(args):
    out = pathlib.Path(args.out)
    out.mkdir(parents=True, exist_ok=True)
    geom = geometry.FULL
    fmt = params.FORMAT
    started = time.time()

    fan = fanbeam.scanner(geom, FAN_HALF_ANGLE)
    tables = fan_tables.generate(fan)
    code, entry, status = fan_vectors.cross_result(FAN_CASE, tables)
    if code:
        raise SystemExit(f"the fan-beam tables fail the cross check, code {code} at entry {entry}")
    det = phantom.detector(geom.det_rows, geom.C, SEED)
    offsets, gains = host.correction_table(det.offsets, det.responses, fmt)
    kernel = host.kernel_spectra(geom, fmt=fmt)
    trig = host.trig_table(geom, fmt)
    scale = phantom.projection_scale(geom)
    slices = list(range(geom.det_rows)) if args.slices == "all" else [int(s) for s in args.slices.split(",")]
    print(f"tables: s = {tables.half_views}, {len(tables.runs['direct'])} direct runs "
          f"({tables.runs['direct'].samples} samples), {len(tables.runs['mirrored'])} mirrored runs "
          f"({tables.runs['mirrored'].samples} samples), REBIN_STATUS {status:#010x}", flush=True)

    # fan rows in arrival order (fan view, then detector row), rebinned and
    # filtered as the upgrade image does
    accs = {}
    clamps = []
    with open(out / "raw.bin", "wb") as raw_file:
        for rotation in range(args.rotations):
            raw = np.zeros((fan.views, geom.det_rows, geom.C), dtype=np.int64)
            for row in range(geom.det_rows):
                ellipses = vectors.rotation_phantom(rotation, row, geom, SEED)
                raw[:, row] = phantom.raw_rows(fanbeam.projections(ellipses, fan) * scale,
                                               det.offsets[row], det.responses[row])
            raw.astype("<u2").tofile(raw_file)
            if rotation >= args.checked:
                continue
            corrected = fixed.correct(raw, offsets[None], gains[None], fmt)
            parallel, clamped = fanbeam.rebin(corrected, tables, fan)
            clamps.append(clamped)
            stored = fixed.filter_rows(parallel.astype(np.int64).reshape(-1, geom.C), kernel.re, kernel.im, geom, fmt)
            stored = fanbeam.by_view(stored.reshape(geom.views, geom.det_rows, geom.S), tables)
            for row in slices:
                accs[(rotation, row)] = fixed.backproject(stored[:, row], trig, geom, fmt)
            print(f"rotation {rotation} done, {clamped} rebinning clamps, {time.time() - started:.0f} s", flush=True)

    acc_per_unit = host.accumulator_gain(kernel.gain, geom, fmt) * scale
    full_scale = max(float(acc.max()) for acc in accs.values()) / acc_per_unit
    scaler = host.scaler_settings(acc_per_unit, full_scale)
    writes = fan_tables.register_writes(tables) + vectors.register_writes(geom, trig, offsets, gains, kernel, scaler)
    np.array(writes, dtype="<u4").tofile(out / "regs.bin")

    listing = []
    with open(out / "expected.bin", "wb") as expected_file:
        for (rotation, row), acc in sorted(accs.items()):
            image = fixed.scale(acc, scaler.shift, scaler.gain, scaler.offset)
            np.asarray(image).astype("<u2").tofile(expected_file)
            listing.append(f"{vectors.FIRST_ROTATION + rotation} {row}")

    # words that a parallel row gathers, which the harness prints beside GATHER_WORDS
    words = {kind: int(np.sum(tables.runs[kind].words)) for kind in fan_tables.KINDS}
    (out / "stimulus.txt").write_text(
        f"rotations {args.rotations}\nfirst_rotation {vectors.FIRST_ROTATION}\n"
        f"det_rows {geom.det_rows}\nviews {geom.views}\nfan_views {fan.views}\nchannels {geom.C}\n"
        f"image {geom.image}\nhalf_views {tables.half_views}\n"
        f"gather_words {words['direct']} {words['mirrored']}\n"
        f"regs {len(writes)}\nexpected {len(listing)}\n" + "".join(f"image {line}\n" for line in listing))
    print(f"stimulus complete in {out}, scaler shift {scaler.shift} gain {scaler.gain} offset {scaler.offset}, "
          f"rebinning clamps {clamps}, {time.time() - started:.0f} s", flush=True)
    return 0


if __name__ == "__main__":
    sys.exit(main())
