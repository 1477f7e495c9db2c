"""The host's rebinning tables and the table checks of the fan-beam upgrade."""

import argparse
import dataclasses
import math
import sys

import numpy as np

from . import fan_timing, fanbeam, geometry, host, params, phantom

# processing block
MODE = 0x02030
FAN_HALF_VIEWS = 0x02031
RUN_COUNT = {"direct": 0x02032, "mirrored": 0x02033}
TABLE_CHECK = 0x02034
REBIN_STATUS = 0x02035

SCHEDULE_BASE = 0x40000
RUNS_BASE = {"direct": 0x41000, "mirrored": 0x41800}
PAIRS_BASE = {"direct": 0x42000, "mirrored": 0x43000}

KINDS = ("direct", "mirrored")
RUN_ENTRIES = 512
GATHER_SAMPLES = 2048
ONE = 1 << fanbeam.WEIGHT_FRAC

# gather access limits, which only the host checks
ACCESS_WORDS = 512
ACCESS_RUNS = 16
HOST_ACCESS = "access"

# TABLE_CHECK values and the good-flag order of REBIN_STATUS
CHECK_SCHEDULE = 1
CHECK_RUNS = {"direct": 2, "mirrored": 3}
CHECK_PAIRS = {"direct": 4, "mirrored": 5}
CHECK_CROSS = 7


@dataclasses.dataclass
class RunList:
    word: np.ndarray
    words: np.ndarray
    offset: np.ndarray

    @property
    def samples(self):
        return 2 * int(self.words.sum())

    def __len__(self):
        return len(self.word)


@dataclasses.dataclass
class PairTable:
    index: np.ndarray
    weight: np.ndarray


@dataclasses.dataclass
class Tables:
    views: int
    channels: int
    half_views: int
    view: np.ndarray
    mirrored: np.ndarray
    centre: np.ndarray
    runs: dict
    pairs: dict


# Pair choice

def _nearest_view(fan, kind):
    """Nearest fan view in beta, linear interpolation between neighbouring channels.

    Returns view offsets, channels and real weights, each [C, 2]."""
    positions = np.arange(fan.channels) - (fan.channels - 1) / 2
    ratio = positions / fan.distance
    if np.abs(ratio).max() >= 1:
        raise ValueError("source inside the parallel grid")
    # a mirrored row sees the line at theta + pi, s negated, from fan view m + V
    gamma = np.arcsin(-ratio if kind == "mirrored" else ratio)
    k = np.floor(-gamma / fan.view_step + 0.5).astype(np.int64)
    place = fan.centre + gamma / fan.pitch
    low = np.clip(np.floor(place).astype(np.int64), 0, fan.channels - 2)
    fraction = place - low
    outside = (fraction < -1e-9) | (fraction > 1 + 1e-9)
    fraction = np.clip(fraction, 0.0, 1.0)
    channels = np.stack([low, low + 1], axis=1)
    weights = np.stack([1 - fraction, fraction], axis=1)
    weights[outside] = 0.0
    return np.stack([k, k], axis=1), channels, weights


def _sample_lines(fan, kind, offsets, channels):
    """Parallel line (theta relative to the centre view, s) of fan samples."""
    gamma = fan.pitch * (channels - fan.centre)
    s = fan.distance * np.sin(gamma)
    return offsets * fan.view_step + gamma, -s if kind == "mirrored" else s


def _candidate_pairs(fan, kind, k, channels):
    """Every pair among the 12 samples around the nearest-view pair, with their lines."""
    points = [(k[:, 0] + dk, channels[:, 0] + dc) for dk in (-1, 0, 1) for dc in (-1, 0, 1, 2)]
    for i, (k_a, c_a) in enumerate(points):
        for k_b, c_b in points[i + 1:]:
            usable = (np.abs(k_a) <= fan.half_views) & (np.abs(k_b) <= fan.half_views) \
                & (c_a >= 0) & (c_b >= 0) & (c_a < fan.channels) & (c_b < fan.channels)
            line_a = _sample_lines(fan, kind, k_a, np.clip(c_a, 0, fan.channels - 1))
            line_b = _sample_lines(fan, kind, k_b, np.clip(c_b, 0, fan.channels - 1))
            yield (k_a, c_a), (k_b, c_b), usable, line_a, line_b


