#!/bin/bash
# Rebinning unit testbench: every case and scenario against the model, then corrupted expectations.
# Usage: tb/rebin/run.sh BUILD_DIR. Exits nonzero on any failure.
set -u
cd "$(dirname "$0")/../.."
build=${1:?usage: tb/rebin/run.sh BUILD_DIR}
mkdir -p "$build"
build=$(cd "$build" && pwd)
rtl=${REBIN_RTL:-rtl/rebin}
jobs=${REBIN_JOBS:-3}
# +bare leaves out the START of gather responses, for a unit built before it
plusargs=${REBIN_PLUSARGS:-}

for tool in iverilog vvp timeout python3; do
    if ! command -v $tool > /dev/null; then
        echo "FAIL: $tool not found"
        exit 1
    fi
done
for file in "$rtl/rebin_top.v" rtl/common/skid_buffer.v; do
    if [ ! -f "$file" ]; then
        echo "FAIL: $file missing"
        exit 1
    fi
done

# expected values the case files do not hold
prepare() {
    local out=$1 case=$2
    shift 2
    if ! python3 tb/rebin/bench.py "$@" "tests/cases/$case" "$build/$out" > "$build/$out.prepare.log" 2>&1; then
        echo "FAIL prepare $out"; cat "$build/$out.prepare.log"; return 1
    fi
}

