#!/bin/bash
# Lint and run the sequencer testbench, then check that each planted fault is caught.
# Usage: tb/seq/run.sh [build directory]. Exits nonzero on any failure.
set -u
cd "$(dirname "$0")/../.."
build=${1:-build/seq/unit}
mkdir -p "$build"
failures=0

for tool in verilator iverilog vvp timeout python3; do
    if ! command -v $tool > /dev/null; then
        echo "FAIL: $tool not found"
        exit 1
    fi
done

if ! verilator --lint-only -Wall -Wno-DECLFILENAME -Wno-UNUSEDPARAM rtl/seq/seq_top.v \
        > "$build/lint.log" 2>&1; then
    echo "FAIL lint seq_top"; cat "$build/lint.log"; failures=$((failures + 1))
fi

# run_bench RTL NAME: compile and run, print pass or FAIL
run_bench() {
    local rtl=$1 name=$2
    local log="$build/$name.log"
    if ! iverilog -g2005 -Wall -Wno-timescale -Wno-sensitivity-entire-array -o "$build/$name.vvp" \
            "$rtl" rtl/common/xing_start_gate.v tb/seq/tb_seq.v > "$log" 2>&1 || [ -s "$log" ]; then
        echo "FAIL $name: compile"; cat "$log"; return 1
    fi
    timeout 600 vvp -n "$build/$name.vvp" >> "$log" 2>&1
    local rc=$?
    if [ $rc -ne 0 ]; then echo "FAIL $name: simulator exit $rc"; return 1; fi
    if grep -q "^PASS tb_seq" "$log" && ! grep -q "^FAIL\|^ERROR\|^SEQ ERROR" "$log"; then
        echo "pass $name: $(grep '^PASS' "$log")"
        return 0
    fi
    echo "FAIL $name: $(grep '^ERROR\|^SEQ ERROR\|^FAIL' "$log" | head -n 3 | tr '\n' ' ')"
    return 1
}

run_bench rtl/seq/seq_top.v seq || failures=$((failures + 1))

# Planted faults: each copy of seq_top carries one fault (one or more edits),
# and the testbench must fail.
plant() {
    local name=$1
    shift
    local copy="$build/fault_$name.v"
    if ! python3 - rtl/seq/seq_top.v "$copy" "$@" <<'PY'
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
        echo "FAIL fault $name: the planted copy did not build"; failures=$((failures + 1))
    else
        echo "caught fault $name: $(grep -m1 '^ERROR\|^SEQ ERROR\|^FAIL' "$build/fault_$name.log")" \
            "($(awk '/^case/ { c = $0 } /^ERROR|^SEQ ERROR|^FAIL/ { print c == "" ? "before the cases" : c; exit }' "$build/fault_$name.log"))"
    fi
}

# rows lost after the link keep the rotation good, and readiness follows the
# last report instead of the count of rows written
plant lost_rows_ready \
    "ready_now[n4] = rot_state[n4] == RECV & ~rot_bad[n4] & written_full[n4];" \
    "ready_now[n4] = rot_state[n4] == RECV & ~rot_bad[n4] & rot_pending[n4] == 0 & rot_posted[n4] == 0;" \
    "        if (wr_lost)
            bad_set[wr_slot] = 1'b1;" ""
plant lost_row_kept_good "        if (wr_lost)
            bad_set[wr_slot] = 1'b1;" ""
# a link error drops the received rotation that is still being written
plant link_error_hits_received "        if ((link_drop | ~run) & fill_valid & ~recv_set) begin
            if (fill_done) begin
                late_now = late_now | link_drop;
                fill_stop = 1'b1;
            end else
                bad_set[fill] = 1'b1;
        end" "        if ((link_drop | ~run) & fill_valid & ~recv_set) begin
            if (fill_done) begin
                late_now = late_now | link_drop;
                fill_stop = 1'b1;
            end else
                bad_set[fill] = 1'b1;
        end
        if (link_drop)
            for (n3 = 0; n3 < SLOTS; n3 = n3 + 1)
                if (rot_state[n3] == RECV)
                    bad_set[n3] = 1'b1;"
# a slot retires while rows it posted are still to be reported
plant retire_with_posted "rot_pending[n4] == 0 & rot_posted[n4] == 0 & ~owns_area[n4]" \
    "rot_pending[n4] == 0 & ~owns_area[n4]"
# write reports from before a memory reset are counted
plant stale_reports "wire       rep_fresh = rep_epoch_q == epoch;" "wire       rep_fresh = 1'b1;"
# a memory close leaves the rotations in use good
plant memory_close_keeps_slots "if (mem_fall & rot_state[n3] != FREE)" "if (mem_fall & rot_state[n3] == ISSUED)"
# readiness flagged one report early
plant written_full_early "written_full[n12] <= rot_written[n12] == ROT_ROWS - 1;" \
    "written_full[n12] <= rot_written[n12] == ROT_ROWS - 2;"
# no overrun check on free areas
plant no_area_check "wire admit_ok = run & free_slot_found & free_count >= DET_ROWS & (~fan | rebin_room);" \
    "wire admit_ok = run & free_slot_found & (~fan | rebin_room);"
# table writes accepted while running
plant tables_while_running "reg_err <= ~stopped;" "reg_err <= 1'b0;"
# row room margin too small for the three words the registered compare misses,
# and no room check at all
plant room_margin_2 "room_q <= row_free >= ROW_ENTRIES + 3;" "room_q <= row_free >= ROW_ENTRIES + 2;"
plant room_margin_0 "room_q <= row_free >= ROW_ENTRIES + 3;" "room_q <= row_free >= ROW_ENTRIES;"
plant room_always "room_q <= row_free >= ROW_ENTRIES + 3;" "room_q <= 1'b1;"

echo "seq: $failures failures"
[ $failures -eq 0 ]
