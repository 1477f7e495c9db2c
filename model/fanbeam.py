"""Fan-beam scanner geometry, analytic fan projections and the rebinning of the fan-beam upgrade."""

import dataclasses
import math

import numpy as np

from . import fixed, geometry, params, phantom

WEIGHT_FRAC = 15

# ring of fan views in SDRAM
RING_FIRST_PAGE = 27856
TILE_VIEWS = 8
TILE_WORDS = 64


@dataclasses.dataclass(frozen=True)
class Scanner:
    """Fan geometry over the parallel geometry that the rebinning feeds.

    The detector is an arc centred on the focal spot, so channel c sees the
    ray at gamma = (c - centre) x pitch from the central ray, and the ray
    from source angle beta at fan angle gamma is the parallel line
    theta = beta + gamma, s = distance x sin(gamma). distance is in pixels
    of the parallel grid, pitch in radians and centre in channels. The fan
    row has as many channels as the parallel row, as in the link format."""
    parallel: geometry.Geometry
    distance: float
    pitch: float
    centre: float

    @property
    def channels(self):
        return self.parallel.C

    @property
    def views(self):
        return 2 * self.parallel.views

    @property
    def view_step(self):
        return math.pi / self.parallel.views

    @property
    def half_angle(self):
        """Largest fan angle of any channel, in radians."""
        return self.pitch * max(self.centre, self.channels - 1 - self.centre)

    @property
    def half_views(self):
        # a half-angle that is a whole number of views gives exactly that number
        return math.ceil(self.half_angle / self.view_step - 1e-9)

    def betas(self):
        return self.view_step * np.arange(self.views)

    def gammas(self):
        return self.pitch * (np.arange(self.channels) - self.centre)


def scanner(parallel, half_angle_degrees, centre=None):
    """The scanner whose outermost channels see the outermost parallel channels.

    The fan then covers the whole shipping grid, s = c - (C - 1)/2 with unit
    pitch, and its half-angle sets the source distance."""
    half_angle = math.radians(half_angle_degrees)
    if not 0 < half_angle < math.pi / 2:
        raise ValueError("fan half-angle must lie between 0 and 90 degrees")
    edge = (parallel.C - 1) / 2
    centre = edge if centre is None else centre
    reach = max(centre, parallel.C - 1 - centre)
    return Scanner(parallel, edge / math.sin(half_angle), half_angle / reach, centre)


line_integrals = phantom.line_integrals


def projections(ellipses, fan, views=None):
    """Fan line integrals g[view, channel] of the ellipses, views 0 .. 2V - 1 by default."""
    beta = fan.betas() if views is None else fan.view_step * np.asarray(views, dtype=np.float64)
    gamma = fan.gammas()
    return line_integrals(ellipses, beta[:, None] + gamma[None, :], fan.distance * np.sin(gamma)[None, :])


# Gather

def gather_map(runs):
    """View offset k and channel of every gathered sample, in gather order."""
    offsets = []
    channels = []
    for word, words, k in zip(runs.word, runs.words, runs.offset):
        first = 2 * int(word)
        count = 2 * int(words)
        offsets.append(np.full(count, int(k), dtype=np.int64))
        channels.append(np.arange(first, first + count, dtype=np.int64))
    return np.concatenate(offsets), np.concatenate(channels)


def gathered(fan_rows, runs, centre):
    """Gathered samples of one parallel row, from fan_rows[view, channel] of one detector row."""
    offsets, channels = gather_map(runs)
    return np.asarray(fan_rows)[centre + offsets, channels]


