#!/bin/bash
# Full-length Verilator run of fbp_core
#   run.sh [rotations] [harness options]   the full geometry (default 4 rotations)
#   run.sh check                           the harness on the mid and fan_mid cases, and each of its checks failing once
#   run.sh prepare                         only the stimulus and the simulator, before runs side by side
# FANBEAM=1 runs the fan-beam upgrade image on fan rows of 1,440 views (stimulus in stim_fan).
# Harness options: --proc-mhz F --mem-mhz F --mem-slow-mhz F --mem-window-us W --link-ppm P --rx-ppm P
#                  --row-period-us T --limit-ms T --expect-overrun --inject-stall PERCENT
#                  --last-view-bound-ms T --read-slots N
# THREADS (default 1) sets Verilator's threads, NAME the log's name and BUILD_DIR the folder
# (default build/long) that holds the simulators, the stimulus and the logs.
# Exits nonzero when the build or the stimulus fails, the harness crashes,
# an image differs from the model, or an overrun or latency target is missed.
set -u
root=$(cd "$(dirname "$0")/../.." && pwd)
threads=${THREADS:-1}
fanbeam=${FANBEAM:-0}
mkdir -p "${BUILD_DIR:-$root/build/long}" || exit 1
build=$(cd "${BUILD_DIR:-$root/build/long}" && pwd)

