"""Rebinning and the shipping fixed-point chain against double precision from parallel projections."""

import argparse
import dataclasses
import datetime
import sys
import time

import numpy as np

from . import accuracy, fan_tables, fanbeam, fixed, geometry, host, params, phantom, reference

TARGET = 0.3
NARROW = 10.0
WIDE = 34.25


@dataclasses.dataclass
class Result:
    name: str
    half_angle: float
    half_views: int
    full_scale: float
    rms_pixels: float
    rms_double: float
    rms_word: float
    max_pixels: float
    clamps: int
    filter_clamps: int
    seconds: float


def filter_double(rows, geom, taps=None):
    """The reference's ramp filter in double precision, with the compensation taps added to the ramp."""
    if taps is None:
        return reference.filter_rows(rows, geom)
    offsets = np.arange(-(geom.C - 1) - geom.P, geom.S - geom.P)
    kernel = host.ramp(offsets) + taps[offsets % fan_tables.TAP_POINTS]
    size = 1 << int(np.ceil(np.log2(geom.C + kernel.size)))
    full = np.fft.irfft(np.fft.rfft(rows, size, axis=-1) * np.fft.rfft(kernel, size), size, axis=-1)
    return full[..., geom.C - 1:geom.C - 1 + geom.S]


def run(name, ellipses, fan, tables, fmt=None, seed=1, ref=None, taps=None):
    """One slice through the fan-beam chain, compared with the parallel reference in its units.

    rms_pixels is the whole chain, rms_double the same rebinning of the
    exact fan line integrals in double precision followed by the double
    filter and backprojection, and rms_word the whole chain against that.
    With taps, both kernels are compensated for the pairs' interpolation
    and the reference keeps the plain ramp."""
    fmt = params.FORMAT if fmt is None else fmt
    geom = fan.parallel
    start = time.time()
    if ref is None:
        sino = phantom.sinogram(ellipses, host.angles(geom), phantom.detector_positions(geom))
        ref = reference.reconstruct(sino, geom)
    full_scale = float(ref.max())

    # fan rows through raw samples and the correction
    fan_sino = fanbeam.projections(ellipses, fan)
    proj_scale = phantom.projection_scale(geom)
    det = phantom.detector(1, geom.C, seed)
    raw = phantom.raw_rows(fan_sino * proj_scale, det.offsets[0], det.responses[0])
    offsets, gains = host.correction_table(det.offsets[0], det.responses[0], fmt)
    corrected = fixed.correct(raw, offsets, gains, fmt)

    # rebinning, then the shipping filter in schedule order
    rows, clamps = fanbeam.rebin(corrected, tables, fan)
    if taps is None:
        kernel = host.kernel_spectra(geom, fmt=fmt)
    else:
        kernel = fan_tables.compensated_kernel(geom, taps, fmt)
    events = {}
    stored = fanbeam.by_view(fixed.filter_rows(rows, kernel.re, kernel.im, geom, fmt, events=events), tables)
    acc = fixed.backproject(stored, host.trig_table(geom, fmt), geom, fmt)
    acc_per_unit = host.accumulator_gain(kernel.gain, geom, fmt) * proj_scale
    scaler = host.scaler_settings(acc_per_unit, full_scale)
    pixels = fixed.scale(acc, scaler.shift, scaler.gain, scaler.offset)
    image = scaler.to_image(pixels)

    exact = fanbeam.by_view(fanbeam.rebin_double(fan_sino, tables, fan), tables)
    double = reference.backproject(filter_double(exact, geom, taps), geom)

    return Result(name, np.degrees(fan.half_angle), fan.half_views, full_scale,
                  accuracy.rms_percent(image, ref, full_scale),
                  accuracy.rms_percent(double, ref, full_scale),
                  accuracy.rms_percent(image, double, full_scale),
                  100.0 * float(np.abs(image - ref).max()) / full_scale, clamps,
                  int(sum(events[stage].sum() for stage in fixed.FILTER_STAGES)), time.time() - start)


