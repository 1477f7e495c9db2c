#!/usr/bin/env python3
"""Planted faults: draw them into a table, then check that the tests catch each.

A row of tests/mutants.tsv names a file, the text of the line the fault goes
into (the anchor), which match of the operator on that line is changed, the
operator and the check that must fail on the changed copy. Rows are found by
their anchor, not their line number, so a fault follows its line when the
file moves around it. When an anchor is no longer found exactly once the
run fails, and the row must be pointed at the line's new text by hand. The
draw never picks a line whose text occurs twice in its file. The remove
operator, which leaves a bare ';' in place of the statement, is never drawn
and serves rows written into the table directly.

  mutants.py draw --table T --count N --seed S FILE...   add N rows
  mutants.py run  --table T --build DIR [--only ID] [--jobs N]   apply and check

Rows are checked side by side, --jobs at a time (default 3), and reported
in table order.
"""

import argparse
import collections
import concurrent.futures
import os
import random
import re
import shutil
import subprocess
import sys
import time

# operator name -> (pattern, replacement function); every pattern is applied
# to the code part of a line only, never to comments or strings
def _swap(table):
    return lambda m: table[m.group(0)]


OPERATORS = {
    "arith": (re.compile(r"(?<=[\w)\]] )[+-](?= [\w(])"), _swap({"+": "-", "-": "+"})),
    "equality": (re.compile(r"==|!="), _swap({"==": "!=", "!=": "=="})),
    "relational": (re.compile(r"(?<=[\w)\]] )(>=|>|<)(?= [\w(])"),
                   _swap({">=": ">", ">": ">=", "<": "<="})),
    "logic": (re.compile(r"&&|\|\|"), _swap({"&&": "||", "||": "&&"})),
    "constant": (re.compile(r"(?<![\w'.])\d+(?![\w.'])"), lambda m: str(int(m.group(0)) + 1)),
    "invert": (re.compile(r"~(?=[\w(])"), lambda m: ""),
    "stuck": (re.compile(r"1'b[01]"), _swap({"1'b0": "1'b1", "1'b1": "1'b0"})),
    "site": (re.compile(r'SITE "[A-Z]+\d+"'), None),
    "iotype": (re.compile(r"IO_TYPE=(LVCMOS33|LVCMOS25|LVDS)"),
               _swap({"IO_TYPE=LVCMOS33": "IO_TYPE=LVCMOS25", "IO_TYPE=LVCMOS25": "IO_TYPE=LVCMOS33",
                      "IO_TYPE=LVDS": "IO_TYPE=LVCMOS25"})),
    "package": (re.compile(r"CABGA554"), lambda m: "CABGA381"),
    "remove": (re.compile(r"\S(?:.*\S)?"), lambda m: ";"),
}

RTL_OPERATORS = ["arith", "equality", "relational", "logic", "constant", "invert", "stuck"]
LPF_OPERATORS = ["site", "iotype"]
FLOW_OPERATORS = ["package"]

HEADER = "# Planted faults for CI, drawn by tools/mutants.py draw or written in directly; rows are only ever added\n"
COLUMNS = ["id", "file", "anchor", "match", "operator", "check", "status", "note"]


def code_part(line, path):
    comment = "#" if path.endswith(".lpf") or path.endswith(".sh") or path == "Makefile" else "//"
    index = line.find(comment)
    return line if index < 0 else line[:index]


def operators_for(path):
    if path.endswith(".v"):
        return RTL_OPERATORS
    if path.endswith(".lpf"):
        return LPF_OPERATORS
    return FLOW_OPERATORS


def check_for(path):
    if path.endswith(".lpf"):
        return "make pins"
    if path in ("rtl/mem/mem_gather.v", "rtl/mem/mem_fan_stage.v"):
        return "tb/mem/run_fan.sh"
    if path.startswith("rtl/"):
        unit = path.split("/")[1]
        return "tb/%s/run.sh" % unit
    return "make pack-netlist"


