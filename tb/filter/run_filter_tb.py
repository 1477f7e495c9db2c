#!/usr/bin/env python3
"""Unit testbench of the ramp filter: writes vectors, runs Icarus, compares with model.fixed."""

import argparse
import pathlib
import shutil
import subprocess
import sys
import time

import numpy as np

ROOT = pathlib.Path(__file__).resolve().parents[2]
sys.path.insert(0, str(ROOT))

from model import fixed, geometry, host, params  # noqa: E402

SOURCES = ("filter_top.v", "filter_fft.v", "filter_fft_stage.v", "filter_butterfly.v", "filter_delay.v",
           "filter_cmac.v")
FULL_RATE_PERIOD = 10416
PAIR_PERIOD_LIMIT = 8000

# the formats that model.params read, which every compile must also see
HEADER_TEXT = pathlib.Path(params.HEADER).read_text()


class Failure(Exception):
    pass


def hex_word(value, bits):
    return f"{int(value) & ((1 << bits) - 1):0{(bits + 3) // 4}x}"


def simulate(args, work, top, defines, timeout):
    for tool in ("iverilog", "vvp"):
        if shutil.which(tool) is None:
            raise Failure(f"{tool} not found on PATH")
    rtl = args.rtl.resolve()
    sources = [str(rtl / name) for name in SOURCES] + [str(ROOT / "tb" / "filter" / f"{top}.v")]
    for source in sources:
        if not pathlib.Path(source).is_file():
            raise Failure(f"missing source {source}")
    options = [f"-P{top}.{name}={value}" for name, value in defines.items()]
    options.append(f"-P{top}.FLOP_DEPTH={args.flop_depth}")
    options.append(f"-P{top}.BLOCK_DEPTH={args.block_depth}")
    options.append(f'-P{top}.TWIDDLE_DIR="{rtl}"')
    command = ["iverilog", "-g2005", "-I", str(ROOT / "rtl" / "include"), "-I", str(rtl),
               "-s", top, "-o", str(work / "sim")] + options + sources
    result = subprocess.run(command, capture_output=True, text=True)
    if result.returncode:
        raise Failure("iverilog failed:\n" + result.stdout + result.stderr)
    if pathlib.Path(params.HEADER).read_text() != HEADER_TEXT:
        raise Failure(f"{params.HEADER} changed while the testbench ran, rerun it")
    try:
        result = subprocess.run(["vvp", "-n", str(work / "sim")], cwd=work, capture_output=True,
                                text=True, timeout=timeout)
    except subprocess.TimeoutExpired:
        raise Failure(f"simulation ran past {timeout} s") from None
    (work / "sim.log").write_text(result.stdout + result.stderr)
    if result.returncode:
        raise Failure(f"vvp exited with {result.returncode}, see {work / 'sim.log'}")


def read_lines(path):
    if not path.is_file():
        raise Failure(f"{path} was not written")
    lines = path.read_text().splitlines()
    if not lines or lines[-1] != "F":
        raise Failure(f"{path} has no final line, the simulation stopped early")
    errors = [line for line in lines if line.startswith("E")]
    if errors:
        raise Failure("testbench reported: " + "; ".join(errors[:5]))
    return lines[:-1]


# Transform alone

