#!/bin/sh
# Places rgmii_io against the RGMII and MDIO sites of constraints/fbp.lpf (or
# the LPF given second) and fails unless all eleven DDR cells are packed into
# IOLOGIC at their pins. Usage: tb/net/io_check.sh [build directory] [LPF]
set -u
build=${1:-build/net}/io_check
lpf=${2:-constraints/fbp.lpf}
mkdir -p "$build"
grep -E '"(rgmii_[a-z_]+(\[[0-9]\])?|mdio|mdc)"' "$lpf" | grep -v FREQUENCY > "$build/io_check.lpf"
echo 'FREQUENCY PORT "rgmii_rxc" 125 MHZ;' >> "$build/io_check.lpf"
yosys -q -p "read_verilog tb/net/io_check.v rtl/net/rgmii_io.v; synth_ecp5 -top io_check -json $build/io_check.json" \
    > "$build/yosys.log" 2>&1 || { echo "FAIL io_check: synthesis, see $build/yosys.log"; exit 1; }
nextpnr-ecp5 --85k --package CABGA554 --speed 8 --json "$build/io_check.json" --lpf "$build/io_check.lpf" \
    --log "$build/nextpnr.log" > /dev/null 2>&1 || { echo "FAIL io_check: nextpnr, see $build/nextpnr.log"; exit 1; }
cells=$(grep -c "IOLOGIC component phy_io\." "$build/nextpnr.log")
if [ "$cells" -eq 11 ]; then
    echo "PASS io_check: 11 DDR cells in IOLOGIC"
else
    echo "FAIL io_check: $cells of 11 DDR cells in IOLOGIC"
    exit 1
fi
