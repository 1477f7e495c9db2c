#!/bin/sh
# Out-of-context synthesis, placement and routing of bp_engine or bp_top at 120 MHz
# usage: tb/bp/ooc.sh bp_engine|bp_top SEED, MULT_REGS=1 for the upgrade's lanes (use its own OOC_OUT)
set -e
top=$1
seed=${2:-1}
root=$(cd "$(dirname "$0")/../.." && pwd)
out=${OOC_OUT:-$root/build/bp}
mkdir -p "$out"
cd "$root"

if [ ! -s "$out/$top.json" ] || [ -n "$(find rtl/bp -name '*.v' -newer "$out/$top.json")" ]; then
    case $top in
    bp_engine)
        yosys -q -l "$out/${top}_yosys.log" -p "read_verilog rtl/bp/bp_ram.v rtl/bp/bp_hold.v rtl/bp/bp_mult.v rtl/bp/bp_lane.v rtl/bp/bp_engine.v; \
            chparam -set PIXELS 4096 -set PIXEL_BITS 12 -set MULT_REGS ${MULT_REGS:-0} bp_engine; \
            synth_ecp5 -top bp_engine -json $out/$top.json; stat"
        ;;
    bp_top)
        yosys -q -l "$out/${top}_yosys.log" -p "read_verilog rtl/bp/*.v; \
            chparam -set IMAGE 512 -set BLOCK 128 -set VIEWS 720 -set STORED 800 -set MULT_REGS ${MULT_REGS:-0} bp_top; \
            synth_ecp5 -top bp_top -json $out/$top.json; stat"
        ;;
    *)
        echo "unknown top $top" >&2
        exit 1
        ;;
    esac
fi

nextpnr-ecp5 --85k --package CABGA554 --speed 8 --out-of-context --placer static \
    --json "$out/$top.json" --freq 120 --seed "$seed" \
    --report "$out/${top}_s${seed}_report.json" --detailed-timing-report --sdf "$out/${top}_s${seed}.sdf" --log "$out/${top}_s${seed}_pnr.log" > /dev/null 2>&1 || {
    echo "FAIL: nextpnr on $top seed $seed, see $out/${top}_s${seed}_pnr.log" >&2
    exit 1
}

python3 "$root/tb/bp/ooc_report.py" "$out/${top}_s${seed}_report.json" "$out/${top}_s${seed}_pnr.log"
