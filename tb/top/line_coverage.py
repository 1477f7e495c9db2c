#!/usr/bin/env python3
"""Line coverage of the RTL from a verilator_coverage lcov file.

Usage: line_coverage.py COVERAGE.info RTL_DIR PERCENT [REPORT]
Prints one result line (PASS or FAIL coverage) and writes the figure per
unit and the largest runs of missed lines to REPORT (default stderr). Exits
nonzero below PERCENT, when nothing was counted, or on a line it cannot parse.
"""

import os
import sys


def main():
    if len(sys.argv) not in (4, 5):
        print("FAIL coverage: usage line_coverage.py COVERAGE.info RTL_DIR PERCENT [REPORT]")
        return 2
    info, rtl_dir, floor = sys.argv[1], os.path.realpath(sys.argv[2]), float(sys.argv[3])
    try:
        text = open(info).read().splitlines()
        report = open(sys.argv[4], "w") if len(sys.argv) == 5 else sys.stderr
    except OSError as error:
        print(f"FAIL coverage: {error}")
        return 1

    lines = {}
    current = None
    for entry in text:
        if entry.startswith("SF:"):
            path = os.path.realpath(entry[3:])
            current = path if path.startswith(rtl_dir + os.sep) else None
        elif entry.startswith("DA:"):
            fields = entry[3:].split(",")
            try:
                number, count = int(fields[0]), int(fields[1])
            except (IndexError, ValueError):
                print(f"FAIL coverage: cannot parse '{entry}' in {info}")
                return 1
            if current:
                key = (current, number)
                lines[key] = max(lines.get(key, 0), count)

    if not lines:
        print(f"FAIL coverage: no line of {rtl_dir} in {info}")
        return 1
    covered = sum(1 for count in lines.values() if count > 0)
    percent = 100.0 * covered / len(lines)

    # per unit (folder of rtl/)
    units = {}
    for (path, _), count in lines.items():
        unit = os.path.relpath(path, rtl_dir).split(os.sep)[0]
        total, hit = units.get(unit, (0, 0))
        units[unit] = (total + 1, hit + (count > 0))
    print("unit      lines  covered", file=report)
    for unit, (total, hit) in sorted(units.items()):
        print(f"{unit:8s} {total:6d}  {100.0 * hit / total:5.1f} %", file=report)

    # runs of missed lines, where the lines between two missed ones carry no count
    runs = []
    for path in sorted({path for path, _ in lines}):
        numbers = sorted(number for (file, number) in lines if file == path)
        run = None
        for number in numbers:
            if lines[(path, number)] == 0:
                if run is None:
                    run = [number, number, 0]
                run[1] = number
                run[2] += 1
            elif run is not None:
                runs.append((run[2], os.path.relpath(path, rtl_dir), run[0], run[1]))
                run = None
        if run is not None:
            runs.append((run[2], os.path.relpath(path, rtl_dir), run[0], run[1]))
    print("largest missed regions (counted lines, file, first and last line)", file=report)
    for count, path, first, last in sorted(runs, key=lambda item: -item[0])[:15]:
        print(f"{count:5d}  {path}:{first}-{last}", file=report)

    verdict = "PASS" if percent >= floor else "FAIL"
    print(f"{verdict} coverage: {percent:.1f} % of {len(lines)} RTL lines (floor {floor:.0f} %)")
    return 0 if verdict == "PASS" else 1


if __name__ == "__main__":
    sys.exit(main())
