#!/bin/bash
# Network unit testbench, once with eth_rx_clk 100 ppm fast and once 100 ppm
# slow, side by side. Fails unless every run builds and prints its PASS line
# with no error.
# Usage: tb/net/run.sh [build directory], IMAGES="16 32" for more image sizes.
set -u
build=${1:-build/net}
mkdir -p "$build"
sources="tb/net/net_tb.v tb/models/prim_rgmii.v rtl/net/*.v rtl/common/cdc_fifo.v rtl/common/reg_xing.v rtl/common/reset_sync.v"

# one image size and clock offset; its verdict goes to NAME.result
run_one() {
    local image=$1 ppm=$2
    local name="net_tb_${image}_${ppm}"
    rm -f "$build/$name.result"
    if ! iverilog -g2005 -s net_tb -Pnet_tb.IMAGE=$image -Pnet_tb.PPM=$ppm \
            -o "$build/$name.vvp" $sources > "$build/$name.build.log" 2>&1; then
        echo "FAIL $name: does not build, see $build/$name.build.log" > "$build/$name.result"
        return
    fi
    timeout ${TIMEOUT:-1800} vvp -n "$build/$name.vvp" > "$build/$name.log" 2>&1
    if grep -q "^PASS net_tb IMAGE=$image PPM=$ppm\$" "$build/$name.log" \
            && ! grep -q "ERROR\|FAIL" "$build/$name.log"; then
        echo "PASS $name" > "$build/$name.result"
    else
        echo "FAIL $name, see $build/$name.log" > "$build/$name.result"
    fi
}

for image in ${IMAGES:-16}; do
    for ppm in 100 -100; do
        run_one $image $ppm &
    done
    wait
done

status=0
for image in ${IMAGES:-16}; do
    for ppm in 100 -100; do
        name="net_tb_${image}_${ppm}"
        if [ -f "$build/$name.result" ]; then
            cat "$build/$name.result"
        else
            echo "FAIL $name: no result"
        fi
        grep -q "^PASS" "$build/$name.result" 2> /dev/null || status=1
    done
done
exit $status
