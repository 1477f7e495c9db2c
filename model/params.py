"""Datapath widths and shifts, read from rtl/include/fbp_fixed.vh."""

import dataclasses
import pathlib
import re

HEADER = pathlib.Path(__file__).resolve().parent.parent / "rtl" / "include" / "fbp_fixed.vh"

# Fixed by the specification text. The accuracy study changes them only in
# its own process to show what a different datapath would give.
FFT_WIDTH = 18
FORWARD_WIDTH = 18
BUTTERFLY_ROUNDING = "half-even"
DIFFERENCE = True
SAMPLE_WIDTH = 16
KERNEL_WIDTH = 16
TWIDDLE_FRAC = 16
TRIG_WIDTH = 18
T0_WIDTH = 32
SCALER_WIDTH = 18
PIXEL_WIDTH = 16

_NAMES = {
    "FBP_GAIN_FRAC": "gain_frac",
    "FBP_FFT_IN_SHIFT": "fft_in_shift",
    "FBP_FWD_UNSCALED": "fwd_unscaled",
    "FBP_INV_UNSCALED": "inv_unscaled",
    "FBP_CMAC_SHIFT": "cmac_shift",
    "FBP_OUT_SHIFT": "out_shift",
    "FBP_T_FRAC": "t_frac",
    "FBP_INTERP_BITS": "interp_bits",
    "FBP_LANE_SHIFT": "lane_shift",
    "FBP_ACC_WIDTH": "acc_width",
}


@dataclasses.dataclass(frozen=True)
class Format:
    gain_frac: int
    fft_in_shift: int
    fwd_unscaled: int
    inv_unscaled: int
    cmac_shift: int
    out_shift: int
    t_frac: int
    interp_bits: int
    lane_shift: int
    acc_width: int

    def replace(self, **changes):
        return dataclasses.replace(self, **changes)


def read_header(path=HEADER):
    text = pathlib.Path(path).read_text()
    found = {}
    for number, line in enumerate(text.splitlines(), 1):
        line = line.split("//", 1)[0].strip()
        if not line:
            continue
        match = re.fullmatch(r"`define\s+(\w+)\s+(\d+)", line)
        if not match:
            raise ValueError(f"{path}:{number}: cannot parse '{line}'")
        name, value = match.groups()
        if name not in _NAMES:
            raise ValueError(f"{path}:{number}: unknown define {name}")
        if name in found:
            raise ValueError(f"{path}:{number}: {name} defined twice")
        found[name] = int(value)
    missing = sorted(set(_NAMES) - set(found))
    if missing:
        raise ValueError(f"{path}: missing {', '.join(missing)}")
    return Format(**{_NAMES[name]: value for name, value in found.items()})


FORMAT = read_header()