def _keys(x):
    x = np.abs(x)
    return np.where(x < 1, 1.5 * x ** 3 - 2.5 * x ** 2 + 1,
                    np.where(x < 2, -0.5 * x ** 3 + 2.5 * x ** 2 - 4 * x + 2, 0.0))


def error_split(ellipses, fan, ref=None):
    """Double-precision figures that separate the two approximations of the nearest-view pair.

    Each starts from exact parallel line integrals and makes one change:
    the view rounding alone (exact s, theta off by the nearest fan view's
    error), the channel interpolation alone (exact theta, s interpolated
    linearly between the fan channels' positions), and the same with four
    samples (cubic convolution), which a pair cannot hold. The last figure
    is the reference against the phantom's own image."""
    geom = fan.parallel
    theta = host.angles(geom)
    positions = phantom.detector_positions(geom)
    if ref is None:
        ref = reference.reconstruct(phantom.sinogram(ellipses, theta, positions), geom)
    full_scale = float(ref.max())
    gamma = np.arcsin(positions / fan.distance)
    error = np.floor(-gamma / fan.view_step + 0.5) * fan.view_step + gamma
    views = fanbeam.line_integrals(ellipses, theta[:, None] + error[None], positions[None])

    places = fan.distance * np.sin(fan.gammas())
    samples = fanbeam.line_integrals(ellipses, theta[:, None], places[None])
    linear = np.stack([np.interp(positions, places, row) for row in samples])
    channel = np.interp(positions, places, np.arange(fan.channels, dtype=np.float64))
    low = np.floor(channel).astype(np.int64)
    cubic = np.zeros_like(linear)
    for step in (-1, 0, 1, 2):
        cubic += samples[:, np.clip(low + step, 0, fan.channels - 1)] * _keys(channel - low - step)[None]

    figures = {name: accuracy.rms_percent(reference.reconstruct(rows, geom), ref, full_scale)
               for name, rows in (("view rounding", views), ("channel interpolation", linear),
                                  ("four-sample interpolation", cubic))}
    figures["reference against the phantom"] = accuracy.rms_percent(ref, phantom.image(ellipses, geom.image),
                                                                    full_scale)
    return figures


