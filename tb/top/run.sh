#!/bin/bash
# Top-level testbench runs: run.sh BUILD_DIR MODE
#   MODE ci         every scenario in Verilator, in parallel
#        fourstate  the normal scenario in Icarus, four-state
#        smoke      the normal scenario on a netlist of the small geometry,
#                   synthesized here unless SMOKE_NETLIST names one
#        fan        every fan-beam scenario, those of the ci table and the
#                   error, reset and table sequences
#        coverage   the ci scenarios with line coverage of rtl/
#        full       the normal scenario on the full geometry (tests/cases/full)
#        smoke_full the stored_rows scenario (tests/cases/full_view) on the
#                   shipping netlist, which SMOKE_NETLIST names (yosys JSON
#                   or Verilog); SMOKE_PLUSARGS adds plusargs, BUILD_TIMEOUT
#                   (7200 s) and RUN_TIMEOUT (3600 s) bound it
#        smoke_full_fan  the same on the fan-beam netlist, the fan_stored_rows
#                   scenario (tests/cases/fan_full_view): one parallel view
#                   through the ring and the rebinning unit
#        one:CASE:SCENARIO[:PLUSARGS]  a single run, for debugging
# Exits nonzero when any scenario fails or cannot run. CASES (default
# tests/cases) and DUT (default every file of rtl/) may be set to bring the
# bench up on other cases or on a partial design. A fan-beam case always
# builds the fan-beam upgrade, and ci and coverage run the fan-beam
# scenarios of their table beside the shipping ones, fan_normal,
# fan_reset_gather and fan_error_status on the case FAN_CASE (default
# fan_mid). IMAGE=fanbeam builds the upgrade for every case, so that the
# shipping scenarios run on it in parallel mode.
set -u
root=$(cd "$(dirname "$0")/../.." && pwd)
build=$(mkdir -p "$1" && cd "$1" && pwd)
mode=${2:-ci}
netlist=${SMOKE_NETLIST:-}
SMOKE_PLUSARGS=${SMOKE_PLUSARGS:-}
jobs=${JOBS:-4}
# ci: six scenarios at a time
[ "$mode" = ci ] && jobs=${JOBS:-6}
run_timeout=${RUN_TIMEOUT:-600}

