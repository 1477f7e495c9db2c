#!/bin/bash
# Ramp filter unit testbench, then planted clamp faults that the hand-worked case must catch; the argument is the build directory
set -u
cd "$(dirname "$0")/../.."
build=${1:-build/filter/tb}
failures=0

python3 tb/filter/run_filter_tb.py --build "$build" || failures=$((failures + 1))

# the fan-beam upgrade's delay lines, of 6 entries in LUT RAM and of 14 and more in EBR
python3 tb/filter/run_filter_tb.py --build "$build/upgrade_lines" --flop-depth 6 --block-depth 14 fft64 fft1024 small mid \
    || failures=$((failures + 1))

# plant NAME FILE OLD NEW CASE: a copy of rtl/filter with one edit, run on a hand-worked case
plant() {
    local name=$1 file=$2 old=$3 new=$4 case_name=$5
    local copy="$build/planted_$name"
    rm -rf "$copy"
    cp -r rtl/filter "$copy"
    if ! python3 - "$copy/$file" "$old" "$new" <<'PY'
import sys
path, old, new = sys.argv[1:4]
text = open(path).read()
if text.count(old) != 1:
    sys.exit("fault site found %d times" % text.count(old))
open(path, "w").write(text.replace(old, new))
PY
    then
        echo "FAIL fault $name: cannot plant"; failures=$((failures + 1)); return
    fi
    if python3 tb/filter/run_filter_tb.py --build "$copy/run" --rtl "$copy" "$case_name" > "$copy/log.txt" 2>&1; then
        echo "FAIL fault $name: not caught"; failures=$((failures + 1))
    elif grep -q "^$case_name: FAIL, clamp reports or clamped samples differ from the hand-worked counts" "$copy/log.txt"; then
        echo "caught fault $name: $(grep -m1 '^  row' "$copy/log.txt")"
    else
        echo "FAIL fault $name: no verdict of the hand-worked check: $(grep -m1 FAIL "$copy/log.txt")"
        failures=$((failures + 1))
    fi
}

# low clamps of the stored sample not counted
plant stored_low filter_top.v "stored_clip = rounded > 19'sd32767 || rounded < -19'sd32768;" \
    "stored_clip = rounded > 19'sd32767 || rounded < -19'sd65536;" stored_hand
# stored counts of the two rows exchanged
plant stored_rows filter_top.v "stored_count_a + {19'd0, stored_events_q[1]};" "stored_count_a + {19'd0, stored_events_q[0]};" stored_hand
# stored clamps of row b flag row a too
plant stored_flag filter_top.v "sat_flag   <= send_row_q ? shared | (|report_b) : |report_a;" \
    "sat_flag   <= send_row_q ? shared | (|report_b) : |report_a | (|send_stored_b);" stored_hand
# butterfly sums that saturate not counted
plant butterfly_sum filter_butterfly.v "assign clamp = whole_sum[18] != whole_sum[17];" "assign clamp = 1'b0;" forward_hand
# real parts of the kernel products not counted
plant kernel_real filter_cmac.v "y_clamp <= {~(&rounded_re[TOP:17] || ~|rounded_re[TOP:17])," "y_clamp <= {1'b0," forward_hand

echo "filter: $failures failures"
[ $failures -eq 0 ]