def check_transform(args, log2n, seed):
    n = 1 << log2n
    rng = np.random.default_rng(seed)
    frames = 6
    # small enough that the butterflies which keep their sums cannot saturate
    unscaled = min(params.FORMAT.fwd_unscaled, log2n)
    peak = (1 << 16) >> unscaled
    re = rng.integers(-peak, peak, (frames, n))
    im = rng.integers(-peak, peak, (frames, n))
    # last frame at the corners of the range, to reach every saturation
    re[-1] = rng.choice([-(1 << 17), (1 << 17) - 1], n)
    im[-1] = rng.choice([-(1 << 17), (1 << 17) - 1], n)

    work = args.build / f"fft{n}"
    work.mkdir(parents=True, exist_ok=True)
    (work / "fft_in.hex").write_text("".join(
        hex_word((int(a) & 0x3FFFF) << 18 | (int(b) & 0x3FFFF), 36) + "\n"
        for a, b in zip(re.ravel(), im.ravel())))
    simulate(args, work, "tb_fft", {"LOG2N": log2n, "FRAMES": frames,
                                     "UNSCALED": params.FORMAT.fwd_unscaled}, args.timeout)

    got = []
    clamps = None
    for line in read_lines(work / "fft_out.txt"):
        fields = line.split()
        try:
            if len(fields) == 2 and fields[0] == "V":
                clamps = int(fields[1])
            elif len(fields) != 3 or fields[0] != "D":
                raise ValueError
            else:
                got.append((int(fields[1]), int(fields[2])))
        except ValueError:
            raise Failure(f"unparsed line '{line}'") from None
    if clamps is None:
        raise Failure("no clamp count in the output")
    if len(got) != frames * n:
        raise Failure(f"{len(got)} transform outputs, expected {frames * n}")
    got = np.array(got, dtype=np.int64).reshape(frames, n, 2)
    natural = np.zeros_like(got)
    natural[:, fixed.bit_reverse(n)] = got

    events = np.zeros(frames, dtype=np.int64)
    want_re, want_im = fixed.fft_r22(re, im, params.FORMAT.fwd_unscaled, events=events)
    wrong = int(np.count_nonzero((natural[..., 0] != want_re) | (natural[..., 1] != want_im)))
    if wrong:
        raise Failure(f"N = {n}: {wrong} bins differ from model.fixed.fft_r22")
    if clamps != int(events.sum()):
        raise Failure(f"N = {n}: {clamps} clamp events, model.fixed.fft_r22 counts {int(events.sum())}")
    if not clamps:
        raise Failure(f"N = {n}: the saturating frame gave no clamp events")

    # against double precision, away from saturation
    exact = np.fft.fft(re[:-1] + 1j * im[:-1], axis=1) * 2.0 ** (unscaled - log2n)
    error = natural[:-1, :, 0] + 1j * natural[:-1, :, 1] - exact
    worst = float(np.max(np.abs(error)))
    rms = float(np.sqrt(np.mean(np.abs(error) ** 2)))
    bound = transform_error_bound(log2n, unscaled, peak)
    if worst > bound:
        raise Failure(f"N = {n}: error against numpy max {worst:.2f} LSB, bound {bound:.2f}")
    return f"bit-exact over {frames} frames, {clamps} clamp events as the model, against numpy max {worst:.2f} LSB " \
           f"(bound {bound:.2f}), rms {rms:.3f} LSB"


