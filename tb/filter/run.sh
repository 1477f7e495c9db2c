#!/bin/sh
# Ramp filter unit testbench; the argument is the build directory
set -e
cd "$(dirname "$0")/../.."
exec python3 tb/filter/run_filter_tb.py --build "${1:-build/filter/tb}"
