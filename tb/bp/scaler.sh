#!/bin/bash
# bp_scaler bench with hand-worked clamps, then planted faults it must catch; the argument is the build directory
set -u
cd "$(dirname "$0")/../.."
build=${1:-build/bp/scaler}
mkdir -p "$build"
failures=0
. tb/bp/bench_common.sh

# run_bench RTL NAME: prints pass or FAIL, returns nonzero on FAIL
run_bench() {
    local rtl=$1 name=$2 log="$build/$2.log"
    if ! iverilog -g2005 -Wall -Wno-timescale -Irtl/include -o "$build/$name.vvp" "$rtl" tb/bp/tb_scaler.v \
            > "$log" 2>&1 || [ -s "$log" ]; then
        echo "FAIL $name: compile"; cat "$log"; return 2
    fi
    timeout 120 vvp -n "$build/$name.vvp" >> "$log" 2>&1
    if grep -q "^PASS tb_scaler" "$log" && ! grep -q "^ERROR\|^FAIL" "$log"; then
        echo "pass $name: $(grep '^PASS' "$log")"
        return 0
    fi
    echo "FAIL $name: $(grep -m1 '^ERROR\|^FAIL' "$log")"
    return 1
}

run_bench rtl/bp/bp_scaler.v scaler || failures=$((failures + 1))

plant() {
    local name=$1 old=$2 new=$3 copy="$build/fault_$1.v"
    if ! plant_copy rtl/bp/bp_scaler.v "$copy" "$old" "$new"; then echo "FAIL fault $name: cannot plant"; failures=$((failures + 1)); return; fi
    run_bench "$copy" "fault_$name" > "$build/fault_$name.result"
    case $? in
        0) echo "FAIL fault $name: not caught"; failures=$((failures + 1)) ;;
        1) echo "caught fault $name: $(grep -m1 '^ERROR' "$build/fault_$name.log")" ;;
        *) echo "FAIL fault $name: $(cat "$build/fault_$name.result")"; failures=$((failures + 1)) ;;
    esac
}

# low 18-bit saturation not counted
plant sat_low_uncounted "clip_1[k] <= shifted[k] > 36'sd131071 || shifted[k] < -36'sd131072;" \
    "clip_1[k] <= shifted[k] > 36'sd131071;"
# a pixel of exactly 65535 counted as clamped
plant pixel_high_edge "biased[0] < 0 || biased[0] > 20'sd65535};" "biased[0] < 0 || biased[0] >= 20'sd65535};"
# the second pixel's clamp lost
plant pixel_second_lost "+ {2'b00, clip_top[1]} +" "+ 3'd0 +"

echo "scaler: $failures failures"
[ $failures -eq 0 ]
