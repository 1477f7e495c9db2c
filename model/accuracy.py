"""Fixed-point model against the double-precision reference on ellipse phantoms."""

import argparse
import dataclasses
import datetime
import sys
import time

import numpy as np

from . import fixed, geometry, host, params, phantom, reference

TARGET = 0.1
CUT_HALF_WIDTH = 256


@dataclasses.dataclass
class Result:
    name: str
    kernel: str
    full_scale: float
    rms_pixels: float
    rms_acc: float
    max_pixels: float
    stages: dict
    seconds: float


def rms_percent(image, ref, full_scale):
    return 100.0 * float(np.sqrt(np.mean((image - ref) ** 2))) / full_scale


def run(name, ellipses, geom, fmt=None, half_width=None, seed=1, stages=False):
    """Whole chain on one slice: raw rows in, 16-bit pixels out, compared in reference units."""
    fmt = params.FORMAT if fmt is None else fmt
    start = time.time()
    theta = host.angles(geom)
    sino = phantom.sinogram(ellipses, theta, phantom.detector_positions(geom))
    proj_scale = phantom.projection_scale(geom)

    det = phantom.detector(1, geom.C, seed)
    raw = phantom.raw_rows(sino * proj_scale, det.offsets[0], det.responses[0])
    offsets, gains = host.correction_table(det.offsets[0], det.responses[0], fmt)
    corrected = fixed.correct(raw, offsets, gains, fmt)

    kernel = host.kernel_spectra(geom, half_width, fmt)
    stored = fixed.filter_rows(corrected, kernel.re, kernel.im, geom, fmt)
    trig = host.trig_table(geom, fmt)
    acc = fixed.backproject(stored, trig, geom, fmt)

    ref = reference.reconstruct(sino, geom)
    full_scale = float(ref.max())
    acc_per_unit = host.accumulator_gain(kernel.gain, geom, fmt) * proj_scale
    scaler = host.scaler_settings(acc_per_unit, full_scale)
    pixels = fixed.scale(acc, scaler.shift, scaler.gain, scaler.offset)
    image = scaler.to_image(pixels)

    breakdown = {}
    if stages:
        # each figure isolates one stage, with the others in double precision
        unit = kernel.gain * proj_scale
        exact_q = reference.filter_rows(corrected, geom) / proj_scale
        breakdown["raw and correction"] = rms_percent(reference.backproject(exact_q, geom), ref, full_scale)
        breakdown["filter"] = rms_percent(reference.backproject(stored / unit, geom),
                                          reference.backproject(exact_q, geom), full_scale)
        breakdown["backprojection"] = rms_percent(acc / acc_per_unit,
                                                  reference.backproject(stored / unit, geom), full_scale)
        breakdown["scaler"] = rms_percent(image, acc / acc_per_unit, full_scale)
        breakdown["stored peak"] = int(np.abs(stored).max())
        breakdown["filter gain"] = kernel.gain

    return Result(name, "full" if half_width is None else f"cut to {2 * half_width + 1} taps",
                  full_scale, rms_percent(image, ref, full_scale),
                  rms_percent(acc / acc_per_unit, ref, full_scale),
                  100.0 * float(np.abs(image - ref).max()) / full_scale, breakdown, time.time() - start)


def phantoms(geom):
    """The check's phantoms, sized to the image (the first at least 400 pixels at full size)."""
    size = geom.image
    rng = np.random.default_rng(7)
    return [
        ("disc", [phantom.Ellipse(0.0, 0.0, 0.47 * size, 0.47 * size, 0.0, 1.0)]),
        ("casting", phantom.casting(0.94 * size)),
        ("shepp-logan", phantom.shepp_logan(0.86 * size)),
        ("parcel off centre", phantom.moved(phantom.parcel(0.4 * size, rng), dx=0.2 * size, dy=-0.15 * size)),
    ] + ([
        # fins of 4 by 120 pixels at a pitch of 8 need the full image to be resolved
        ("finned", phantom.finned(0.94 * size, fin_length=0.23 * size, pitch=size / 64, fin_width=size / 128)),
    ] if size >= 512 else [])


def check(geom, fmt=None, stages=False, cut=CUT_HALF_WIDTH, out=sys.stdout):
    """True when every phantom meets the target and the kernel cut to
    2 cut + 1 taps misses it on the casting (no cut run if cut is None)."""
    results = []
    for name, ellipses in phantoms(geom):
        results.append(run(name, ellipses, geom, fmt, stages=stages))
        if cut is not None and name == "casting":
            results.append(run(name, ellipses, geom, fmt, half_width=cut))
    print("| Phantom | Kernel | Full scale | RMS error, pixels (%) | RMS error, accumulator (%) "
          "| Largest error (%) | Time (s) |", file=out)
    print("|---|---|---|---|---|---|---|", file=out)
    for r in results:
        print(f"| {r.name} | {r.kernel} | {r.full_scale:.4f} | {r.rms_pixels:.4f} | {r.rms_acc:.4f} "
              f"| {r.max_pixels:.3f} | {r.seconds:.1f} |", file=out)
    if stages:
        print(file=out)
        for r in results:
            if r.stages:
                print(f"{r.name}: " + ", ".join(
                    f"{key} {value:.4f}" if isinstance(value, float) else f"{key} {value}"
                    for key, value in r.stages.items()), file=out)
    passed = True
    for r in results:
        if r.kernel == "full" and not r.rms_pixels <= TARGET:
            print(f"MISS {r.name}: {r.rms_pixels:.4f} % > {TARGET} %", file=out)
            passed = False
        if r.kernel != "full" and not r.rms_pixels > TARGET:
            print(f"MISS {r.name}: the cut kernel passed ({r.rms_pixels:.4f} %)", file=out)
            passed = False
    return passed


def main(argv=None):
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--geometry", default="full", choices=sorted(geometry.GEOMETRIES))
    parser.add_argument("--views", type=int, help="override the view count")
    parser.add_argument("--stages", action="store_true", help="print the error of each stage")
    parser.add_argument("--set", action="append", default=[], metavar="NAME=VALUE",
                        help="try a format value without editing fbp_fixed.vh (e.g. cmac_shift=12)")
    args = parser.parse_args(argv)
    geom = geometry.by_name(args.geometry)
    if args.views:
        geom = geom.reduced(views=args.views)
    fmt = params.FORMAT
    for item in args.set:
        key, value = item.split("=")
        fmt = fmt.replace(**{key: int(value)})
    print(f"{datetime.datetime.now(datetime.timezone.utc):%Y-%m-%d %H:%M} UTC, geometry {geom.name}, "
          f"{geom.views} views, image {geom.image}, {fmt}")
    passed = check(geom, fmt, stages=args.stages)
    print("PASS" if passed else "FAIL")
    return 0 if passed else 1


if __name__ == "__main__":
    sys.exit(main())
