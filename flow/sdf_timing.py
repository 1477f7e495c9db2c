#!/usr/bin/env python3
"""Hold, crossing and named-path checks on the SDF that nextpnr writes.

nextpnr-ecp5 reports setup only. This script reads the routed delays
(minimum and maximum corners of every cell arc and interconnect) and
computes, for every clock:

* hold: the smallest launch-to-capture data delay into each register of the
  same clock against its hold time, the clock arrival difference and the
  clock skew allowance of that clock;
* crossings: the largest data delay from registers of one clock into
  registers of another, to be held below the bound of the crossing list,
  for every pair of clocks and for each named crossing cell of the image;
* named paths: the largest delay between two groups of cell pins, for
  example the lane path from a bank's read port to its multiplier.

Any SDF line that looks like a delay or check but is not understood stops
the run, and so does a clock with no register or an empty path group.
"""

import argparse
import heapq
import json
import re
import sys
from collections import defaultdict

TRIPLE = r"\((-?[\d.]+):(-?[\d.]+):(-?[\d.]+)\)"
RE_CELLTYPE = re.compile(r'^\(CELLTYPE "([^"]+)"\)$')
RE_INSTANCE = re.compile(r"^\(INSTANCE\s*(.*)\)$")
RE_IOPATH = re.compile(r"^\(IOPATH (\S+) (\S+) " + TRIPLE + r" " + TRIPLE + r"\)$")
RE_INTERCONNECT = re.compile(r"^\(INTERCONNECT (\S+) (\S+) " + TRIPLE + r" " + TRIPLE + r"\)$")
RE_SETUPHOLD = re.compile(r"^\(SETUPHOLD \((posedge|negedge) (\S+)\) \((posedge|negedge) (\S+)\) "
                          + TRIPLE + r" " + TRIPLE + r"\)$")
RE_IOPATH_EDGE = re.compile(r"^\(IOPATH \((posedge|negedge) (\S+)\) (\S+) " + TRIPLE + r" " + TRIPLE + r"\)$")
# Hold is checked with these allowances for the spread of each primary clock, because the SDF
# gives every clock net zero delay. The figures are assumed, not taken from a vendor document
# (see the clock skew allowance in the clock specification).
SKEW_ALLOWANCE_PS = [
    (r"\$proc_clk$", 300),
    (r"\$mem_clk$", 300),
    (r"\$link_clk$", 300),
    (r"\$rgmii_rxc\$", 300),
    (r"\$clk_25m\$", 300),
]

KNOWN = re.compile(r"^\((DELAYFILE|SDFVERSION|DESIGN|VENDOR|PROGRAM|DIVIDER|TIMESCALE|CELL|DELAY|"
                   r"ABSOLUTE|TIMINGCHECK)\b|^\)+$")


def unescape(name):
    return name.replace("\\", "")


class Timing:
    def __init__(self):
        self.edges = defaultdict(list)      # node -> [(node, min, max)]
        self.launch = defaultdict(list)     # clock pin node -> [(output node, min, max)]
        self.checks = []                    # (data node, clock pin node, setup max, hold max)
        self.cell_type = {}
        self.clock_in = {}                  # clock pin node -> (source node, min, max)


