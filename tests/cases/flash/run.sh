#!/bin/sh
# Flash file from two small test designs, then the check on it and on broken copies
set -e
if [ $# -ne 1 ]; then
    echo "usage: tests/cases/flash/run.sh BUILD_DIR" >&2
    exit 2
fi
build=$1
here=$(dirname "$0")
flow=$here/../../../flow
start=$(date +%s)
rm -rf "$build"
mkdir -p "$build"
export TMPDIR=${TMPDIR:-/tmp}

# both designs packed as the release packs, and test_b also uncompressed
for design in test_a test_b; do
    yosys -q -l "$build/$design.yosys.log" -p "read_verilog $here/$design.v; synth_ecp5 -top $design -json $build/$design.json"
    nextpnr-ecp5 --85k --package CABGA554 --speed 8 --threads 1 --json "$build/$design.json" --lpf "$here/test.lpf" \
        --textcfg "$build/$design.config" --log "$build/$design.nextpnr.log" -q
    ecppack --compress "$build/$design.config" "$build/$design.bit"
done
ecppack "$build/test_b.config" "$build/test_b_plain.bit"

# good files, the golden image from test_a
if "$flow/flash_image.sh" "$build/missing.bit" "$build/test_b.bit" "$build/none.bin" > "$build/none.log" 2>&1 \
    || ! grep -q "missing.bit not found" "$build/none.log" || [ -e "$build/none.bin" ]; then
    echo "flash: flash_image.sh did not stop on a missing bitstream"
    exit 1
fi
"$flow/flash_image.sh" "$build/test_a.bit" "$build/test_b.bit" "$build/flash.bin"
"$flow/flash_image.sh" "$build/test_a.bit" "$build/test_b_plain.bit" "$build/flash_plain.bin" > "$build/flash_plain.log"
grep "primary bitstream file" "$build/flash_plain.log"
grep -q "primary bitstream file: 6 bytes changed at 0x36 0xcf 0xd0 " "$build/flash_plain.log" || {
    echo "flash: ecpmulti changed other bytes of the uncompressed primary than its multi-boot flag and next-boot address"
    exit 1
}

# broken copies
fill() {
    head -c "$1" /dev/zero | tr '\000' '\377'
}
cp "$build/flash.bin" "$build/jump_erased.bin"
fill 256 | dd of="$build/jump_erased.bin" bs=256 seek=$((0xFFFF00 / 256)) conv=notrunc status=none
{
    dd if="$build/flash.bin" bs=4M skip=1 count=1 status=none
    dd if="$build/flash.bin" bs=4M count=1 status=none
    dd if="$build/flash.bin" bs=4M skip=2 status=none
} > "$build/swapped.bin"
cp "$build/flash_plain.bin" "$build/raw_primary.bin"
dd if="$build/test_b_plain.bit" of="$build/raw_primary.bin" bs=256 seek=1 conv=notrunc status=none
cp "$here/test.lpf" "$build/not_a_bitstream.bit"

# each broken case must fail with its own message
reject() {
    name=$1
    expected=$2
    shift 2
    status=0
    python3 "$flow/check_flash.py" "$@" > "$build/$name.log" 2>&1 || status=$?
    if [ "$status" -eq 0 ] || ! grep -q "$expected" "$build/$name.log"; then
        echo "flash: the check did not reject $name as expected (exit $status)"
        cat "$build/$name.log"
        exit 1
    fi
    echo "flash: $name rejected, exit $status: $(cat "$build/$name.log")"
}
reject jump_erased "jump sector at 0xffff00 is erased" \
    --flash "$build/jump_erased.bin" --golden "$build/test_a.bit" --primary "$build/test_b.bit"
reject swapped "primary image at 0x000000: .* It holds the golden design" \
    --flash "$build/swapped.bin" --golden "$build/test_a.bit" --primary "$build/test_b.bit"
reject raw_primary "primary image at 0x000000: 6 bytes differ .* first at 0x000136 (0x00, expected 0x10)" \
    --flash "$build/raw_primary.bin" --golden "$build/test_a.bit" --primary "$build/test_b_plain.bit"
reject missing_input "ERROR golden bitstream .*: No such file" \
    --flash "$build/flash.bin" --golden "$build/missing.bit" --primary "$build/test_b.bit"
reject not_a_bitstream "ERROR .*not_a_bitstream.bit: no bitstream header" \
    --flash "$build/flash.bin" --golden "$build/not_a_bitstream.bit" --primary "$build/test_b.bit"

echo "flash: all cases passed in $(( $(date +%s) - start )) s"