def _best_pairs(fan, k, channels, scored):
    """Keep, per parallel channel, the candidate with the least score; scored yields (a, b, usable, score, t)."""
    best = np.full(fan.channels, np.inf)
    chosen_k = k.copy()
    chosen_c = channels.copy()
    chosen_w = np.zeros((fan.channels, 2))
    for (k_a, c_a), (k_b, c_b), usable, score, t in scored:
        better = usable & (score < best - 1e-12)
        best[better] = score[better]
        chosen_k[better] = np.stack([k_a, k_b], axis=1)[better]
        chosen_c[better] = np.stack([c_a, c_b], axis=1)[better]
        chosen_w[better] = np.stack([1 - t, t], axis=1)[better]
    return chosen_k, chosen_c, chosen_w


def _nearest_segment(fan, kind):
    """Of the pairs among the 12 samples around the ray, the one whose segment passes closest.

    A pair stands for the line between its two lines, and the distance of a
    line (theta, s) from the wanted one, averaged over the image, is
    (s - s_p)^2 + (L^2 / 3) (theta - theta_p)^2 with L half the image."""
    k, channels, _ = _nearest_view(fan, kind)
    scale = fan.parallel.image / 2 / np.sqrt(3)
    target = np.arange(fan.channels) - (fan.channels - 1) / 2

    def scored():
        for a, b, usable, (theta_a, s_a), (theta_b, s_b) in _candidate_pairs(fan, kind, k, channels):
            step = np.stack([s_b - s_a, scale * (theta_b - theta_a)])
            miss = np.stack([target - s_a, -scale * theta_a])
            t = np.clip((step * miss).sum(axis=0) / np.maximum((step ** 2).sum(axis=0), 1e-30), 0.0, 1.0)
            distance = ((miss - t * step) ** 2).sum(axis=0)
            yield a, b, usable, distance, t

    return _best_pairs(fan, k, channels, scored())


def _overlap(first, second):
    """Integral over u of (H(a - u) - H(b - u)) (H(c - u) - H(d - u)) for first = (a, b), second = (c, d)."""
    (a, b), (c, d) = first, second
    low = np.maximum(np.minimum(a, b), np.minimum(c, d))
    high = np.minimum(np.maximum(a, b), np.maximum(c, d))
    return np.sign(a - b) * np.sign(c - d) * np.maximum(high - low, 0.0)


def _edge_pairs(fan, kind, slopes=33):
    """The pair and weight with the least mean squared error on straight edges of the sinogram.

    An edge point at (x, y) traces s = x cos(theta) + y sin(theta), so near
    the wanted line it is a straight edge of slope ds/dtheta, distributed as
    one coordinate of a point uniform in the image circle. For one slope the
    squared error over the edge's position is a quadratic in the weight."""
    k, channels, _ = _nearest_view(fan, kind)
    radius = fan.parallel.image / 2
    slope = radius * np.cos(np.pi * (np.arange(slopes) + 0.5) / slopes)
    density = np.sqrt(np.maximum(radius ** 2 - slope ** 2, 0.0)) * np.sin(np.pi * (np.arange(slopes) + 0.5) / slopes)
    density /= density.sum()
    target = np.arange(fan.channels) - (fan.channels - 1) / 2

    def scored():
        for a, b, usable, (theta_a, s_a), (theta_b, s_b) in _candidate_pairs(fan, kind, k, channels):
            z_a = s_a[None] - slope[:, None] * theta_a[None]
            z_b = s_b[None] - slope[:, None] * theta_b[None]
            z_t = np.broadcast_to(target[None], z_a.shape)
            square = (density[:, None] * _overlap((z_b, z_a), (z_b, z_a))).sum(axis=0)
            cross = (density[:, None] * _overlap((z_b, z_a), (z_a, z_t))).sum(axis=0)
            rest = (density[:, None] * _overlap((z_a, z_t), (z_a, z_t))).sum(axis=0)
            t = np.clip(-cross / np.maximum(square, 1e-30), 0.0, 1.0)
            error = rest + 2 * t * cross + t * t * square
            yield a, b, usable, error, t

    return _best_pairs(fan, k, channels, scored())


