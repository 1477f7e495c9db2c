#!/bin/sh
# Backprojector checks for CI: the reduced-geometry regression and its planted faults
exec "$(dirname "$0")/run_all.sh"