rtl=$(ls "$root"/rtl/common/*.v "$root"/rtl/front/*.v "$root"/rtl/filter/*.v "$root"/rtl/bp/*.v \
         "$root"/rtl/mem/*.v "$root"/rtl/net/*.v "$root"/rtl/seq/*.v "$root"/rtl/flash/*.v \
         "$root"/rtl/fan/*.v "$root"/rtl/rebin/*.v "$root"/rtl/top/fbp_core.v "$root"/tb/models/prim_netlist.v)

# build_sim DIR [-Gparameters]: rebuilt when a source is newer than the simulator
build_sim() {
    local obj=$1
    shift
    local stale=0
    [ -x "$obj/Vfbp_core" ] || stale=1
    for f in $rtl "$root/tb/long/tb_long.cpp"; do
        [ "$f" -nt "$obj/Vfbp_core" ] && stale=1
    done
    [ $stale = 0 ] && return 0
    echo "building $obj/Vfbp_core"
    verilator --cc --exe --build -j 2 -O2 --x-assign fast --x-initial fast --threads "$threads" \
        -Wno-fatal -Wno-lint -Wno-style --top-module fbp_core -GFAST_SIM=1 "$@" \
        -I"$root/rtl/include" -I"$root/rtl/filter" \
        -CFLAGS -O2 -MAKEFLAGS "OPT_FAST=-O2 OPT_SLOW=-O1 OPT_GLOBAL=-O2" \
        --Mdir "$obj" -o Vfbp_core $rtl "$root/tb/long/tb_long.cpp" > "$obj.build.log" 2>&1 \
        || { echo "FAIL: build, see $obj.build.log"; return 1; }
}

# run_sim SIMULATOR NAME [harness options]; status 0 only on RESULT PASS
run_sim() {
    local sim=$1 name=$2
    shift 2
    # the filter reads its twiddle tables as rtl/filter/twiddle_*.hex
    (cd "$root" && "$sim" --log "$build/$name.log" "$@") > "$build/$name.out" 2>&1
    local status=$?
    if [ $status -ge 128 ]; then
        echo "$name: the harness crashed (status $status), see $build/$name.out"
        return 1
    fi
    if [ $status -ne 0 ] || ! grep -q "^RESULT PASS" "$build/$name.out"; then
        echo "$name: FAIL (status $status): $(grep -E '^(MISS|FATAL)' "$build/$name.out" | head -3 | tr '\n' ' ')"
        return 1
    fi
    echo "$name: PASS"
}

if [ "${1:-}" = check ]; then
    build_sim "$build/obj_mid" -GDET_ROWS=2 -GVIEWS=32 -GCHANNELS=96 -GPAD=16 -GFFT_LOG2=8 -GIMAGE=64 \
        -GBLOCK=32 || exit 1
    sim=$build/obj_mid/Vfbp_core
    python3 "$root/tb/long/case_to_stimulus.py" "$root/tests/cases/mid" --out "$build/stim_mid" > /dev/null \
        || { echo "FAIL: cannot convert tests/cases/mid"; exit 1; }
    rm -rf "$build/stim_mid_bad"
    cp -r "$build/stim_mid" "$build/stim_mid_bad"
    python3 -c "import sys; f = open(sys.argv[1], 'r+b'); f.seek(1000); b = f.read(1); f.seek(1000); f.write(bytes([b[0] ^ 1]))" \
        "$build/stim_mid_bad/expected.bin"
    failed=0
    run_sim "$sim" check_mid --stimulus "$build/stim_mid" --rotations 2 || failed=1
    run_sim "$sim" check_mid_inject --stimulus "$build/stim_mid" --rotations 2 --inject-stall 20 || failed=1

    # every one of these must fail
    while read -r name options; do
        if run_sim "$sim" "$name" --stimulus "$build/stim_mid" --rotations 2 $options > /dev/null; then
            echo "$name: passed, but must fail"
            failed=1
        else
            echo "$name: fails as it must ($(grep -E '^(MISS|ERROR|FATAL)' "$build/$name.out" | head -1))"
        fi
    done <<'EOF'
bad_overrun      --expect-overrun
bad_latency      --latency-target-ms 0.2
bad_trcd         --trcd 4
bad_trp          --trp 4
bad_refresh      --refresh-limit 1000
bad_stimulus     --stimulus /nonexistent
bad_mem_mhz      --mem-mhz 0
bad_mem_slow     --mem-slow-mhz -20
bad_inject_high  --inject-stall 100
bad_inject_low   --inject-stall -1
EOF
    if run_sim "$sim" bad_image --stimulus "$build/stim_mid_bad" --rotations 2 > /dev/null; then
        echo "bad_image: passed, but must fail"
        failed=1
    else
        echo "bad_image: fails as it must ($(grep -E '^MISMATCH' "$build/bad_image.out" | head -1))"
    fi

    # fan_mid: 24-view ring, frames no closer than the case's 724 link_clk cycles
    build_sim "$build/obj_fan_mid" -GDET_ROWS=2 -GVIEWS=32 -GCHANNELS=96 -GPAD=16 -GFFT_LOG2=8 -GIMAGE=64 \
        -GBLOCK=32 -GFANBEAM=1 -GRING_VIEWS=24 -GFILTER_TIME=1439 -GLATE_BOUND=4323 || exit 1
    sim=$build/obj_fan_mid/Vfbp_core
    python3 "$root/tb/long/case_to_stimulus.py" "$root/tests/cases/fan_mid" --out "$build/stim_fan_mid" > /dev/null \
        || { echo "FAIL: cannot convert tests/cases/fan_mid"; exit 1; }
    rm -rf "$build/stim_fan_mid_bad" "$build/stim_fan_mid_table"
    cp -r "$build/stim_fan_mid" "$build/stim_fan_mid_bad"
    cp -r "$build/stim_fan_mid" "$build/stim_fan_mid_table"
    python3 -c "import sys; f = open(sys.argv[1], 'r+b'); f.seek(1000); b = f.read(1); f.seek(1000); f.write(bytes([b[0] ^ 1]))" \
        "$build/stim_fan_mid_bad/expected.bin"
    # schedule entry 1 made a copy of entry 0, which rule 1 refuses
    python3 -c "
import sys
import numpy as np
regs = np.fromfile(sys.argv[1], dtype='<u4').reshape(-1, 2)
schedule = np.flatnonzero(regs[:, 0] == 0x40000)[0]
regs[schedule + 1, 1] = regs[schedule, 1]
regs.tofile(sys.argv[1])" "$build/stim_fan_mid_table/regs.bin" || { echo "FAIL: cannot plant the table fault"; exit 1; }
    fan_options="--rotations 2 --row-period-us 7.24 --last-view-bound-ms 0.061"
    run_sim "$sim" check_fan_mid --stimulus "$build/stim_fan_mid" $fan_options || failed=1
    run_sim "$sim" check_fan_mid_inject --stimulus "$build/stim_fan_mid" $fan_options --inject-stall 20 || failed=1
    while read -r name stimulus options; do
        if run_sim "$sim" "$name" --stimulus "$build/$stimulus" $fan_options $options > /dev/null; then
            echo "$name: passed, but must fail"
            failed=1
        else
            echo "$name: fails as it must ($(grep -E '^(MISMATCH|MISS|ERROR|FATAL)' "$build/$name.out" | head -1))"
        fi
    done <<'EOF'
bad_fan_image       stim_fan_mid_bad
bad_fan_tables      stim_fan_mid_table
bad_fan_read_slots  stim_fan_mid        --read-slots 1
bad_fan_last_view   stim_fan_mid        --last-view-bound-ms -1
bad_fan_overrun     stim_fan_mid        --expect-overrun
EOF
    [ $failed = 0 ] && echo "PASS: check" || echo "FAIL: check"
    exit $failed
fi

if [ "$fanbeam" = 1 ]; then
    sim_dir=$build/obj_fan_t$threads
    build_sim "$sim_dir" -GFANBEAM=1 || exit 1
    stimulus=$build/stim_fan
    generator_options=--fanbeam
else
    sim_dir=$build/obj_t$threads
    build_sim "$sim_dir" || exit 1
    stimulus=$build/stim
    generator_options=
fi

# stimulus from the model, made again whenever the model or the formats change
stale=0
[ -f "$stimulus/stimulus.txt" ] || stale=1
for f in "$root"/model/*.py "$root/rtl/include/fbp_fixed.vh" "$root/tb/long/make_stimulus.py"; do
    [ "$f" -nt "$stimulus/stimulus.txt" ] && stale=1
done
if [ $stale = 1 ]; then
    echo "making the stimulus in $stimulus (about 8 minutes)"
    python3 "$root/tb/long/make_stimulus.py" $generator_options --out "$stimulus" --rotations 4 --checked 4 \
        > "$stimulus.log" 2>&1 || { echo "FAIL: stimulus, see $stimulus.log"; exit 1; }
fi
[ "${1:-}" = prepare ] && exit 0

rotations=${1:-4}
[ $# -gt 0 ] && shift
name=${NAME:-run_r${rotations}}
run_sim "$sim_dir/Vfbp_core" "$name" --rotations "$rotations" --stimulus "$stimulus" "$@"
status=$?
grep -E "^(===|sdram|whole run|rotation [0-9]+:|images:|rotations complete|overrun run|stall injector|link:|host:|fan-beam|memory|MISS|RESULT|ERROR|FATAL|simulation speed)" \
    "$build/$name.out" | head -120
exit $status
