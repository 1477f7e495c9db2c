#!/bin/bash
# Checks that nextpnr places every SDRAM pin flop of mem_top in its IOLOGIC
set -eu
cd "$(dirname "$0")/../.."
out=${OUT:-build/mem/ioff}
mkdir -p $out
rm -f $out/pnr.log $out/mem_pins.json $out/mem_pins_routed.json
rtl=${RTL:-rtl/mem}
wrapper=${WRAPPER:-tb/mem/mem_pins.v}

# pins of the SDRAM, the clock and the reset, from the design constraints
grep -E '"(sdram_(cke|cs_n|ras_n|cas_n|we_n|ba|a|dqm|dq)(\[[0-9]+\])?|clk_25m|rst_n|led\[0\])"' constraints/fbp.lpf | grep -v FREQUENCY > $out/mem_pins.lpf
test -s $out/mem_pins.lpf

yosys -q -l $out/synth.log -p "read_verilog $rtl/mem_fifo.v $rtl/mem_wr_stage.v $rtl/mem_sdram.v $rtl/mem_top.v $wrapper; synth_ecp5 -top mem_pins; write_json $out/mem_pins.json"
nextpnr-ecp5 --85k --package CABGA554 --speed 8 --placer static --json $out/mem_pins.json \
  --lpf $out/mem_pins.lpf --freq 125 --write $out/mem_pins_routed.json --log $out/pnr.log > /dev/null 2>&1 || true
python3 tb/mem/ioff_count.py $out/mem_pins.json $out/mem_pins_routed.json $out/pnr.log