cases=${CASES:-$root/tests/cases}
rtl=${DUT:-$(ls "$root"/rtl/common/*.v "$root"/rtl/link/*.v "$root"/rtl/front/*.v "$root"/rtl/filter/*.v \
         "$root"/rtl/bp/*.v "$root"/rtl/mem/*.v "$root"/rtl/net/*.v "$root"/rtl/seq/*.v \
         "$root"/rtl/flash/*.v "$root"/rtl/top/*.v "$root"/rtl/fan/*.v "$root"/rtl/rebin/*.v 2> /dev/null)}
image=${IMAGE:-shipping}
fan_case=${FAN_CASE:-fan_mid}
image_define=""
case "$image" in
    shipping) ;;
    fanbeam) image_define="-DTB_FANBEAM" ;;
    *) echo "run.sh: unknown IMAGE $image"; exit 2 ;;
esac
includes=""
for dir in "$root"/rtl/*/; do
    includes="$includes -I$dir"
done
models=$(ls "$root"/tb/models/*.v)
bench="$root/tb/top/tb_top.v $root/tb/top/link_tx.v $root/tb/top/sdram_model.v $root/tb/top/rgmii_host.v"

# scenario table: name case scenario plusargs, the slowest first
ci_runs() {
    echo "fan_normal         $fan_case  fan_normal"
    echo "fan_reset_gather   $fan_case  fan_reset_gather"
    cat <<'EOF'
fan_saturation     fan_mid_sat  fan_normal
saturation_rotations small_sat saturation_rotations +first_correction=7 +first_forward=27 +first_kernel=0 +first_inverse=0 +first_stored=2 +first_scaler=23
r5_mem_segment     mid         r5_mem_segment
r5_proc_segment    mid         r5_proc_segment
link_pacing        mid         link_pacing
normal_mid         mid         normal
normal_row768      row768      normal
reset_link         small       reset_link
saturation         small_sat   saturation
r6_sweep_skew      small       r6_sweep        +link_ppm=100 +link_skew_ps=150 +pll_seed=3 +minimum_spacing
r4                 small       r4
r5_proc_row        small       r5_proc_row
link_unlock        small_drop  link_unlock
link_clock_stop    small_drop  link_clock_stop
reset_proc         small       reset_proc
reset_rx           small       reset_rx
reset_mem          small       reset_mem
r6_sweep_slow_osc  small       r6_sweep        +osc_ppm=-100 +link_ppm=100 +rxc_ppm=100 +pll_seed=1
r6_sweep_fast_osc  small       r6_sweep        +osc_ppm=100 +link_ppm=-100 +rxc_ppm=-100 +pll_seed=2
link_missing       small_drop  link_missing
link_repeat        small_drop  link_repeat
stalls             small       stalls
normal_small       small       normal
link_crc           small_drop  link_crc
drift              small       drift           +link_ppm=60 +link_drift_ppm=100 +link_drift_us=40 +rxc_ppm=-60 +rxc_drift_ppm=100 +rxc_drift_us=30
s4_late_error      small       s4_late_error
reset_pairs        small       reset_pairs
image_port_zero    small       image_destination +destination=zero
image_port_moved   small       image_destination +destination=port
image_address_moved small      image_destination +destination=address
error_status       small       error_status
session            small       session
flash              small       flash
fan_refused        fan_mid_wide fan_refused
EOF
    echo "fan_error_status   $fan_case  error_status"
}

# Fan-beam errors, resets and table sequences. They take about an hour of
# CPU, too long for CI, and run in make full.
fan_runs() {
    cat <<'EOF'
fan_reset_mem      fan_mid      fan_reset_mem
fan_reset_mem_held fan_mid_tail fan_reset_mem_held
fan_reset_proc     fan_mid      fan_reset_proc
fan_reset_link     fan_mid      fan_reset_link
fan_reset_rx       fan_mid      fan_reset_rx
fan_reset_flash    fan_mid      fan_reset_flash
fan_mode_switch    fan_mid_mode fan_mode_switch
fan_link_crc       fan_mid      fan_link_crc
fan_link_crc_late  fan_mid      fan_link_crc    +late
fan_link_missing   fan_mid      fan_link_missing
fan_link_repeat    fan_mid      fan_link_repeat
fan_reload         fan_mid_mode fan_reload
fan_load_refused   fan_mid_mode fan_load_refused
fan_late_schedule  fan_mid_mode fan_late_schedule
EOF
}

results="$build/results.txt"
: > "$results"

# one case, one simulator build
build_case() {
    local case_name=$1 sim=$2 extra=${3:-}
    local case_dir="$cases/$case_name"
    local out="$build/$sim-$case_name"
    mkdir -p "$out"
    if [ ! -f "$case_dir/case.vh" ]; then
        echo "missing case $case_dir/case.vh" > "$out/build.log"
        return 1
    fi
    if [ "$sim" = icarus ]; then
        iverilog -g2005 -o "$out/sim.vvp" -s tb_top $image_define $includes -I"$case_dir" \
            $bench $models $rtl > "$out/build.log" 2>&1
    else
        verilator --binary --timing -Wno-fatal -Wno-lint -Wno-style -Wno-TIMESCALEMOD \
            --top-module tb_top $image_define $includes -I"$case_dir" $extra \
            --Mdir "$out/obj" -o sim $bench $models $rtl > "$out/build.log" 2>&1
    fi
}

# one scenario in its own directory; the case files and rtl/ (for the
# twiddle tables) are linked in
run_one() {
    local name=$1 case_name=$2 scenario=$3 sim=$4
    shift 4
    local dir="$build/run/$name"
    local out="$build/$sim-$case_name"
    rm -rf "$dir"
    mkdir -p "$dir"
    local file
    for file in "$cases/$case_name"/*; do
        ln -s "$file" "$dir/"
    done
    ln -s "$root/rtl" "$dir/rtl"
    if [ ! -f "$out/build.ok" ]; then
        echo "FAIL $name: no $sim build of case $case_name (see $out/build.log)" >> "$results"
        return
    fi
    if [ "$sim" = icarus ]; then
        (cd "$dir" && timeout "$run_timeout" vvp -n "$out/sim.vvp" +scenario="$scenario" +name="$name" "$@" > log.txt 2>&1)
    else
        (cd "$dir" && timeout "$run_timeout" "$out/obj/sim" +scenario="$scenario" +name="$name" "$@" > log.txt 2>&1)
    fi
    local code=$?
    if grep -q "^PASS $name\$" "$dir/log.txt" && [ $code -eq 0 ]; then
        echo "PASS $name" >> "$results"
    elif grep -q "^FAIL $name:" "$dir/log.txt"; then
        grep "^FAIL $name:" "$dir/log.txt" | head -1 >> "$results"
    else
        local last
        last=$(grep -m1 "FATAL\|%Error\|ERROR" "$dir/log.txt" || tail -n 1 "$dir/log.txt")
        [ $code -eq 124 ] && last="wall-clock time-out after $run_timeout s"
        echo "FAIL $name: no result (exit $code): $last" >> "$results"
    fi
}
export -f run_one
export root build results run_timeout cases

build_cases() {
    local sim=$1 extra=${2:-}
    shift 2
    local case_name
    for case_name in "$@"; do
        (
            if build_case "$case_name" "$sim" "$extra"; then
                touch "$build/$sim-$case_name/build.ok"
            else
                rm -f "$build/$sim-$case_name/build.ok"
                echo "build of $case_name with $sim failed:"
                tail -n 5 "$build/$sim-$case_name/build.log"
            fi
        ) &
        while [ "$(jobs -rp | wc -l)" -ge "$jobs" ]; do sleep 1; done
    done
    wait
}

run_table() {
    local sim=$1
    while read -r name case_name scenario args; do
        [ -z "$name" ] && continue
        run_one "$name" "$case_name" "$scenario" "$sim" $args &
        while [ "$(jobs -rp | wc -l)" -ge "$jobs" ]; do sleep 1; done
    done
    wait
}

case "$mode" in
    ci|coverage)
        extra=""
        [ "$mode" = coverage ] && extra="--coverage-line"
        build_cases verilator "$extra" $fan_case fan_mid_sat small small_drop mid row768 small_sat fan_mid_wide
        ci_runs | run_table verilator
        if [ "$mode" = coverage ]; then
            find "$build/run" -name coverage.dat > "$build/coverage_files.txt"
            if [ ! -s "$build/coverage_files.txt" ]; then
                echo "FAIL coverage: no coverage data written" >> "$results"
            else
                verilator_coverage --write-info "$build/coverage.info" $(cat "$build/coverage_files.txt") \
                    > "$build/coverage.log" 2>&1
                python3 "$root/tb/top/line_coverage.py" "$build/coverage.info" "$root/rtl" 90 \
                    "$build/coverage_report.txt" >> "$results"
                cat "$build/coverage_report.txt"
            fi
        fi
        ;;
    fan)
        build_cases verilator "" $( (fan_runs; ci_runs | awk '$1 ~ /^fan_/') | awk '{print $2}' | sort -u)
        (fan_runs; ci_runs | awk '$1 ~ /^fan_/') | run_table verilator
        ;;
    fourstate)
        build_cases icarus "" small
        echo "fourstate small normal" | run_table icarus
        ;;
    smoke)
        mkdir -p "$build/netlist"
        # small-geometry netlist; a full-size netlist cannot run any case in useful time
        geometry=$(sed -n 's/`define CASE_\([A-Z0-9_]*\) *\([0-9]*\).*/\1=\2/p' "$cases/small/case.vh" 2> /dev/null)
        get() { echo "$geometry" | sed -n "s/^$1=//p"; }
        # one line, because a newline would end the yosys command
        sources=$(echo $rtl)
        if [ -n "$netlist" ] && ! [ "$netlist" -ef "$build/netlist/fbp_top_small.v" ]; then
            cp "$netlist" "$build/netlist/fbp_top_small.v" || rm -f "$build/netlist/fbp_top_small.v"
        fi
        if [ -z "$geometry" ]; then
            echo "FAIL smoke: no small case" >> "$results"
        elif [ -n "$netlist" ] || (cd "$root" && yosys -q -l "$build/netlist/yosys.log" -p "
                read_verilog $includes $sources
                chparam -set DET_ROWS $(get DET_ROWS) -set VIEWS $(get VIEWS) -set CHANNELS $(get CHANNELS) \
                        -set PAD $(get PAD) -set FFT_LOG2 $(get FFT_LOG2) -set IMAGE $(get IMAGE) \
                        -set BLOCK $(get BLOCK) -set FAST_SIM 1 fbp_top
                synth_ecp5 -top fbp_top
                write_verilog -noattr $build/netlist/fbp_top_small.v" > /dev/null 2>&1) \
                && [ -s "$build/netlist/fbp_top_small.v" ]; then
            # Icarus did not finish elaborating this netlist in 25 minutes, so
            # it runs in Verilator. The cell library brings its own BB, and
            # netlist_cells.v takes its cells without the empty DP16KD.
            cells="$(yosys-config --datdir)/ecp5"
            models="$(ls "$root"/tb/models/*.v | grep -v prim_io.v) $root/tb/top/netlist_cells.v"
            out="$build/verilator-small"
            mkdir -p "$out" "$build/cells"

            # Verilator takes TRELLIS_IO's test of T against Z for a tristate
            # top-level port, so a copy of the library drops the test
            sed "s/if (T === 1'bz) T_pd = 1'b0; else T_pd = T;/T_pd = T;/" "$cells/common_sim.vh" \
                > "$build/cells/common_sim.vh"
            if grep -q "=== 1'bz" "$build/cells/common_sim.vh" || ! grep -q "T_pd = T;" "$build/cells/common_sim.vh"; then
                echo "cell library changed: TRELLIS_IO not patched" > "$out/build.log"
                rm -f "$out/build.ok"
            elif verilator --binary --timing -Wno-fatal -Wno-lint -Wno-style -Wno-TIMESCALEMOD \
                    -DTB_NETLIST --top-module tb_top $includes -I"$cases/small" -I"$build/cells" -I"$cells" \
                    --output-split 20000 --build-jobs "$jobs" --Mdir "$out/obj" -o sim \
                    $bench $models "$build/netlist/fbp_top_small.v" \
                    > "$out/build.log" 2>&1; then
                touch "$out/build.ok"
            else
                rm -f "$out/build.ok"
            fi
            run_timeout=${RUN_TIMEOUT:-2400}
            echo "smoke_netlist small normal" | run_table verilator
        else
            echo "FAIL smoke: no netlist of the small geometry (see $build/netlist/yosys.log, or SMOKE_NETLIST)" >> "$results"
        fi
        ;;
    full)
        build_cases verilator "" full
        echo "normal_full full normal +timeout_us=2000000" | run_table verilator
        ;;
    smoke_full|smoke_full_fan)
        # full-geometry netlist; its top keeps the name and ports of fbp_top
        if [ "$mode" = smoke_full ]; then
            smoke_case=full_view
            smoke_scenario=stored_rows
        else
            smoke_case=fan_full_view
            smoke_scenario=fan_stored_rows
        fi
        out="$build/verilator-$smoke_case"
        mkdir -p "$build/netlist" "$out" "$build/cells"
        rm -f "$out/build.ok"
        full_netlist="$build/netlist/fbp_top_full.v"
        rm -f "$full_netlist"
        if [ -z "$netlist" ] || [ ! -s "$netlist" ]; then
            echo "FAIL $mode: no netlist (SMOKE_NETLIST='$netlist')" >> "$results"
        elif [ ! -f "$cases/$smoke_case/case.vh" ]; then
            echo "FAIL $mode: no case $cases/$smoke_case" >> "$results"
        else
            case "$netlist" in
                *.json) yosys -q -l "$build/netlist/yosys_full.log" \
                            -p "read_json $netlist; write_verilog -noattr $full_netlist" > /dev/null 2>&1 ;;
                *) cp "$netlist" "$full_netlist" ;;
            esac
            cells="$(yosys-config --datdir)/ecp5"
            models="$(ls "$root"/tb/models/*.v | grep -v prim_io.v) $root/tb/top/netlist_cells.v"
            sed "s/if (T === 1'bz) T_pd = 1'b0; else T_pd = T;/T_pd = T;/" "$cells/common_sim.vh" \
                > "$build/cells/common_sim.vh"

            # Verilator writes about 250 MB of C++ for this netlist. Many
            # small groups keep each compiler run short, and -O1 (-O0 for
            # the start-up code) builds it in 17 minutes with three jobs,
            # where the default -Os in two groups took close to an hour for
            # the small one.
            started=$(date +%s)
            if [ ! -s "$full_netlist" ] || ! grep -q "^module fbp_top(" "$full_netlist"; then
                echo "no module fbp_top in $full_netlist" > "$out/build.log"
            elif grep -q "=== 1'bz" "$build/cells/common_sim.vh" || ! grep -q "T_pd = T;" "$build/cells/common_sim.vh"; then
                echo "cell library changed: TRELLIS_IO not patched" > "$out/build.log"
            elif timeout "${BUILD_TIMEOUT:-7200}" verilator --binary --timing -Wno-fatal -Wno-lint -Wno-style \
                    -Wno-TIMESCALEMOD -DTB_NETLIST --top-module tb_top $includes -I"$cases/$smoke_case" \
                    -I"$build/cells" -I"$cells" --output-split 20000 --output-split-cfuncs 20000 \
                    --output-groups 24 --build-jobs "$jobs" -MAKEFLAGS "OPT_FAST=-O1 OPT_SLOW=-O0" \
                    --Mdir "$out/obj" -o sim $bench $models "$full_netlist" > "$out/build.log" 2>&1; then
                touch "$out/build.ok"
            fi
            echo "$mode build: $(( $(date +%s) - started )) s" | tee -a "$out/build.log"
            run_timeout=${RUN_TIMEOUT:-3600}
            echo "$mode $smoke_case $smoke_scenario $SMOKE_PLUSARGS" | run_table verilator
        fi
        ;;
    one:*)
        IFS=: read -r _ case_name scenario plusargs <<< "$mode"
        build_cases verilator "" "$case_name"
        echo "$scenario $case_name $scenario $plusargs" | run_table verilator
        ;;
    *)
        echo "run.sh: unknown mode $mode"
        exit 2
        ;;
esac

sort "$results"
passed=$(grep -c "^PASS" "$results")
failed=$(grep -c "^FAIL" "$results")
echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ] && [ "$passed" -gt 0 ]
