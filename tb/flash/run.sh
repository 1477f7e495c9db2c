#!/bin/bash
# Lint and run the flash model's self-test and the flash writer testbench, then check that each planted fault fails.
# Usage: tb/flash/run.sh [build directory]. FLASH_RTL names another folder holding flash_writer.v. Exits nonzero on any failure.
set -u
cd "$(dirname "$0")/../.."
build=${1:-build/unit/flash}
writer_dir=${FLASH_RTL:-rtl/flash}
jobs=${FLASH_JOBS:-1}
mkdir -p "$build"
failures=0

for tool in verilator iverilog vvp timeout xargs; do
    if ! command -v $tool > /dev/null; then
        echo "FAIL: $tool not found"
        exit 1
    fi
done
if [ ! -f "$writer_dir/flash_writer.v" ]; then
    echo "FAIL: $writer_dir/flash_writer.v not found"
    exit 1
fi
writer=$(ls "$writer_dir"/*.v)
bench="rtl/common/reset_sync.v rtl/common/reg_xing.v $writer tb/models/spi_flash.v tb/flash/tb_flash.v"

# testbench idioms: blocking assignments, initialised variables, variable
# delays, integer arithmetic on fields, counters read only by the benches
lint="-Wall -Wno-BLKSEQ -Wno-PROCASSINIT -Wno-ZERODLY -Wno-SYNCASYNCNET -Wno-TIMESCALEMOD
      -Wno-WIDTHEXPAND -Wno-WIDTHTRUNC -Wno-PINCONNECTEMPTY -Wno-UNUSEDSIGNAL --timing"
if ! TMPDIR=/tmp verilator --lint-only $lint --top-module tb_spi_flash tb/models/spi_flash.v \
        tb/flash/tb_spi_flash.v > "$build/lint_tb_spi_flash.log" 2>&1; then
    echo "FAIL lint tb_spi_flash"; cat "$build/lint_tb_spi_flash.log"; failures=$((failures + 1))
fi
if ! TMPDIR=/tmp verilator --lint-only $lint --top-module tb_flash $bench > "$build/lint_tb_flash.log" 2>&1; then
    echo "FAIL lint tb_flash"; cat "$build/lint_tb_flash.log"; failures=$((failures + 1))
fi

# compile NAME TOP FILES... [-P...]: one simulation image
compile() {
    local name=$1 top=$2
    shift 2
    local params="" files=""
    for item in "$@"; do
        case $item in
            -P*) params="$params -P$top.${item#-P}" ;;
            *) files="$files $item" ;;
        esac
    done
    if ! iverilog -g2005 -Wall -Wno-timescale $params -o "$build/$name.vvp" $files \
            > "$build/$name.compile.log" 2>&1 || [ -s "$build/$name.compile.log" ]; then
        echo "FAIL $name: compile"; cat "$build/$name.compile.log"; return 1
    fi
}

# model self-test, then each planted pin violation must be reported
compile model tb_spi_flash tb/models/spi_flash.v tb/flash/tb_spi_flash.v || failures=$((failures + 1))
timeout 300 vvp -n "$build/model.vvp" > "$build/model.log" 2>&1
if grep -q "^PASS tb_spi_flash" "$build/model.log" && ! grep -q "^ERROR\|^FAIL\|FAIL," "$build/model.log"; then
    echo "pass model: $(grep -c '^case .*: pass' "$build/model.log") cases"
else
    echo "FAIL model: $(grep '^ERROR\|FAIL' "$build/model.log" | head -n 3 | tr '\n' ' ')"
    failures=$((failures + 1))
fi
while read -r violation message; do
    log="$build/model_$violation.log"
    timeout 300 vvp -n "$build/model.vvp" +violate=$violation > "$log" 2>&1
    if grep -q "^PASS tb_spi_flash" "$log" || ! grep -q "^FAIL tb_spi_flash" "$log"; then
        echo "FAIL model violation $violation: not caught"; failures=$((failures + 1))
    elif ! grep -q "^ERROR .*$message" "$log"; then
        echo "FAIL model violation $violation: no '$message' error"; failures=$((failures + 1))
    else
        echo "caught model violation $violation: $(grep -m1 "^ERROR .*$message" "$log")"
    fi
done <<'LIST'
period             SCK period
read_period        SCK period in a read
high               SCK high for
low                SCK low for
cs_high            chip select high for
cs_setup           chip select setup to SCK
cs_hold            chip select hold after SCK
setup              MOSI setup to SCK
hold               MOSI hold after SCK
mode               SCK is not low when chip select falls
mosi_unknown       MOSI is unknown
early_sample       identification bit taken early
program_overwrites read data differ
erase_skips_last   read data differ
LIST

# writer bench: clock divider, polling limit and the model's timing
while read -r name params; do
    compile "$name" tb_flash $bench $params || failures=$((failures + 1))
done <<'LIST'
flash        -PSCK_DIV=8 -PPOLL_LOG2=28 -PUSE_MAXIMUM=1
flash_poll14 -PSCK_DIV=8 -PPOLL_LOG2=14 -PUSE_MAXIMUM=0
flash_div4   -PSCK_DIV=4 -PPOLL_LOG2=14 -PUSE_MAXIMUM=0
flash_timing -PSCK_DIV=8 -PPOLL_LOG2=14 -PUSE_MAXIMUM=0 -PCS_HIGH_MIN=10000000
flash_miso   -PSCK_DIV=8 -PPOLL_LOG2=14 -PUSE_MAXIMUM=0 -POUTPUT_VALID=60000
LIST

cases="power_up reset_values registers identification status erase program program_twice refused protect_edge
       unknown_command busy_command busy_page_write reset_program_address reset_program_boundary
       reset_program_partial reset_erase_address reset_during_poll network_reset_erase
       network_reset_program flash_pins"
printf '%s\n' "flash" "flash_poll14 timeout" "flash_div4 timeout" \
    | xargs -P "$jobs" -I{} sh -c 'set -- {}; timeout 1800 vvp -n "$0/$1.vvp" > "$0/$1.log" 2>&1' "$build"
for run in "flash" "flash_poll14 timeout" "flash_div4 timeout"; do
    set -- $run
    name=$1
    shift
    log="$build/$name.log"
    missing=""
    for case_name in $cases "$@"; do
        grep -q "^case $case_name: pass" "$log" || missing="$missing $case_name"
    done
    if [ -z "$missing" ] && grep -q "^PASS tb_flash" "$log" && ! grep -q "^ERROR\|^FAIL" "$log"; then
        echo "pass $name: $(grep '^PASS' "$log")"
    else
        echo "FAIL $name:$missing"
        grep "^case .*FAIL\|^FAIL" "$log" | sed 's/^/    /'
        failures=$((failures + 1))
    fi
done

# Planted faults: a wrong expectation, stimulus or model setting, each of
# which must fail the case named last (the case run, unless given).
fault_runs="$build/faults.txt"
: > "$fault_runs"
while read -r fault image only failing; do
    echo "$fault $image $only ${failing:-$only}" >> "$fault_runs"
done <<'LIST'
reset_values     flash_poll14 reset_values
port_protocol    flash_poll14 reset_values power_up
unmapped         flash_poll14 registers
identification   flash_poll14 identification
status           flash_poll14 status
erase_data       flash_poll14 erase
read_data        flash_poll14 erase
sequence         flash_poll14 erase
program_data     flash_poll14 program
program_twice    flash_poll14 program_twice
protect          flash_poll14 refused
unknown_command  flash_poll14 unknown_command
busy_command     flash_poll14 busy_command
busy_page_write  flash_poll14 busy_page_write
reset_cs         flash_poll14 reset_program_address
cut_count        flash_poll14 reset_program_address
reset_boundary   flash_poll14 reset_program_boundary
first_cycle      flash_poll14 reset_program_partial
network_reset    flash_poll14 network_reset_erase
timeout          flash_poll14 timeout
none             flash_timing identification
none             flash_miso   identification
sck_div          flash_poll14 identification flash_pins
clean_status     flash_poll14 identification
done_count       flash_poll14 identification
erase_address    flash_poll14 erase
read_bytes       flash_poll14 erase
program_bytes    flash_poll14 program
refused_flag     flash_poll14 refused
refusal_count    flash_poll14 refused
refusal_done     flash_poll14 refused
cs_monitor       flash_poll14 reset_values power_up
cut_late         flash_poll14 reset_program_address
net_first_cycle  flash_poll14 network_reset_erase
timeout_limit    flash_poll14 timeout
timeout_release  flash_poll14 timeout
busy_cover       flash_poll14 identification
closed_status    flash_poll14 reset_erase_address
error_cause      flash_poll14 registers
read_only_status flash_poll14 registers
register_frames  flash_poll14 registers
stray_answer     flash_poll14 registers
reopen           flash_poll14 reset_values power_up
busy_never       flash_poll14 erase
refusal_busy     flash_poll14 refused
first_closed     flash_poll14 reset_erase_address
answer_in_reset  flash_poll14 reset_erase_address
status_polls     flash_poll14 status
busy_flags       flash_poll14 busy_command
refused_stays    flash_poll14 busy_command
busy_identification flash_poll14 busy_command
cut_bytes        flash_poll14 reset_program_boundary
erase_short      flash_poll14 reset_during_poll
poll_first       flash_poll14 reset_during_poll
timeout_cleared  flash_poll14 timeout
LIST
xargs -P "$jobs" -L 1 sh -c 'timeout 600 vvp -n "$0/$2.vvp" +fault=$1 +only=$3 > "$0/fault_$1_$2.log" 2>&1' \
    "$build" < "$fault_runs"
while read -r fault image only failing; do
    log="$build/fault_${fault}_$image.log"
    if grep -q "^case $failing: FAIL" "$log" && ! grep -q "^PASS tb_flash" "$log"; then
        echo "caught fault $fault ($image, $failing): $(grep -m1 '^ERROR' "$log")"
    else
        echo "FAIL fault $fault ($image, $failing): not caught"; failures=$((failures + 1))
    fi
done < "$fault_runs"

echo "flash: $failures failures"
[ $failures -eq 0 ]