def _training_set(fan, count=24, seed=5):
    """Random ellipse objects inside the image circle, none of them an accuracy phantom."""
    rng = np.random.default_rng(seed)
    size = fan.parallel.image
    out = []
    for _ in range(count):
        width = float(rng.uniform(0.2, 0.7)) * size
        reach = size / 2 - width / 2
        out.append(phantom.moved(phantom.parcel(width, rng), dx=float(rng.uniform(-0.6, 0.6)) * reach,
                                 dy=float(rng.uniform(-0.6, 0.6)) * reach))
    return out


def _trained_pairs(fan, kind, count=24, views=90):
    """The nearest-view pair with the weights that fit exact parallel samples of random objects best.

    The fit is least squares per parallel channel over every view of the
    training objects, the weights kept to 0 .. 1 and summing to 1."""
    k, channels, weights = _nearest_view(fan, kind)
    target = np.arange(fan.channels) - (fan.channels - 1) / 2
    theta = np.pi * np.arange(views) / views
    square = np.zeros(fan.channels)
    cross = np.zeros(fan.channels)
    for ellipses in _training_set(fan, count):
        lines = [_sample_lines(fan, kind, k[:, h], channels[:, h]) for h in (0, 1)]
        a = fanbeam.line_integrals(ellipses, theta[:, None] + lines[0][0][None], lines[0][1][None])
        b = fanbeam.line_integrals(ellipses, theta[:, None] + lines[1][0][None], lines[1][1][None])
        wanted = fanbeam.line_integrals(ellipses, theta[:, None], target[None])
        square += ((b - a) ** 2).sum(axis=0)
        cross += ((b - a) * (wanted - a)).sum(axis=0)
    fitted = np.where(square > 0, np.clip(cross / np.maximum(square, 1e-30), 0.0, 1.0), weights[:, 1])
    fitted[weights.sum(axis=1) == 0] = 0.0
    return k, channels, np.stack([weights.sum(axis=1) - fitted, fitted], axis=1)


PAIR_RULES = {"nearest": _nearest_view, "segment": _nearest_segment, "edge": _edge_pairs,
              "trained": _trained_pairs}


def quantize_weights(weights, gain=1.0):
    """Weights with 15 fraction bits. At gain 1 the pair sums to exactly 1.0, so it never clamps."""
    second = np.floor(weights[:, 1] * ONE + 0.5).astype(np.int64)
    first = np.floor((weights[:, 0] + weights[:, 1]) * ONE + 0.5).astype(np.int64) - second
    out = np.stack([first, second], axis=1)
    if gain != 1.0:
        out = np.floor(out * gain + 0.5).astype(np.int64)
    if out.min() < 0 or out.max() > 0xFFFF:
        raise ValueError("weight outside 16 bits")
    return out


