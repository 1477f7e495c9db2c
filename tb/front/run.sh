#!/bin/bash
# Lint and run the front end testbench, then check that each planted fault is caught.
# Usage: tb/front/run.sh [build directory]. Exits nonzero on any failure.
set -u
cd "$(dirname "$0")/../.."
build=${1:-build/seq/front}
mkdir -p "$build"
failures=0

for tool in verilator iverilog vvp timeout python3; do
    if ! command -v $tool > /dev/null; then
        echo "FAIL: $tool not found"
        exit 1
    fi
done

if ! verilator --lint-only -Wall -Wno-DECLFILENAME -Wno-UNUSEDPARAM rtl/front/front_top.v \
        > "$build/lint.log" 2>&1; then
    echo "FAIL lint front_top"; cat "$build/lint.log"; failures=$((failures + 1))
fi

# run_bench RTL NAME [PARAM=VALUE ...]: compile and run, print pass or FAIL
run_bench() {
    local rtl=$1 name=$2
    shift 2
    local params=""
    for p in "$@"; do params="$params -Ptb_front.$p"; done
    local log="$build/$name.log"
    if ! iverilog -g2005 -Wall -Wno-timescale -Wno-sensitivity-entire-array $params -o "$build/$name.vvp" \
            "$rtl" tb/front/tb_front.v > "$log" 2>&1 || [ -s "$log" ]; then
        echo "FAIL $name: compile"; cat "$log"; return 1
    fi
    timeout 600 vvp -n "$build/$name.vvp" >> "$log" 2>&1
    local rc=$?
    if [ $rc -ne 0 ]; then echo "FAIL $name: simulator exit $rc"; return 1; fi
    if grep -q "^PASS tb_front" "$log" && ! grep -q "^FAIL\|^ERROR\|^FRONT ERROR" "$log"; then
        echo "pass $name: $(grep '^PASS' "$log")"
        return 0
    fi
    echo "FAIL $name: $(grep '^ERROR\|^FRONT ERROR\|^FAIL' "$log" | head -n 3 | tr '\n' ' ')"
    return 1
}

run_bench rtl/front/front_top.v front || failures=$((failures + 1))
run_bench rtl/front/front_top.v front_rows3 DET_ROWS=3 CHANNELS=20 || failures=$((failures + 1))

plant() {
    local name=$1
    shift
    local copy="$build/fault_$name.v"
    if ! python3 - rtl/front/front_top.v "$copy" "$@" <<'PY'
import sys
source, copy = sys.argv[1:3]
edits = sys.argv[3:]
text = open(source).read()
for old, new in zip(edits[0::2], edits[1::2]):
    if text.count(old) != 1:
        sys.exit("fault site found %d times" % text.count(old))
    text = text.replace(old, new)
open(copy, "w").write(text)
PY
    then echo "FAIL fault $name: cannot plant"; failures=$((failures + 1)); return; fi
    if run_bench "$copy" "fault_$name" > "$build/fault_$name.result"; then
        echo "FAIL fault $name: not caught"; failures=$((failures + 1))
    elif grep -q "^FAIL fault_$name: compile" "$build/fault_$name.result"; then
        # a copy that does not build proves nothing about the bench
        echo "FAIL fault $name: the planted copy did not build"; failures=$((failures + 1))
    else
        echo "caught fault $name: $(grep -m1 '^FRONT ERROR\|^ERROR\|^FAIL' "$build/fault_$name.log")"
    fi
}

# rows of two rotations paired
plant pair_any_slot "wire a_partner   = a_valid & hdr_tag_q[28:24] == a_tag[28:24];" "wire a_partner   = a_valid;"
# a link event leaves row a waiting
plant no_lone_on_event "& (~lw_open | take & word_type == T_EVENT & (lw_data[0] | lw_data[2]));" "& ~lw_open;"
# truncating instead of rounding
plant no_rounding "wire signed [33:0] rounded = (product + 34'sd8192) >>> 14;" "wire signed [33:0] rounded = product >>> 14;"
# a short row b is not padded, so the filter never gets its pair
plant no_padding "fstate <= (mode == M_B | fan & mode == M_FAN) & channel != CHANNELS ? F_PAD : F_IDLE;
                        end
                    end" "fstate <= F_IDLE;
                        end
                    end"
# length errors not reported
plant length_ignored "row_end_status <= {lw_data[1] & ~too_long & channel == CHANNELS, lw_data[0]};" \
    "row_end_status <= {lw_data[1], lw_data[0]};"
# a pair starts while the lone row is still being sent
plant pair_beside_lone "end else if (a_partner) begin
                        if (sender_idle & ~b_busy & flt_ready) begin" "end else if (a_partner) begin
                        if (~b_busy & flt_ready) begin"
# a pair starts while the lone row's last samples are still on their way
plant no_sender_tail "wire sender_idle = sstate == S_IDLE & ~sender_tail;" "wire sender_idle = sstate == S_IDLE;"
# Holding b_busy low is not planted. Even without the flag no lone row can
# start before the last word of a row b has left the correction pipeline, so
# the check cannot fire.

# clamp bits of the correction: one below the low limit missed, the high
# limit itself taken as a clamp, pads of a short row counted
plant clip_low_edge "rounded > 34'sd32767 | rounded < -34'sd32768);" "rounded > 34'sd32767 | rounded < -34'sd32769);"
plant clip_high_edge "rounded > 34'sd32767 | rounded < -34'sd32768);" "rounded >= 34'sd32767 | rounded < -34'sd32768);"
plant clip_in_pads "corrected_clip <= ~p4_pad & (" "corrected_clip <= p4_pad | ("
plant clip_a_lost "flt_clip_a <= buffer_word[16];" "flt_clip_a <= 1'b0;"

echo "front: $failures failures"
[ $failures -eq 0 ]
