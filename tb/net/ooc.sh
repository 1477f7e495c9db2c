#!/bin/sh
# Out-of-context synthesis, place and route of net_top at 166 MHz on both
# clocks, one seed per process. Prints Fmax per seed and clock, and fails if
# a seed does not finish, a clock is missing from its log, or a clock misses.
# Usage: tb/net/ooc.sh [seed ...], default seeds 1 2
set -u
build=build/net
mkdir -p "$build"
seeds=${*:-1 2}
sources="rtl/net/net_crc32.v rtl/net/net_rx_mac.v rtl/net/net_rx_parse.v rtl/net/net_bridge.v"
sources="$sources rtl/net/net_regs.v rtl/net/net_mdio.v rtl/net/net_image.v rtl/net/net_tx.v"
sources="$sources rtl/net/net_top.v rtl/common/cdc_fifo.v"

yosys -q -l "$build/yosys.log" -p "read_verilog $sources; synth_ecp5 -top net_top -json $build/net_top.json;
                                   tee -q -o $build/net_top_stat.txt stat" > /dev/null || {
    echo "FAIL synthesis, see $build/yosys.log"; exit 1; }

for seed in $seeds; do
    rm -f "$build/net_top_pnr_s$seed.log"
    nextpnr-ecp5 --85k --package CABGA554 --speed 8 --out-of-context --placer static --seed "$seed" \
        --json "$build/net_top.json" --freq 166 --report "$build/net_top_report_s$seed.json" \
        --log "$build/net_top_pnr_s$seed.log" > /dev/null 2>&1 &
done
wait

status=0
for seed in $seeds; do
    log="$build/net_top_pnr_s$seed.log"
    for clock in clk rx_clk; do
        line=$(grep "Max frequency for clock *'$clock'" "$log" 2>/dev/null | tail -n 1)
        case "$line" in
            *PASS*) echo "seed $seed $clock: $(echo "$line" | sed 's/.*: \([0-9.]* MHz\).*/\1/') pass" ;;
            *FAIL*) echo "seed $seed $clock: $(echo "$line" | sed 's/.*: \([0-9.]* MHz\).*/\1/') FAIL"; status=1 ;;
            *)      echo "seed $seed $clock: no result, see $log"; status=1 ;;
        esac
    done
done
grep -E "^Info:[[:space:]]+(TRELLIS_COMB|TRELLIS_FF|TRELLIS_RAMW|DP16KD):" "$build/net_top_pnr_s$(echo $seeds | cut -d' ' -f1).log" 2>/dev/null | sed 's/^Info: *//'
exit $status
