#!/bin/sh
# Backprojector checks for CI: the scaler bench, the reduced-geometry regression and their planted faults
here="$(dirname "$0")"
"$here/scaler.sh" "${1:-build/bp}/scaler"
scaler=$?
"$here/run_all.sh"
regression=$?
[ $scaler -eq 0 ] && [ $regression -eq 0 ]
