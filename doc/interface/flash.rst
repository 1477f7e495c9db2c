Flash block
-----------

The flash block (0x05000 .. 0x050FF) drives the configuration flash, so
that the host can write a new primary image over the network and read it
back. It answers on the flash domain, which runs on mem_clk with a reset of
its own (``RESET`` bit 4 of the network block), so the bridge returns status
0x0001_nnnn for it while that domain is in reset. A flash reset clears every
register below except the page buffer, whose contents are then undefined.

The writer takes one command at a time. Before sending a command it reads
the flash's status register until the write-in-progress bit is clear, and
after an erase or a program it polls again until the flash has finished,
so ``FLASH_STATUS.BUSY`` covers the whole operation. A write enable
(0x06) goes ahead of every erase and program.

.. list-table:: Flash block
   :header-rows: 1

   * - Address
     - Name
     - Access
     - Reset
     - Contents
   * - 0x05000
     - ``FLASH_COMMAND``
     - WO
     -
     - [2:0] command: 1 read identification (0x9F), 2 read status (0x05), 3 erase the 4 KB sector holding ``FLASH_ADDRESS`` (0x20), 4 program the 256-byte page holding ``FLASH_ADDRESS`` from the page buffer (0x02), 5 read that page into the page buffer (0x03). Reads give zero.
   * - 0x05001
     - ``FLASH_ADDRESS``
     - RW
     - 0
     - [23:0] byte address. An erase sends bits 23..12 with the rest zero, a program or a read bits 23..8 with the rest zero.
   * - 0x05002
     - ``FLASH_STATUS``
     - RO
     - 0
     - [0] ``BUSY``: a command is running. [1] ``TIMEOUT``: the last command's polling gave up (below). [2] ``REFUSED``: the last command written was refused. [15:8] the flash's status register as last read. The rest zero.
   * - 0x05003
     - ``FLASH_ID``
     - RO
     - 0
     - [23:0] the three identification bytes of the last read identification, the first (manufacturer) in bits 23..16
   * - 0x05004
     - ``FLASH_PROTECT``
     - RO
     - 0x0040_0000
     - first protected byte address; every byte from here to the end of the flash is protected
   * - 0x05005
     - ``FLASH_DONE``
     - RO
     - 0
     - commands finished, timed out ones included
   * - 0x05006
     - ``FLASH_REFUSALS``
     - RO
     - 0
     - commands refused
   * - 0x05040 .. 0x0507F
     - ``FLASH_PAGE``
     - RW
     - undefined
     - page buffer. Word k holds bytes 4k .. 4k + 3 of the page, byte 4k in bits 31..24.

A command is refused, with status 0x0002_nnnn from the bridge and
``FLASH_STATUS.REFUSED`` set, when it is not one of the five, when a command
is already running, or when it is an erase or a program and
any byte of its sector or page is at or above ``FLASH_PROTECT``, which is
a multiple of 4 KB. A refused command sends nothing to the flash and leaves
``BUSY`` clear if it was clear. A write to the page buffer while a command
runs is refused the same way, sets ``REFUSED`` and counts in
``FLASH_REFUSALS``, so that a program always sends the page that was
written before it started. A command that is taken clears ``REFUSED`` and
``TIMEOUT``. A write to a read-only register, and any access to an address
of the block that is not listed, answers with status 0x0003_nnnn and
changes nothing.

The protected range holds the golden image and the jump sector at the end
of the flash (``spec/flash.rst``). The limit is fixed in the image and no
register changes it. Reads are allowed anywhere, so that the host can
compare the golden image with its file.

Each poll gives up 2^28 mem_clk cycles (2.15 s) after the command's frame
ends, which is longer than
the assumed data sheet maxima of a sector erase (0.4 s) and a page program
(3 ms). The writer then sets ``TIMEOUT``, ends the command and raises chip
select. The flash may still be busy, and the next command's own polling
waits for it.

A flash reset in the middle of a command raises chip select at once. The
flash ignores a command whose chip select rises before the command's last
address byte. A page program cut in its data phase on a byte boundary
programs the whole bytes that it received, and one cut inside a byte
programs nothing (assumed data sheet behaviour). The host must therefore
read a page back before it trusts it. A network reset alone does not stop the writer: the
command runs to its end, and only its response is lost.

A page program, a sector erase and a read take about 0.7 ms, 45 ms and
0.14 ms at the assumed typical figures, and a whole primary image is
written in about 40 s (``spec/flash.rst``).