def check(geom, half_angles, rule="nearest", out=sys.stdout, names=None, split=False, compensate=False,
          gain_cap=None):
    """True when every phantom at every half-angle is within TARGET, both of the
    parallel reference and of the same rebinning in double precision."""
    fans = []
    for half_angle in half_angles:
        fan = fanbeam.scanner(geom, half_angle)
        tables = fan_tables.generate(fan, rule)
        failures = fan_tables.check_tables(tables)
        if failures:
            print(f"MISS tables at {half_angle} degrees: {failures}", file=out)
            return False
        taps = None
        if compensate:
            cap = fan_tables.widest_gain_cap(fan, tables) if gain_cap is None else gain_cap
            taps = fan_tables.compensation_taps(fan, tables, cap)
            kernel = fan_tables.compensated_kernel(geom, taps)
            response = fan_tables.interpolation_response(fan, tables, [0.125, 0.25, 0.375, 0.5]).real
            print(f"compensation at {half_angle} degrees: mean pair response " + ", ".join(
                f"{value:.4f}" for value in response) + " at 1/8, 1/4, 3/8 and 1/2 cycle per channel;"
                f" gain cap {cap:.4f}, plateau peak {fan_tables.step_peak(taps, fan.channels):.5f},"
                f" filter gain {kernel.gain:.4f},"
                f" kernel table peak {max(np.abs(kernel.re).max(), np.abs(kernel.im).max())}", file=out)
        fans.append((fan, tables, taps))
    print("| Phantom | Half-angle (degrees) | s | Full scale | RMS error (%) | Rebinning in double (%) "
          "| Word length (%) | Largest error (%) | Rebinning clamps | Filter clamps | Time (s) |", file=out)
    print("|---|---|---|---|---|---|---|---|---|---|---|", file=out, flush=True)
    results = []
    for name, ellipses in accuracy.phantoms(geom):
        if names and name not in names:
            continue
        sino = phantom.sinogram(ellipses, host.angles(geom), phantom.detector_positions(geom))
        ref = reference.reconstruct(sino, geom)
        for fan, tables, taps in fans:
            r = run(name, ellipses, fan, tables, ref=ref, taps=taps)
            results.append(r)
            print(f"| {r.name} | {r.half_angle:.2f} | {r.half_views} | {r.full_scale:.4f} | {r.rms_pixels:.4f} "
                  f"| {r.rms_double:.4f} | {r.rms_word:.4f} | {r.max_pixels:.3f} | {r.clamps} "
                  f"| {r.filter_clamps} | {r.seconds:.1f} |", file=out, flush=True)
    if split:
        print(file=out)
        print("| Phantom | Half-angle (degrees) | View rounding (%) | Channel interpolation (%) "
              "| Four-sample interpolation (%) | Reference against the phantom (%) |", file=out)
        print("|---|---|---|---|---|---|", file=out, flush=True)
        for name, ellipses in accuracy.phantoms(geom):
            if names and name not in names:
                continue
            ref = reference.reconstruct(
                phantom.sinogram(ellipses, host.angles(geom), phantom.detector_positions(geom)), geom)
            for fan, _, _ in fans:
                figures = error_split(ellipses, fan, ref)
                print(f"| {name} | {np.degrees(fan.half_angle):.2f} | " + " | ".join(
                    f"{value:.4f}" for value in figures.values()) + " |", file=out, flush=True)
    if not results:
        print("MISS no phantom ran", file=out)
        return False
    passed = True
    for r in results:
        if r.clamps or r.filter_clamps:
            print(f"MISS {r.name} at {r.half_angle:.2f} degrees: {r.clamps} rebinning and {r.filter_clamps} "
                  "filter clamps", file=out)
            passed = False
        if not r.rms_pixels <= TARGET:
            print(f"MISS {r.name} at {r.half_angle:.2f} degrees: {r.rms_pixels:.4f} % > {TARGET} %", file=out)
            passed = False
        if not r.rms_word <= TARGET:
            print(f"MISS {r.name} at {r.half_angle:.2f} degrees, against the same rebinning in double: "
                  f"{r.rms_word:.4f} % > {TARGET} %", file=out)
            passed = False
    worst = max(results, key=lambda r: r.rms_word)
    print(f"largest error against the same rebinning in double: {worst.rms_word:.4f} % ({worst.name}, "
          f"{worst.half_angle:.2f} degrees)", file=out)
    return passed


def main(argv=None):
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--geometry", default="full", choices=sorted(geometry.GEOMETRIES))
    parser.add_argument("--half-angle", type=float, action="append",
                        help=f"fan half-angle in degrees (default {NARROW} and {WIDE})")
    parser.add_argument("--rule", default="nearest", choices=sorted(fan_tables.PAIR_RULES))
    parser.add_argument("--phantom", action="append", help="run only this phantom")
    parser.add_argument("--split", action="store_true", help="also print the error of each approximation")
    parser.add_argument("--compensate", action="store_true",
                        help="compensate the pairs' mean interpolation response in the kernel")
    parser.add_argument("--gain-cap", type=float,
                        help="cap of the compensation (default the widest that keeps a full step unclamped)")
    args = parser.parse_args(argv)
    if args.gain_cap is not None and (not args.compensate or args.gain_cap < 1):
        parser.error("--gain-cap needs --compensate and a cap of at least 1")
    geom = geometry.by_name(args.geometry)
    half_angles = args.half_angle or [NARROW, WIDE]
    print(f"{datetime.datetime.now(datetime.timezone.utc):%Y-%m-%d %H:%M} UTC, geometry {geom.name}, "
          f"{geom.views} views, image {geom.image}, pairs {args.rule}"
          f"{', compensated kernel' if args.compensate else ''}, {params.FORMAT}", flush=True)
    passed = check(geom, half_angles, args.rule, names=args.phantom, split=args.split, compensate=args.compensate,
                   gain_cap=args.gain_cap)
    print("PASS" if passed else "FAIL")
    return 0 if passed else 1


if __name__ == "__main__":
    sys.exit(main())
