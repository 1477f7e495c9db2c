"""Raw rows, register writes and expected images of the full-length run, as binary files."""

import argparse
import pathlib
import sys
import time

import numpy as np

ROOT = pathlib.Path(__file__).resolve().parent.parent.parent
sys.path.insert(0, str(ROOT))

from model import fixed, geometry, host, params, phantom, vectors  # noqa: E402

SEED = 14


def main(argv=None):
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--out", required=True)
    parser.add_argument("--rotations", type=int, default=4)
    parser.add_argument("--checked", type=int, default=1,
                        help="rotations whose images the model computes (the first ones)")
    parser.add_argument("--slices", default="all",
                        help="detector rows of the checked rotations to compute, comma list or 'all'")
    args = parser.parse_args(argv)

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


if __name__ == "__main__":
    sys.exit(main())
