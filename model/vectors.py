"""Writes the test cases of tests/cases/ (and the full case on request)."""

import argparse
import dataclasses
import pathlib
import sys

import numpy as np

from . import fixed, geometry, host, params, phantom

ROOT = pathlib.Path(__file__).resolve().parent.parent
SYNC = 0xFB5A
FIRST_ROTATION = 7

TRIG_BASE = 0x10000
CORRECTION_BASE = 0x20000
KERNEL_BASE = 0x30000
SCALE_SHIFT = 0x02002
SCALE_GAIN = 0x02003
SCALE_OFFSET = 0x02004

# image packet header byte 4
FLAG_FILTER = 0x80
FLAG_SCALER = 0x40
SAT_STAGES = ("correction", "forward", "kernel", "inverse", "stored", "scaler")


# Link CRC

def _crc_table():
    table = np.zeros(256, dtype=np.uint64)
    for byte in range(256):
        crc = byte << 24
        for _ in range(8):
            crc = ((crc << 1) ^ 0x04C11DB7) if crc & 0x80000000 else (crc << 1)
            crc &= 0xFFFFFFFF
        table[byte] = crc
    return table


CRC_TABLE = _crc_table()


def crc32(words):
    """CRC-32 of 16-bit words, most significant bit first, along the last axis."""
    words = np.asarray(words, dtype=np.uint64)
    crc = np.full(words.shape[:-1], 0xFFFFFFFF, dtype=np.uint64)
    for index in range(words.shape[-1]):
        for shift in (8, 0):
            byte = (words[..., index] >> np.uint64(shift)) & np.uint64(0xFF)
            crc = ((crc << np.uint64(8)) & np.uint64(0xFFFFFFFF)) ^ CRC_TABLE[((crc >> np.uint64(24)) ^ byte).astype(np.int64)]
    return crc ^ np.uint64(0xFFFFFFFF)


def frames(rotation, raw, det_rows):
    """Link words of one rotation, frames in view order then detector row.

    raw is [views, det_rows, C]. Returns [frames, C + 6] 16-bit words."""
    views, _, channels = raw.shape
    view = np.repeat(np.arange(views), det_rows)
    row = np.tile(np.arange(det_rows), views)
    count = views * det_rows
    words = np.zeros((count, channels + 6), dtype=np.int64)
    words[:, 0] = SYNC
    words[:, 1] = rotation & 0xFFFF
    words[:, 2] = ((view == 0) << 15) | (row << 11) | view
    words[:, 4:4 + channels] = raw.reshape(count, channels)
    crc = crc32(words[:, 1:channels + 4]).astype(np.int64)
    words[:, channels + 4] = crc >> 16
    words[:, channels + 5] = crc & 0xFFFF
    return words


# Host register writes

def _signed32(value):
    return int(value) & 0xFFFFFFFF


def register_writes(geom, trig, offsets, gains, kernel, scaler):
    writes = []
    for view in range(geom.views):
        for word, key in enumerate(("cos", "sin", "t0")):
            writes.append((TRIG_BASE + 4 * view + word, _signed32(trig[key][view])))
    for row in range(geom.det_rows):
        for channel in range(geom.C):
            writes.append((CORRECTION_BASE + geom.C * row + channel,
                           (int(offsets[row, channel]) << 16) | int(gains[row, channel])))
    for part in range(4):
        for k in range(geom.N):
            writes.append((KERNEL_BASE + 1024 * part + k,
                           ((int(kernel.re[part, k]) & 0xFFFF) << 16) | (int(kernel.im[part, k]) & 0xFFFF)))
    writes.append((SCALE_SHIFT, scaler.shift))
    writes.append((SCALE_GAIN, scaler.gain))
    writes.append((SCALE_OFFSET, scaler.offset & 0xFFFF))
    return writes


# Phantoms

