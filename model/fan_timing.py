"""Fan-beam timing: default schedule, cross-check rules 9 and 10, ring limit and SDRAM budget."""

import argparse
import dataclasses
import math
from fractions import Fraction

PROC_HZ = 90_000_000
MEM_HZ = 125_000_000
ROTATIONS_PER_SECOND = Fraction(3, 2)

VIEWS = 720
FAN_VIEWS = 2 * VIEWS
DET_ROWS = 16
CHANNELS = 768
STORED_SAMPLES = 800
RING_VIEWS = 384
PAIR_CYCLES = 7214
DRIFT_PPM = 100

# time unit of the cross check, 1/1024 of a fan-view period
UNIT = 1024
UNIT_BITS = 10

STALL_BUDGET = Fraction(21, 100)
SLICE_UPDATES = 512 * 512 * VIEWS // 64
FILTER_TAIL_MS = Fraction(14, 100)
IMAGE_SEND_MS = Fraction(45, 10)
LATENCY_MS = 800


def view_cycles(fan_views=FAN_VIEWS):
    """Nominal fan-view period in proc_clk cycles."""
    return Fraction(PROC_HZ) / (ROTATIONS_PER_SECOND * fan_views)


def filter_time(det_rows=DET_ROWS, pair_cycles=PAIR_CYCLES, period=None, drift_ppm=DRIFT_PPM):
    """Units of one parallel view in the filter, rounded up, at the shortest fan-view period."""
    if period is None:
        period = view_cycles()
    shortest = Fraction(period) * (1 - Fraction(drift_ppm, 1_000_000))
    return math.ceil(UNIT * Fraction(det_rows * pair_cycles, 2) / shortest)


def late_bound_periods():
    """Whole fan-view periods that the last entry may leave after the last fan view."""
    rotation_ms = Fraction(1000) / ROTATIONS_PER_SECOND
    period_ms = rotation_ms / FAN_VIEWS
    slice_ms = Fraction(SLICE_UPDATES * 1000, PROC_HZ) / (1 - STALL_BUDGET)
    areas_ms = rotation_ms - FILTER_TAIL_MS - 15 * slice_ms
    latency_ms = LATENCY_MS - FILTER_TAIL_MS - 16 * slice_ms - IMAGE_SEND_MS
    return {
        "slice_ms": slice_ms,
        "areas_ms": areas_ms,
        "latency_ms": latency_ms,
        "periods": math.floor(min(areas_ms, latency_ms) / period_ms),
    }


LATE_BOUND = late_bound_periods()["periods"] * UNIT
FILTER_TIME = filter_time()


def scaled_late_bound(views):
    """LATE_BOUND of a reduced geometry, the full bound scaled by 2V / 1,440 and rounded down."""
    return LATE_BOUND * 2 * views // FAN_VIEWS


# Filter pipeline depth by transform size (Filter, Steps)
FILTER_PIPELINE = {1024: 1059, 256: 283, 64: 83}


def pair_cycles(points):
    """proc_clk cycles per row pair with pairs offered back to back: forward, one, multiply, two."""
    if points not in FILTER_PIPELINE:
        raise ValueError(f"no filter pipeline depth for N = {points}")
    return (3 * points + FILTER_PIPELINE[points] + 2) + 1 + (3 * points + 6) + 2


def frame_period(points):
    """Nominal fan-frame spacing of the top-level testbench in link_clk cycles.

    The shipping bench scales the link's 5,787 words per frame by N / 1,024,
    and fan frames come twice as often."""
    return (5787 * points) // 2048 + 1


def case_filter_time(det_rows, points, frame_link_cycles):
    """FILTER_TIME of a reduced case from its filter and frame spacing (link_clk at 100 MHz)."""
    if det_rows % 2:
        raise ValueError("the timing rules need an even number of detector rows")
    period = Fraction(det_rows * frame_link_cycles * PROC_HZ, 100_000_000)
    return filter_time(det_rows, pair_cycles(points), period)


@dataclasses.dataclass(frozen=True)
class Entry:
    view: int
    mirrored: bool
    centre: int


def default_schedule(views, half):
    """Views below s and odd views up to V-1-s mirrored, the rest direct, in order of centre."""
    if not 0 <= half <= (views - 1) // 2:
        raise ValueError(f"half-angle {half} views does not fit {views} views")
    entries = []
    for view in range(views):
        mirrored = view < half or (view % 2 == 1 and view <= views - 1 - half)
        entries.append(Entry(view, mirrored, view + views if mirrored else view))
    return sorted(entries, key=lambda entry: entry.centre)


