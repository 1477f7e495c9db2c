"""Reruns the datapath variants recorded in runs/model_accuracy.md."""

import argparse
import sys

from . import accuracy, geometry, host, params

SPEC = dict(DIFFERENCE=False, BUTTERFLY_ROUNDING="half-up", KERNEL_WIDTH=16, FORWARD_WIDTH=18,
            KERNEL_ROUNDING="joint")

VARIANTS = {
    # first formats, as the specification was first written
    "0": (SPEC, dict(fwd_unscaled=0, inv_unscaled=0, cmac_shift=15)),
    # shifts only, for a filter gain of 16
    "A": (SPEC, dict(fwd_unscaled=2, inv_unscaled=3, cmac_shift=8)),
    "B": (dict(SPEC, BUTTERFLY_ROUNDING="half-even"), dict(fwd_unscaled=2, inv_unscaled=3, cmac_shift=8)),
    "C": (dict(SPEC, KERNEL_WIDTH=18), dict(fwd_unscaled=2, inv_unscaled=3, cmac_shift=10)),
    "D": (dict(SPEC, BUTTERFLY_ROUNDING="half-even", KERNEL_WIDTH=18),
          dict(fwd_unscaled=2, inv_unscaled=3, cmac_shift=10)),
    "E": (dict(SPEC, BUTTERFLY_ROUNDING="half-even", KERNEL_WIDTH=18, FORWARD_WIDTH=20),
          dict(fwd_unscaled=4, inv_unscaled=3, cmac_shift=12)),
    "I": (dict(SPEC, DIFFERENCE=True, KERNEL_ROUNDING="nearest"), dict(fft_in_shift=0, fwd_unscaled=8, inv_unscaled=3, cmac_shift=14)),
    "H": (dict(SPEC, DIFFERENCE=True, BUTTERFLY_ROUNDING="half-even", KERNEL_ROUNDING="nearest"),
          dict(fft_in_shift=0, fwd_unscaled=8, inv_unscaled=3, cmac_shift=14)),
    # round half up with twice the filter gain instead
    "K": (dict(SPEC, DIFFERENCE=True, FILTER_GAIN=32, KERNEL_ROUNDING="nearest"),
          dict(fft_in_shift=0, fwd_unscaled=8, inv_unscaled=3, cmac_shift=13)),
}


def run_variant(name, geom, out=sys.stdout):
    """Set the variant's switches in this process only, run three phantoms, restore."""
    switches, shifts = VARIANTS[name]
    owner = {key: host if key in ("FILTER_GAIN", "KERNEL_ROUNDING") else params for key in switches}
    saved = {key: getattr(owner[key], key) for key in switches}
    try:
        for key, value in switches.items():
            setattr(owner[key], key, value)
        fmt = params.FORMAT.replace(**shifts)
        cells = []
        for phantom_name, ellipses in accuracy.phantoms(geom)[:3]:
            result = accuracy.run(phantom_name, ellipses, geom, fmt)
            cells.append(f"{result.rms_pixels:.4f}")
    finally:
        for key, value in saved.items():
            setattr(owner[key], key, value)
    switches_text = ", ".join(f"{k.lower()} {v}" for k, v in switches.items())
    shifts_text = ", ".join(f"{k} {v}" for k, v in shifts.items())
    print(f"| {name} | {switches_text} | {shifts_text} | " + " | ".join(cells) + " |", file=out, flush=True)


def main(argv=None):
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("variant", nargs="*", default=sorted(VARIANTS))
    args = parser.parse_args(argv)
    geom = geometry.FULL
    names = [name for name, _ in accuracy.phantoms(geom)[:3]]
    print("| Variant | Datapath | Shifts | " + " | ".join(f"{n} (%)" for n in names) + " |")
    print("|---|---|---|" + "---|" * len(names))
    for name in args.variant:
        run_variant(name, geom)
    return 0


if __name__ == "__main__":
    sys.exit(main())
