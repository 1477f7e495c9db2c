#!/bin/bash
# Memory unit checks for CI: the testbench at the fan-beam upgrade's load,
# a memory reset in mid-traffic, and the lint
set -eu
cd "$(dirname "$0")/../.."
tb/mem/lint.sh
NAME=tb_mem_upgrade tb/mem/run_tb.sh RUN_CYCLES=250000
NAME=tb_mem_reset tb/mem/run_tb.sh RUN_CYCLES=250000 RESET_AT=100000
