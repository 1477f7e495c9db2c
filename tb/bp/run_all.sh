#!/bin/sh
# bp_top regression: reduced geometries, then planted faults that must be caught
# usage: tb/bp/run_all.sh [full]
root=$(cd "$(dirname "$0")/../.." && pwd)
cd "$root" || exit 1
run="python3 tb/bp/run_bp.py"
log=build/bp/run_all.log
mkdir -p build/bp
: > $log
failed=0

pass() {
    name=$1
    shift
    if $run --name "$name" "$@" >> $log 2>&1 && tail -1 $log | grep -q "^PASS $name"; then
        echo "pass      $name"
    else
        echo "FAIL      $name"
        failed=1
    fi
}

caught() {
    name=$1
    shift
    if $run --name "$name" "$@" >> $log 2>&1; then
        echo "MISSED    $name (planted fault passed)"
        failed=1
    elif tail -1 $log | grep -q "^FAIL $name"; then
        echo "caught    $name"
    else
        echo "FAIL      $name (did not run to a verdict)"
        failed=1
    fi
}

pass small_mixed  --geometry small --slices 4 --idle 0,0,100,0 --seed 3 --stale 0.1 --generations 3 --sink 0.2
pass mid_mixed    --geometry mid --slices 3 --idle 0,500,0 --seed 2 --stale 0.05 --generations 4 --sink 0.3 --response 0.5
pass mid_reset    --geometry mid --slices 3 --seed 8 --reset-at 150 --stale 0.02
pass mid_slow     --geometry mid --slices 2 --seed 7 --sink 0.05
pass row768       --geometry row768 --slices 2 --idle 0,200 --seed 4 --stale 0.02 --generations 2

# planted faults
rm -rf build/bp/planted_round build/bp/planted_stale
cp -r rtl/bp build/bp/planted_round
cp -r rtl/bp build/bp/planted_stale
sed -i "s/+ 30'sd8 +/+ 30'sd0 +/" build/bp/planted_round/bp_lane.v
sed -i "s/else if (take \&\& rsp_type == 4'd1 \&\& seg_rsp_data\[3:0\] == gen_q) begin/else if (take \&\& rsp_type == 4'd1) begin/" \
    build/bp/planted_stale/bp_loader.v
if cmp -s rtl/bp/bp_lane.v build/bp/planted_round/bp_lane.v || cmp -s rtl/bp/bp_loader.v build/bp/planted_stale/bp_loader.v; then
    echo "FAIL      a planted fault did not apply"
    failed=1
fi
caught planted_round --geometry small --slices 1 --rtl build/bp/planted_round
caught planted_stale --geometry mid --slices 2 --seed 2 --stale 0.05 --generations 4 --rtl build/bp/planted_stale
caught planted_r3    --geometry mid --slices 2 --seed 7 --sink 0.05 --overstate-free 300
caught no_response   --geometry small --slices 1 --response 0

if [ "$1" = full ]; then
    pass full_back_to_back --geometry full --slices 2 --seed 5
    pass full_idle         --geometry full --slices 2 --idle 0,1000 --seed 6 --stale 0.01 --generations 2
fi

grep -h "^lane cycles" $log > /dev/null || failed=1
[ $failed = 0 ] && echo "bp regression passed" || echo "bp regression FAILED"
exit $failed
