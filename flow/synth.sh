#!/bin/sh
# Synthesis of the whole design at full size, the shipping image or, with
# fanbeam as the second argument, the fan-beam upgrade in BUILD/fanbeam.
# Skipped when the content of every input equals that of the last
# successful run.
set -e
image=${2:-shipping}
case "$image" in
    shipping) build=${1:-build}/synth; upgrade="" ;;
    fanbeam) build=${1:-build}/fanbeam/synth; upgrade="rtl/fan/*.v rtl/rebin/*.v" ;;
    *) echo "synth: unknown image $image"; exit 2 ;;
esac
mkdir -p "$build"
rtl=$(ls rtl/common/*.v rtl/link/*.v rtl/front/*.v rtl/filter/*.v rtl/bp/*.v rtl/mem/*.v \
         rtl/net/*.v rtl/seq/*.v rtl/flash/*.v rtl/top/*.v $upgrade | tr "\n" " ")
top_parameters=""
[ "$image" = fanbeam ] && top_parameters="chparam -set FANBEAM 1 fbp_top"

# The upgrade is mapped to LUT4s alone. Its PFU multiplexers formed 12,000
# fixed clusters that nextpnr's legaliser could not seat at 79 % fill, and
# without them it needs 6,400 fewer LUT sites (runs/fanbeam_closure.md).
widelut=""
[ "$image" = fanbeam ] && widelut="-nowidelut"
# the base of the upgrade's LUT count is mapped the same way
widelut=${SYNTH_WIDELUT-$widelut}
# Stages that share the netlist check this stamp side by side, and one
# caught the file empty while another rewrote it, so it is replaced whole.
echo "$widelut" > "$build/mapping.$$"
mv -f "$build/mapping.$$" "$build/mapping"
data=$(ls rtl/*/*.hex 2>/dev/null || true)
if flow/stamp.sh "$build/inputs.sha" $rtl $data rtl/include/*.vh flow/synth.sh "$build/mapping" && [ -f "$build/fbp_top.json" ]; then
    echo "synth: inputs unchanged, keeping $build/fbp_top.json"
    exit 0
fi
start=$(date +%s)
yosys -l "$build/yosys.log" -q -p "
    read_verilog -Irtl/include -Irtl/filter $rtl
    $top_parameters
    hierarchy -top fbp_top
    synth_ecp5 -top fbp_top -noflatten $widelut
    tee -q -o $build/stat_units.txt stat
    flatten
    opt_clean
    tee -q -o $build/stat.txt stat
    write_json $build/fbp_top.json
" > /dev/null
mv "$build/inputs.sha.new" "$build/inputs.sha"
echo "synth: done in $(( $(date +%s) - start )) s, $build/fbp_top.json"
