#!/bin/bash
# Plants one fault at a time in a copy of the memory unit and requires the
# fan-beam clients' testbench to catch it with the expected message
# Usage: tb/mem/bad_fan.sh [build folder]
set -u
cd "$(dirname "$0")/../.."
out=${1:-build/mem/bad_fan}
mkdir -p "$out"
status=0

# plant LABEL FILE FROM TO: a copy of rtl/mem with one line changed
plant() {
  local label=$1 file=$2 from=$3 to=$4
  rm -rf "$out/rtl_$label"
  cp -r rtl/mem "$out/rtl_$label"
  if [ "$(grep -cF "$from" "$out/rtl_$label/$file")" != 1 ]; then
    echo "bad_fan: $label: line not found once in $file"
    status=1
    return 1
  fi
  FROM=$from TO=$to python3 -c 'import os,sys; p=sys.argv[1]; s=open(p).read(); open(p,"w").write(s.replace(os.environ["FROM"], os.environ["TO"]))' \
    "$out/rtl_$label/$file"
}

# expect LABEL CASE MESSAGE: the case must fail, and its log must hold MESSAGE
expect() {
  local label=$1 case=$2 message=$3
  if RTL="$out/rtl_$label" tb/mem/run_fan.sh "$out/$label" "$case" > "$out/$label.out" 2>&1; then
    echo "bad_fan: $label was not caught"
    status=1
  elif grep -qF "ERROR tb_fan: $message" "$out/$label"/case${case}_tco*.log; then
    echo "bad_fan: $label caught by case $case: $message"
  else
    echo "bad_fan: $label failed without the message '$message'"
    grep -h "FAIL tb_fan" "$out/$label"/case${case}_tco*.log
    status=1
  fi
}

plant report mem_fan_stage.v "wire       pass_note = ctrl_idle && note_ready;" "wire       pass_note = note_ready;" &&
  expect report 1 "fan row reported before its last burst's PRECHARGE"
plant ninth mem_fan_stage.v "(row_open && used != 4'd8)" "row_open" &&
  expect ninth 1 "DROPPED does not count the fan-row entries that the rules drop"
plant late_read mem_sdram.v "run_wait <= reads_after != 4'd0 ? run_len_m1 : 6'd0;" "run_wait <= reads_after != 4'd0 ? run_len_m1 + 6'd1 : 6'd0;" &&
  expect late_read 2 "gather READ missing in its cycle"
plant no_room mem_gather.v "assign access_valid = head_valid && head_seen && fits;" "assign access_valid = head_valid && head_seen;" &&
  expect no_room 2 "gather granted without room in the response buffer"
plant word_count mem_top.v "gather_words <= gather_words + (ret_gather && ret_kind != RET_START);" "gather_words <= gather_words + ret_gather;" &&
  expect word_count 3 "a fan-beam counter differs from the bench's count"
plant open_in_reset mem_fan_stage.v "assign in_ready = alive && !full[fill_half];" "assign in_ready = !full[fill_half];" &&
  expect open_in_reset 4 "a port is active during the memory reset"
plant cut_request mem_gather.v "wire       close_cut = take_start && open && runs != 5'd0;" "wire       close_cut = 1'b0;" &&
  expect cut_request 5 "gather access opens the wrong page, or out of order"
exit $status
