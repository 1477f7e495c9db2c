#!/bin/bash
# Runs every unit testbench's run.sh side by side; fails if any is missing or fails
build=${1:-build/unit}
# the slowest first
units="link mem flash rebin bp filter common seq net front"
jobs=${UNIT_JOBS:-4}
mkdir -p "$build"
for unit in $units; do
    if [ ! -x "tb/$unit/run.sh" ]; then
        echo "unit: tb/$unit/run.sh missing"
        echo "0 passed, 1 failed"
        exit 1
    fi
done
printf '%s\n' $units | xargs -P "$jobs" -I{} sh -c \
    'start=$(date +%s); if tb/{}/run.sh "$0/{}" > "$0/{}.log" 2>&1; then echo "unit {}: pass ($(( $(date +%s) - start )) s)"; else echo "unit {}: FAIL ($(( $(date +%s) - start )) s), see $0/{}.log"; fi' "$build" \
    | tee "$build/summary.txt"
passed=$(grep -c ': pass' "$build/summary.txt")
failed=$(grep -c ': FAIL' "$build/summary.txt")
tb/mem/run_fan.sh "$build/mem_fan" > "$build/mem_fan.log" 2>&1 && echo "unit mem_fan: pass" || { echo "unit mem_fan: FAIL, see $build/mem_fan.log"; tail -n 12 "$build/mem_fan.log"; failed=$((failed + 1)); }
for unit in $(grep ': FAIL' "$build/summary.txt" | sed 's/unit \([a-z]*\):.*/\1/'); do
    echo "---- $unit"; tail -n 20 "$build/$unit.log"
done
echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ] && [ "$passed" -eq $(echo $units | wc -w) ]
