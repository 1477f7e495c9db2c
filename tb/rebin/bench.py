"""Expected values of the rebinning bench that the case files do not hold, from the model."""

import argparse
import pathlib
import sys

import numpy as np

ROOT = pathlib.Path(__file__).resolve().parents[2]
sys.path.insert(0, str(ROOT))

from model import fan_tables as ft  # noqa: E402
from model import fan_vectors, fanbeam, vectors  # noqa: E402

# Time in 1/1024 fan-view periods. The filter time is the case's, and the
# late bound the full-size 95 periods scaled to 2V.
UNIT = 1024


def late_bound(views):
    return 95 * UNIT * 2 * views // 1440


def view_period(defines, filter_time):
    """Shortest fan-view period in cycles at which the unit's pairing, C + 1 cycles a row, is within filter_time."""
    return -(-UNIT * defines["CASE_DET_ROWS"] * (defines["CASE_CHANNELS"] + 1) // filter_time)


class Register:
    """TableState with the register rules around it: stopped and MODE."""

    def __init__(self, tables, ring, filter_time, late=None):
        late = late_bound(tables.views) if late is None else late
        self.state = ft.TableState(tables.views, tables.channels, ring_views=ring, filter_time=filter_time,
                                   late_bound=late)
        self.ring = ring
        self.filter_time = filter_time
        self.stopped = True
        self.mode = 0

    def windows(self):
        out = {}
        for flag, kind in enumerate(ft.KINDS):
            offsets = [k for _, _, k in self.state._runs(kind)]
            out[flag] = (min(offsets), max(offsets))
        return out

    def entries(self):
        return [(word & 0x3FF, word >> 15 & 1, word >> 16 & 0x7FF) for word in self.state.schedule]

    def write(self, address, value):
        if not self.stopped:
            return 2
        if address == ft.MODE:
            if value & 1 and not self.state.ready:
                return 2
            self.mode = value & 1
            return 0
        self.state.write(address, value)
        return 0

    def check(self, number):
        return self.state.check(number)


class Script:
    """Register operations for the bench with the outcome that the model gives for each."""

    def __init__(self, tables, ring, filter_time):
        self.tables = tables
        self.model = Register(tables, ring, filter_time)
        self.lines = []

    def title(self, text):
        self.lines.append(f"title {text.replace(' ', '_')}")

    def stop(self, value):
        self.model.stopped = bool(value)
        self.lines.append(f"stop {int(value)}")

    def write(self, address, value):
        err = self.model.write(address, value)
        self.lines.append(f"write {address:05x} {value & 0xFFFFFFFF:08x} {err}")

    def load(self, writes):
        for address, value in writes:
            self.write(address, value)

    def unmapped(self, address, write=True):
        self.lines.append(f"{'write' if write else 'read'} {address:05x} {0:08x} 3")

    def check(self, number):
        result = self.model.check(number)
        self.lines.append(f"check {number} {self.model.state.status:08x}")
        return result

    def check_all(self):
        return [self.check(number) for number in (2, 3, 4, 5, 1, 7)]

    def status(self):
        model = self.model
        self.lines.append(f"ready {int(model.state.ready)} {model.mode}")

    def flags(self):
        self.lines.append(f"read {ft.REBIN_STATUS:05x} {self.model.state.status:08x} 0")

    def mode(self, value):
        self.write(ft.MODE, value)
        self.status()

    def start(self):
        """A rotation start while running, which the unit takes only in fan-beam mode with the tables ready."""
        self.lines.append(f"start {int(self.model.mode and self.model.state.ready)}")

    def refused_while_checking(self, number, address, value):
        """TABLE_CHECK number, then at once a write that must be refused because the check runs."""
        self.model.check(number)
        self.lines.append(f"busy {number} {address:05x} {value:08x} {self.model.state.status:08x}")


def good_writes(tables):
    return ft.register_writes(tables)


def bad_table_cases(script, tables, views, channels):
    """One refusal per rule 1 to 8 and 11, each followed by the good entry and its check passing."""
    writes = dict(good_writes(tables))
    schedule = [writes[ft.SCHEDULE_BASE + i] for i in range(views)]
    direct = ft.RUNS_BASE["direct"]
    count_direct = ft.RUN_COUNT["direct"]
    pairs = ft.PAIRS_BASE

    def restore(addresses, numbers):
        for address in addresses:
            script.write(address, writes[address])
        for number in numbers:
            script.check(number)
        script.check(ft.CHECK_CROSS)
        script.status()

    # rule 1, a view named twice and a view out of range
    script.title("rule 1 view named twice")
    script.write(ft.SCHEDULE_BASE + 5, schedule[3])
    script.check(1)
    restore([ft.SCHEDULE_BASE + 5], [1])
    script.title("rule 1 view out of range")
    script.write(ft.SCHEDULE_BASE + 9, ft.schedule_word(views, 0, views))
    script.check(1)
    restore([ft.SCHEDULE_BASE + 9], [1])

    script.title("rule 2 centre")
    script.write(ft.SCHEDULE_BASE + 4, schedule[4] + (1 << 16))
    script.check(1)
    restore([ft.SCHEDULE_BASE + 4], [1])

    # the mirrored entry of view 0 made direct reaches below fan view 0
    script.title("rule 3 window")
    first = next(i for i in range(views) if schedule[i] & 0x3FF == 0)
    script.write(ft.SCHEDULE_BASE + first, ft.schedule_word(0, 0, 0))
    script.check(1)
    restore([ft.SCHEDULE_BASE + first], [1])

    half = tables.half_views
    script.title("rule 4 offset beyond s")
    word = writes[direct + 2]
    script.write(direct + 2, (word & 0xFFFF) | ((half + 1) & 0x1FF) << 16)
    script.check(2)
    restore([direct + 2], [2, 4, 1])
    script.title("rule 4 offset beyond -s")
    script.write(direct + 3, (word & 0xFFFF) | (-(half + 1) & 0x1FF) << 16)
    script.check(2)
    restore([direct + 3], [2, 4, 1])
    for count in (0, 513):
        script.title(f"rule 4 count {count}")
        script.write(count_direct, count)
        script.check(2)
        restore([count_direct], [2, 4, 1])

    script.title("rule 5 run across a tile row")
    script.write(direct + 1, ft.run_word(60, 8, 0))
    script.check(2)
    restore([direct + 1], [2, 4, 1])
    script.title("rule 5 run beyond the fan row")
    script.write(direct + 1, ft.run_word(channels // 2 - 3, 4, 0))
    script.check(2)
    restore([direct + 1], [2, 4, 1])

    # runs of whole rows until the gathered samples pass 2,048
    script.title("rule 6 gathered samples")
    words = min(channels // 2, 64)
    runs = -(-(ft.GATHER_SAMPLES + 1) // (2 * words))
    mirrored = ft.RUNS_BASE["mirrored"]
    count_mirrored = ft.RUN_COUNT["mirrored"]
    script.write(count_mirrored, runs)
    for r in range(runs):
        script.write(mirrored + r, ft.run_word(0, words, 0))
    script.check(3)
    restore([count_mirrored] + [mirrored + r for r in range(runs) if mirrored + r in writes],
            [3, 5, 1])
    # entries above the count are left over, and the check must ignore them
    script.check(3)

    script.title("rule 7 pair word")
    address = pairs["mirrored"] + 7
    script.write(address, writes[address] | 1 << 11)
    script.check(5)
    restore([address], [5])

    script.title("rule 8 direct index")
    address = pairs["direct"] + 2 * 5 + 1
    samples = tables.runs["direct"].samples
    script.write(address, (writes[address] & 0xFFFF0000) | samples)
    script.check(4)
    script.check(ft.CHECK_CROSS)
    restore([address], [4])
    script.title("rule 8 mirrored index")
    address = pairs["mirrored"] + 2 * 3
    samples = tables.runs["mirrored"].samples
    script.write(address, (writes[address] & 0xFFFF0000) | (samples + 5))
    script.check(5)
    script.check(ft.CHECK_CROSS)
    script.mode(1)
    restore([address], [5])

    script.title("rule 11 schedule needs both run lists")
    script.write(mirrored + 0, writes[mirrored + 0])
    script.check(1)
    script.check(3)
    script.check(1)
    script.check(ft.CHECK_CROSS)
    script.check(5)
    script.check(ft.CHECK_CROSS)
    script.status()
    script.title("rule 11 cross needs every array")
    for number, address in ((1, ft.SCHEDULE_BASE), (2, direct), (3, mirrored),
                            (4, pairs["direct"]), (5, pairs["mirrored"])):
        script.write(address, writes[address])
        script.check(ft.CHECK_CROSS)
        script.check(number)
        for dependent in {2: (4, 1), 3: (5, 1)}.get(number, ()):
            script.check(dependent)
        script.check(ft.CHECK_CROSS)
    script.status()


def clear_cases(script, tables, views):
    """Each row of the write-clear table from the all-good state, then MODE."""
    writes = dict(good_writes(tables))
    touched = [
        ("FAN_HALF_VIEWS", ft.FAN_HALF_VIEWS),
        ("RUN_COUNT_DIRECT", ft.RUN_COUNT["direct"]),
        ("direct run entry", ft.RUNS_BASE["direct"] + 4),
        ("RUN_COUNT_MIRRORED", ft.RUN_COUNT["mirrored"]),
        ("mirrored run entry", ft.RUNS_BASE["mirrored"] + 6),
        ("direct pair entry", ft.PAIRS_BASE["direct"] + 11),
        ("mirrored pair entry", ft.PAIRS_BASE["mirrored"] + 2),
        ("schedule entry", ft.SCHEDULE_BASE + views - 1),
    ]
    for name, address in touched:
        script.title(f"clear by {name}")
        script.write(address, writes[address])
        script.status()
        script.mode(1)
        script.check_all()
        script.mode(1)
        script.mode(0)

    # U4: a run list reloaded after its pair table was checked
    script.title("U4 run list reloaded after the pair check")
    script.write(ft.RUN_COUNT["direct"], writes[ft.RUN_COUNT["direct"]])
    for r in range(len(tables.runs["direct"])):
        script.write(ft.RUNS_BASE["direct"] + r, writes[ft.RUNS_BASE["direct"] + r])
    script.check(2)
    script.check(ft.CHECK_CROSS)
    script.mode(1)
    script.check(1)
    script.check(ft.CHECK_CROSS)
    script.mode(1)
    script.check(4)
    script.check(ft.CHECK_CROSS)
    script.mode(1)
    script.mode(0)

    script.title("MODE refused until the cross check")
    script.write(ft.SCHEDULE_BASE, writes[ft.SCHEDULE_BASE])
    script.check(1)
    script.mode(1)
    script.check(ft.CHECK_CROSS)
    script.mode(1)

    script.title("refused while running")
    script.stop(0)
    script.write(ft.RUNS_BASE["direct"] + 1, 0)
    script.write(ft.PAIRS_BASE["mirrored"] + 1, 0xFFFFFFFF)
    script.write(ft.SCHEDULE_BASE + 1, 0)
    script.write(ft.FAN_HALF_VIEWS, 0)
    script.write(ft.RUN_COUNT["mirrored"], 0)
    script.write(ft.TABLE_CHECK, 2)
    script.mode(0)
    script.status()
    script.stop(1)
    script.check_all()
    script.mode(0)
    script.mode(1)

    script.title("refused while a check runs")
    script.mode(0)
    script.refused_while_checking(ft.CHECK_CROSS, ft.SCHEDULE_BASE + 2, 0)
    script.status()
    script.refused_while_checking(ft.CHECK_CROSS, ft.MODE, 1)
    script.status()
    script.refused_while_checking(ft.CHECK_CROSS, ft.TABLE_CHECK, 1)
    script.status()

    script.title("not mapped")
    script.unmapped(0x0203D, write=False)
    script.unmapped(0x0203F)
    script.unmapped(0x02036)
    script.unmapped(ft.SCHEDULE_BASE + views)
    script.unmapped(ft.PAIRS_BASE["mirrored"] + 2 * tables.channels, write=False)
    script.lines.append(f"read {ft.SCHEDULE_BASE + 1:05x} 00000000 0")
    script.lines.append(f"read {ft.PAIRS_BASE['direct'] + 1:05x} 00000000 0")
    script.status()


def timing_cases(script, case, tables, views):
    """The widest legal s passes the cross check, s + 1 and the late schedule do not."""
    ring = case.ring_views
    writes = good_writes(tables)
    script.title(f"rule 9 widest s {tables.half_views} at R {ring}")
    script.load(writes)
    if script.check_all()[-1][0] or not script.model.state.ready:
        raise ValueError(f"{case.name}: the default tables fail the timing rules")

    half = tables.half_views + 1
    angle = half * 180.0 / views
    if angle < 90.0:
        wider = ft.generate(fanbeam.scanner(case.geom, angle), case.rule, case.gain)
        script.title(f"rule 9 s {half} at R {ring}")
        script.load(ft.register_writes(wider))
        if script.check_all()[-1][0] != 9:
            raise ValueError(f"{case.name}: s = {half} does not break rule 9")
        script.mode(1)


def run_list_writes(tables, kind):
    runs = tables.runs[kind]
    return [(ft.RUN_COUNT[kind], len(runs))] + [
        (ft.RUNS_BASE[kind] + r, ft.run_word(runs.word[r], runs.words[r], runs.offset[r])) for r in range(len(runs))]


def reload_case(script, tables, title, writes, restore):
    """Good tables checked and in use, then writes, refused at once and by the checks, then restore.

    Returns (code, entry) of each check by its number."""
    script.title(title)
    script.load(good_writes(tables))
    script.check_all()
    script.mode(1)
    script.start()

    script.load(writes)
    script.flags()
    script.status()
    script.start()
    results = dict(zip((2, 3, 4, 5, 1, 7), script.check_all()))
    script.mode(1)
    script.flags()
    script.start()

    script.load(restore)
    script.check_all()
    script.status()
    script.start()
    script.mode(0)
    return results


def reload_cases(script, case, tables, views):
    """Design review U4: run lists of another scanner reloaded over good tables.

    The direct list of a scanner two views narrower fetches fewer samples,
    so its pair table reaches past it (rule 8). A list one view wider comes
    with FAN_HALF_VIEWS, or rule 4 would refuse it on its own, and reaches
    further than the schedule's windows (rule 3) or the ring (rule 9)."""
    half = tables.half_views
    own = {kind: run_list_writes(tables, kind) for kind in ft.KINDS}

    narrow = ft.generate(fanbeam.scanner(case.geom, (half - 2) * 180.0 / views), case.rule, case.gain)
    results = reload_case(script, tables, f"U4 direct run list narrowed to s {half - 2}",
                          run_list_writes(narrow, "direct"), own["direct"])
    if results[ft.CHECK_CROSS][0] != 8 or any(results[n][0] for n in (2, 3, 4, 5, 1)):
        raise ValueError(f"{case.name}: the narrowed direct run list is not refused by rule 8")

    wider = ft.generate(fanbeam.scanner(case.geom, (half + 1) * 180.0 / views), case.rule, case.gain)
    for kind in ft.KINDS:
        results = reload_case(script, tables, f"U4 {kind} run list widened to s {half + 1}",
                              [(ft.FAN_HALF_VIEWS, half + 1)] + run_list_writes(wider, kind),
                              [(ft.FAN_HALF_VIEWS, half)] + own[kind])
        number = 1 if results[1][0] else ft.CHECK_CROSS
        code, entry = results[number]
        if code not in (3, 9) or any(results[n][0] for n in (2, 3, 4, 5)):
            raise ValueError(f"{case.name}: the widened {kind} run list is not refused by rule 3 or 9")
        print(f"{case.name}: widened {kind} run list refused by rule {code} at entry {entry} "
              f"(TABLE_CHECK {number})")


def late_case(script, case, views, half):
    """The late schedule of design review U2 scaled down: every view that can be mirrored is, direct ones first."""
    tables = ft.generate(fanbeam.scanner(case.geom, half * 180.0 / views), case.rule, case.gain)
    script.title(f"rule 10 default schedule at s {half}")
    script.load(good_writes(tables))
    if script.check_all()[-1][0]:
        raise ValueError(f"{case.name}: the default schedule at s = {half} fails the timing rules")
    script.mode(1)
    script.mode(0)
    script.title(f"rule 10 U2 late schedule at s {half}")
    first_direct = views - half
    order = [(m, 0, m) for m in range(first_direct, views)] + [(m, 1, m + views) for m in range(first_direct)]
    for i, (m, flag, centre) in enumerate(order):
        script.write(ft.SCHEDULE_BASE + i, ft.schedule_word(m, flag, centre))
    late = script.check_all()[-1]
    if late[0] not in (9, 10):
        raise ValueError(f"{case.name}: the late schedule passes the timing rules")
    print(f"{case.name}: the late schedule fails rule {late[0]} at entry {late[1]}")
    script.mode(1)


def model_rows(case_dir):
    """Parallel rows and clamp flags per sample, and a check that they equal parallel.hex."""
    defines = vectors.read_defines(case_dir / "case.vh")
    values = vectors.read_hex(case_dir / "regs.hex")
    state = ft.TableState(defines["CASE_VIEWS"], defines["CASE_CHANNELS"], ring_views=defines["CASE_RING_VIEWS"],
                          filter_time=defines["CASE_FILTER_TIME"], late_bound=defines["CASE_LATE_BOUND"])
    state.load(list(zip(values[0::2], values[1::2])))
    rotations, fan_views = defines["CASE_ROTATIONS"], defines["CASE_FAN_VIEWS"]
    rows, channels, views = defines["CASE_DET_ROWS"], defines["CASE_CHANNELS"], defines["CASE_VIEWS"]
    fan = np.array(vectors.read_hex(case_dir / "fan_rows.hex"), dtype=np.int64)
    fan = np.where(fan >= 0x8000, fan - 0x10000, fan).reshape(rotations, fan_views, rows, channels)
    out, clip = [], []
    for rotation in range(rotations):
        for entry in range(views):
            word = state.schedule[entry]
            kind = ft.KINDS[word >> 15 & 1]
            centre = word >> 16 & 0x7FF
            runs = list(state._runs(kind))
            for row in range(rows):
                gathered = np.concatenate([fan[rotation, centre + k, row, 2 * w:2 * (w + n)] for w, n, k in runs])
                pairs = np.array(state.pairs[kind], dtype=np.int64).reshape(channels, 2)
                q, clamped = fanbeam.rebin_sample(gathered[pairs[:, 0] & 0x7FF], gathered[pairs[:, 1] & 0x7FF],
                                                  pairs[:, 0] >> 16, pairs[:, 1] >> 16)
                out += list(q)
                clip += list(clamped)
    expected = np.array(vectors.read_hex(case_dir / "parallel.hex"), dtype=np.int64)
    if not np.array_equal(np.array(out) & 0xFFFF, expected):
        raise ValueError(f"{case_dir.name}: parallel.hex differs from the model")
    return state, clip


def windows_of(state):
    out = []
    for kind in ft.KINDS:
        offsets = [k for _, _, k in state._runs(kind)]
        out += [min(offsets), max(offsets)]
    return out


def main(argv=None):
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("case", help="case folder written by model/fan_vectors.py")
    parser.add_argument("out", help="folder for the bench's files")
    parser.add_argument("--timing", action="store_true", help="add the widest s and s + 1")
    parser.add_argument("--reloads", action="store_true", help="add run lists of narrower and wider scanners")
    parser.add_argument("--short", action="store_true", help="leave out the load, rule and clear cases")
    parser.add_argument("--late", type=int, help="only the late schedule, at this s")
    parser.add_argument("--filter-time", type=int, help="FILTER_TIME, the case's CASE_FILTER_TIME by default")
    args = parser.parse_args(argv)
    case_dir = pathlib.Path(args.case).resolve()
    out = pathlib.Path(args.out)
    out.mkdir(parents=True, exist_ok=True)
    case = fan_vectors.CASES[case_dir.name]
    defines = vectors.read_defines(case_dir / "case.vh")
    views = defines["CASE_VIEWS"]
    if args.filter_time is None:
        args.filter_time = defines["CASE_FILTER_TIME"]

    state, clip = model_rows(case_dir)
    (out / "clip.hex").write_text("".join(f"{int(c)}\n" for c in clip))
    low_direct, high_direct, low_mirrored, high_mirrored = windows_of(state)
    bench = {
        "BENCH_FILTER_TIME": args.filter_time, "BENCH_LATE_BOUND": late_bound(views),
        "BENCH_KMIN_DIRECT": low_direct, "BENCH_KMAX_DIRECT": high_direct,
        "BENCH_KMIN_MIRRORED": low_mirrored, "BENCH_KMAX_MIRRORED": high_mirrored,
        "BENCH_CLIPS": sum(int(c) for c in clip),
        "BENCH_VIEW_PERIOD": view_period(defines, args.filter_time),
    }
    (out / "bench.vh").write_text(f"`define CASE_DIR \"{case_dir}/\"\n`define BENCH_DIR \"{out.resolve()}/\"\n"
                                  f"`define CASE_NAME \"{out.name}\"\n"
                                  + "".join(f"`define {k} {v}\n" for k, v in bench.items()))

    fan = fanbeam.scanner(case.geom, case.half_angle)
    tables = ft.generate(fan, case.rule, case.gain)
    script = Script(tables, case.ring_views, args.filter_time)
    if args.late is not None:
        late_case(script, case, views, args.late)
        (out / "checks.txt").write_text("\n".join(script.lines) + "\nend\n")
        return 0
    if not args.short:
        script.title("load")
        script.load(good_writes(tables))
        script.status()
        script.check_all()
        script.mode(1)
        script.mode(0)
        bad_table_cases(script, tables, views, defines["CASE_CHANNELS"])
        clear_cases(script, tables, views)
    if args.reloads:
        reload_cases(script, case, tables, views)
    if args.timing:
        timing_cases(script, case, tables, views)
    (out / "checks.txt").write_text("\n".join(script.lines) + "\nend\n")
    print(f"{case_dir.name}: {len(script.lines)} register steps, {sum(clip)} clamps, "
          f"windows {low_direct}..{high_direct} and {low_mirrored}..{high_mirrored}, "
          f"FILTER_TIME {args.filter_time}, LATE_BOUND {late_bound(views)}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
