Flash file
==========

The configuration flash holds two images in the dual-boot layout. The
fan-beam upgrade is the primary image at address 0, the shipping image is
the golden image at 0x400000, and the last 256 bytes of the flash hold a
jump to the golden image. We assume a 16 MiB (128 Mbit) flash.

At power-up the device loads the primary from address 0. When that load
fails, for example because a field write of the primary was cut short, the
device follows the jump and loads the golden image. Both images are
written with the multi-boot flag set, the primary with a next-boot address
of 0x400000 and the golden image with 0. A PROGRAMN or REFRESH from a
running primary therefore loads the golden image, and one from the golden
image loads the primary. A new primary takes effect at the next power-up.
The boot itself is the device's configuration logic and is not simulated.
What we check is that the flash file holds exactly these bytes.

The file is built from the two bitstreams by

::

    flow/flash_image.sh GOLDEN.bit PRIMARY.bit OUT.bin

which runs ecpmulti, pads the result to the whole flash and runs
``flow/check_flash.py`` on it. OUT.bin is written only when the check
passes.

Layout
------

.. list-table:: Flash file (16,777,216 bytes)
   :header-rows: 1

   * - Address
     - Contents
   * - 0x000000 .. 0x0000FF
     - erased (0xFF)
   * - 0x000100 .. end of primary
     - primary image, as ecpmulti writes it (below)
   * - end of primary .. 0x3FFFFF
     - erased
   * - 0x400000 .. 0x4000FF
     - erased
   * - 0x400100 .. end of golden
     - golden image, as ecpmulti writes it
   * - end of golden .. 0xFFFEFF
     - erased
   * - 0xFFFF00 .. 0xFFFF39
     - jump to 0x400000 (58 bytes)
   * - 0xFFFF3A .. 0xFFFFFF
     - erased

ecpmulti puts 256 bytes of 0xFF ahead of every image, so each image starts
0x100 above its slot. An image begins with the .bit header of its
bitstream file (0xFF 0x00, ``Part: LFE5U-85F-8CABGA554``, 0x00, 0xFF),
which the device skips as it looks for the preamble.

The images are uncompressed. An uncompressed image of the device is
1,927,725 bytes, plus 2,318 bytes for each block RAM with initial
contents. With all 208 block RAMs initialised that is 2,409,869 bytes, so
with its 256-byte lead-in an image fits its 4 MiB slot with 1.78 MB to
spare. The release 1.0 bitstream (169 initialised block RAMs) is 1,751,865
bytes compressed and 2,319,467 bytes in the flash file.

What ecpmulti writes
--------------------

ecpmulti (Project Trellis 1.4-12-ge821bcb) decodes every input bitstream
and writes it again. The configuration is carried over, and the following
is changed.

.. list-table:: Changes to each image
   :header-rows: 1

   * - Item
     - Primary
     - Golden
   * - compression (ecppack ``--compress``)
     - removed
     - removed
   * - SPI mode command (ecppack ``--spimode``)
     - removed
     - removed
   * - control register 0, multi-boot flag (bit 20)
     - set (0x40000000 becomes 0x40100000)
     - set
   * - next-boot address (``BOOTADDR``, address bits 23..16)
     - 0x40
     - 0x00
   * - CRC of each frame that holds a changed bit
     - recomputed
     - recomputed
   * - IDCODE (0x41113043), USERCODE, block RAM contents, frequency bits of control register 0
     - unchanged
     - unchanged

``BOOTADDR`` is a word of eight bits in the ``EFB1_PICB1`` tile, one bit in
each of eight frames. For an uncompressed bitstream file with the header
above, the changes are these bytes of the file (offsets from the start of
the .bit file).

.. list-table:: Bytes of an uncompressed .bit file that ecpmulti changes
   :header-rows: 1

   * - Offset
     - In the file
     - Primary
     - Golden
     - Meaning
   * - 0x36
     - 0x00
     - 0x10
     - 0x10
     - control register 0, bits 23..16
   * - 0xCF, 0xD0
     - CRC
     - new CRC
     - new CRC
     - CRC of the first frame, which covers control register 0
   * - 0x1C3E6E
     - 0x00
     - 0x80
     - 0x00
     - ``BOOTADDR`` bit 6 (address bit 22)
   * - 0x1C3EFC, 0x1C3EFD
     - CRC
     - new CRC
     - unchanged
     - CRC of that frame

Every input must carry the same IDCODE. ecpmulti exits with status 1 when
they differ and aborts when an IDCODE is not in its database. We pass
neither ``--input-idcode`` nor ``--output-idcode``, so the IDCODE of
LFE5U-85F goes through unchanged.

Note that a failing ecpmulti can leave a partial output file behind, which
is why the flow writes into a folder of its own.

The jump
~~~~~~~~

ecpmulti writes the jump only with ``--golden`` and ``--goldenaddr``, and
the installed version accepts these only when a third image follows. It
places the golden image second and needs at least one ``--address``, so
the primary and golden alone make it abort (``map::at``). The flow
therefore runs ecpmulti twice:

