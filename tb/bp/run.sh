#!/bin/sh
# Backprojector checks for CI: the scaler and lane benches, the reduced-geometry regression and their planted faults
here="$(dirname "$0")"
"$here/scaler.sh" "${1:-build/bp}/scaler"
scaler=$?
"$here/lane.sh" "${1:-build/bp}/lane"
lane=$?
"$here/run_all.sh"
regression=$?
[ $scaler -eq 0 ] && [ $lane -eq 0 ] && [ $regression -eq 0 ]
