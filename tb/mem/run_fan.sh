#!/bin/bash
# Runs the fan-beam clients' testbench, every case at both I/O corners
# Usage: tb/mem/run_fan.sh [build folder] [case ...]; RTL=dir takes the design from another folder
set -u
cd "$(dirname "$0")/../.."
rtl=${RTL:-rtl/mem}
out=${1:-build/mem/fan}
shift || true
# the long case first
cases=${*:-"3 1 2 4 5"}
jobs=${FAN_JOBS:-3}
mkdir -p "$out"

for file in mem_fifo mem_wr_stage mem_fan_stage mem_gather mem_sdram mem_top; do
  if [ ! -f "$rtl/$file.v" ]; then
    echo "FAIL tb_fan: $rtl/$file.v missing"
    exit 1
  fi
done

# the budget's two corners: tCO 2.5 ns with 0.3 ns traces, and 4.0 ns with 0.5 ns
runs=""
for c in $cases; do
  runs="$runs $c:2.5:0.3 $c:4.0:0.5"
done

run_one() {
  local c=${1%%:*} rest=${1#*:}
  local tco=${rest%%:*} flight=${rest#*:}
  local name=case${c}_tco${tco}
  rm -f "$out/$name.vvp" "$out/$name.log"
  if ! iverilog -g2005 -o "$out/$name.vvp" -Ptb_fan.CASE=$c -Ptb_fan.T_CO=$tco -Ptb_fan.FLIGHT=$flight \
      tb/mem/tb_fan.v tb/mem/sdram_pair.v \
      "$rtl/mem_fifo.v" "$rtl/mem_wr_stage.v" "$rtl/mem_fan_stage.v" "$rtl/mem_gather.v" \
      "$rtl/mem_sdram.v" "$rtl/mem_top.v" > "$out/$name.log" 2>&1; then
    echo "FAIL tb_fan case $c, tCO $tco ns: does not compile, see $out/$name.log"
    return
  fi
  timeout 1500 vvp -n "$out/$name.vvp" >> "$out/$name.log" 2>&1
  # the run counts only with its own result line
  grep -E "^(PASS|FAIL) tb_fan case $c " "$out/$name.log" | tail -n 1 | grep . ||
    echo "FAIL tb_fan case $c, tCO $tco ns: no result line, see $out/$name.log"
}
export -f run_one
export out rtl

printf '%s\n' $runs | xargs -P "$jobs" -I{} bash -c 'run_one {}' | tee "$out/results.txt"
total=$(echo $runs | wc -w)
passed=$(grep -c "^PASS tb_fan" "$out/results.txt")
echo "tb_fan: $passed of $total runs passed"
[ "$passed" -eq "$total" ]
