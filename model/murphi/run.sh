#!/bin/sh
# Check one Murphi model: run.sh MODEL pass|fail [CONSTANT=VALUE ...]
set -u

model=$1
expect=$2
shift 2
build=${BUILD:-../../build/seq/murphi}
limit=${LIMIT:-300}
threads=${THREADS:-2}

command -v rumur >/dev/null 2>&1 || { echo "FAIL $model: rumur not found (apt-get install rumur)"; exit 1; }
command -v "${CC:-gcc}" >/dev/null 2>&1 || { echo "FAIL $model: C compiler not found"; exit 1; }
[ -f "$model.m" ] || { echo "FAIL $model: $model.m not found"; exit 1; }
mkdir -p "$build" || exit 1

# constants are replaced in a copy, and each one must match exactly once
name=$model
cp "$model.m" "$build/$model.src.m" || exit 1
for setting in "$@"; do
    constant=${setting%%=*}
    value=${setting#*=}
    name="${name}_$(echo "$constant" | tr 'A-Z' 'a-z')$value"
    count=$(grep -c "^  $constant: [0-9]*;" "$build/$model.src.m")
    [ "$count" = 1 ] || { echo "FAIL $model: constant $constant not found once"; exit 1; }
    sed -i "s/^  $constant: [0-9]*;/  $constant: $value;/" "$build/$model.src.m" || exit 1
done
mv "$build/$model.src.m" "$build/$name.m" || exit 1

rumur --threads "$threads" --output "$build/$name.c" "$build/$name.m" || { echo "FAIL $name: rumur"; exit 1; }
"${CC:-gcc}" -O2 -mcx16 -o "$build/$name" "$build/$name.c" -lpthread || { echo "FAIL $name: compile"; exit 1; }

start=$(date +%s)
timeout "$limit" "$build/$name" > "$build/$name.log" 2>&1
status=$?
seconds=$(( $(date +%s) - start ))
states=$(grep -o '[0-9]* states, [0-9]* rules fired' "$build/$name.log" | tail -1)

if [ $status = 124 ]; then
    echo "FAIL $name: no result within $limit s"
    exit 1
fi
# an invariant or assertion names its rule in the trace, a liveness property on its own line
violation=$(grep -A2 'error trace for' "$build/$name.log" | sed -n 3p | sed 's/^[[:space:]]*//')
[ -n "$violation" ] || violation=$(grep -o 'liveness property ".*" violated' "$build/$name.log" | head -1)

if [ "$expect" = pass ]; then
    if [ $status = 0 ] && grep -q 'No error found' "$build/$name.log"; then
        echo "PASS $name: $states, $seconds s"
        exit 0
    fi
    echo "FAIL $name: $violation"
    echo "     trace in $build/$name.log"
    exit 1
fi
if [ $status != 0 ] && [ -n "$violation" ]; then
    echo "PASS $name: planted bug caught: $violation"
    exit 0
fi
echo "FAIL $name: planted bug not caught (status $status)"
exit 1
