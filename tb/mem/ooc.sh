#!/bin/bash
# Out-of-context place and route of mem_top at 166 MHz, seeds given as arguments
set -eu
cd "$(dirname "$0")/../.."
out=build/mem
mkdir -p $out

# The I/O flops can only be packed against real pins, so their syn_useioff
# attribute is dropped for this run and they are timed as fabric flops.
yosys -q -l $out/mem_top_synth.log -p "read_verilog rtl/mem/mem_fifo.v rtl/mem/mem_wr_stage.v rtl/mem/mem_sdram.v rtl/mem/mem_top.v; synth_ecp5 -top mem_top; setattr -unset syn_useioff; write_json $out/mem_top.json"

for seed in "${@:-1}"; do
  nextpnr-ecp5 --85k --package CABGA554 --speed 8 --out-of-context --placer static \
    --json $out/mem_top.json --freq 166 --seed "$seed" \
    --report $out/mem_top_report_$seed.json --log $out/mem_top_pnr_$seed.log > /dev/null 2>&1 &
done
wait

status=0
for seed in "${@:-1}"; do
  python3 tb/mem/ooc_figures.py $out/mem_top_report_$seed.json $out/mem_top_pnr_$seed.log 166 || status=1
done
exit $status
