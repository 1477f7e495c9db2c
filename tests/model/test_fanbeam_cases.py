"""The rebinning cases for the RTL benches are current, deterministic and self-consistent."""

import pathlib

import pytest

from model import fan_tables as ft
from model import fan_vectors, vectors

CASES = pathlib.Path(__file__).resolve().parents[2] / "tests" / "cases"


def signed16(value):
    return value - 0x10000 if value & 0x8000 else value


COMMITTED = ["fan_small", "fan_small_sat", "fan_unit_r16", "fan_unit_r24"]


@pytest.mark.parametrize("case", COMMITTED)
def test_committed_case_is_current(tmp_path, case):
    committed = CASES / case
    assert committed.is_dir(), f"{committed} missing: run python3 -m model.fan_vectors --case {case}"
    fan_vectors.write(fan_vectors.CASES[case], tmp_path, f"python3 -m model.fan_vectors --case {case}")
    fresh = sorted(path.name for path in (tmp_path / case).iterdir())
    assert fresh == sorted(path.name for path in committed.iterdir())
    for name in fresh:
        assert (committed / name).read_text() == (tmp_path / case / name).read_text(), \
            f"{case}/{name} is stale: run python3 -m model.fan_vectors --case {case}"


def test_unit_ring_is_at_the_limit_of_rule_9():
    """Rule 9 needs k_max - k_min <= R - 3, so s = 6 is the widest half-angle of R = 16."""
    case = fan_vectors.CASES["fan_unit_r16"]
    tables = ft.generate(fan_vectors.fanbeam.scanner(case.geom, case.half_angle))
    for kind in ft.KINDS:
        offsets = tables.runs[kind].offset
        assert offsets.max() - offsets.min() <= case.ring_views - 3 < offsets.max() - offsets.min() + 2


def test_case_is_written_deterministically(tmp_path):
    case = fan_vectors.CASES["fan_small_sat"]
    first = fan_vectors.write(case, tmp_path / "a", "command")
    second = fan_vectors.write(case, tmp_path / "b", "command")
    for path in sorted(first.iterdir()):
        assert path.read_bytes() == (second / path.name).read_bytes()


def rebin_from_files(case_dir):
    """Parallel rows, clamps and gather lines from the case's own files, by the specification's formulas."""
    defines = vectors.read_defines(case_dir / "case.vh")
    values = vectors.read_hex(case_dir / "regs.hex")
    writes = list(zip(values[0::2], values[1::2]))
    assert len(writes) == defines["CASE_REGS"]
    views, channels = defines["CASE_VIEWS"], defines["CASE_CHANNELS"]
    fan_views, rows = defines["CASE_FAN_VIEWS"], defines["CASE_DET_ROWS"]
    ring = defines["CASE_RING_VIEWS"]
    state = ft.TableState(views, channels, ring_views=ring, filter_time=defines["CASE_FILTER_TIME"],
                          late_bound=defines["CASE_LATE_BOUND"])
    state.load(writes)
    assert [code for _, code, _ in state.check_all()] == [0] * 6 and state.ready

    samples = [signed16(v) for v in vectors.read_hex(case_dir / "fan_rows.hex")]
    rotations = defines["CASE_ROTATIONS"]
    assert len(samples) == rotations * fan_views * rows * channels

    def fan(rotation, view, row, channel):
        return samples[((rotation * fan_views + view) * rows + row) * channels + channel]

    parallel, clamps, gather = [], [], []
    tiles = -(-channels // 128)
    for rotation in range(rotations):
        for entry in range(views):
            word = state.schedule[entry]
            kind = ft.KINDS[word >> 15 & 1]
            centre = word >> 16 & 0x7FF
            runs = list(state._runs(kind))
            count = 0
            for row in range(rows):
                gathered = []
                for first, words, k in runs:
                    slot = (rotation * fan_views + centre + k) % ring
                    page = 27856 + (row * tiles + first // 64) * (ring // 8) + slot // 8
                    gather.append(f"{rotation} {entry} {row} {page} {64 * (slot % 8) + first % 64} {words}")
                    gathered += [fan(rotation, centre + k, row, channel)
                                 for channel in range(2 * first, 2 * (first + words))]
                for p in range(channels):
                    pair_a, pair_b = state.pairs[kind][2 * p], state.pairs[kind][2 * p + 1]
                    total = gathered[pair_a & 0x7FF] * (pair_a >> 16) + gathered[pair_b & 0x7FF] * (pair_b >> 16)
                    q = (total + (1 << 14)) >> 15
                    count += not -32768 <= q <= 32767
                    parallel.append(min(max(q, -32768), 32767))
            clamps.append(count)
    return parallel, clamps, gather


@pytest.mark.parametrize("name", COMMITTED)
def test_case_files_agree_with_the_formulas(name):
    case_dir = CASES / name
    parallel, clamps, gather = rebin_from_files(case_dir)
    assert [signed16(v) for v in vectors.read_hex(case_dir / "parallel.hex")] == parallel
    listed = [line.split() for line in (case_dir / "parallel.txt").read_text().splitlines()[1:]]
    assert [int(fields[-1]) for fields in listed] == clamps
    assert (case_dir / "gather.txt").read_text().splitlines()[1:] == gather
    defines = vectors.read_defines(case_dir / "case.vh")
    views = defines["CASE_VIEWS"]
    assert defines["CASE_SAT_REBIN"] == sum(clamps[-views:])
    if name == "fan_small_sat":
        assert defines["CASE_SAT_REBIN"] > 0
    else:
        assert sum(clamps) == 0