def transform_error_bound(log2n, unscaled, peak):
    """Worst-case complex error in output LSBs, for parts of the input within +-peak.

    An error made at one point reaches each output through the later
    butterflies. Through halving ones the gains sum to at most one, and every
    butterfly that keeps its sum doubles that, so the bound is the sum over
    the rounding steps of the largest error times two to the number of later
    butterflies that keep their sums."""
    half = 0.5 * np.sqrt(2.0)
    bound = (log2n - unscaled) * half
    for pair in range(log2n // 2 - 1):
        gain = 2.0 ** max(0, unscaled - 2 * pair - 2)
        # product rounding, and a table entry off by half an LSB of 2^-16 in
        # each part acting on a sample of at most peak * sqrt(2) * 2^(unscaled
        # butterflies so far)
        size = peak * np.sqrt(2.0) * 2.0 ** min(unscaled, 2 * pair + 2)
        bound += gain * (half + size * half / 2.0 ** params.TWIDDLE_FRAC)
    return bound


# Filter

def random_kernel(rng, n):
    return (rng.integers(-(1 << 15), 1 << 15, (4, n)), rng.integers(-(1 << 15), 1 << 15, (4, n)))


def ramp_kernel(geom):
    """The partition spectra that the host loads, as model.host computes them."""
    table = host.kernel_spectra(geom)
    for part in (table.re, table.im):
        if part.min() < -(1 << 15) or part.max() >= 1 << 15:
            raise Failure("model.host.kernel_spectra gave values beyond 16 bits")
    return table.re, table.im


def smooth_rows(rng, geom, count):
    """Rows shaped like corrected projections: a few overlapping discs and noise."""
    channel = np.arange(geom.C)
    rows = np.zeros((count, geom.C))
    for row in rows:
        for _ in range(3):
            centre = rng.uniform(0.2, 0.8) * geom.C
            radius = rng.uniform(0.05, 0.3) * geom.C
            row += rng.uniform(2000, 8000) * np.sqrt(np.clip(1 - ((channel - centre) / radius) ** 2, 0, None))
        row += rng.normal(0, 50, geom.C)
    return np.clip(np.round(rows), -32768, 32767).astype(np.int64)


def check_filter(args, name, geom, pairs, kernel, seed, reset_at=0, lost=(), hand=None):
    """pairs: list of (a, b or None, gaps, idle) with idle counted from the previous pair's last sample.

    With reset_at, the pairs listed in lost are the ones the reset must drop. With hand, a list of
    (clamp report, clamped samples) per row, the reports and the number of stored samples at a
    limit must equal these before the model is asked."""
    rng = np.random.default_rng(seed)
    n = geom.N
    work = args.build / name
    work.mkdir(parents=True, exist_ok=True)

    words = []
    tags = []
    for index, (a, b, gaps, idle) in enumerate(pairs):
        tag_a, tag_b = (int(x) for x in rng.integers(0, 1 << 32, 2, dtype=np.uint64))
        tags.append((tag_a, tag_b))
        words += [(idle << 8) | (2 if gaps else 0) | (1 if b is not None else 0), tag_a, tag_b, index]
        b_in = b if b is not None else np.zeros(geom.C, dtype=np.int64)
        words += [(int(x) & 0xFFFF) << 16 | (int(y) & 0xFFFF) for x, y in zip(a, b_in)]
    (work / "pairs.hex").write_text("".join(hex_word(w, 32) + "\n" for w in words))
    kernel_re, kernel_im = kernel
    (work / "kernel.hex").write_text("".join(
        hex_word((int(r) & 0xFFFF) << 16 | (int(i) & 0xFFFF), 32) + "\n"
        for r, i in zip(kernel_re.ravel(), kernel_im.ravel())))

    horizon = sum(idle for _, _, _, idle in pairs) + (len(pairs) + 3) * 12 * n + 10000
    simulate(args, work, "tb_filter", {"CHANNELS": geom.C, "PAD": geom.P, "FFT_LOG2": geom.fft_log2,
                                       "PAIRS": len(pairs), "TIMEOUT": horizon, "RESET_AT": reset_at},
             args.timeout)

    starts, rows, busy, resets, reports = [], [], None, [], []
    for line in read_lines(work / "out.txt"):
        fields = line.split()
        try:
            if fields[0] == "P" and len(fields) == 2:
                starts.append(int(fields[1]))
            elif fields[0] == "S" and len(fields) == 3:
                rows.append((int(fields[1]), int(fields[2], 16), []))
            elif fields[0] == "D" and len(fields) == 3 and rows:
                rows[-1][2].append((int(fields[1], 16), int(fields[2])))
            elif fields[0] == "C" and len(fields) == 8:
                reports.append(tuple(int(x) for x in fields[1:]))
            elif fields[0] == "R" and len(fields) == 2:
                resets.append(int(fields[1]))
            elif fields[0] == "B" and len(fields) == 6:
                busy = [int(x) for x in fields[1:]]
            else:
                raise ValueError
        except (ValueError, IndexError):
            raise Failure(f"unparsed line '{line}'") from None
    if busy is None:
        raise Failure("no busy counts in the output")

    if len(starts) != len(pairs):
        raise Failure(f"{len(starts)} pairs started, expected {len(pairs)}")
    if reset_at:
        # the case is only meaningful if the lost pairs were in flight at the reset
        if resets != [reset_at]:
            raise Failure(f"reset lines {resets}, expected one at {reset_at}")
        for index in lost:
            if not starts[index] < reset_at < (starts[index + 1] if index + 1 < len(starts) else horizon):
                raise Failure(f"pair {index} was not in flight at the reset")

    if hand is not None:
        limited = [sum(1 for word, _ in data for value in (word & 0xFFFF, word >> 16) if value in (0x7FFF, 0x8000))
                   for _, _, data in rows]
        got = list(zip(reports, limited))
        # None in a hand-worked report is a field not worked out by hand
        hand = [(tuple(g if w is None else w for g, w in zip(got_report, want_report)),
                 got_limited if want_limited is None else want_limited)
                for ((got_report, got_limited), (want_report, want_limited)) in zip(got, hand)] + hand[len(got):]
        if got != hand:
            for number, (got_row, want_row) in enumerate(zip(got, hand)):
                if got_row != want_row:
                    print(f"  row {number}: clamp report and samples at a limit {got_row}, by hand {want_row}")
            raise Failure(f"clamp reports or clamped samples differ from the hand-worked counts "
                          f"({len(got)} rows, {len(hand)} by hand)")

    expected = []
    want_reports = []
    for index, ((a, b, _, _), (tag_a, tag_b)) in enumerate(zip(pairs, tags)):
        if index in lost:
            continue
        trace = fixed.filter_trace(a, b, kernel_re, kernel_im, geom)
        expected.append((tag_a, trace["stored_a"]))
        # the testbench marks samples with an odd value as clamped by the correction
        found = {key: int(value.sum()) for key, value in trace["events"].items()}
        shared = (found["forward"], found["kernel"], found["inverse"])
        counts = (int(np.sum(a & 1)),) + shared + (found["stored_a"],)
        want_reports.append(((2 * index) & 15, int(any(counts))) + counts)
        if b is not None:
            expected.append((tag_b, trace["stored_b"]))
            counts = (int(np.sum(b & 1)), 0, 0, 0, found["stored_b"])
            want_reports.append(((2 * index + 1) & 15, int(any(counts) or any(shared))) + counts)
    if len(rows) != len(expected):
        raise Failure(f"{len(rows)} rows out, expected {len(expected)}")
    if reports != want_reports:
        for number, (got_report, want_report) in enumerate(zip(reports, want_reports)):
            if got_report != want_report:
                print(f"  row {number}: clamp report {got_report}, expected {want_report}")
        raise Failure(f"clamp reports differ from model.fixed.filter_trace ({len(reports)} reports, "
                      f"{len(want_reports)} expected)")
    clamps = [sum(report[3:6]) for report in reports]
    mismatched = 0
    for number, ((_, tag, data), (want_tag, want)) in enumerate(zip(rows, expected)):
        if tag != want_tag:
            raise Failure(f"row {number}: tag {tag:08x}, expected {want_tag:08x}")
        if len(data) != geom.S // 2:
            raise Failure(f"row {number}: {len(data)} words, expected {geom.S // 2}")
        if [last for _, last in data] != [0] * (geom.S // 2 - 1) + [1]:
            raise Failure(f"row {number}: out_last not on the final word only")
        got = np.array([[w & 0xFFFF, w >> 16] for w, _ in data], dtype=np.int64).ravel()
        got = np.where(got >= 1 << 15, got - (1 << 16), got)
        bad = np.flatnonzero(got != want.astype(np.int64))
        if bad.size:
            mismatched += 1
            print(f"  row {number}: {bad.size} samples differ, first at {bad[0]}: "
                  f"{got[bad[0]]} against {int(want[bad[0]])}")
    if mismatched:
        raise Failure(f"{mismatched} of {len(rows)} rows differ from model.fixed.filter_pair")

    if reset_at and any(start < reset_at <= start + len(data) + 1 for start, _, data in rows):
        raise Failure("a row was cut by the reset, so the case does not test what it says")

    cycles, forward, multiply, inverse, send = busy
    period = np.diff(starts)
    text = f"{len(pairs)} pairs, {len(rows)} rows bit-exact, clamp reports as the model " \
           f"({sum(clamps)} transform and product clamps)"
    if reset_at:
        text += f", reset at cycle {reset_at} dropped pair {', '.join(str(i) for i in lost)}"
    return text, {"starts": starts, "period": period, "cycles": cycles, "forward": forward,
                  "multiply": multiply, "inverse": inverse, "send": send,
                  "first_out": rows[0][0] - starts[0]}


def random_rows(rng, geom, count):
    return rng.integers(-(1 << 15), 1 << 15, (count, geom.C))


def case_small(args):
    geom = geometry.SMALL
    rng = np.random.default_rng(11)
    rows = random_rows(rng, geom, 12)
    pairs = [(rows[0], rows[1], False, 0), (rows[2], rows[3], False, 0), (rows[4], None, False, 0),
             (rows[6], rows[7], True, 0), (rows[8], rows[9], True, 37), (rows[10], rows[11], False, 500)]
    text, _ = check_filter(args, "small_random", geom, pairs, random_kernel(rng, geom.N), 12)
    rows = smooth_rows(rng, geom, 4)
    pairs = [(rows[0], rows[1], False, 0), (rows[2], None, True, 0), (rows[3], rows[0], False, 0)]
    text2, _ = check_filter(args, "small_ramp", geom, pairs, ramp_kernel(geom), 13)
    rows = random_rows(rng, geom, 8)
    pairs = [(rows[0], rows[1], False, 0), (rows[2], rows[3], False, 0), (rows[4], rows[5], False, 1500),
             (rows[6], rows[7], False, 0)]
    text3, _ = check_filter(args, "small_reset", geom, pairs, random_kernel(rng, geom.N), 14,
                            reset_at=1300, lost=(1,))
    return f"random kernel: {text}; ramp kernel: {text2}; reset: {text3}"


def case_mid(args):
    geom = geometry.MID
    rng = np.random.default_rng(21)
    rows = random_rows(rng, geom, 5)
    pairs = [(rows[0], rows[1], False, 0), (rows[2], None, True, 0), (rows[3], rows[4], False, 0)]
    text, _ = check_filter(args, "mid_random", geom, pairs, random_kernel(rng, geom.N), 22)
    return text


def case_full(args):
    geom = geometry.ROW768
    rng = np.random.default_rng(31)
    rows = random_rows(rng, geom, 9)
    pairs = [(rows[0], rows[1], False, 0), (rows[2], rows[3], True, 0), (rows[4], None, False, 0),
             (rows[6], rows[7], False, 0), (rows[8], rows[5], False, 0)]
    text, stats = check_filter(args, "full_random", geom, pairs, random_kernel(rng, geom.N), 32)
    steady = int(stats["period"][-1])
    if steady > PAIR_PERIOD_LIMIT:
        raise Failure(f"back-to-back pair period {steady} cycles, limit {PAIR_PERIOD_LIMIT}")
    text += f"; back-to-back pair period {steady} cycles (limit {PAIR_PERIOD_LIMIT})"

    rows = smooth_rows(rng, geom, 6)
    idle = FULL_RATE_PERIOD - geom.C - 1
    pairs = [(rows[0], rows[1], False, 0), (rows[2], rows[3], False, idle), (rows[4], rows[5], False, idle),
             (rows[1], None, False, idle)]
    text2, stats = check_filter(args, "full_ramp", geom, pairs, ramp_kernel(geom), 33)
    span = stats["starts"][-1] - stats["starts"][0]
    if list(stats["period"]) != [FULL_RATE_PERIOD] * (len(pairs) - 1):
        raise Failure(f"pairs were not taken at the full rate: starts {stats['starts']}")
    per_pair = {key: stats[key] / len(pairs) for key in ("forward", "multiply", "inverse", "send")}
    text2 += (f" at one pair per {FULL_RATE_PERIOD} cycles; first output {stats['first_out']} cycles"
              f" after the start; cycles per pair (share of {FULL_RATE_PERIOD}): "
              + ", ".join(f"{key} {value:.0f} ({value / FULL_RATE_PERIOD:.1%})" for key, value in per_pair.items()))
    return f"random kernel: {text}; ramp kernel: {text2}"


def case_stored_hand(args):
    """Stored-sample clamps worked out by hand.

    The kernel is a unit impulse at the start of partition 2, so H_2 = 4096 in every bin (exact) and
    the other partitions are zero. Y_2 = X_0 and Y_3 = X_1, and the last L samples of their inverse
    transforms are B_0 and B_1, so stored sample k is 8 d[k] (the filter gain of 8 at N = 64) up to the
    transforms' rounding, with d[k] = x[k] - x[k - 1] and d[C] = -x[C - 1]. Steps of 5,000 or more
    (40,000) clamp and steps of 3,000 or less (24,000) do not. The transforms keep every part far
    inside 18 bits, so only the stored samples clamp."""
    geom = geometry.SMALL
    if (geom.C, geom.N, geom.S) != (48, 64, 64):
        raise Failure(f"the hand-worked case is for C = 48, N = 64, S = 64, not {geom.C}, {geom.N}, {geom.S}")
    kernel_re = np.zeros((4, geom.N), dtype=np.int64)
    kernel_im = np.zeros((4, geom.N), dtype=np.int64)
    kernel_re[2] = 4096

    def plateaus(*spans):
        row = np.zeros(geom.C, dtype=np.int64)
        for first, last, value in spans:
            row[first:last + 1] = value
        return row

    # row a: steps at 5, 15 (6,000), 40 and 48 (5,000) clamp, those at 20 and 30 (1,500) and the odd
    # sample 45 (a step of 1) do not, and the odd sample is one correction mark
    row_a = plateaus((5, 14, 6000), (20, 29, 1500), (40, 47, -5000))
    row_a[45] = -4999
    # row b: steps at 11 and 14 (7,000) clamp, those at 34 and 38 (3,000) do not
    row_b = plateaus((11, 13, -7000), (34, 37, 3000))
    # a quiet row a beside a row b with two clamps, and a lone row with two
    quiet = plateaus((20, 29, 1500))
    loud = plateaus((20, 29, 6000))
    pairs = [(row_a, row_b, False, 0), (quiet, loud, True, 0), (loud, None, False, 0)]
    # (row, flag, correction, forward, kernel, inverse, stored), clamped samples
    hand = [((0, 1, 1, 0, 0, 0, 4), 4), ((1, 1, 0, 0, 0, 0, 2), 2),
            ((2, 0, 0, 0, 0, 0, 0), 0), ((3, 1, 0, 0, 0, 0, 2), 2),
            ((4, 1, 0, 0, 0, 0, 2), 2)]
    text, _ = check_filter(args, "stored_hand", geom, pairs, (kernel_re, kernel_im), 41, hand=hand)
    return "hand-worked clamps as given; " + text


def case_forward_hand(args):
    """Forward and kernel clamps worked out by hand at N = 64, where every forward stage keeps its sum.

    Row a is 30,000 on channels 0 to 31 and -30,000 on 32 to 47, so d_a is 30,000 at 0, -60,000 at 32
    and 30,000 at 48. Row b is 30,000 on 16 to 47, so d_b is 30,000 at 16 and -30,000 at 48. All of
    them are in the group n3 = 0 of the first stage pair, whose twiddle factors are 1. In W_1 (d at
    0 .. 63) the first butterfly gives 90,000 at k1 = 1 from samples 0 and 32, and -30,000 + 60,000j
    from 16 and 48. The second butterfly multiplies the latter by -j (60,000 + 30,000j) and adds it, so
    its real part is 150,000 and clamps. The imaginary part, the other outputs and W_0 and W_2 stay
    within 90,000, and every later butterfly sees one nonzero sample at most, so the pair has one
    forward event. With a zero kernel nothing later clamps. Row a alone gives 90,000 + 30,000j there,
    no event.

    The second run loads H_2 = 32,767 in every bin. Row 0 of that run is 30,000 on every channel, so
    d is 30,000 at 0 and -30,000 at 48, X_0 = 30,000 (-1)^k and X_1 = 30,000 (1 - j^k), exactly. Y_2
    and Y_3 are these times 32,767 / 4,096, about 240,000, so every nonzero part clamps: 64 in Y_2 and
    0, 2, 1, 2 for k mod 4 = 0 .. 3 in Y_3, 144 in all. The inverse transform of the clamped
    spectra is not worked out by hand."""
    geom = geometry.SMALL
    if (geom.C, geom.N, params.FORMAT.fwd_unscaled) != (48, 64, 6):
        raise Failure("the hand-worked case is for C = 48, N = 64 and 6 forward stages kept whole")
    zero = (np.zeros((4, geom.N), dtype=np.int64), np.zeros((4, geom.N), dtype=np.int64))
    row_a = np.full(geom.C, 30000, dtype=np.int64)
    row_a[32:] = -30000
    row_b = np.zeros(geom.C, dtype=np.int64)
    row_b[16:] = 30000
    pairs = [(row_a, row_b, False, 0), (row_a, None, False, 0)]
    hand = [((0, 1, 0, 1, 0, 0, 0), 0), ((1, 1, 0, 0, 0, 0, 0), 0), ((2, 0, 0, 0, 0, 0, 0), 0)]
    text, _ = check_filter(args, "forward_hand", geom, pairs, zero, 42, hand=hand)

    kernel_re = np.zeros((4, geom.N), dtype=np.int64)
    kernel_re[2] = 32767
    flat = np.full(geom.C, 30000, dtype=np.int64)
    # the quiet second row keeps the testbench running until the first is out
    pairs = [(flat, None, False, 0), (np.zeros(geom.C, dtype=np.int64), None, False, 0)]
    hand = [((0, 1, 0, 0, 144, None, None), None), ((2, 0, 0, 0, 0, 0, 0), 0)]
    text2, _ = check_filter(args, "kernel_hand", geom, pairs, (kernel_re, np.zeros_like(kernel_re)), 43,
                            hand=hand)
    return f"hand-worked forward clamps as given; {text}; hand-worked kernel clamps as given; {text2}"


CASES = {
    "fft64": lambda args: check_transform(args, 6, 1),
    "fft1024": lambda args: check_transform(args, 10, 2),
    "small": case_small,
    "mid": case_mid,
    "full": case_full,
    "stored_hand": case_stored_hand,
    "forward_hand": case_forward_hand,
}


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("cases", nargs="*", default=list(CASES), help="cases to run (default: all)")
    parser.add_argument("--build", type=pathlib.Path, default=ROOT / "build" / "filter" / "tb")
    parser.add_argument("--rtl", type=pathlib.Path, default=ROOT / "rtl" / "filter",
                        help="directory of the filter RTL and twiddle tables, for a planted-fault copy")
    parser.add_argument("--timeout", type=float, default=600.0, help="seconds per simulation")
    parser.add_argument("--flop-depth", type=int, default=15,
                        help="delay lines shorter than this are flops, the rest LUT or block RAM")
    parser.add_argument("--block-depth", type=int, default=63, help="delay lines of this length and more are block RAM")
    args = parser.parse_args()
    args.build = args.build.resolve()

    failed = 0
    for name in args.cases:
        if name not in CASES:
            print(f"{name}: FAIL, unknown case")
            failed += 1
            continue
        start = time.time()
        try:
            text = CASES[name](args)
            print(f"{name}: pass, {text} ({time.time() - start:.0f} s)")
        except Failure as error:
            print(f"{name}: FAIL, {error}")
            failed += 1
        except Exception as error:  # a crash in the script is a failed check
            print(f"{name}: FAIL, {type(error).__name__}: {error}")
            failed += 1
    print(f"{len(args.cases) - failed} passed, {failed} failed")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
