#!/bin/sh
# Place and route of the whole design, one seed per process, side by side.
# A seed is skipped when its netlist, constraints, floorplan and options are unchanged,
# whether it passed or failed on them.
# usage: pnr.sh NETLIST LPF BUILD SEEDS [FLOORPLAN], placer options in PNR_OPTIONS
set -e
netlist=$1
lpf=$2
build=$3
seeds=$4
floorplan=${5:-constraints/floorplan.py}
if [ ! -f "$floorplan" ]; then
    echo "pnr: floorplan $floorplan not found"
    exit 2
fi

# The options string goes into every seed's stamp, so the shipping image's
# defaults must keep it byte for byte or its seeds run again.
options="--85k --package CABGA554 --speed 8 ${PNR_OPTIONS:---placer static} --pre-place $floorplan"
# the upgrade's floorplans build on the shipping one, and its variants on
# the upgrade's
floorplan_inputs=$floorplan
[ "$floorplan" != constraints/floorplan.py ] && floorplan_inputs="$floorplan constraints/floorplan.py"
case "$floorplan" in
    constraints/floorplan_fanbeam_*) floorplan_inputs="$floorplan_inputs constraints/floorplan_fanbeam.py" ;;
esac
mkdir -p "$build"
pids=""
for seed in $seeds; do
    dir="$build/seed$seed"
    mkdir -p "$dir"
    echo "$options --seed $seed" > "$dir/options"
    if flow/stamp.sh "$dir/inputs.sha" "$netlist" "$lpf" $floorplan_inputs "$dir/options" && [ -f "$dir/fbp_top.config" ]; then
        echo "pnr: seed $seed inputs unchanged, kept"
        continue
    fi
    # nextpnr gives the same result for the same netlist and seed, so a seed
    # that failed on these inputs is not run again by a later target
    if [ -z "${PNR_RETRY:-}" ] && [ -f "$dir/inputs.failed" ] \
        && [ "$(cat "$dir/inputs.failed")" = "$(cat "$dir/inputs.sha.new")" ]; then
        echo "pnr: seed $seed failed before on these inputs, not run again (PNR_RETRY=1 runs it)"
        continue
    fi
    (
        start=$(date +%s)
        status=0
        rm -f "$dir/routed.json" "$dir/floorplan_check.log"
        # The floorplan's fill table goes to standard output. A seed is stopped
        # after PNR_TIMEOUT seconds, the default 1.5 times the slowest seed of
        # the release run of 5abc686 (5,987 s with the simulations of make
        # full beside it), or when its log has not grown for PNR_STALL
        # seconds. The static placer's strict legalisation of that run's
        # seed 4 never ended and wrote nothing; it normally takes 22 s, and
        # the longest quiet stretch of a seed that routed was 206 s
        # (runs/release_1.0.md).
        rm -f "$dir/nextpnr.log"
        timeout "${PNR_TIMEOUT:-9000}" ${NEXTPNR:-nextpnr-ecp5} $options --seed "$seed" --json "$netlist" --lpf "$lpf" \
            --textcfg "$dir/fbp_top.config" --report "$dir/report.json" \
            --sdf "$dir/fbp_top.sdf" --write "$dir/routed.json" \
            --log "$dir/nextpnr.log" > "$dir/floorplan.log" 2>/dev/null &
        pid=$!
        size=-1
        quiet=0
        stalled=0
        while kill -0 "$pid" 2> /dev/null; do
            sleep "${PNR_POLL:-10}"
            now=$(wc -c 2> /dev/null < "$dir/nextpnr.log" || echo 0)
            if [ "$now" = "$size" ]; then
                quiet=$((quiet + ${PNR_POLL:-10}))
            else
                quiet=0
                size=$now
            fi
            if [ "$quiet" -ge "${PNR_STALL:-1800}" ] && [ "$stalled" -eq 0 ]; then
                stalled=1
                pkill -TERM -P "$pid" 2> /dev/null || true
                kill -TERM "$pid" 2> /dev/null || true
            fi
        done
        wait "$pid" || status=$?
        # nextpnr's own errors can end in 124 or 125 as well, so the stop is
        # told by its flag and not by the exit status
        [ "$stalled" -eq 1 ] && [ "$status" -eq 0 ] && status=1
        # a seed that misses timing still has its placement checked against the floorplan
        if [ -f "$dir/routed.json" ]; then
            python3 flow/check_floorplan.py --placed "$dir/routed.json" --floorplan "$floorplan" \
                > "$dir/floorplan_check.log" || status=1
        fi
        if [ "$status" -eq 0 ]; then
            mv "$dir/inputs.sha.new" "$dir/inputs.sha"
            echo "pnr: seed $seed done in $(( $(date +%s) - start )) s"
        else
            mv "$dir/inputs.sha.new" "$dir/inputs.failed"
            if [ "$stalled" -eq 1 ]; then
                echo "pnr: seed $seed stopped, its log unchanged for ${PNR_STALL:-1800} s"
            elif [ "$status" -eq 124 ] && [ $(( $(date +%s) - start )) -ge "${PNR_TIMEOUT:-9000}" ]; then
                echo "pnr: seed $seed stopped after ${PNR_TIMEOUT:-9000} s"
            fi
            echo "pnr: seed $seed failed, see $dir/nextpnr.log and $dir/floorplan_check.log"
        fi
    ) &
    pids="$pids $!"
done
for pid in $pids; do wait "$pid" || true; done
routed=0
for seed in $seeds; do
    if [ -f "$build/seed$seed/fbp_top.config" ]; then
        routed=$((routed + 1))
    else
        echo "pnr: seed $seed has no routed design"
    fi
done
# flow/summary.py judges the seeds; here only a run with nothing routed fails
[ "$routed" -gt 0 ]