def rotation_phantom(rotation, row, geom, seed):
    """A different object for every rotation, shifted and scaled a little per detector row."""
    size = geom.image
    rng = np.random.default_rng(seed * 1000 + rotation)
    kind = rotation % 3
    if kind == 0:
        base = phantom.casting(0.8 * size)
    elif kind == 1:
        base = phantom.shepp_logan(0.8 * size)
    else:
        base = phantom.parcel(0.6 * size, rng)
    offset = 0.1 * size * (rotation // 3)
    dx = 0.02 * size * (row - geom.det_rows / 2) + offset
    return phantom.moved(base, dx=dx, dy=-0.01 * size * row, zoom=1.0 - 0.01 * row)


def finned_phantom(rotation, row, geom, seed):
    """A light body with eight fins one pixel wide at a pitch of two, outside
    the specification's input class. The views that see the fins edge-on
    clamp in the correction, the forward transform and the stored samples."""
    size = geom.image
    body = phantom.Ellipse(0.0, 0.15 * size, 0.45 * size, 0.25 * size, 0.0, 0.6)
    fins = [phantom.Ellipse(-0.3 * size + 2.0 * i, -0.2 * size, 0.5, 0.25 * size, 0.0, 2.0)
            for i in range(8)]
    return phantom.moved([body] + fins, dx=2.0 * rotation, zoom=1.0 - 0.01 * row)


@dataclasses.dataclass
class Case:
    name: str
    geom: geometry.Geometry
    rotations: int
    seed: int
    corrupt_rotation: int = None
    finned: bool = False
    # below 1, the scaler's full scale is set under the image's peak so that the scaler clamps
    full_scale_factor: float = 1.0
    views_sent: int = None


CASES = {
    "small": Case("small", geometry.SMALL, 3, 11),
    "mid": Case("mid", geometry.MID, 2, 12),
    "row768": Case("row768", geometry.ROW768, 1, 13),
    "small_drop": Case("small_drop", geometry.SMALL, 3, 11, corrupt_rotation=1),
    "small_sat": Case("small_sat", geometry.SMALL.reduced(det_rows=2), 2, 15, finned=True,
                      full_scale_factor=0.6),
    "full": Case("full", geometry.FULL, 4, 14),
    "full_view": Case("full_view", geometry.FULL, 1, 14, views_sent=1),
}


def build(case, fmt=None):
    """Everything a case holds, as arrays, before it is written out."""
    fmt = params.FORMAT if fmt is None else fmt
    geom = case.geom
    det = phantom.detector(geom.det_rows, geom.C, case.seed)
    offsets, gains = host.correction_table(det.offsets, det.responses, fmt)
    kernel = host.kernel_spectra(geom, fmt=fmt)
    trig = host.trig_table(geom, fmt)
    theta = host.angles(geom)
    positions = phantom.detector_positions(geom)
    scale = phantom.projection_scale(geom)

    # a finned case puts the fins into its last detector row only
    def object_for(rotation, row, geom, seed):
        if case.finned and row == geom.det_rows - 1:
            return finned_phantom(rotation, row, geom, seed)
        return rotation_phantom(rotation, row, geom, seed)

    link = []
    rotations = []
    events = []
    for rotation in range(case.rotations):
        raw = np.zeros((geom.views, geom.det_rows, geom.C), dtype=np.int64)
        for row in range(geom.det_rows):
            sino = phantom.sinogram(object_for(rotation, row, geom, case.seed), theta, positions)
            raw[:, row] = phantom.raw_rows(sino * scale, det.offsets[row], det.responses[row])
        link.append(frames(FIRST_ROTATION + rotation, raw, geom.det_rows))

        # rows pair up in arrival order within the rotation
        corrected = fixed.correct(raw, offsets[None], gains[None], fmt).reshape(-1, geom.C)
        found = {"correction": fixed.correction_events(raw, offsets[None], gains[None], fmt).reshape(-1)}
        stored = fixed.filter_rows(corrected, kernel.re, kernel.im, geom, fmt, events=found)
        stored = stored.reshape(geom.views, geom.det_rows, geom.S)
        acc = np.stack([fixed.backproject(stored[:, row], trig, geom, fmt) for row in range(geom.det_rows)])
        rotations.append((stored, acc))
        events.append(found)

    acc_per_unit = host.accumulator_gain(kernel.gain, geom, fmt) * scale
    full_scale = case.full_scale_factor * max(float(acc.max()) for _, acc in rotations) / acc_per_unit
    scaler = host.scaler_settings(acc_per_unit, full_scale)
    images = [fixed.scale(acc, scaler.shift, scaler.gain, scaler.offset) for _, acc in rotations]
    writes = register_writes(geom, trig, offsets, gains, kernel, scaler)
    saturation = [saturation_report(found, acc, scaler, geom)
                  for found, (_, acc) in zip(events, rotations)]
    return {"link": link, "rotations": rotations, "images": images, "writes": writes,
            "scaler": scaler, "kernel": kernel, "full_scale": full_scale, "saturation": saturation}


def saturation_report(found, acc, scaler, geom):
    """SAT_* register values and header flags of one rotation.

    found holds the per-row clamp counts in arrival order (view, then
    detector row). A slice's filter flag is set by any clamp before the
    scaler in one of its rows, the clamps of a shared transform or product
    counting for both rows of the pair, and its scaler flag by any scaler
    clamp in its image."""
    per_slice = lambda counts: np.asarray(counts).reshape(geom.views, geom.det_rows).sum(axis=0)
    scaled = fixed.scale_events(acc, scaler.shift, scaler.gain, scaler.offset)
    counts = {stage: int(np.sum(found[stage])) for stage in SAT_STAGES[:-1]}
    counts["scaler"] = int(scaled.sum())
    before = per_slice(found["correction"]) + per_slice(found["stored"]) + per_slice(found["pair"])
    flags = [(FLAG_FILTER if before[row] else 0) | (FLAG_SCALER if scaled[row] else 0)
             for row in range(geom.det_rows)]
    return {"counts": counts, "flags": flags}


def read_hex(path):
    """Values of a case's hex file, comment lines skipped."""
    return [int(line, 16) for line in pathlib.Path(path).read_text().splitlines() if not line.startswith("//")]


def read_defines(path):
    """The `define values of a case's case.vh."""
    out = {}
    for line in pathlib.Path(path).read_text().splitlines():
        if line.startswith("`define"):
            _, name, value = line.split()
            out[name] = int(value)
    return out


def _hex_lines(values, digits):
    mask = (1 << (4 * digits)) - 1
    return "\n".join(f"{int(v) & mask:0{digits}x}" for v in np.asarray(values).ravel())


def write(case, out_dir, command):
    out = pathlib.Path(out_dir) / case.name
    out.mkdir(parents=True, exist_ok=True)
    geom = case.geom
    data = build(case)
    header = f"// written by model/vectors.py: {command}\n"
    kept = [r for r in range(case.rotations) if r != case.corrupt_rotation]

    frame_words = np.concatenate(data["link"])
    first = np.zeros_like(frame_words)
    first[:, 0] = 1 << 16
    frame_count = frame_words.shape[0]
    (out / "frames.hex").write_text(header + _hex_lines(frame_words | first, 5) + "\n")

    lines = []
    for address, value in data["writes"]:
        lines.append(f"{address:05x}")
        lines.append(f"{value:08x}")
    (out / "regs.hex").write_text(header + "\n".join(lines) + "\n")

    image_list = [(r, row) for r in kept for row in range(geom.det_rows)]
    pixels = [data["images"][r][row] for r, row in image_list]
    (out / "images.hex").write_text(header + _hex_lines(np.stack(pixels), 4) + "\n")
    (out / "images.txt").write_text(header + "".join(
        f"{FIRST_ROTATION + r} {row} {data['saturation'][r]['flags'][row]}\n" for r, row in image_list))

    rows = [data["rotations"][r][0] for r in kept]
    (out / "rows.hex").write_text(header + _hex_lines(np.stack(rows), 4) + "\n")
    acc = [data["rotations"][r][1][row] for r, row in image_list]
    (out / "acc.hex").write_text(header + _hex_lines(np.stack(acc), 9) + "\n")

    defines = {
        "CASE_DET_ROWS": geom.det_rows, "CASE_VIEWS": geom.views, "CASE_CHANNELS": geom.C,
        "CASE_PAD": geom.P, "CASE_FFT_LOG2": geom.fft_log2, "CASE_IMAGE": geom.image,
        "CASE_BLOCK": geom.block, "CASE_ROTATIONS": case.rotations, "CASE_FRAMES": frame_count,
        "CASE_IMAGES": len(image_list), "CASE_REGS": len(data["writes"]),
    }
    # SAT_* as read after the last rotation that gives images
    last = data["saturation"][kept[-1]]["counts"]
    for stage in SAT_STAGES:
        defines[f"CASE_SAT_{stage.upper()}"] = last[stage]
    defines["CASE_SAT_ROTATION"] = FIRST_ROTATION + kept[-1]
    if case.corrupt_rotation is not None:
        # a view in the middle of the rotation, first detector row
        defines["CASE_CORRUPT_FRAME"] = (case.corrupt_rotation * geom.views + geom.views // 2) * geom.det_rows
    (out / "case.vh").write_text(header + "".join(f"`define {k} {v}\n" for k, v in defines.items()))

    scaler = data["scaler"]
    notes = [
        header.rstrip(),
        f"Geometry {geom.name}: {geom.det_rows} detector rows, {geom.views} views, {geom.C} channels, "
        f"pad {geom.P}, {geom.S} stored samples, N = {geom.N}, image {geom.image}, block {geom.block}.",
        f"{case.rotations} rotations numbered {FIRST_ROTATION} to {FIRST_ROTATION + case.rotations - 1}, "
        f"detector and phantom seed {case.seed}.",
        "Rotations cycle through a casting, a Shepp-Logan head and a random parcel (see "
        "rotation_phantom in model/vectors.py), each shifted and scaled a little per detector row.",
        f"Projection scale {phantom.FULL_PATH} corrected units for density 1 across the image.",
        f"Kernel table scale {data['kernel'].table_scale:.3f}, filter gain {data['kernel'].gain:.4f}.",
        f"Scaler: SCALE_SHIFT {scaler.shift}, SCALE_GAIN {scaler.gain}, SCALE_OFFSET {scaler.offset}.",
        f"Formats: {params.FORMAT}.",
        "Clamps per rotation (" + ", ".join(SAT_STAGES) + "): "
        + "; ".join(f"{FIRST_ROTATION + r}: " + " ".join(str(report["counts"][stage]) for stage in SAT_STAGES)
                    for r, report in enumerate(data["saturation"])) + ".",
        "frames.hex holds every frame of every rotation. rows.hex holds the stored rows of the rotations "
        "in images.txt in arrival order (view, then detector row), S values each. acc.hex and images.hex "
        "follow images.txt, each image row-major. images.txt gives rotation, detector row and the "
        "expected flag bits of header byte 4 (128 filter, 64 scaler) per image.",
    ]
    if case.finned:
        notes.append(f"Detector row {geom.det_rows - 1} shows a body with fins one pixel wide at a pitch of two "
                     "instead (see finned_phantom in model/vectors.py), outside the input class of the "
                     "specification.")
    if case.full_scale_factor != 1.0:
        notes.append(f"The scaler's full scale is {case.full_scale_factor} of the images' peak, so the scaler clamps.")
    if case.corrupt_rotation is not None:
        notes.append(f"The testbench corrupts frame {defines['CASE_CORRUPT_FRAME']} (rotation "
                     f"{FIRST_ROTATION + case.corrupt_rotation}), so that rotation gives no images.")
    (out / "README.txt").write_text("\n".join(notes) + "\n")
    return out


def write_stored_rows(case, out_dir, command):
    """A full-geometry case of the first views of one rotation, which never
    completes, so it holds the stored rows and no image."""
    out = pathlib.Path(out_dir) / case.name
    out.mkdir(parents=True, exist_ok=True)
    fmt = params.FORMAT
    geom = case.geom
    views = case.views_sent
    header = f"// written by model/vectors.py: {command}\n"

    det = phantom.detector(geom.det_rows, geom.C, case.seed)
    offsets, gains = host.correction_table(det.offsets, det.responses, fmt)
    kernel = host.kernel_spectra(geom, fmt=fmt)
    trig = host.trig_table(geom, fmt)
    theta = host.angles(geom)[:views]
    positions = phantom.detector_positions(geom)
    scale = phantom.projection_scale(geom)

    raw = np.zeros((views, geom.det_rows, geom.C), dtype=np.int64)
    for row in range(geom.det_rows):
        sino = phantom.sinogram(rotation_phantom(0, row, geom, case.seed), theta, positions)
        raw[:, row] = phantom.raw_rows(sino * scale, det.offsets[row], det.responses[row])
    link = frames(FIRST_ROTATION, raw, geom.det_rows)
    corrected = fixed.correct(raw, offsets[None], gains[None], fmt).reshape(-1, geom.C)
    stored = fixed.filter_rows(corrected, kernel.re, kernel.im, geom, fmt)

    # the scaler is loaded but never reached; density 1 is taken as full scale
    scaler = host.scaler_settings(host.accumulator_gain(kernel.gain, geom, fmt) * scale, 1.0)
    writes = register_writes(geom, trig, offsets, gains, kernel, scaler)

    first = np.zeros_like(link)
    first[:, 0] = 1 << 16
    (out / "frames.hex").write_text(header + _hex_lines(link | first, 5) + "\n")
    (out / "regs.hex").write_text(header + "".join(f"{address:05x}\n{value:08x}\n" for address, value in writes))
    (out / "rows.hex").write_text(header + _hex_lines(stored, 4) + "\n")

    # the host model needs one listed image, which never arrives
    (out / "images.txt").write_text(header + f"{FIRST_ROTATION} 0 0\n")
    (out / "images.hex").write_text(header)

    defines = {
        "CASE_DET_ROWS": geom.det_rows, "CASE_VIEWS": geom.views, "CASE_CHANNELS": geom.C,
        "CASE_PAD": geom.P, "CASE_FFT_LOG2": geom.fft_log2, "CASE_IMAGE": geom.image,
        "CASE_BLOCK": geom.block, "CASE_ROTATIONS": case.rotations, "CASE_FRAMES": link.shape[0],
        "CASE_IMAGES": 1, "CASE_REGS": len(writes), "CASE_VIEWS_SENT": views,
    }
    # no rotation retires, so the SAT registers keep their reset value
    for stage in ("correction", "forward", "kernel", "inverse", "stored", "scaler", "rotation"):
        defines[f"CASE_SAT_{stage.upper()}"] = 0
    (out / "case.vh").write_text(header + "".join(f"`define {k} {v}\n" for k, v in defines.items()))

    notes = [
        header.rstrip(),
        f"Geometry {geom.name}: {geom.det_rows} detector rows, {geom.views} views, {geom.C} channels, "
        f"pad {geom.P}, {geom.S} stored samples, N = {geom.N}, image {geom.image}, block {geom.block}.",
        f"Only the first {views} view(s) of rotation {FIRST_ROTATION} are sent, {link.shape[0]} frames, "
        f"so the rotation never completes and no image is made. Detector and phantom seed {case.seed}, "
        "phantom as rotation 0 of rotation_phantom in model/vectors.py.",
        f"regs.hex loads the whole trigonometric, correction and kernel tables ({len(writes)} writes).",
        f"Kernel table scale {kernel.table_scale:.3f}, filter gain {kernel.gain:.4f}.",
        f"Scaler (loaded, not reached): SCALE_SHIFT {scaler.shift}, SCALE_GAIN {scaler.gain}, "
        f"SCALE_OFFSET {scaler.offset}.",
        f"Formats: {fmt}.",
        "rows.hex holds the stored rows in arrival order (view, then detector row), S values each. "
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
    names = args.case or ["small", "mid", "row768", "small_drop", "small_sat", "full_view"]
    for name in names:
        command = "python3 -m model.vectors --case " + name
        if args.out != str(ROOT / "tests" / "cases"):
            command += " --out " + args.out
        writer = write_stored_rows if CASES[name].views_sent else write
        path = writer(CASES[name], args.out, command)
        print(f"wrote {path}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