def split_schedule(views, first_direct):
    """Views below first_direct mirrored and the rest direct, in order of readiness."""
    direct = [Entry(view, False, view) for view in range(first_direct, views)]
    mirrored = [Entry(view, True, view + views) for view in range(first_direct)]
    return direct + mirrored


def check_schedule(schedule, views, offsets):
    """Rules 1 to 3, which the timing rules take as given."""
    seen = sorted(entry.view for entry in schedule)
    if seen != list(range(views)):
        raise ValueError("rule 1: every parallel view must appear exactly once")
    for index, entry in enumerate(schedule):
        if entry.centre != entry.view + (views if entry.mirrored else 0):
            raise ValueError(f"rule 2: entry {index} has centre {entry.centre}")
        low, high = offsets[entry.mirrored]
        if entry.centre + low < 0 or entry.centre + high > 2 * views - 1:
            raise ValueError(f"rule 3: entry {index} reaches outside the rotation")


@dataclasses.dataclass
class Timing:
    code: int
    entry: int
    ends: list
    margins: list
    fan_end: int


def cross_check(schedule, offsets, ring, filter_units, late_units, views):
    """Rules 9 and 10 in the integer steps of the hardware; code 0 when both pass."""
    check_schedule(schedule, views, offsets)
    return timing_pass(schedule, offsets, ring, filter_units, late_units, views)


def timing_pass(schedule, offsets, ring, filter_units, late_units, views):
    """The timing pass of the cross check alone, on a schedule that rules 1 to 3 have passed.

    offsets maps the mirrored flag to (k_min, k_max) of that kind's run list."""
    if ring % 8 or ring <= 0:
        raise ValueError(f"ring of {ring} views is not a positive multiple of 8")
    if filter_units <= 0 or late_units < 0:
        raise ValueError("filter time must be positive and the late bound not negative")

    # the previous rotation's tail may hold the filter up to the late bound
    fan_end = (2 * views) << UNIT_BITS
    busy_until = late_units
    ends, margins = [], []
    for index, entry in enumerate(schedule):
        low, high = offsets[entry.mirrored]
        ready = (entry.centre + high + 1) << UNIT_BITS
        busy_until = max(ready, busy_until) + filter_units
        ends.append(busy_until)
        margin = entry.centre + low + ring - ((busy_until >> UNIT_BITS) + 2)
        margins.append(margin)
        if margin < 0:
            return Timing(9, index, ends, margins, fan_end)

    if busy_until > fan_end + late_units:
        return Timing(10, len(schedule) - 1, ends, margins, fan_end)
    return Timing(0, 0, ends, margins, fan_end)


def symmetric(half):
    return {False: (-half, half), True: (-half, half)}


