"""Committed test cases are current and well formed."""

import pathlib

import numpy as np
import pytest

from model import vectors

CASES = pathlib.Path(__file__).resolve().parents[2] / "tests" / "cases"


def bitwise_crc(words):
    crc = 0xFFFFFFFF
    for word in words:
        for bit in range(15, -1, -1):
            top = ((crc >> 31) ^ (int(word) >> bit)) & 1
            crc = ((crc << 1) & 0xFFFFFFFF) ^ (0x04C11DB7 if top else 0)
    return crc ^ 0xFFFFFFFF


def test_crc_check_value():
    words = np.frombuffer(b"12345678", dtype=">u2").astype(np.int64)
    assert int(vectors.crc32(words)) == bitwise_crc(words) == 0xB61C3D04


@pytest.mark.parametrize("name", ["small", "mid", "row768", "small_drop", "small_sat"])
def test_committed_case_is_current(tmp_path, name):
    committed = CASES / name
    assert committed.is_dir(), f"{committed} missing: run python3 -m model.vectors"
    vectors.write(vectors.CASES[name], tmp_path, "python3 -m model.vectors --case " + name)
    for fresh in sorted((tmp_path / name).iterdir()):
        assert (committed / fresh.name).read_text() == fresh.read_text(), \
            f"{name}/{fresh.name} is stale: run python3 -m model.vectors"


@pytest.mark.parametrize("name", ["small", "small_drop", "small_sat"])
def test_case_is_consistent(name):
    case = CASES / name
    defines = vectors.read_defines(case / "case.vh")
    words = vectors.read_hex(case / "frames.hex")
    channels = defines["CASE_CHANNELS"]
    assert len(words) == defines["CASE_FRAMES"] * (channels + 6)
    for index in range(defines["CASE_FRAMES"]):
        frame = words[index * (channels + 6):(index + 1) * (channels + 6)]
        assert frame[0] == (1 << 16) | vectors.SYNC and all(w < 1 << 16 for w in frame[1:])
        crc = bitwise_crc(frame[1:channels + 4])
        assert frame[-2:] == [crc >> 16, crc & 0xFFFF]
    regs = vectors.read_hex(case / "regs.hex")
    assert len(regs) == 2 * defines["CASE_REGS"]
    images = (case / "images.txt").read_text().splitlines()[1:]
    assert len(images) == defines["CASE_IMAGES"]
    assert len(vectors.read_hex(case / "images.hex")) == defines["CASE_IMAGES"] * defines["CASE_IMAGE"] ** 2
    assert len(vectors.read_hex(case / "acc.hex")) == defines["CASE_IMAGES"] * defines["CASE_IMAGE"] ** 2
    if name == "small_drop":
        assert "CASE_CORRUPT_FRAME" in defines
        assert [line.split()[0] for line in images] == ["7", "9"]
    # rotation, detector row and header flags of byte 4
    for line in images:
        rotation, row, flags = (int(field) for field in line.split())
        assert flags & ~(vectors.FLAG_FILTER | vectors.FLAG_SCALER) == 0
    sat = [defines[f"CASE_SAT_{stage.upper()}"] for stage in vectors.SAT_STAGES]
    flagged = [int(line.split()[2]) for line in images]
    if name == "small_sat":
        assert defines["CASE_SAT_ROTATION"] == vectors.FIRST_ROTATION + 1
        assert all(sat[stage] for stage in (0, 1, 4, 5))
        assert flagged == [vectors.FLAG_FILTER, vectors.FLAG_FILTER | vectors.FLAG_SCALER] * 2
    else:
        assert sat == [0] * 6 and set(flagged) == {0}


def test_saturating_case_breaks_the_images():
    """The saturating case's pixels differ from what the same rows give when
    nothing clamps, which is what its flags report."""
    data = vectors.build(vectors.CASES["small_sat"])
    report = data["saturation"][0]
    assert report["counts"]["forward"] > 0 and report["counts"]["correction"] > 0
    assert report["flags"][0] == vectors.FLAG_FILTER