1. ``--input PRIMARY --input GOLDEN --address 0x400000`` writes the two
   images as above and ends after the golden image.
2. ``--input PRIMARY --input GOLDEN --address 0x800000 --golden GOLDEN
   --goldenaddr 0x400000`` writes the same primary, the golden image with a
   next-boot address of 0x800000, a third copy of it at 0x800000, and the
   jump. Only its bytes from 0xFFFF00 are kept.

Both runs write the primary region identically. ecpmulti's own output ends
after the jump (16,777,018 bytes), and the flow fills the rest with 0xFF.

.. list-table:: Jump sector
   :header-rows: 1

   * - Address
     - Bytes
     - Meaning
   * - 0xFFFF00
     - 16 x 0xFF
     - dummy
   * - 0xFFFF10
     - FF FF BD B3
     - preamble
   * - 0xFFFF14
     - 4 x 0xFF
     - dummy
   * - 0xFFFF18
     - 22 00 00 00 00 00 00 00
     - control register 0 cleared
   * - 0xFFFF20
     - 7E 00 00 00
     - jump command
   * - 0xFFFF24
     - 03
     - flash read command for the jump (READ)
   * - 0xFFFF25
     - 40 00 00
     - target address 0x400000
   * - 0xFFFF28
     - 18 x 0xFF
     - dummy

Field writes of the primary
---------------------------

A field upgrade must write the primary region of a flash file built by
this flow, that is bytes 0x000000 up to the end of the primary image, and
never the primary's .bit file. The .bit file has no multi-boot flag and a
next-boot address of 0, and the release flow packs it compressed, so a
primary written from it would boot, but a REFRESH from it would not load
the golden image, and reading it back would not match the flash file. For
a design the size of release 1.0 the region is 2,319,723 bytes, which is
567 sectors of 4 KB.

The check
---------

``flow/check_flash.py --flash OUT.bin --golden GOLDEN.bit --primary
PRIMARY.bit`` reads the Trellis database that ecpmulti uses (the IDCODE,
frame size and frame count of LFE5U-85F, and where the ``BOOTADDR`` bits
sit) and then works as follows:

1. It decodes each bitstream file, compressed or not, checks every CRC
   and the IDCODE, and refuses a command that it does not know. An
   uncompressed file must come out unchanged when the check writes it
   again, so that the check never judges a layout it cannot reproduce.
2. It writes each image again as ecpmulti does, with the multi-boot flag
   and the next-boot address set, and compares the flash file with it
   byte for byte at 0x000100 (primary, next boot 0x400000) and 0x400100
   (golden, next boot 0). It then decodes the image found in the flash and
   checks its IDCODE, flag and next-boot address on their own.
3. It compares the jump sector with the bytes in the table above and
   names the jump target if there is one.
4. It checks that every other byte is 0xFF and that the file is exactly
   16 MiB long.
5. It lists the bytes in which each uncompressed bitstream file differs
   from its image, which are the ones in the table above.

.. list-table:: Exit status
   :header-rows: 1

   * - Status
     - Meaning
   * - 0
     - the file holds the layout
   * - 1
     - the file differs (first differing bytes given)
   * - 2
     - the check cannot run: a missing file or database, or a bitstream it cannot decode

``tests/cases/flash/run.sh BUILD_DIR`` builds two small designs
(``test_a``, a counter, and ``test_b``, a counter reading an initialised
block RAM) for the device, packs them as the release does, builds the
flash file with ``test_a`` as the golden image and checks it. It also
builds a file from an uncompressed ``test_b`` and requires the 6 bytes of
the table above, and no others, to change. Then it breaks the good files
and requires each break to be rejected with its own message.

.. list-table:: Broken inputs in ``tests/cases/flash/run.sh``
   :header-rows: 1

   * - Case
     - Made by
     - Rejected with
   * - ``jump_erased``
     - 0xFF over 0xFFFF00 .. 0xFFFFFF
     - status 1, jump sector erased
   * - ``swapped``
     - the two 4 MiB slots exchanged
     - status 1, the primary image differs and holds the golden design
   * - ``raw_primary``
     - the uncompressed primary .bit file copied to 0x000100
     - status 1, 6 bytes differ, the first at 0x000136
   * - ``missing_input``
     - a golden bitstream that does not exist
     - status 2
   * - ``not_a_bitstream``
     - a text file given as the golden bitstream
     - status 2, no bitstream header

``flow/flash_image.sh`` is also run with a missing bitstream and must stop
without writing its output.

First dual-boot layout over JTAG
--------------------------------

A board that holds release 1.0 alone has a plain image at address 0 and no
flash writer, so it is given its first dual-boot layout over JTAG. The
flash file is written once, as a whole from address 0, through the
device's JTAG port with a programming tool of the host's choice, and read
back against the file. Our flow produces only the 16 MiB flash file and
checks it. The tool must erase every sector it writes, including the jump
sector at 0xFFF000. From then on the board boots the primary, and the
primary is replaced in the field through the flash writer.
