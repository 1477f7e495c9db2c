#!/bin/bash
# bp_lane with its multiply in the DSP registers against the flop form, then planted faults it must catch; the argument is the build directory
set -u
cd "$(dirname "$0")/../.."
build=${1:-build/bp/lane}
mkdir -p "$build"
failures=0
. tb/bp/bench_common.sh

# run_bench MULT LANE NAME: prints pass or FAIL, returns nonzero on FAIL
run_bench() {
    local mult=$1 lane=$2 name=$3 log="$build/$3.log"
    # the multiplier's shift inputs are open on purpose, so port binding is not warned
    if ! iverilog -g2005 -Wall -Wno-portbind -Wno-timescale -Irtl/include -o "$build/$name.vvp" "$lane" "$mult" \
            rtl/bp/bp_hold.v rtl/bp/bp_ram.v tb/models/prim_netlist.v tb/bp/tb_lane.v > "$log" 2>&1 || [ -s "$log" ]; then
        echo "FAIL $name: compile"; cat "$log"; return 2
    fi
    timeout 300 vvp -n "$build/$name.vvp" >> "$log" 2>&1
    if grep -q "^PASS tb_lane" "$log" && ! grep -q "^ERROR\|^FAIL\|^FATAL" "$log"; then
        echo "pass $name: $(grep '^PASS' "$log")"
        return 0
    fi
    echo "FAIL $name: $(grep -m1 '^ERROR\|^FAIL\|^FATAL' "$log")"
    return 1
}

run_bench rtl/bp/bp_mult.v rtl/bp/bp_lane.v lane || failures=$((failures + 1))

# plant NAME FILE OLD NEW: the bench must fail on the changed copy of FILE
plant() {
    local name=$1 file=$2 old=$3 new=$4 copy="$build/fault_$1.v"
    if ! plant_copy "$file" "$copy" "$old" "$new"; then echo "FAIL fault $name: cannot plant"; failures=$((failures + 1)); return; fi
    if [ "$file" = rtl/bp/bp_lane.v ]; then
        run_bench rtl/bp/bp_mult.v "$copy" "fault_$name" > "$build/fault_$name.result"
    else
        run_bench "$copy" rtl/bp/bp_lane.v "fault_$name" > "$build/fault_$name.result"
    fi
    case $? in
        0) echo "FAIL fault $name: not caught"; failures=$((failures + 1)) ;;
        1) echo "caught fault $name: $(grep -m1 '^ERROR\|^FAIL' "$build/fault_$name.log")" ;;
        *) echo "FAIL fault $name: $(cat "$build/fault_$name.result")"; failures=$((failures + 1)) ;;
    esac
}

# the difference taken as unsigned
plant unsigned_difference rtl/bp/bp_mult.v ".SIGNEDA(1'b1)" ".SIGNEDA(1'b0)"
# the difference's sign not extended into A17
plant sign_not_extended rtl/bp/bp_mult.v ".A17(difference[16])" ".A17(1'b0)"
# two fraction bits swapped
plant fraction_swapped rtl/bp/bp_mult.v ".B1(fraction[1]), .B0(fraction[0])" ".B1(fraction[0]), .B0(fraction[1])"
# the multiplier fed one stage late
plant one_stage_late rtl/bp/bp_lane.v ".difference(diff_q), .fraction(frac_3)" ".difference(diff_4), .fraction(frac_4)"

echo "lane: $failures failures"
[ $failures -eq 0 ]
