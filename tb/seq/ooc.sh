#!/bin/sh
# Out-of-context synthesis, placement and routing of seq_top or front_top at 120 MHz
# usage: tb/seq/ooc.sh seq_top|front_top SEED
set -e
top=$1
seed=${2:-1}
root=$(cd "$(dirname "$0")/../.." && pwd)
out=${OOC_OUT:-$root/build/seq}
mkdir -p "$out"
cd "$root"

case $top in
    seq_top) source=rtl/seq/seq_top.v ;;
    front_top) source=rtl/front/front_top.v ;;
    *) echo "unknown top $top" >&2; exit 1 ;;
esac

if [ ! -s "$out/$top.json" ] || [ "$source" -nt "$out/$top.json" ]; then
    yosys -q -l "$out/${top}_yosys.log" -p "read_verilog $source; synth_ecp5 -top $top -json $out/$top.json; \
        tee -o $out/${top}_stat.txt stat"
fi

nextpnr-ecp5 --85k --package CABGA554 --speed 8 --out-of-context --placer static \
    --json "$out/$top.json" --freq 120 --seed "$seed" \
    --report "$out/${top}_s${seed}_report.json" --log "$out/${top}_s${seed}_pnr.log" > /dev/null 2>&1 || {
    echo "FAIL: nextpnr on $top seed $seed, see $out/${top}_s${seed}_pnr.log" >&2
    exit 1
}
grep -E "Max frequency for clock|Device utilisation|TRELLIS_COMB:|TRELLIS_FF:|DP16KD:|MULT18X18D:" \
    "$out/${top}_s${seed}_pnr.log" | tail -n 8
