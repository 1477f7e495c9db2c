#!/bin/bash
# Runs the memory unit testbench; extra arguments are iverilog -P overrides,
# and RTL=dir takes the design from another folder
set -eu
cd "$(dirname "$0")/../.."
rtl=${RTL:-rtl/mem}
name=${NAME:-tb_mem}
out=build/mem/sim
mkdir -p $out
rm -f $out/$name.log $out/$name.vvp
params=""
for p in "$@"; do params="$params -Ptb_mem.$p"; done
iverilog -g2005 -o $out/$name.vvp $params tb/mem/tb_mem.v tb/mem/sdram_pair.v \
  $rtl/mem_fifo.v $rtl/mem_wr_stage.v $rtl/mem_sdram.v $rtl/mem_top.v
timeout 1200 vvp -n $out/$name.vvp > $out/$name.log 2>&1 || true
tail -n 23 $out/$name.log
# the run passes only on its own PASS line
grep -q "^PASS tb_mem" $out/$name.log