def read_table(path):
    rows = []
    if not os.path.exists(path):
        return rows
    for number, line in enumerate(open(path).read().splitlines(), 1):
        if not line or line.startswith("#"):
            continue
        fields = line.split("\t")
        if len(fields) != len(COLUMNS):
            sys.exit("mutants: %s:%d has %d fields, expected %d" % (path, number, len(fields), len(COLUMNS)))
        row = dict(zip(COLUMNS, fields))
        row["match"] = int(row["match"])
        rows.append(row)
    return rows


def write_table(path, rows):
    with open(path, "w") as out:
        out.write(HEADER)
        out.write("# " + "\t".join(COLUMNS) + "\n")
        for row in rows:
            out.write("\t".join(str(row[c]) for c in COLUMNS) + "\n")


def candidates(path, used):
    out = []
    lines = open(path).read().splitlines()
    # a line whose text occurs twice cannot anchor a fault
    seen = collections.Counter(line.strip() for line in lines)
    for line in lines:
        code = code_part(line, path)
        anchor = line.strip()
        if not anchor or (path, anchor) in used or seen[anchor] > 1:
            continue
        if path.endswith(".v") and re.match(r"\s*(`|module|endmodule|input|output|inout|parameter|localparam|wire|reg|integer|genvar)\b", code):
            continue
        for operator in operators_for(path):
            matches = list(OPERATORS[operator][0].finditer(code))
            for index in range(len(matches)):
                out.append((anchor, index, operator))
    return out


def draw(args):
    rows = read_table(args.table)
    used = {(r["file"], r["anchor"]) for r in rows}
    rng = random.Random(args.seed)
    next_id = 1 + max([int(r["id"][1:]) for r in rows] or [0])
    for _ in range(args.count):
        path = rng.choice(args.files)
        pool = candidates(path, used)
        if not pool:
            sys.exit("mutants: no line of %s takes an operator" % path)
        anchor, index, operator = rng.choice(pool)
        rows.append({"id": "M%02d" % next_id, "file": path, "anchor": anchor, "match": index,
                     "operator": operator, "check": check_for(path), "status": "listed",
                     "note": "drawn with seed %d" % args.seed})
        used.add((path, anchor))
        next_id += 1
    write_table(args.table, rows)
    print("mutants: %d rows in %s" % (len(rows), args.table))


def mutate_text(text, row):
    path = row["file"]
    lines = text.split("\n")
    hits = [i for i, line in enumerate(lines) if line.strip() == row["anchor"]]
    if len(hits) != 1:
        raise ValueError("anchor of %s found %d times in %s" % (row["id"], len(hits), path))
    line = lines[hits[0]]
    code = code_part(line, path)
    pattern, replace = OPERATORS[row["operator"]]
    matches = list(pattern.finditer(code))
    if row["match"] >= len(matches):
        raise ValueError("%s: match %d of %s not on its line" % (row["id"], row["match"], row["operator"]))
    m = matches[row["match"]]
    if row["operator"] == "site":
        # a site of bank 7, the spare bank that no interface of the plan uses
        new = 'SITE "%s"' % ("C2" if m.group(0) != 'SITE "C2"' else "C1")
    else:
        new = replace(m)
    lines[hits[0]] = line[:m.start()] + new + line[m.end():]
    return "\n".join(lines), lines[hits[0]].strip()


def copy_tree(destination, build):
    """Copy the tracked files, as they are on disk, into destination.

    Untracked files are left out, and so is everything under the build folder,
    which holds the earlier copies: taking it along made each copy contain all
    the copies before it."""
    files = subprocess.run(["git", "ls-files", "-c"], capture_output=True,
                           text=True, check=True).stdout.split()
    build = os.path.abspath(build) + os.sep
    if os.path.exists(destination):
        shutil.rmtree(destination)
    for name in files:
        if not os.path.isfile(name) or os.path.abspath(name).startswith(build):
            continue
        target = os.path.join(destination, name)
        os.makedirs(os.path.dirname(target), exist_ok=True)
        shutil.copy2(name, target)


