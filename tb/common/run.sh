#!/bin/bash
# Lint and run the rtl/common testbenches, then check that each planted fault is caught.
# Usage: tb/common/run.sh [build directory]. Exits nonzero on any failure.
set -u
cd "$(dirname "$0")/../.."
build=${1:-build/link/common}
mkdir -p "$build"
failures=0

for tool in verilator iverilog vvp timeout python3; do
    if ! command -v $tool > /dev/null; then
        echo "FAIL: $tool not found"
        exit 1
    fi
done

lint_rtl() {
    for file in rtl/common/*.v; do
        if ! verilator --lint-only -Wall "$file" > "$build/lint_$(basename "$file" .v).log" 2>&1; then
            echo "FAIL lint $file"; cat "$build/lint_$(basename "$file" .v).log"; failures=$((failures + 1))
        fi
    done
    # testbench idioms: blocking assignments, initialised variables, random delays, reset sampling
    for bench in cdc_fifo reg_xing pulse_xing skid_buffer; do
        if ! verilator --lint-only -Wall -Wno-BLKSEQ -Wno-PROCASSINIT -Wno-ZERODLY -Wno-SYNCASYNCNET \
                --timing --top-module tb_$bench tb/common/tb_$bench.v rtl/common/reset_sync.v \
                rtl/common/$bench.v > "$build/lint_tb_$bench.log" 2>&1; then
            echo "FAIL lint tb_$bench"; cat "$build/lint_tb_$bench.log"; failures=$((failures + 1))
        fi
    done
}

# run_bench RTL_DIR NAME BENCH [PARAM=VALUE ...]: compile and run, print PASS or FAIL
run_bench() {
    local rtl=$1 name=$2 bench=$3
    shift 3
    local params=""
    for p in "$@"; do params="$params -Ptb_$bench.$p"; done
    local log="$build/$name.log"
    if ! iverilog -g2005 -Wall -Wno-timescale $params -o "$build/$name.vvp" "$rtl/reset_sync.v" \
            "$rtl/$bench.v" tb/common/tb_$bench.v > "$log" 2>&1 || [ -s "$log" ]; then
        echo "FAIL $name: compile"; return 1
    fi
    local start=$(date +%s)
    timeout 600 vvp -n "$build/$name.vvp" >> "$log" 2>&1
    local rc=$?
    local took=$(( $(date +%s) - start ))
    if [ $rc -ne 0 ]; then echo "FAIL $name: simulator exit $rc"; return 1; fi
    if grep -q "^PASS tb_$bench" "$log" && ! grep -q "^FAIL\|^ERROR" "$log"; then
        echo "pass $name (${took} s): $(grep -v 'PASS\|finish' "$log" | tail -n 1)"
        return 0
    fi
    echo "FAIL $name: $(grep '^ERROR\|^FAIL' "$log" | head -n 3 | tr '\n' ' ')"
    return 1
}

lint_rtl

# clock ratios: 90/125 and 100/90 MHz, 166/90, a slow side each way, and drifting clocks
while read -r name bench params; do
    run_bench rtl/common "$name" "$bench" $params || failures=$((failures + 1))
done <<'LIST'
fifo16_90_125      cdc_fifo   DEPTH_LOG2=4 WR_PERIOD=11111 RD_PERIOD=8000
fifo16_100_90      cdc_fifo   DEPTH_LOG2=4 WR_PERIOD=10000 RD_PERIOD=11111 SEED=2
fifo16_25_166      cdc_fifo   DEPTH_LOG2=4 WR_PERIOD=40000 RD_PERIOD=6024 SEED=3
fifo16_166_25      cdc_fifo   DEPTH_LOG2=4 WR_PERIOD=6024 RD_PERIOD=40000 SEED=4
fifo16_drift       cdc_fifo   DEPTH_LOG2=4 WR_PERIOD=10000 RD_PERIOD=10000 DRIFT=7 SEED=5
fifo512_100_90     cdc_fifo   DEPTH_LOG2=9 WR_PERIOD=10000 RD_PERIOD=11111 ROUNDS=16 SEED=6
fifo512_90_125     cdc_fifo   DEPTH_LOG2=9 WR_PERIOD=11111 RD_PERIOD=8000 ROUNDS=16 SEED=7
fifo512_drift      cdc_fifo   DEPTH_LOG2=9 WR_PERIOD=8000 RD_PERIOD=6024 DRIFT=11 ROUNDS=16 SEED=8
reg_125_100        reg_xing   NET_PERIOD=8000 FAR_PERIOD=10000
reg_125_90         reg_xing   NET_PERIOD=8000 FAR_PERIOD=11111 SEED=2
reg_125_166        reg_xing   NET_PERIOD=8000 FAR_PERIOD=6024 SEED=3
reg_125_25         reg_xing   NET_PERIOD=8000 FAR_PERIOD=40000 SEED=4
reg_125_drift      reg_xing   NET_PERIOD=8000 FAR_PERIOD=8000 DRIFT=5 SEED=5
pulse_125_90       pulse_xing SRC_PERIOD=8000 DST_PERIOD=11111
pulse_90_125       pulse_xing SRC_PERIOD=11111 DST_PERIOD=8000 SEED=2
pulse_25_166       pulse_xing SRC_PERIOD=40000 DST_PERIOD=6024 SEED=3
pulse_166_25       pulse_xing SRC_PERIOD=6024 DST_PERIOD=40000 SEED=4
LIST

# skid buffer widths, and a source outside the reset that keeps offering through it
while read -r name bench params; do
    run_bench rtl/common "$name" "$bench" $params || failures=$((failures + 1))
done <<'LIST'
skid36             skid_buffer WIDTH=36
skid8              skid_buffer WIDTH=8 SEED=2
skid1              skid_buffer WIDTH=1 SEED=3
skid36_offer_reset skid_buffer WIDTH=36 OFFER_IN_RESET=1 SEED=4
LIST

# Planted faults: each copy of rtl/common carries one fault, and its testbench must fail.
plant() {
    local name=$1 file=$2 old=$3 new=$4 bench=$5
    shift 5
    local dir="$build/fault_$name"
    rm -rf "$dir"; mkdir -p "$dir"; cp rtl/common/*.v "$dir/"
    if ! python3 - "$dir/$file" "$old" "$new" <<'PY'
import sys
path, old, new = sys.argv[1:4]
text = open(path).read()
if text.count(old) != 1:
    sys.exit("fault site found %d times" % text.count(old))
open(path, "w").write(text.replace(old, new))
PY
    then echo "FAIL fault $name: cannot plant"; failures=$((failures + 1)); return; fi
    if run_bench "$dir" "fault_$name" "$bench" "$@" > "$build/fault_$name.result"; then
        echo "FAIL fault $name: not caught"; failures=$((failures + 1))
    elif grep -q "^FAIL fault_$name: compile" "$build/fault_$name.result"; then
        echo "FAIL fault $name: the planted copy did not build"; failures=$((failures + 1))
    else
        echo "caught fault $name: $(grep -m1 '^ERROR\|^FAIL' "$build/fault_$name.log")"
    fi
}

plant open_in_reset cdc_fifo.v "wr_phase == PH_OPEN && !wr_pending &&" "wr_phase == PH_OPEN &&" cdc_fifo
plant no_rd_flush cdc_fifo.v "    if (rd_flush_done) begin
      rd_addr" "    if (1'b0) begin
      rd_addr" cdc_fifo
plant stale_output cdc_fifo.v "    else if (!rd_open)
      rd_out_full <= 1'b0;
    else if (rd_move)
      rd_out_full <= 1'b1;
    else if (rd_ready)" "    else if (rd_move)
      rd_out_full <= 1'b1;
    else if (rd_ready && rd_valid)" cdc_fifo
plant free_plus_one cdc_fifo.v ": DEPTH_COUNT - wr_used_stay;" ": DEPTH_COUNT + ONE - wr_used_stay;" cdc_fifo
plant early_reopen cdc_fifo.v "if (other == PH_EMPTY || other == PH_REOPEN)" "if (1'b1)" cdc_fifo
plant no_close_answer reg_xing.v "end else if (waiting && !m_open) begin" "end else if (1'b0) begin" reg_xing
plant double_answer reg_xing.v "        waiting <= 1'b0;
        m_ack <= 1'b1;
        m_err <= answer_err;" "        m_ack <= 1'b1;
        m_err <= answer_err;" reg_xing
plant toggle_reset pulse_xing.v "  always @(posedge src_clk)
    if (src_pulse && !src_rst) begin" "  always @(posedge src_clk)
    if (src_rst) toggle <= 1'b0; else
    if (src_pulse) begin" pulse_xing
plant short_reset reset_sync.v "assign rst = stage[1];" "assign rst = stage[0];" pulse_xing
plant ready_from_sink skid_buffer.v "assign in_ready  = !spare_valid && !rst;" \
    "assign in_ready  = (!spare_valid || out_ready) && !rst;" skid_buffer
plant ready_comb_only skid_buffer.v "assign in_ready  = !spare_valid && !rst;" \
    "assign in_ready  = (!spare_valid || (out_ready && !in_valid)) && !rst;" skid_buffer
plant ready_in_reset skid_buffer.v "assign in_ready  = !spare_valid && !rst;" \
    "assign in_ready  = !spare_valid;" skid_buffer
plant valid_bypass skid_buffer.v "assign out_valid = main_valid;" \
    "assign out_valid = main_valid || in_valid;" skid_buffer
plant spare_unused skid_buffer.v "spare_valid <= 1'b1;" "spare_valid <= 1'b0;" skid_buffer
plant spare_skipped skid_buffer.v "main_data <= spare_valid ? spare_data : in_data;" \
    "main_data <= in_data;" skid_buffer
plant reset_full skid_buffer.v "            main_valid  <= 1'b0;
            spare_valid <= 1'b0;" "            main_valid  <= 1'b0;
            spare_valid <= 1'b1;" skid_buffer

echo "common: $failures failures"
[ $failures -eq 0 ]
