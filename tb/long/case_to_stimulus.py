"""Converts a committed test case (tests/cases/<case>) to the harness's binary stimulus."""

import argparse
import pathlib
import re
import sys

import numpy as np


def hex_values(path):
    values = []
    for line in pathlib.Path(path).read_text().splitlines():
        line = line.strip()
        if line and not line.startswith("//"):
            values.append(int(line, 16))
    return values


def main(argv=None):
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("case_dir")
    parser.add_argument("--out", required=True)
    args = parser.parse_args(argv)
    case = pathlib.Path(args.case_dir)
    out = pathlib.Path(args.out)
    out.mkdir(parents=True, exist_ok=True)

    defines = dict(re.findall(r"`define\s+(\w+)\s+(\d+)", (case / "case.vh").read_text()))
    defines = {k: int(v) for k, v in defines.items()}
    channels, det_rows, views = defines["CASE_CHANNELS"], defines["CASE_DET_ROWS"], defines["CASE_VIEWS"]
    rotations, image = defines["CASE_ROTATIONS"], defines["CASE_IMAGE"]
    fan_views = defines.get("CASE_FAN_VIEWS", 0)
    if "CASE_FAN_ROTATIONS" in defines or "CASE_RELOAD_GROUPS" in defines:
        raise SystemExit(f"{case}: mode switches and table reloads are for the top-level testbench")
    frames_per_rotation = (fan_views or views) * det_rows

    words = np.array(hex_values(case / "frames.hex"), dtype=np.int64)
    frames = words.reshape(-1, channels + 6)
    if frames.shape[0] != rotations * frames_per_rotation or np.any(frames[:, 0] >> 16 != 1):
        raise SystemExit(f"{case}/frames.hex does not hold {rotations * frames_per_rotation} frames")
    first_rotation = int(frames[0, 1] & 0xFFFF)
    (frames[:, 4:4 + channels] & 0xFFFF).astype("<u2").tofile(out / "raw.bin")

    regs = hex_values(case / "regs.hex")
    np.array(regs, dtype="<u4").tofile(out / "regs.bin")

    listing = []
    for line in (case / "images.txt").read_text().splitlines():
        if line.strip() and not line.startswith("//"):
            # the third field, the header clamp flags, is not checked here
            rotation, row, _ = line.split()
            listing.append(f"{rotation} {row}")
    pixels = np.array(hex_values(case / "images.hex"), dtype=np.int64)
    if pixels.size != len(listing) * image * image:
        raise SystemExit(f"{case}/images.hex does not match images.txt")
    pixels.astype("<u2").tofile(out / "expected.bin")

    fan_lines = ""
    if fan_views:
        fan_lines = f"fan_views {fan_views}\nhalf_views {defines['CASE_HALF_VIEWS']}\n"
    (out / "stimulus.txt").write_text(
        f"rotations {rotations}\nfirst_rotation {first_rotation}\ndet_rows {det_rows}\nviews {views}\n{fan_lines}"
        f"channels {channels}\nimage {image}\nregs {len(regs) // 2}\nexpected {len(listing)}\n"
        + "".join(f"image {line}\n" for line in listing))
    print(f"stimulus in {out}: {rotations} rotations, {len(listing)} images")
    return 0


if __name__ == "__main__":
    sys.exit(main())