compile() {
    local out=$1 case=$2
    if ! iverilog -g2005 -Wall -Wno-timescale -Wno-implicit-dimensions -I "tests/cases/$case" -I "$build/$out" \
            -I tb/rebin -o "$build/$out.vvp" tb/rebin/tb_rebin.v "$rtl"/*.v rtl/common/skid_buffer.v \
            > "$build/$out.compile.log" 2>&1; then
        echo "FAIL compile $out"; cat "$build/$out.compile.log"; return 1
    fi
}

failures=0
prepare fan_small fan_small && compile fan_small fan_small || failures=$((failures + 1))
prepare fan_small_sat fan_small_sat && compile fan_small_sat fan_small_sat || failures=$((failures + 1))
prepare fan_unit_r16 fan_unit_r16 --timing --reloads && compile fan_unit_r16 fan_unit_r16 || failures=$((failures + 1))
prepare fan_unit_r24 fan_unit_r24 && compile fan_unit_r24 fan_unit_r24 || failures=$((failures + 1))
# the ring and filter time of the fan_mid cases, where the filter's backlog binds rule 9
prepare r24_f1439 fan_unit_r24 --timing --reloads --short --filter-time 1439 && compile r24_f1439 fan_unit_r24 \
    || failures=$((failures + 1))
# the late schedule needs the filter of the full-size figures, 1.385 fan views per parallel view
prepare late fan_unit_r24 --late 4 --filter-time 1419 && compile late fan_unit_r24 || failures=$((failures + 1))
if [ $failures -ne 0 ]; then
    echo "rebin: $failures failures"
    exit 1
fi

runs="fan_small:checks fan_small:run fan_small_sat:run fan_unit_r16:checks fan_unit_r16:run fan_unit_r16:rate fan_unit_r16:overtake
fan_unit_r16:guard_a fan_unit_r16:guard_b fan_unit_r16:guard_c fan_unit_r16:guard_d fan_unit_r16:drop fan_unit_r16:lag_last fan_unit_r16:lag_next
fan_unit_r16:reset fan_unit_r16:reset_write fan_unit_r16:memory fan_unit_r16:gen_mid fan_unit_r16:gen_mislabel fan_unit_r16:gen_edge
fan_unit_r16:gen_full fan_unit_r16:gen_emit fan_unit_r16:gen_reset fan_unit_r16:gen_idle fan_unit_r16:gen_waiting
fan_unit_r24:lag_ring r24_f1439:checks r24_f1439:rate late:checks"

# one simulation: its PASS and FAIL lines, and a FAIL if it ends without its DONE line
simulate() {
    local build=$1 bench=${2%%:*} scenario=${2##*:} plusargs=${3:-} log
    log="$build/$bench.$scenario.log"
    timeout 1200 vvp -n "$build/$bench.vvp" +scenario=$scenario $plusargs > "$log" 2>&1
    local rc=$?
    grep "^PASS case\|^FAIL case" "$log" | sed "s|^|$bench $scenario: |"
    if [ $rc -ne 0 ] || ! grep -q "^DONE $scenario" "$log"; then
        echo "$bench $scenario: FAIL case run: simulator exit $rc without its DONE line"
    elif ! grep -q "^PASS case\|^FAIL case" "$log"; then
        echo "$bench $scenario: FAIL case run: no result line"
    fi
    # a scenario may announce the unit's messages that it provokes
    local expected message count
    expected=$(sed -n 's/^EXPECT REBIN ERROR \([0-9]*\) \(.*\)/\1/p' "$log" | head -1)
    message=$(sed -n 's/^EXPECT REBIN ERROR \([0-9]*\) \(.*\)/\2/p' "$log" | head -1)
    if [ -n "$expected" ]; then
        count=$(grep -c "^REBIN ERROR: $message" "$log")
        if [ "$count" -lt 1 ] || [ "$count" -gt "$expected" ]; then
            echo "$bench $scenario: FAIL case unit: $count messages '$message', 1 to $expected expected"
        fi
        if grep -v "^REBIN ERROR: $message" "$log" | grep -q "^REBIN ERROR"; then
            echo "$bench $scenario: FAIL case unit: $(grep "^REBIN ERROR" "$log" | grep -v -m1 "$message")"
        fi
    elif grep -q "^REBIN ERROR" "$log"; then
        echo "$bench $scenario: FAIL case unit: $(grep -m1 '^REBIN ERROR' "$log")"
    fi
}
export -f simulate

printf '%s\n' $runs | xargs -P "$jobs" -I{} bash -c 'simulate "$0" "$1" "$2"' "$build" {} "$plusargs" > "$build/results.txt"
sort "$build/results.txt"
failed=$(grep -c "FAIL" "$build/results.txt")
passed=$(grep -c ": PASS" "$build/results.txt")

# corrupted expectations: one sample, one gather run, check statuses, a
# rotation start, the good flags and the writer's period must each be reported
corrupt() {
    local name=$1 bench=$2 scenario=$3 file=$4 script=$5 case=${6:-$2}
    local copy="$build/corrupt_$name"
    rm -rf "$copy" "$copy.case"
    cp -r "tests/cases/$case" "$copy.case"
    mkdir -p "$copy"
    cp "$build/$bench"/* "$copy/"
    sed -i "s|^\`define CASE_DIR .*|\`define CASE_DIR \"$copy.case/\"|; s|^\`define BENCH_DIR .*|\`define BENCH_DIR \"$copy/\"|" \
        "$copy/bench.vh"
    python3 - "$copy.case/$file" "$copy/$file" "$script" <<'PY'
import os, sys
case_file, bench_file, script = sys.argv[1:4]
path = case_file if os.path.exists(case_file) else bench_file
lines = open(path).read().splitlines(keepends=True)
exec(script)
open(path, "w").writelines(lines)
PY
    if ! iverilog -g2005 -Wno-timescale -Wno-implicit-dimensions -I "$copy.case" -I "$copy" -I tb/rebin \
            -o "$copy.vvp" tb/rebin/tb_rebin.v "$rtl"/*.v rtl/common/skid_buffer.v > "$copy.compile.log" 2>&1; then
        echo "FAIL corrupt $name: compile"; return 1
    fi
    timeout 1200 vvp -n "$copy.vvp" +scenario=$scenario $plusargs > "$copy.log" 2>&1
    if grep -q "^FAIL case" "$copy.log"; then
        echo "caught corrupt $name: $(grep -m1 '^ERROR' "$copy.log")"
    else
        echo "FAIL corrupt $name: not caught"; return 1
    fi
}

corrupt sample fan_unit_r16 run parallel.hex 'lines[1000] = "%04x\n" % (int(lines[1000], 16) ^ 1)' \
    || failed=$((failed + 1))
corrupt gather fan_unit_r16 run gather.txt 'f = lines[500].split(); f[4] = str(int(f[4]) + 1); lines[500] = " ".join(f) + "\n"' \
    || failed=$((failed + 1))
corrupt status fan_unit_r16 checks checks.txt \
    'i = [n for n, l in enumerate(lines) if l.startswith("check 2 ")][3]; f = lines[i].split(); f[2] = "%08x" % (int(f[2], 16) ^ 0x100); lines[i] = " ".join(f) + "\n"' \
    || failed=$((failed + 1))
corrupt widened_window fan_unit_r16 checks checks.txt \
    't = [n for n, l in enumerate(lines) if l.startswith("title U4_direct_run_list_widened")][0]; i = [n for n, l in enumerate(lines) if n > t and l.startswith("check 1 ") and l.split()[2][4:6] == "03"][0]; f = lines[i].split(); f[2] = "%08x" % (int(f[2], 16) ^ 0xa00); lines[i] = " ".join(f) + "\n"' \
    || failed=$((failed + 1))
corrupt widened_ring r24_f1439 checks checks.txt \
    't = [n for n, l in enumerate(lines) if l.startswith("title U4_direct_run_list_widened")][0]; i = [n for n, l in enumerate(lines) if n > t and l.startswith("check 7 ") and l.split()[2][4:6] == "09"][0]; f = lines[i].split(); f[2] = "%08x" % (int(f[2], 16) + 0x10000); lines[i] = " ".join(f) + "\n"' \
    fan_unit_r24 || failed=$((failed + 1))
corrupt narrowed fan_unit_r16 checks checks.txt \
    't = [n for n, l in enumerate(lines) if l.startswith("title U4_direct_run_list_narrowed")][0]; i = [n for n, l in enumerate(lines) if n > t and l.startswith("check 7 ") and l.split()[2][4:6] == "08"][0]; f = lines[i].split(); f[2] = "%08x" % (int(f[2], 16) ^ 0x40); lines[i] = " ".join(f) + "\n"' \
    || failed=$((failed + 1))
corrupt start fan_unit_r16 checks checks.txt 'lines[lines.index("start 0\n")] = "start 1\n"' \
    || failed=$((failed + 1))
corrupt flags fan_unit_r16 checks checks.txt \
    'i = [n for n, l in enumerate(lines) if l.startswith("read 02035 ")][0]; f = lines[i].split(); f[2] = "%08x" % (int(f[2], 16) | 0x4); lines[i] = " ".join(f) + "\n"' \
    || failed=$((failed + 1))
corrupt period r24_f1439 rate bench.vh \
    'i = [n for n, l in enumerate(lines) if "BENCH_VIEW_PERIOD" in l][0]; lines[i] = "`define BENCH_VIEW_PERIOD %d\n" % (int(lines[i].split()[2]) * 15 // 16)' \
    fan_unit_r24 || failed=$((failed + 1))

echo "rebin: $passed cases passed, $failed failed"
[ "$failed" -eq 0 ] && [ "$passed" -gt 0 ]