def widest_half_views(views, ring, filter_units, late_units):
    """Largest s whose default schedule passes, by stepping every s."""
    best = None
    for half in range((views - 1) // 2 + 1):
        if cross_check(default_schedule(views, half), symmetric(half), ring,
                       filter_units, late_units, views).code == 0:
            best = half
    if best is None:
        raise ValueError("no half-angle passes")
    return best


def closed_form_half(views, ring, filter_units, late_units):
    """Ring and late conditions of the default schedule's one-per-period stretch."""
    best = None
    for half in range((views - 1) // 2 + 1):
        if half % 2:
            ring_ok = ((2 * half + 2) * filter_units) >> UNIT_BITS <= ring - 2
            start, count = views, views // 2 + half + 1
        else:
            ring_ok = ((2 * half) * filter_units) >> UNIT_BITS <= ring - 4
            start, count = views + 1, views // 2 + half
        late_ok = (start << UNIT_BITS) + count * filter_units <= ((2 * views) << UNIT_BITS) + late_units
        if ring_ok and late_ok:
            best = half
    return best


# SDRAM budget at full geometry, in mem_clk cycles and MB/s

WRITE_EXTRA = 7
READ_EXTRA = 6
REFRESH_CYCLES = 9
REFRESH_INTERVAL = 975
SEGMENT_WORDS = Fraction(179, 2)
GATHER_WORDS = 1100
GATHER_PAGES = 36
LIMIT_PAGES = 40
IMAGE_ROW_WORDS = 256
# one image packet with preamble and gap, 1,107 byte times at 8 ns
IMAGE_PACKET_CYCLES = 1107
SLICES_PER_SECOND = 24


def traffic(gather_words=GATHER_WORDS, segment_words=SEGMENT_WORDS):
    """Bytes per second by client for both images."""
    rows = 17_280 * STORED_SAMPLES * 2
    fan_rows = 34_560 * CHANNELS * 2
    gathers = 17_280 * gather_words * 4
    segments = SLICES_PER_SECOND * 16 * VIEWS * segment_words * 4
    images = SLICES_PER_SECOND * 512 * 512 * 2
    shipping = {"filtered row writes": rows, "segment reads": segments,
                "image writes": images, "image reads": images}
    upgrade = {"fan-row writes": fan_rows, **shipping, "gather reads": gathers}
    return shipping, upgrade


def controller_share(peak=False, pages=GATHER_PAGES, gather_words=GATHER_WORDS):
    """Share of mem_clk cycles by client in fan-beam mode, average or with the filter back to back."""
    row_rate = Fraction(17_280)
    if peak:
        row_rate = Fraction(PROC_HZ * DET_ROWS, 8 * PAIR_CYCLES)
    cycles = {
        "refresh": Fraction(MEM_HZ * REFRESH_CYCLES, REFRESH_INTERVAL),
        "fan-row writes": 34_560 * 6 * (64 + WRITE_EXTRA),
        "filtered row writes": row_rate * ((256 + WRITE_EXTRA) + (144 + WRITE_EXTRA)),
        "gather reads": row_rate * (gather_words + pages * READ_EXTRA),
        "segment reads": SLICES_PER_SECOND * 16 * VIEWS * (SEGMENT_WORDS + READ_EXTRA),
        "image reads": SLICES_PER_SECOND * 512 * (IMAGE_ROW_WORDS + READ_EXTRA),
    }
    return {name: Fraction(value) / MEM_HZ for name, value in cycles.items()}


def drain(share):
    """Image write rate left, drain group length and drain stall for one share table."""
    left = 1 - sum(share.values())
    rate = MEM_HZ * left * Fraction(64, 64 + WRITE_EXTRA) * 4
    drain_cycles = Fraction(32_768) / rate * PROC_HZ
    lost = drain_cycles - 4096
    stall = 16 * lost / (SLICE_UPDATES + 16 * lost)
    return {"left": left, "rate": rate, "cycles": drain_cycles, "stall": stall}


def arrival_load(arrivals):
    """Share of mem_clk cycles that the clients of an arrival pattern take in the long run."""
    return sum(Fraction(each * cycles) / period for _, each, period, cycles in arrivals.values())


def busy_wait(blocking, arrivals):
    """Smallest wait W = blocking + the cycles of every access above that can arrive within W.

    arrivals maps a client to (accesses at once, accesses per period, period, cycles per access).
    Returns the wait and the number of accesses of each client in it."""
    load = arrival_load(arrivals)
    if load >= 1:
        raise ValueError(f"the clients above take {float(load) * 100:.1f} % of the cycles, so the wait has no bound")
    wait = blocking
    while True:
        counts = {name: at_once + each * math.floor(wait / period)
                  for name, (at_once, each, period, cycles) in arrivals.items()}
        longer = blocking + sum(counts[name] * arrivals[name][3] for name in arrivals)
        if longer == wait:
            return wait, counts
        wait = longer


def wait_arrivals(pages=LIMIT_PAGES, gather_words=GATHER_WORDS):
    """Arrival pattern of fan-beam mode by client in arbiter order, in mem_clk cycles."""
    mem_per_proc = Fraction(MEM_HZ, PROC_HZ)
    fan_period = Fraction(MEM_HZ) / (ROTATIONS_PER_SECOND * FAN_VIEWS * DET_ROWS)
    pair_period = PAIR_CYCLES * mem_per_proc
    return {
        # one postponed by the running access, then one due every interval
        "refresh": (1, 1, REFRESH_INTERVAL, REFRESH_CYCLES),
        "fan-row writes": (1, 1, fan_period, 6 * (64 + WRITE_EXTRA)),
        "filtered row writes": (1, 1, pair_period, 2 * ((256 + WRITE_EXTRA) + (144 + WRITE_EXTRA))),
        # both halves of the gather RAM, refilled when the filter takes a pair
        "gather reads": (2, 2, pair_period, gather_words + pages * READ_EXTRA),
        # a group of 16 segments per 4,096 issue cycles
        "segment reads": (1, 1, 4096 * mem_per_proc, 16 * (92 + READ_EXTRA)),
        # one image row per packet while an image is sent
        "image reads": (1, 1, IMAGE_PACKET_CYCLES, IMAGE_ROW_WORDS + READ_EXTRA),
    }


def waits(pages=LIMIT_PAGES, gather_words=GATHER_WORDS, detail=False):
    """Worst wait of each client from ready to grant, in mem_clk cycles.

    The first two wait less than any period but the refresh interval and are
    summed by hand. From the gathers on, each bound counts the arrivals of the
    clients above it within the wait itself."""
    # a gather access of a whole page's 512 words is the longest access
    longest = max(256 + WRITE_EXTRA, 512 + READ_EXTRA)
    arrivals = wait_arrivals(pages, gather_words)
    fan_row = arrivals["fan-row writes"][3]
    row_pair = arrivals["filtered row writes"][3]
    gather_row = arrivals["gather reads"][3]
    bounds = {}
    bounds["fan-row writes"] = longest + REFRESH_CYCLES - 1
    bounds["filtered row writes"] = longest + fan_row + 2 * REFRESH_CYCLES - 1
    made_up = {}
    names = list(arrivals)
    for client in ("gather reads", "segment reads", "image reads", "image writes"):
        above = names[:names.index(client)] if client in arrivals else names
        bounds[client], made_up[client] = busy_wait(longest - 1, {name: arrivals[name] for name in above})
    bounds["fan row written"] = bounds["fan-row writes"] + fan_row + REFRESH_CYCLES
    bounds["gather of one row"] = longest + gather_row + 2 * fan_row + row_pair + 4 * REFRESH_CYCLES
    if detail:
        return bounds, made_up
    return bounds


def per_rotation(bytes_per_second):
    return {name: Fraction(value) / ROTATIONS_PER_SECOND for name, value in bytes_per_second.items()}


def report():
    lines = []
    say = lines.append
    period = view_cycles()
    say(f"fan-view period {float(period):.2f} proc_clk cycles, {float(period / PROC_HZ * 1e6):.2f} us")
    ratio = Fraction(8 * PAIR_CYCLES) / period
    say(f"filter per parallel view {8 * PAIR_CYCLES} cycles = {float(ratio):.5f} periods,"
        f" {float(ratio * UNIT):.2f} units; FILTER_TIME {FILTER_TIME}")
    late = late_bound_periods()
    say(f"slice at 21.0 % {float(late['slice_ms']):.3f} ms; slice-area room {float(late['areas_ms']):.2f} ms;"
        f" latency room {float(late['latency_ms']):.2f} ms; LATE_BOUND {late['periods']} periods = {LATE_BOUND} units")

    half = widest_half_views(VIEWS, RING_VIEWS, FILTER_TIME, LATE_BOUND)
    say(f"widest s at R = {RING_VIEWS}: {half} views, {half / 4} degrees;"
        f" closed form {closed_form_half(VIEWS, RING_VIEWS, FILTER_TIME, LATE_BOUND)}")
    for s in (half - 1, half, half + 1, half + 2, 120, 140):
        timing = cross_check(default_schedule(VIEWS, s), symmetric(s), RING_VIEWS,
                             FILTER_TIME, LATE_BOUND, VIEWS)
        worst = min(range(len(timing.margins)), key=lambda i: timing.margins[i])
        say(f"  s {s}: code {timing.code} entry {timing.entry}, least ring margin"
            f" {timing.margins[worst]} views at entry {worst},"
            f" last end {timing.ends[-1] / UNIT:.3f} periods")
    timing = cross_check(default_schedule(VIEWS, half), symmetric(half), RING_VIEWS,
                         FILTER_TIME, LATE_BOUND, VIEWS)
    delay = timing.ends[-1] - timing.fan_end
    say(f"  default at s {half}: last entry leaves {delay} units = {delay / UNIT:.3f} periods"
        f" = {delay / UNIT * float(period / PROC_HZ) * 1e3:.3f} ms after fan view {FAN_VIEWS - 1}")

    late_schedule = split_schedule(VIEWS, 680)
    timing = cross_check(late_schedule, symmetric(40), RING_VIEWS, FILTER_TIME, LATE_BOUND, VIEWS)
    delay = timing.ends[-1] - timing.fan_end
    worst = min(timing.margins)
    say(f"U2 schedule s 40: code {timing.code} entry {timing.entry}; last end {timing.ends[-1]} units,"
        f" {delay} units = {delay / UNIT:.2f} periods = {delay / UNIT * float(period / PROC_HZ) * 1e3:.1f} ms late,"
        f" least ring margin {worst}")

    shipping, upgrade = traffic()
    say("traffic MB/s: shipping " + ", ".join(f"{k} {float(v) / 1e6:.2f}" for k, v in shipping.items())
        + f", total {float(sum(shipping.values())) / 1e6:.2f}")
    say("traffic MB/s: upgrade " + ", ".join(f"{k} {float(v) / 1e6:.2f}" for k, v in upgrade.items())
        + f", total {float(sum(upgrade.values())) / 1e6:.2f}")
    _, estimate = traffic(gather_words=900)
    say(f"upgrade with 900 gathered words per row: {float(sum(estimate.values())) / 1e6:.2f} MB/s")
    say("per rotation MB: shipping {:.2f}, upgrade {:.2f}".format(
        float(sum(per_rotation(shipping).values())) / 1e6, float(sum(per_rotation(upgrade).values())) / 1e6))
    _, measured = traffic(segment_words=Fraction(826, 10))
    shipping_measured = {k: v for k, v in measured.items() if k in shipping}
    say(f"shipping with 82.6-word segments: {float(sum(shipping_measured.values())) / 1e6:.2f} MB/s;"
        f" four rotations over 3,213.8 ms: {float(4 * sum(per_rotation(shipping_measured).values()) / Fraction(32138, 10000)) / 1e6:.2f} MB/s")

    for label, peak, pages in (("average", False, GATHER_PAGES), ("peak", True, GATHER_PAGES),
                               ("average s-limit", False, LIMIT_PAGES), ("peak s-limit", True, LIMIT_PAGES)):
        share = controller_share(peak, pages)
        result = drain(share)
        say(f"{label}: " + ", ".join(f"{k} {float(v) * 100:.2f}" for k, v in share.items())
            + f"; sum {float(sum(share.values())) * 100:.2f} %; image writes {float(result['rate']) / 1e6:.1f} MB/s;"
            f" drain {float(result['cycles']):.0f} cycles, stall {float(result['stall']) * 100:.2f} %")
    bounds, made_up = waits(detail=True)
    for name, value in bounds.items():
        parts = ""
        if name in made_up:
            parts = "; " + ", ".join(f"{count} {client}" for client, count in made_up[name].items())
        say(f"wait {name}: {value} cycles, {value * 8 / 1000:.1f} us,"
            f" {value * PROC_HZ / MEM_HZ:.0f} proc_clk cycles{parts}")
    say(f"clients above image writes while an image is sent: {float(arrival_load(wait_arrivals())) * 100:.1f} %")
    image_ms = Fraction(512 * (bounds["image reads"] + IMAGE_ROW_WORDS + READ_EXTRA) * 1000, MEM_HZ)
    slice_ms = late["slice_ms"]
    late_ms = Fraction(late["periods"] * 1000) / (ROTATIONS_PER_SECOND * FAN_VIEWS)
    say(f"image with every row at the worst read wait {float(image_ms):.2f} ms against a slice of"
        f" {float(slice_ms):.2f} ms; latency at LATE_BOUND"
        f" {float(late_ms + FILTER_TAIL_MS + 16 * slice_ms + image_ms):.1f} ms")
    return lines


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--views", type=int, help="reduced geometry: parallel views V")
    parser.add_argument("--ring", type=int, help="reduced geometry: ring views R")
    parser.add_argument("--filter-time", type=int, default=FILTER_TIME, help="units per parallel view")
    parser.add_argument("--points", type=int, choices=sorted(FILTER_PIPELINE),
                        help="take the filter time from a case of this transform size at the bench's frame spacing")
    parser.add_argument("--det-rows", type=int, default=2, help="detector rows of that case")
    parser.add_argument("--late-bound", type=int, help="units, default 95 periods scaled to 2V")
    args = parser.parse_args()
    if args.points:
        args.filter_time = case_filter_time(args.det_rows, args.points, frame_period(args.points))
    if args.views is None:
        print("\n".join(report()))
        return
    if args.ring is None:
        parser.error("--ring is needed with --views")
    late = args.late_bound
    if late is None:
        late = LATE_BOUND * 2 * args.views // FAN_VIEWS
    half = widest_half_views(args.views, args.ring, args.filter_time, late)
    above = cross_check(default_schedule(args.views, half + 1), symmetric(half + 1), args.ring,
                        args.filter_time, late, args.views) if half + 1 <= (args.views - 1) // 2 else None
    print(f"V {args.views}, R {args.ring}, FILTER_TIME {args.filter_time}, LATE_BOUND {late}:"
          f" widest s {half} (closed form {closed_form_half(args.views, args.ring, args.filter_time, late)}),"
          f" s {half + 1} gives code {above.code if above else 'none, beyond (V-1)/2'}")

if __name__ == "__main__":
    main()