def parse(path):
    t = Timing()
    instance = None
    celltype = None
    for number, raw in enumerate(open(path), 1):
        line = raw.strip()
        if not line:
            continue
        m = RE_CELLTYPE.match(line)
        if m:
            celltype = m.group(1)
            continue
        m = RE_INSTANCE.match(line)
        if m:
            instance = unescape(m.group(1).strip())
            t.cell_type[instance] = celltype
            continue
        m = RE_INTERCONNECT.match(line)
        if m:
            src, dst = unescape(m.group(1)), unescape(m.group(2))
            lo = min(float(m.group(3)), float(m.group(6)))
            hi = max(float(m.group(5)), float(m.group(8)))
            t.edges[src].append((dst, lo, hi))
            continue
        m = RE_IOPATH_EDGE.match(line)
        if m:
            a, b = "%s/%s" % (instance, m.group(2)), "%s/%s" % (instance, m.group(3))
            lo = min(float(m.group(4)), float(m.group(7)))
            hi = max(float(m.group(6)), float(m.group(9)))
            t.launch[a].append((b, lo, hi))
            continue
        m = RE_IOPATH.match(line)
        if m:
            a, b = "%s/%s" % (instance, m.group(1)), "%s/%s" % (instance, m.group(2))
            lo = min(float(m.group(3)), float(m.group(6)))
            hi = max(float(m.group(5)), float(m.group(8)))
            if m.group(1).startswith("CLK"):
                t.launch[a].append((b, lo, hi))
            else:
                t.edges[a].append((b, lo, hi))
            continue
        m = RE_SETUPHOLD.match(line)
        if m:
            data = "%s/%s" % (instance, m.group(2))
            clock = "%s/%s" % (instance, m.group(4))
            t.checks.append((data, clock, float(m.group(7)), float(m.group(10))))
            continue
        if KNOWN.match(line):
            continue
        sys.exit("sdf_timing: %s:%d: line not understood: %s" % (path, number, line[:120]))
    # clock arrival at each clock pin: the interconnect that feeds it
    clock_pins = {c for _, c, _, _ in t.checks} | set(t.launch)
    for src, outs in t.edges.items():
        for dst, lo, hi in outs:
            if dst in clock_pins:
                t.clock_in[dst] = (src, lo, hi)
    return t


def clock_of(t, pin):
    source = t.clock_in.get(pin)
    if source is None:
        # a clock straight from a port of an out-of-context run
        return "(port)", 0.0, 0.0
    return source[0].split("/")[0], source[1], source[2]


def propagate(t, starts, use_max, parents=None):
    """Shortest (min corner) or longest (max corner) arrival from the start pins.

    For the min corner, parents (a dict) receives the predecessor of every pin.
    """
    best = {}
    if not use_max:
        heap = [(arrival, node, None) for node, arrival in starts.items()]
        heapq.heapify(heap)
        while heap:
            arrival, node, parent = heapq.heappop(heap)
            if node in best:
                continue
            best[node] = arrival
            if parents is not None:
                parents[node] = parent
            for nxt, lo, _ in t.edges.get(node, ()):
                if nxt not in best:
                    heapq.heappush(heap, (arrival + lo, nxt, node))
        return best
    # longest path on the combinational graph, which is acyclic between registers
    order = []
    seen = set()
    stack = [(node, False) for node in starts]
    while stack:
        node, done = stack.pop()
        if done:
            order.append(node)
            continue
        if node in seen:
            continue
        seen.add(node)
        stack.append((node, True))
        for nxt, _, _ in t.edges.get(node, ()):
            if nxt not in seen:
                stack.append((nxt, False))
    order.reverse()
    best = dict(starts)
    for node in order:
        if node not in best:
            continue
        for nxt, _, hi in t.edges.get(node, ()):
            value = best[node] + hi
            if value > best.get(nxt, -1e18):
                best[nxt] = value
    return best


def launches_by_clock(t):
    groups = defaultdict(dict)
    for clock_pin, outs in t.launch.items():
        clock, lo, hi = clock_of(t, clock_pin)
        if clock is None:
            continue
        for out, arc_lo, arc_hi in outs:
            groups[clock][out] = (lo + arc_lo, hi + arc_hi)
    return groups


def trace(parents, node):
    path = [node]
    while parents.get(path[-1]) is not None:
        path.append(parents[path[-1]])
    return list(reversed(path))


