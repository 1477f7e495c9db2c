#!/usr/bin/env python3
"""Line coverage of the RTL from a verilator_coverage lcov file.

Usage: line_coverage.py COVERAGE.info RTL_DIR PERCENT
Prints one result line (PASS or FAIL coverage) and the ten files with the
most missed lines. Exits nonzero below PERCENT or when nothing was counted.
"""

import os
import sys


def main():
    if len(sys.argv) != 4:
        print("FAIL coverage: usage line_coverage.py COVERAGE.info RTL_DIR PERCENT")
        return 2
    info, rtl_dir, floor = sys.argv[1], os.path.realpath(sys.argv[2]), float(sys.argv[3])
    try:
        text = open(info).read().splitlines()
    except OSError as error:
        print(f"FAIL coverage: cannot read {info}: {error}")
        return 1

    lines = {}
    current = None
    for entry in text:
        if entry.startswith("SF:"):
            path = os.path.realpath(entry[3:])
            current = path if path.startswith(rtl_dir + os.sep) else None
        elif entry.startswith("DA:") and current:
            number, count = entry[3:].split(",")[:2]
            key = (current, int(number))
            lines[key] = max(lines.get(key, 0), int(count))

    if not lines:
        print(f"FAIL coverage: no line of {rtl_dir} in {info}")
        return 1
    covered = sum(1 for count in lines.values() if count > 0)
    percent = 100.0 * covered / len(lines)

    missed = {}
    for (path, _), count in lines.items():
        if count == 0:
            missed[path] = missed.get(path, 0) + 1
    for path, count in sorted(missed.items(), key=lambda item: -item[1])[:10]:
        print(f"  {count:5d} lines missed in {os.path.relpath(path, rtl_dir)}", file=sys.stderr)

    verdict = "PASS" if percent >= floor else "FAIL"
    print(f"{verdict} coverage: {percent:.1f} % of {len(lines)} RTL lines (floor {floor:.0f} %)")
    return 0 if verdict == "PASS" else 1


if __name__ == "__main__":
    sys.exit(main())
