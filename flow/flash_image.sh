#!/bin/sh
# Dual-boot flash file for the 16 MiB configuration flash
set -e
if [ $# -ne 3 ]; then
    echo "usage: flow/flash_image.sh GOLDEN.bit PRIMARY.bit OUT.bin" >&2
    exit 2
fi
golden=$1
primary=$2
out=$3
for bit in "$golden" "$primary"; do
    if [ ! -f "$bit" ]; then
        echo "flash_image: $bit not found" >&2
        exit 2
    fi
done

# ecpmulti leaves a partial file behind when it fails, so it writes into a
# folder of its own and only a checked file is moved to OUT
work=$(mktemp -d "$out.work.XXXXXX")
trap 'rm -rf "$work"' EXIT
rm -f "$out"

# primary at 0, golden at 0x400000
ecpmulti --flashsize 128 --input "$primary" --input "$golden" --address 0x400000 \
    --output "$work/images.bin" > "$work/images.log" 2>&1 || { cat "$work/images.log"; exit 1; }

# jump sector
# ecpmulti writes the jump only when a third image follows the golden one.
# We let it place a throwaway copy of the golden at 0x800000 and keep only
# its last 256 bytes.
ecpmulti --flashsize 128 --input "$primary" --input "$golden" --address 0x800000 \
    --golden "$golden" --goldenaddr 0x400000 \
    --output "$work/jump.bin" > "$work/jump.log" 2>&1 || { cat "$work/jump.log"; exit 1; }
tail -c +$((0xFFFF00 + 1)) "$work/jump.bin" > "$work/jump_sector.bin"

# erased fill around the jump sector, to the whole 16 MiB
images=$(wc -c < "$work/images.bin")
jump=$(wc -c < "$work/jump_sector.bin")
head -c $((0xFFFF00 - images)) /dev/zero | tr '\000' '\377' > "$work/fill.bin"
head -c $((0x100 - jump)) /dev/zero | tr '\000' '\377' > "$work/tail.bin"
cat "$work/images.bin" "$work/fill.bin" "$work/jump_sector.bin" "$work/tail.bin" > "$work/flash.bin"

python3 "$(dirname "$0")/check_flash.py" --flash "$work/flash.bin" --golden "$golden" --primary "$primary"
mv "$work/flash.bin" "$out"
echo "flash_image: $out"