def skew_allowance(clock, overrides):
    for pattern, allowance in overrides + SKEW_ALLOWANCE_PS:
        if re.search(pattern, clock):
            return float(allowance)
    return None


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--sdf", required=True)
    parser.add_argument("--crossings", help="JSON: list of {from, to, bound_ps} clock-name regexes, with the "
                        "crossing cells of every image under 'crossings' and those of one image under its name")
    parser.add_argument("--image", default="shipping", choices=("shipping", "fanbeam"),
                        help="whose named crossings are checked besides the common ones")
    parser.add_argument("--path", action="append", default=[], nargs=4,
                        metavar=("NAME", "FROM", "TO", "BOUND_PS"),
                        help="largest delay between pin groups; the regexes match 'CELLTYPE:instance/pin'")
    parser.add_argument("--period", action="append", default=[], metavar="CLOCK_REGEX=PS",
                        help="report the worst setup endpoints of the matching clock")
    parser.add_argument("--worst", type=int, default=10, help="setup endpoints listed per clock")
    parser.add_argument("--skew-allowance", action="append", default=[], metavar="CLOCK_REGEX=PS",
                        help="hold allowance for the matching clocks, ahead of the built-in table")
    parser.add_argument("--json", help="write the results here")
    args = parser.parse_args()

    t = parse(args.sdf)
    groups = launches_by_clock(t)
    if not groups:
        sys.exit("sdf_timing: no clocked cell found in %s" % args.sdf)
    results = {"hold": {}, "crossings": [], "named_crossings": [], "paths": {}}
    failed = False

    checks_by_clock = defaultdict(list)
    for data, clock_pin, setup, hold in t.checks:
        clock, lo, hi = clock_of(t, clock_pin)
        if clock is not None:
            checks_by_clock[clock].append((data, lo, hi, setup, hold))

    overrides = []
    for spec in args.skew_allowance:
        pattern, allowance = spec.rsplit("=", 1)
        overrides.append((pattern, float(allowance)))

    arrivals_max = {}
    for clock, starts in sorted(groups.items()):
        parents = {}
        arr_min = propagate(t, {n: v[0] for n, v in starts.items()}, use_max=False, parents=parents)
        arr_max = propagate(t, {n: v[1] for n, v in starts.items()}, use_max=True)
        arrivals_max[clock] = arr_max
        worst = None
        violations = set()
        checks = [c for c in checks_by_clock.get(clock, ()) if c[0] in arr_min]
        if not checks:
            continue
        allowance = skew_allowance(clock, overrides)
        if allowance is None:
            sys.exit("sdf_timing: clock %s has hold checks but no skew allowance" % clock)
        for data, clk_lo, clk_hi, setup, hold in checks:
            slack = arr_min[data] - (clk_hi + hold) - allowance
            if worst is None or slack < worst[0]:
                worst = (slack, data)
            if slack < 0:
                violations.add(data)
        path = trace(parents, worst[1])
        results["hold"][clock] = {"worst_slack_ps": round(worst[0] + allowance, 1), "allowance_ps": allowance,
                                  "worst_slack_with_allowance_ps": round(worst[0], 1),
                                  "startpoint": path[0], "endpoint": worst[1], "arcs": len(path) - 1,
                                  "violations": len(violations)}
        print("hold  %-50s worst slack %8.1f ps  allowance %5.0f ps  with allowance %8.1f ps  violations %d"
              % (clock[:50], worst[0] + allowance, allowance, worst[0], len(violations)))
        print("      path %s -> %s (%d arcs)" % (path[0][:70], worst[1][:70], len(path) - 1))
        failed |= bool(violations)
    if not results["hold"]:
        sys.exit("sdf_timing: no same-clock register path found")

    results["setup"] = {}
    for spec in args.period:
        pattern, period = spec.rsplit("=", 1)
        clocks = [c for c in arrivals_max if re.search(pattern, c)]
        if not clocks:
            sys.exit("sdf_timing: no clock matches %s" % pattern)
        for clock in clocks:
            arr = arrivals_max[clock]
            slacks = sorted((float(period) + lo - arr[d] - setup, d)
                            for d, lo, _, setup, _ in checks_by_clock.get(clock, ()) if d in arr)
            results["setup"][clock] = [{"slack_ps": round(v, 1), "endpoint": d} for v, d in slacks[:args.worst]]
            for v, d in slacks[:args.worst]:
                print("setup %-30s slack %8.1f ps  %s" % (clock[:30], v, d[:90]))

    if args.crossings:
        rules = json.load(open(args.crossings))
        for launch_clock, arr_max in arrivals_max.items():
            for capture_clock, checks in checks_by_clock.items():
                if capture_clock == launch_clock:
                    continue
                worst = max((arr_max[d] - lo for d, lo, _, _, _ in checks if d in arr_max), default=None)
                if worst is None:
                    continue
                rule = next((r for r in rules if re.search(r["from"], launch_clock)
                             and re.search(r["to"], capture_clock)), None)
                entry = {"from": launch_clock, "to": capture_clock, "max_ps": round(worst, 1),
                         "bound_ps": rule["bound_ps"] if rule else None}
                results["crossings"].append(entry)
                ok = rule is not None and worst <= rule["bound_ps"]
                print("cross %-30s -> %-30s max %8.1f ps  bound %s  %s"
                      % (launch_clock[:30], capture_clock[:30], worst,
                         rule["bound_ps"] if rule else "none", "ok" if ok else "FAIL"))
                failed |= not ok

        # Each named crossing of the image must have a routed path inside its
        # cell, so that one missing from the netlist or renamed is seen.
        for rule in rules:
            for name in rule.get("crossings", []) + rule.get(args.image, []):
                inside = re.compile(r"(^|\.)%s\." % re.escape(name))
                worst = None
                for launch_clock, arr_max in arrivals_max.items():
                    if not re.search(rule["from"], launch_clock):
                        continue
                    for capture_clock, checks in checks_by_clock.items():
                        if capture_clock == launch_clock or not re.search(rule["to"], capture_clock):
                            continue
                        for d, lo, _, _, _ in checks:
                            if d in arr_max and inside.search(d) and (worst is None or arr_max[d] - lo > worst):
                                worst = arr_max[d] - lo
                ok = worst is not None and worst <= rule["bound_ps"]
                results["named_crossings"].append({"name": name, "from": rule["from"], "to": rule["to"],
                                                   "max_ps": None if worst is None else round(worst, 1),
                                                   "bound_ps": rule["bound_ps"]})
                print("xing  %-36s %-8s -> %-8s %s  bound %s  %s"
                      % (name, rule["from"], rule["to"],
                         "no routed path" if worst is None else "max %8.1f ps" % worst,
                         rule["bound_ps"], "ok" if ok else "FAIL"))
                failed |= not ok

    for spec in args.path:
        name, source, sink, bound = spec
        starts = {}
        for clock_pin, outs in t.launch.items():
            for out, lo, hi in outs:
                if re.search(source, "%s:%s" % (t.cell_type.get(out.rsplit("/", 1)[0]), out)):
                    _, clk_lo, clk_hi = clock_of(t, clock_pin)
                    starts[out] = clk_hi + hi
        if not starts:
            sys.exit("sdf_timing: path %s: no pin matches %s" % (name, source))
        arr = propagate(t, starts, use_max=True)
        ends = [(arr[d], d) for d, _, _, _ in t.checks
                if d in arr and re.search(sink, "%s:%s" % (t.cell_type.get(d.rsplit("/", 1)[0]), d))]
        if not ends:
            sys.exit("sdf_timing: path %s: no endpoint matches %s" % (name, sink))
        worst, endpoint = max(ends)
        results["paths"][name] = {"max_ps": round(worst, 1), "endpoint": endpoint, "bound_ps": float(bound)}
        print("path  %-20s max %8.1f ps  bound %s ps  (%s)" % (name, worst, bound, endpoint[:60]))
        failed |= worst > float(bound)

    if args.json:
        json.dump(results, open(args.json, "w"), indent=1)
    print("sdf_timing: %s" % ("FAIL" if failed else "PASS"))
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
