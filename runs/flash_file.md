# Flash file, what ecpmulti writes

These runs fixed how `flow/flash_image.sh` calls ecpmulti and what
`flow/check_flash.py` accepts. All are from 22 December 2026 with Project
Trellis 1.4-12-ge821bcb (ecpmulti, ecppack), yosys 0.69 and nextpnr-ecp5
0.11.1, on the two designs of `tests/cases/flash` and on the release 1.0
bitstream.

## Golden mode needs a third image

The first attempt asked ecpmulti for the dual-boot layout directly:

    ecpmulti --flashsize 128 --input test_b.bit --golden test_a.bit --goldenaddr 0x400000 --output flash.bin
    terminate called after throwing an instance of 'std::out_of_range'
      what():  map::at

Adding `--address` gives `Inputs 2 offsets 2 ... There must be one address
specified per extra bitstream`, because the golden image and its address
are put second in the lists of inputs and addresses. The jump is written
only with a third input, for example `--input P --input M --address
0x400000 --golden G --goldenaddr 0x200000`, which placed P at 0, G at
0x200000 and M at 0x400000, and the jump at 0xFFFF00:

    00ffff10: ffff bdb3 ffff ffff 2200 0000 0000 0000
    00ffff20: 7e00 0000 0320 0000 ffff ffff ffff ffff

The fix is two runs. The plain two-input run writes the images, and a
golden-mode run with a throwaway copy of the golden image at 0x800000
supplies the jump sector. Both runs wrote the primary region byte for
byte the same. A failing ecpmulti exits 1 but leaves a partial file (a run
with two different IDCODEs left 1,927,981 bytes), so the flow writes into
its own folder.

## Changed bytes

Uncompressed test_b at 0 and test_a at 0x400000, each image 0x100 above
its address:

| Offset in the .bit | .bit | Primary | Golden | Meaning |
|---|---|---|---|---|
| 0x36 | 0x00 | 0x10 | 0x10 | control register 0, multi-boot flag |
| 0xCF, 0xD0 | d2 ca | f8 1d | f8 1d | CRC of the first frame |
| 0x1C3E6E | 0x00 | 0x80 | 0x00 | BOOTADDR bit 6 |
| 0x1C3EFC, 0x1C3EFD | 5e 01 | 55 3b | 5e 01 | CRC of that frame |

With `ecppack --compress`, as the release packs, no byte of the input
survives in place: ecpmulti decodes and writes the image uncompressed
(280,009 bytes become 1,927,725). An `ecppack --spimode fast-read --freq
38.8` input lost its SPI mode command (0x79 0x49) and kept the frequency
bits (control register 0 0x40000038 became 0x40100038). This is why the
check rebuilds the expected image from the decoded bitstream instead of
patching the file.

## Results

| Run | Result |
|---|---|
| `tests/cases/flash/run.sh` | passed twice, 52 s and 65 s wall time on the shared machine, nextpnr on one thread |
| planted fault, check skips the erased jump sector | run.sh failed: `the check did not reject jump_erased as expected (exit 0)` |
| release 1.0 bitstream as golden, seed 2 of the same release run packed as primary | passed, 18 s, 2,319,467 bytes per image |

The release 1.0 trial only shows that the check decodes a full-size image
with 169 initialised block RAMs. Shipping image 1.1 and the fan-beam
upgrade have no bitstreams yet. No file has been written to a flash, and
the boot behaviour (fallback through the jump, next-boot address on
PROGRAMN or REFRESH) has not been seen on a device.