def gather_accesses(runs, centre, det_row, fan, ring_views, rotation=0, first_page=RING_FIRST_PAGE):
    """SDRAM reads of one parallel row as (page, column, words), one per run in list order.

    The slot of a fan view is its running position mod R, the position
    counting 2V fan views for every rotation since fan-beam mode was set."""
    if ring_views % TILE_VIEWS:
        raise ValueError("ring views must be a multiple of 8")
    tiles = -(-fan.channels // (2 * TILE_WORDS))
    out = []
    for word, words, k in zip(runs.word, runs.words, runs.offset):
        slot = (rotation * fan.views + int(centre) + int(k)) % ring_views
        page = first_page + (det_row * tiles + int(word) // TILE_WORDS) * (ring_views // TILE_VIEWS) \
            + slot // TILE_VIEWS
        column = TILE_WORDS * (slot % TILE_VIEWS) + int(word) % TILE_WORDS
        out.append((page, column, int(words)))
    return out


def page_requests(accesses):
    """Consecutive accesses to one page, merged into one request each."""
    out = []
    for page, column, words in accesses:
        if out and out[-1][0] == page:
            out[-1][1].append((column, words))
        else:
            out.append((page, [(column, words)]))
    return out


# Rebinning

def _check_rows(fan_rows, fan):
    fan_rows = np.asarray(fan_rows)
    if fan_rows.ndim != 2 or fan_rows.shape[1] != fan.channels:
        raise ValueError(f"fan rows must be [views, {fan.channels}]")
    return fan_rows


def rebin_sample(a, b, weight_a, weight_b):
    """q = sat16(round(wA gA + wB gB, 15)) and whether the clamp changed it."""
    a = np.asarray(a, dtype=np.int64)
    b = np.asarray(b, dtype=np.int64)
    for name, value in (("sample", a), ("sample", b)):
        if value.size and (value.min() < -(1 << 15) or value.max() >= 1 << 15):
            raise ValueError(f"{name} is not 16-bit signed")
    for value in (weight_a, weight_b):
        value = np.asarray(value)
        if value.size and (value.min() < 0 or value.max() > 0xFFFF):
            raise ValueError("weight is not 16-bit unsigned")
    total = fixed.round_shift(a * np.asarray(weight_a, dtype=np.int64)
                              + b * np.asarray(weight_b, dtype=np.int64), WEIGHT_FRAC)
    return fixed.saturate(total, params.SAMPLE_WIDTH), fixed.clamped(total, params.SAMPLE_WIDTH)


def rebin_row(fan_rows, tables, entry):
    """Parallel row of schedule entry `entry` and its clamp count, one detector row.

    fan_rows[view, channel] holds the corrected samples of the rotation."""
    kind = "mirrored" if tables.mirrored[entry] else "direct"
    samples = gathered(fan_rows, tables.runs[kind], int(tables.centre[entry]))
    pairs = tables.pairs[kind]
    row, clamps = rebin_sample(samples[pairs.index[:, 0]], samples[pairs.index[:, 1]],
                               pairs.weight[:, 0], pairs.weight[:, 1])
    return row.astype(np.int16), int(clamps.sum())


def _pair_maps(tables, kind):
    offsets, channels = gather_map(tables.runs[kind])
    index = tables.pairs[kind].index
    return offsets[index], channels[index]


def rebin(fan_rows, tables, fan):
    """Parallel rows in schedule order, and the clamp count.

    fan_rows[view, channel] gives rows[entry, channel] (int16), and
    fan_rows[view, detector row, channel] gives rows[entry, detector row, channel]."""
    if np.ndim(fan_rows) == 3:
        parts = [rebin(np.asarray(fan_rows)[:, row], tables, fan) for row in range(np.shape(fan_rows)[1])]
        return np.stack([rows for rows, _ in parts], axis=1), sum(clamps for _, clamps in parts)
    fan_rows = _check_rows(fan_rows, fan).astype(np.int64)
    out = np.zeros((len(tables.view), fan.channels), dtype=np.int16)
    clamps = 0
    maps = {kind: _pair_maps(tables, kind) for kind in ("direct", "mirrored")}
    for kind, flag in (("direct", 0), ("mirrored", 1)):
        entries = np.flatnonzero(tables.mirrored == flag)
        if not entries.size:
            continue
        offsets, channels = maps[kind]
        views = tables.centre[entries][:, None, None] + offsets[None]
        samples = fan_rows[views, channels[None]]
        weights = tables.pairs[kind].weight
        row, clamped = rebin_sample(samples[..., 0], samples[..., 1], weights[None, :, 0], weights[None, :, 1])
        out[entries] = row
        clamps += int(clamped.sum())
    return out, clamps


def rebin_double(fan_rows, tables, fan):
    """The same pairs and weights in double precision, without rounding or clamps."""
    fan_rows = _check_rows(fan_rows, fan).astype(np.float64)
    out = np.zeros((len(tables.view), fan.channels))
    for kind, flag in (("direct", 0), ("mirrored", 1)):
        entries = np.flatnonzero(tables.mirrored == flag)
        if not entries.size:
            continue
        offsets, channels = _pair_maps(tables, kind)
        views = tables.centre[entries][:, None, None] + offsets[None]
        samples = fan_rows[views, channels[None]]
        weights = tables.pairs[kind].weight / float(1 << WEIGHT_FRAC)
        out[entries] = (samples * weights[None]).sum(axis=-1)
    return out


def by_view(rows, tables):
    """Rows in schedule order rearranged to parallel view order."""
    out = np.zeros_like(rows)
    out[tables.view] = rows
    return out
