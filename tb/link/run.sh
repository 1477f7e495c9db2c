#!/bin/bash
# Lint and run the link receiver testbench over clock offsets, drift, lane skews
# and delay steps, then check that each planted fault is caught.
# Usage: tb/link/run.sh [build directory]. Exits nonzero on any failure.
set -u
cd "$(dirname "$0")/../.."
build=${1:-build/link/unit}
mkdir -p "$build"
jobs=${LINK_JOBS:-8}

for tool in verilator iverilog vvp timeout python3; do
    if ! command -v $tool > /dev/null; then
        echo "FAIL: $tool not found"
        exit 1
    fi
done

failures=0

if ! verilator --lint-only -Wall -Wno-DECLFILENAME -Wno-PINCONNECTEMPTY -Wno-UNUSEDPARAM \
        -Wno-TIMESCALEMOD --top-module link_top rtl/link/*.v tb/models/prim_link.v \
        > "$build/lint_link.log" 2>&1; then
    echo "FAIL lint link_top"; cat "$build/lint_link.log"; failures=$((failures + 1))
fi
if ! verilator --lint-only -Wall -Wno-BLKSEQ -Wno-PROCASSINIT -Wno-ZERODLY -Wno-SYNCASYNCNET \
        -Wno-DECLFILENAME -Wno-PINCONNECTEMPTY -Wno-UNUSEDPARAM -Wno-TIMESCALEMOD -Wno-MULTIDRIVEN \
        -Wno-UNUSEDSIGNAL -Wno-WIDTHTRUNC -Wno-WIDTHEXPAND -Wno-INITIALDLY -Wno-VARHIDDEN \
        --timing --top-module tb_link rtl/common/reset_sync.v rtl/common/cdc_fifo.v \
        rtl/common/reg_xing.v rtl/link/*.v tb/models/prim_link.v tb/link/link_source.v \
        tb/link/tb_link.v > "$build/lint_tb_link.log" 2>&1; then
    echo "FAIL lint tb_link"; cat "$build/lint_tb_link.log"; failures=$((failures + 1))
fi

# run_case RTL_DIR NAME [PARAM=VALUE ...]: writes NAME.log and NAME.result
run_case() {
    local rtl=$1 name=$2
    shift 2
    local params="" plusargs=""
    for p in "$@"; do
        case $p in
            +*) plusargs="$plusargs $p" ;;
            *) params="$params -Ptb_link.$p" ;;
        esac
    done
    local log="$build/$name.log"
    if ! iverilog -g2005 -Wall -Wno-timescale $params -o "$build/$name.vvp" rtl/common/reset_sync.v \
            rtl/common/cdc_fifo.v rtl/common/reg_xing.v "$rtl"/link_*.v tb/models/prim_link.v \
            tb/link/link_source.v tb/link/tb_link.v > "$log" 2>&1 || [ -s "$log" ]; then
        echo "FAIL $name: compile" > "$build/$name.result"; return
    fi
    local start=$(date +%s)
    timeout 900 vvp -n "$build/$name.vvp" $plusargs >> "$log" 2>&1
    local rc=$?
    local took=$(( $(date +%s) - start ))
    if [ $rc -ne 0 ]; then
        echo "FAIL $name: simulator exit $rc" > "$build/$name.result"
    elif grep -q "^PASS tb_link" "$log" && ! grep -q "^FAIL\|^ERROR" "$log"; then
        echo "pass $name (${took} s): $(grep '^tb_link ' "$log")" > "$build/$name.result"
    else
        echo "FAIL $name: $(grep '^ERROR\|^FAIL' "$log" | head -n 3 | tr '\n' ' ')" > "$build/$name.result"
    fi
}

# plant NAME FILE OLD NEW: copy of rtl/link with one fault
plant() {
    local name=$1 file=$2 old=$3 new=$4
    local dir="$build/fault_$name"
    rm -rf "$dir"; mkdir -p "$dir"; cp rtl/link/*.v "$dir/"
    python3 - "$dir/$file" "$old" "$new" <<'PY'
import sys
path, old, new = sys.argv[1:4]
text = open(path).read()
if text.count(old) != 1:
    sys.exit("fault site found %d times" % text.count(old))
open(path, "w").write(text.replace(old, new))
PY
}

cases=(
    "plus100|rtl/link|PPM=100 SKEW_PS=150"
    "minus100|rtl/link|PPM=-100 SKEW_PS=0 SEED=2"
    "drift|rtl/link|PPM=0 DRIFT_PPM=100 SKEW_PS=300 SEED=3"
    "wide_skew|rtl/link|PPM=50 SKEW_PS=400 SEED=4 +delayf_step_ps=20"
)

faults=0
if plant crc_poly link_frame.v "32'h04C11DB7" "32'h04C11DB6"; then
    cases+=("fault_crc_poly|$build/fault_crc_poly|PPM=100"); faults=$((faults + 1)); fi
if plant no_room_check link_frame.v "writing     <= fits;" "writing     <= 1'b1;"; then
    cases+=("fault_no_room_check|$build/fault_no_room_check|PPM=100"); faults=$((faults + 1)); fi
if plant no_reset_event link_frame.v "event_pending      <= 3'b001;" "event_pending      <= 3'b000;"; then
    cases+=("fault_no_reset_event|$build/fault_no_reset_event|PPM=100"); faults=$((faults + 1)); fi
if plant blind_monitor link_monitor.v "if (window_end && !window_good) begin" "if (1'b0) begin"; then
    cases+=("fault_blind_monitor|$build/fault_blind_monitor|PPM=100"); faults=$((faults + 1)); fi
if [ $faults -ne 4 ]; then echo "FAIL: a fault could not be planted"; failures=$((failures + 1)); fi

export -f run_case
export build
printf '%s\n' "${cases[@]}" | xargs -P "$jobs" -I{} bash -c \
    'IFS="|" read -r name rtl params <<< "{}"; run_case "$rtl" "$name" $params'

for entry in "${cases[@]}"; do
    name=${entry%%|*}
    if [ ! -s "$build/$name.result" ]; then
        echo "FAIL $name: no result"; failures=$((failures + 1)); continue
    fi
    result=$(cat "$build/$name.result")
    case $name in
        fault_*)
            if [[ $result == pass* ]]; then
                echo "FAIL $name: not caught"; failures=$((failures + 1))
            else
                echo "caught $name: $(grep -m1 '^ERROR\|^FAIL' "$build/$name.log")"
            fi ;;
        *)
            echo "$result"
            [[ $result == pass* ]] || failures=$((failures + 1)) ;;
    esac
done

echo "link: $failures failures"
[ $failures -eq 0 ]
