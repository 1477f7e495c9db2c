#!/bin/bash
# Plants one fault at a time and requires the matching check to fail
set -u
cd "$(dirname "$0")/../.."
bad=build/mem/bad
sim=build/mem/sim
mkdir -p $bad
status=0

# expect_fail LABEL MESSAGE LOG COMMAND...: the command must fail, and LOG
# (or its own output) must hold MESSAGE
expect_fail() {
  local label=$1 message=$2 log=$3; shift 3
  if "$@" > $bad/$label.out 2>&1; then
    echo "bad_inputs: $label was not caught"
    status=1
  elif grep -qF "$message" $bad/$label.out $log 2>/dev/null; then
    echo "bad_inputs: $label caught: $message"
  else
    echo "bad_inputs: $label failed without the message '$message'"
    status=1
  fi
}

# a copy of the design with one line changed
plant() {
  local label=$1 file=$2 from=$3 to=$4
  rm -rf $bad/rtl_$label
  cp -r rtl/mem $bad/rtl_$label
  grep -qF "$from" $bad/rtl_$label/$file || { echo "bad_inputs: $label: line not found"; status=1; return 1; }
  sed -i "s|$from|$to|" $bad/rtl_$label/$file
}

plant capture mem_sdram.v "parameter CAPTURE  = 5" "parameter CAPTURE  = 4" &&
  expect_fail capture "segment word has the wrong data" $sim/bad_capture.log env RTL=$bad/rtl_capture NAME=bad_capture tb/mem/run_tb.sh RUN_CYCLES=40000
plant report mem_top.v "wire        row_pop_note = ctrl_idle && row_head_valid" "wire        row_pop_note = row_head_valid" &&
  expect_fail report "row reported before all of its words were written" $sim/bad_report.log env RTL=$bad/rtl_report NAME=bad_report tb/mem/run_tb.sh RUN_CYCLES=40000
plant imgdone mem_top.v "wire        img_pop_note = ctrl_idle && img_head_valid" "wire        img_pop_note = img_head_valid" &&
  expect_fail imgdone "image END passed before all of its words were written" $sim/bad_imgdone.log env RTL=$bad/rtl_imgdone NAME=bad_imgdone tb/mem/run_tb.sh RUN_CYCLES=40000
plant grant mem_top.v "row_pop_access <= accept && arb_client == CLIENT_ROW;" "row_pop_access <= arb_client != CLIENT_IMGWR ? accept : 1'b0;" &&
  expect_fail grant "row descriptor popped is not the one granted" $sim/bad_grant.log env RTL=$bad/rtl_grant NAME=bad_grant tb/mem/run_tb.sh RUN_CYCLES=40000
plant idle mem_sdram.v "      idle_q <= becomes_idle;" "      idle_q <= state == ST_IDLE;" &&
  expect_fail idle "registered controller idle differs from its state" $sim/bad_idle.log env RTL=$bad/rtl_idle NAME=bad_idle tb/mem/run_tb.sh RUN_CYCLES=40000
plant refresh mem_sdram.v "localparam REFI      = 975;" "localparam REFI      = 9000;" &&
  expect_fail refresh "refresh overdue" $sim/bad_refresh.log env RTL=$bad/rtl_refresh NAME=bad_refresh tb/mem/run_tb.sh RUN_CYCLES=40000
plant trcd mem_sdram.v "if (next_step == 10'd3) begin" "if (next_step == 10'd2) begin" &&
  expect_fail trcd "tRCD violated" $sim/bad_trcd.log env RTL=$bad/rtl_trcd NAME=bad_trcd tb/mem/run_tb.sh RUN_CYCLES=40000
expect_fail shallow "row crossing overflow" $sim/bad_shallow.log env NAME=bad_shallow tb/mem/run_tb.sh RUN_CYCLES=40000 ROW_FIFO_DEPTH=256

# an inferred tristate on the data pins, which puts an inverter before T
sed 's|BB pad (.I(dq_o\[i\]), .T(dq_oe_n\[i\]), .O(dq_i\[i\]), .B(sdram_dq\[i\]));|assign sdram_dq[i] = dq_oe_n[i] ? 1'"'"'bz : dq_o[i]; assign dq_i[i] = sdram_dq[i];|' \
  tb/mem/mem_pins.v > $bad/mem_pins_tristate.v
if grep -q "assign sdram_dq" $bad/mem_pins_tristate.v; then
  expect_fail tristate "Failed to pack flipflop" $bad/ioff/pnr.log env WRAPPER=$bad/mem_pins_tristate.v OUT=$bad/ioff tb/mem/ioff_check.sh
else
  echo "bad_inputs: tristate: wrapper line not found"; status=1
fi
expect_fail no_report "cannot read the run" /dev/null python3 tb/mem/ooc_figures.py $bad/missing.json $bad/missing.log 166
exit $status