def run(args):
    rows = [r for r in read_table(args.table) if r["status"] == "listed"]
    if args.only:
        rows = [r for r in rows if r["id"] in args.only]
    if len(rows) < 3:
        print("mutants: fewer than three listed faults in %s" % args.table)
        print("0 passed, 1 failed")
        return 1
    results = {}
    with concurrent.futures.ThreadPoolExecutor(max_workers=max(1, args.jobs)) as pool:
        futures = {pool.submit(check_row, row, args): row["id"] for row in rows}
        for future in concurrent.futures.as_completed(futures):
            results[futures[future]] = future.result()
    killed = 0
    problems = 0
    for row in rows:
        caught, message = results[row["id"]]
        print(message)
        if caught:
            killed += 1
        else:
            problems += 1
    print("%d passed, %d failed" % (killed, problems))
    return 0 if problems == 0 else 1


def check_row(row, args):
    """Apply one row in its own copy and run its check; (caught, message)."""
    work = os.path.abspath(os.path.join(args.build, row["id"]))
    try:
        copy_tree(work, args.build)
        target = os.path.join(work, row["file"])
        text, changed = mutate_text(open(target).read(), row)
        open(target, "w").write(text)
    except (ValueError, OSError) as error:
        return False, "mutants: %s cannot be applied: %s" % (row["id"], error)
    log = os.path.join(args.build, row["id"] + ".log")
    netlist = os.path.abspath(args.netlist)
    if row["check"].startswith("make"):
        command = "%s BUILD=%s NETLIST=%s" % (row["check"], os.path.join(work, "build"), netlist)
    else:
        command = "%s %s" % (row["check"], os.path.join(work, "build"))
    if row["check"] == "make pins":
        # the netlist does not depend on the constraints, so take the built one
        command = "python3 flow/check_pins.py --netlist %s --lpf constraints/fbp.lpf" % netlist
    start = time.time()
    try:
        with open(log, "w") as output:
            result = subprocess.run(command, shell=True, cwd=work, stdout=output,
                                    stderr=subprocess.STDOUT, timeout=args.timeout)
        code = result.returncode
    except subprocess.TimeoutExpired:
        return False, "mutants: %s timed out, which is not a detection" % row["id"]
    took = time.time() - start
    if code != 0:
        return True, "mutants: %s caught by '%s' in %.0f s (%s: %s)" % (row["id"], row["check"], took,
                                                                    row["file"], changed)
    return False, "mutants: %s SURVIVED '%s' in %.0f s (%s: %s)" % (row["id"], row["check"], took,
                                                                row["file"], changed)


def main():
    parser = argparse.ArgumentParser()
    sub = parser.add_subparsers(dest="command", required=True)
    p = sub.add_parser("draw")
    p.add_argument("--table", required=True)
    p.add_argument("--count", type=int, required=True)
    p.add_argument("--seed", type=int, required=True)
    p.add_argument("files", nargs="+")
    p = sub.add_parser("run")
    p.add_argument("--table", required=True)
    p.add_argument("--build", required=True)
    p.add_argument("--netlist", default="build/synth/fbp_top.json")
    # Above the benches' own limit of 1,200 s a simulation, because M15 is
    # caught after 806 to 837 s on a loaded machine and then timed out once.
    p.add_argument("--timeout", type=int, default=2400)
    p.add_argument("--only", nargs="*")
    p.add_argument("--jobs", type=int, default=int(os.environ.get("MUTANT_JOBS", "3")))
    args = parser.parse_args()
    os.makedirs(getattr(args, "build", "."), exist_ok=True)
    return draw(args) if args.command == "draw" else run(args)


if __name__ == "__main__":
    sys.exit(main())