def run_list(offsets, channels):
    """Runs that fetch every (view offset, channel) listed, and the gathered index of each.

    The runs of one tile row are listed together, in view order, so that the
    runs of every page are consecutive for any centre view."""
    needed = {}
    for k, channel in zip(offsets.ravel(), channels.ravel()):
        needed.setdefault(int(k), set()).add(int(channel) // 2)
    runs = []
    for k, words in needed.items():
        words = sorted(words)
        start = previous = words[0]
        for word in words[1:] + [None]:
            if word is not None and word == previous + 1 and word % fanbeam.TILE_WORDS:
                previous = word
                continue
            runs.append((start // fanbeam.TILE_WORDS, k, start, previous - start + 1))
            if word is not None:
                start = previous = word
    runs.sort()
    if len(runs) > RUN_ENTRIES:
        raise ValueError(f"{len(runs)} runs, more than {RUN_ENTRIES}")
    first_index = {}
    count = 0
    for _, k, start, words in runs:
        for word in range(start, start + words):
            first_index[(k, word)] = count
            count += 2
    if count > GATHER_SAMPLES:
        raise ValueError(f"{count} gathered samples, more than {GATHER_SAMPLES}")
    index = np.array([first_index[(int(k), int(c) // 2)] + int(c) % 2
                      for k, c in zip(offsets.ravel(), channels.ravel())], dtype=np.int64)
    table = RunList(np.array([r[2] for r in runs], dtype=np.int64),
                    np.array([r[3] for r in runs], dtype=np.int64),
                    np.array([r[1] for r in runs], dtype=np.int64))
    return table, index.reshape(offsets.shape)


def default_schedule(views, runs):
    """Direct and mirrored views, each ascending, merged by the fan view at which each is ready.

    A view that both can make alternates by parity, even views direct."""
    direct_low, direct_high = int(runs["direct"].offset.min()), int(runs["direct"].offset.max())
    mirror_low, mirror_high = int(runs["mirrored"].offset.min()), int(runs["mirrored"].offset.max())
    entries = []
    for m in range(views):
        direct = m + direct_low >= 0 and m + direct_high <= 2 * views - 1
        mirrored = m + views + mirror_low >= 0 and m + views + mirror_high <= 2 * views - 1
        if not (direct or mirrored):
            raise ValueError(f"parallel view {m} has no window inside the rotation")
        if direct and (not mirrored or m % 2 == 0):
            entries.append((m + direct_high, 0, m, m))
        else:
            entries.append((m + views + mirror_high, 1, m, m + views))
    entries.sort()
    view = np.array([e[2] for e in entries], dtype=np.int64)
    mirrored = np.array([e[1] for e in entries], dtype=np.int64)
    centre = np.array([e[3] for e in entries], dtype=np.int64)
    return view, mirrored, centre


def generate(fan, rule="nearest", gain=1.0):
    """Tables for a scanner. gain above 1 scales every weight, which is outside the input class."""
    runs = {}
    pairs = {}
    for kind in KINDS:
        offsets, channels, weights = PAIR_RULES[rule](fan, kind)
        runs[kind], index = run_list(offsets, channels)
        pairs[kind] = PairTable(index, quantize_weights(weights, gain))
        if np.abs(runs[kind].offset).max() > fan.half_views:
            raise ValueError("pair reaches beyond the half-angle in views")
    view, mirrored, centre = default_schedule(fan.parallel.views, runs)
    return Tables(fan.parallel.views, fan.channels, fan.half_views, view, mirrored, centre, runs, pairs)


def ready_views(tables):
    """Fan view after which each schedule entry can be produced (centre + k_max)."""
    high = {flag: int(tables.runs[kind].offset.max()) for flag, kind in enumerate(KINDS)}
    return tables.centre + np.array([high[int(flag)] for flag in tables.mirrored], dtype=np.int64)


# Kernel compensation

# Frequencies at which the mean response is computed, and the grid of the taps
RESPONSE_POINTS = 1025
TAP_POINTS = 1 << 16


def pair_positions(fan, tables, kind):
    """Distances of each pair's two samples from its parallel channel, [C, 2] in pixels, and the weights."""
    offsets, channels = fanbeam.gather_map(tables.runs[kind])
    index = tables.pairs[kind].index
    _, place = _sample_lines(fan, kind, offsets[index], channels[index])
    target = np.arange(fan.channels) - (fan.channels - 1) / 2
    return place - target[:, None], tables.pairs[kind].weight / ONE


def interpolation_response(fan, tables, frequencies):
    """Mean response of the pairs of both tables, at frequencies in cycles per parallel channel.

    A pair turns exp(2 pi i f s) into wA exp(2 pi i f sA) + wB exp(2 pi i f sB),
    so relative to the wanted sample it has the response wA exp(2 pi i f (sA - s))
    + wB exp(2 pi i f (sB - s)). The mean is over every channel with a pair."""
    frequencies = np.asarray(frequencies, dtype=np.float64)
    total = np.zeros(frequencies.shape, dtype=np.complex128)
    count = 0
    for kind in KINDS:
        distance, weights = pair_positions(fan, tables, kind)
        used = weights.sum(axis=1) > 0
        phase = np.exp(2j * np.pi * distance[used][:, :, None] * frequencies[None, None, :])
        total += (weights[used][:, :, None] * phase).sum(axis=(0, 1))
        count += int(used.sum())
    return total / count


def compensation_taps(fan, tables, gain_cap):
    """Taps to add to the ramp kernel, d[n] at index n mod TAP_POINTS.

    The compensated ramp has the response |f| min(gain_cap, 1 / A(f)), never
    below |f|, with A the real part of the pairs' mean response. The odd
    part of A is left alone, which keeps the kernel symmetric."""
    coarse = np.linspace(0.0, 0.5, RESPONSE_POINTS)
    mean = interpolation_response(fan, tables, coarse).real
    frequencies = np.arange(TAP_POINTS // 2 + 1) / TAP_POINTS
    response = np.interp(frequencies, coarse, mean)
    boost = np.clip(1.0 / np.maximum(response, 1.0 / gain_cap), 1.0, gain_cap)
    return np.fft.irfft(frequencies * (boost - 1.0), TAP_POINTS)


def running_taps(taps, offsets):
    """Running sum of the taps from -TAP_POINTS/2 up to each offset."""
    offsets = np.asarray(offsets, dtype=np.int64)
    if offsets.size and np.abs(offsets).max() >= TAP_POINTS // 2:
        raise ValueError("offset beyond the compensation's tap grid")
    total = np.cumsum(np.fft.fftshift(taps))
    return total[offsets + TAP_POINTS // 2]


def compensated_taps(geom, taps, offsets):
    """The kernel at offsets as the filter takes it, the running sum of the ramp when the row is differenced."""
    if params.DIFFERENCE:
        return host.running_ramp(offsets) + running_taps(taps, offsets)
    return host.ramp(offsets) + taps[np.asarray(offsets) % TAP_POINTS]


def step_peak(taps, channels):
    """Largest stored value per corrected unit of a plateau, at filter gain 1.

    The plateau is at least half a row wide. Its far edge adds a little to
    the near edge's overshoot, about 1 / (2 pi^2 w) at a width of w."""
    widths = np.arange(channels // 2, channels + 1)
    offsets = np.arange(-2 * channels, channels + 1)
    running = host.running_ramp(offsets) + running_taps(taps, offsets)
    near = running[2 * channels:]
    far = running[2 * channels - widths[:, None] + np.arange(channels + 1)[None, :]]
    return float(np.abs(near[None, :] - far).max())


# The fixed-point filter lands a few units off the double-precision step
# response, so the plateau is kept this far inside the stored samples.
STEP_MARGIN = 128


def step_gain(taps, channels, step=phantom.FULL_PATH):
    """The largest filter gain at which a plateau of `step` corrected units stays inside the stored samples."""
    return ((1 << (params.SAMPLE_WIDTH - 1)) - 1 - STEP_MARGIN) / (step * step_peak(taps, channels))


def widest_gain_cap(fan, tables, step=phantom.FULL_PATH, tolerance=1e-4):
    """The largest cap at which the shipping filter gain still keeps a plateau of `step` unclamped."""
    low, high = 1.0, 8.0
    if step_gain(compensation_taps(fan, tables, low), fan.channels, step) < host.FILTER_GAIN:
        raise ValueError("a plateau of that size clamps even without compensation")
    while high - low > tolerance:
        middle = (low + high) / 2
        if step_gain(compensation_taps(fan, tables, middle), fan.channels, step) >= host.FILTER_GAIN:
            low = middle
        else:
            high = middle
    return low


def compensated_kernel(geom, taps, fmt=None, step=phantom.FULL_PATH):
    """Kernel table of the compensated ramp.

    The scale is the shipping one, the largest that fits the table and gives
    at most FILTER_GAIN, lowered further if a plateau of `step` corrected
    units would clamp the stored samples."""
    fmt = params.FORMAT if fmt is None else fmt
    offsets = np.arange(4 * geom.L) - geom.D
    spectra = np.fft.fft(np.concatenate([compensated_taps(geom, taps, offsets).reshape(4, geom.L),
                                         np.zeros((4, geom.L))], axis=1), axis=1)
    peak = max(np.abs(spectra.real).max(), np.abs(spectra.imag).max())
    limit = (1 << (params.KERNEL_WIDTH - 1)) - 1
    per_gain = 1.0 / host.filter_gain(1.0, geom, fmt)
    top = min(limit / peak, min(host.FILTER_GAIN, step_gain(taps, geom.C, step)) * per_gain)
    re = np.floor(spectra.real * top + 0.5).astype(np.int64)
    im = np.floor(spectra.imag * top + 0.5).astype(np.int64)
    if max(np.abs(re).max(), np.abs(im).max()) > limit:
        raise ValueError("compensated kernel outside the kernel table")
    return host.KernelTable(re, im, top, host.filter_gain(top, geom, fmt))


# Register words

def run_word(word, words, offset):
    return (int(word) & 0x1FF) | ((int(words) - 1) & 0x3F) << 9 | (int(offset) & 0x1FF) << 16


def pair_word(index, weight):
    return (int(weight) & 0xFFFF) << 16 | (int(index) & 0xFFFF)


def schedule_word(view, mirrored, centre):
    return (int(view) & 0x3FF) | (int(mirrored) & 1) << 15 | (int(centre) & 0x7FF) << 16


def register_writes(tables):
    """(address, value) writes that load the tables, FAN_HALF_VIEWS first."""
    writes = [(FAN_HALF_VIEWS, tables.half_views)]
    for kind in KINDS:
        runs = tables.runs[kind]
        writes.append((RUN_COUNT[kind], len(runs)))
        writes += [(RUNS_BASE[kind] + r, run_word(runs.word[r], runs.words[r], runs.offset[r]))
                   for r in range(len(runs))]
    for kind in KINDS:
        pairs = tables.pairs[kind]
        writes += [(PAIRS_BASE[kind] + 2 * p + h, pair_word(pairs.index[p, h], pairs.weight[p, h]))
                   for p in range(tables.channels) for h in (0, 1)]
    writes += [(SCHEDULE_BASE + i, schedule_word(tables.view[i], tables.mirrored[i], tables.centre[i]))
               for i in range(tables.views)]
    return writes


# Checks

def _signed(value, width):
    return value - (1 << width) if value >> (width - 1) & 1 else value


class TableState:
    """The arrays, their good flags and the checks as the processing block keeps them.

    ring_views, filter_time and late_bound are the rebinning unit's
    parameters RING_VIEWS, FILTER_TIME and LATE_BOUND. They default to the
    full geometry's ring and filter time and to the late bound scaled to 2V."""

    def __init__(self, views, channels, ring_views=fan_timing.RING_VIEWS, filter_time=fan_timing.FILTER_TIME,
                 late_bound=None):
        self.views = views
        self.channels = channels
        self.ring_views = ring_views
        self.filter_time = filter_time
        self.late_bound = fan_timing.scaled_late_bound(views) if late_bound is None else late_bound
        # view offsets k_min and k_max of each run list, kept by its own check
        self.reach = {kind: (0, 0) for kind in KINDS}
        self.half_views = 0
        self.count = {kind: 0 for kind in KINDS}
        self.schedule = [0] * views
        self.runs = {kind: [0] * RUN_ENTRIES for kind in KINDS}
        self.pairs = {kind: [0] * (2 * channels) for kind in KINDS}
        self.good = {number: False for number in (1, 2, 3, 4, 5)}
        self.cross = False
        self.code = 0
        self.entry = 0

    def _clear(self, *numbers, cross=True):
        for number in numbers:
            self.good[number] = False
        if cross:
            self.cross = False

    def write(self, address, value):
        value &= 0xFFFFFFFF
        if address == FAN_HALF_VIEWS:
            self.half_views = value & 0xFF
            self._clear(1, 2, 3, 4, 5)
            return
        for kind in KINDS:
            if address == RUN_COUNT[kind]:
                self.count[kind] = value & 0x3FF
                self._clear(CHECK_RUNS[kind], CHECK_PAIRS[kind], CHECK_SCHEDULE)
                return
            if RUNS_BASE[kind] <= address < RUNS_BASE[kind] + RUN_ENTRIES:
                self.runs[kind][address - RUNS_BASE[kind]] = value
                self._clear(CHECK_RUNS[kind], CHECK_PAIRS[kind], CHECK_SCHEDULE)
                return
            if PAIRS_BASE[kind] <= address < PAIRS_BASE[kind] + 2 * self.channels:
                self.pairs[kind][address - PAIRS_BASE[kind]] = value
                self._clear(CHECK_PAIRS[kind])
                return
        if SCHEDULE_BASE <= address < SCHEDULE_BASE + self.views:
            self.schedule[address - SCHEDULE_BASE] = value
            self._clear(CHECK_SCHEDULE)
            return
        raise ValueError(f"address {address:#07x} is not a fan-beam table or register")

    def load(self, writes):
        for address, value in writes:
            self.write(address, value)

    def _runs(self, kind):
        for word in self.runs[kind][:self.count[kind]]:
            yield word & 0x1FF, (word >> 9 & 0x3F) + 1, _signed(word >> 16 & 0x1FF, 9)

    def _check_runs(self, kind):
        if not 1 <= self.count[kind] <= RUN_ENTRIES:
            return 4, 0
        samples = 0
        low, high = None, None
        for r, (word, words, offset) in enumerate(self._runs(kind)):
            if abs(offset) > self.half_views:
                return 4, r
            low = offset if low is None else min(low, offset)
            high = offset if high is None else max(high, offset)
            if word % fanbeam.TILE_WORDS + words > fanbeam.TILE_WORDS or word + words > self.channels // 2:
                return 5, r
            samples += 2 * words
            if samples > GATHER_SAMPLES:
                return 6, r
        self.reach[kind] = (low, high)
        return 0, 0

    def _check_pairs(self, kind):
        for j, word in enumerate(self.pairs[kind]):
            if word & 0xF800:
                return 7, j
        return 0, 0

    def _check_schedule(self):
        for kind in KINDS:
            if not self.good[CHECK_RUNS[kind]]:
                return 11, CHECK_RUNS[kind]
        window = {flag: self.reach[kind] for flag, kind in enumerate(KINDS)}
        seen = set()
        for i, word in enumerate(self.schedule):
            view, flag, centre = word & 0x3FF, word >> 15 & 1, word >> 16 & 0x7FF
            if view >= self.views or view in seen:
                return 1, i
            seen.add(view)
            if centre != view + flag * self.views:
                return 2, i
            low, high = window[flag]
            if centre + low < 0 or centre + high > 2 * self.views - 1:
                return 3, i
        return 0, 0

    def _check_cross(self):
        for number in (1, 2, 3, 4, 5):
            if not self.good[number]:
                return 11, number
        for flag, kind in enumerate(KINDS):
            samples = sum(2 * words for _, words, _ in self._runs(kind))
            for j, word in enumerate(self.pairs[kind]):
                if word & 0x7FF >= samples:
                    return 8, j | flag << 15

        # rules 9 and 10, one schedule entry per step
        schedule = [fan_timing.Entry(word & 0x3FF, bool(word >> 15 & 1), word >> 16 & 0x7FF)
                    for word in self.schedule]
        offsets = {flag == 1: self.reach[kind] for flag, kind in enumerate(KINDS)}
        timing = fan_timing.timing_pass(schedule, offsets, self.ring_views, self.filter_time,
                                        self.late_bound, self.views)
        return timing.code, timing.entry

    def check(self, number):
        """Run TABLE_CHECK number; returns (code, entry), code 0 when it passes."""
        if number == CHECK_SCHEDULE:
            code, entry = self._check_schedule()
        elif number in CHECK_RUNS.values():
            code, entry = self._check_runs(KINDS[number - 2])
        elif number in CHECK_PAIRS.values():
            code, entry = self._check_pairs(KINDS[number - 4])
        elif number == CHECK_CROSS:
            code, entry = self._check_cross()
        else:
            raise ValueError(f"TABLE_CHECK {number} is reserved")
        if number == CHECK_CROSS:
            self.cross = code == 0
        else:
            self.good[number] = code == 0
        if code:
            self.code, self.entry = code, entry
        return code, entry

    def check_all(self):
        """Every check in an order that lets each pass, (number, code, entry) of each."""
        return [(number,) + self.check(number) for number in (2, 3, 4, 5, 1, 7)]

    @property
    def ready(self):
        """MODE may be set to fan-beam, and RUN set in fan-beam mode."""
        return all(self.good.values()) and self.cross

    @property
    def status(self):
        """REBIN_STATUS with no check running."""
        flags = sum(self.good[number] << number for number in (1, 2, 3, 4, 5))
        return flags | self.cross << 6 | (self.code & 0xFF) << 8 | (self.entry & 0xFFFF) << 16


def access_overrun(runs, ring_views):
    """First run that takes a gather access past ACCESS_WORDS, or None.

    An access is one request of the rebinning unit, the consecutive runs of
    one page cut after ACCESS_RUNS. Which runs share a page depends on the
    slot of the centre view, so every slot of the ring is tried."""
    if not len(runs):
        return None
    slots = (np.arange(ring_views)[:, None] + runs.offset[None, :]) % ring_views
    pages = runs.word[None, :] // fanbeam.TILE_WORDS * (ring_views // fanbeam.TILE_VIEWS) \
        + slots // fanbeam.TILE_VIEWS
    index = np.arange(len(runs))

    # runs from the start of their page, then from the start of their access
    turn = np.ones(pages.shape, dtype=bool)
    turn[:, 1:] = pages[:, 1:] != pages[:, :-1]
    page_start = np.maximum.accumulate(np.where(turn, index, 0), axis=1)
    opens = (index - page_start) % ACCESS_RUNS == 0

    total = np.cumsum(runs.words)
    access_start = np.maximum.accumulate(np.where(opens, total - runs.words, 0), axis=1)
    over = np.flatnonzero((total - access_start > ACCESS_WORDS).any(axis=0))
    return int(over[0]) if over.size else None


def check_tables(tables, **timing):
    """Failures of the loaded tables as [(check, code, entry)], empty when all pass.

    The device's checks come first. A run list that the host refuses for a
    long access follows as (its check, HOST_ACCESS, first run past the
    limit). timing passes ring_views, filter_time and late_bound on to
    TableState."""
    state = TableState(tables.views, tables.channels, **timing)
    state.load(register_writes(tables))
    failures = [result for result in state.check_all() if result[1]]
    for kind in KINDS:
        run = access_overrun(tables.runs[kind], state.ring_views)
        if run is not None:
            failures.append((CHECK_RUNS[kind], HOST_ACCESS, run))
    return failures


def summary(fan, tables):
    lines = [f"scanner: D {fan.distance:.3f} pixels, pitch {math.degrees(fan.pitch):.6f} degrees, "
             f"centre channel {fan.centre}, half-angle {math.degrees(fan.half_angle):.4f} degrees, "
             f"s = {fan.half_views}"]
    for kind in KINDS:
        runs = tables.runs[kind]
        lines.append(f"{kind}: {len(runs)} runs, {runs.samples} gathered samples, "
                     f"k {runs.offset.min()} to {runs.offset.max()}")
    mirrored = int(tables.mirrored.sum())
    lines.append(f"schedule: {tables.views - mirrored} direct, {mirrored} mirrored, "
                 f"ready from fan view {ready_views(tables).min()} to {ready_views(tables).max()}")
    return "\n".join(lines)


def main(argv=None):
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--geometry", default="full", choices=sorted(geometry.GEOMETRIES))
    parser.add_argument("--half-angle", type=float, default=34.25, help="fan half-angle in degrees")
    parser.add_argument("--rule", default="nearest", choices=sorted(PAIR_RULES))
    parser.add_argument("--writes", help="write the register writes to this file (address and value per line)")
    args = parser.parse_args(argv)
    fan = fanbeam.scanner(geometry.by_name(args.geometry), args.half_angle)
    tables = generate(fan, args.rule)
    print(summary(fan, tables))
    failures = check_tables(tables)
    for number, code, entry in failures:
        if code == HOST_ACCESS:
            print(f"{KINDS[number - 2]} run list: run {entry} takes a gather access past {ACCESS_WORDS} words")
        else:
            print(f"TABLE_CHECK {number}: rule {code} fails at entry {entry}")
    if args.writes:
        with open(args.writes, "w") as out:
            out.writelines(f"{address:05x} {value:08x}\n" for address, value in register_writes(tables))
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
