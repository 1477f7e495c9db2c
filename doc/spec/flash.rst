Configuration flash
===================

The device loads its configuration from an SPI flash on bank 8 at
power-up. After configuration the flash pins belong to the fabric, and the
flash writer (``rtl/flash/flash_writer.v``) drives them so that the host
can write a new primary image over the network and read it back. Chip
select, MOSI and MISO are ordinary pins of bank 8. The flash clock is the
dedicated configuration clock pin, which the fabric reaches only through
the ``USRMCLK`` cell in ``fbp_top``. WP# and HOLD# are driven high, since
the writer uses single-bit transfers and never writes the flash's status
register.

The writer sits in its own reset domain on mem_clk (``flash_rst``) behind
the register crossing ``flash_reg_xing``, like the memory block. Only the
reset pin, the loss of ``mem_pll`` lock and ``RESET`` bit 4 reset it, so a
network reset lets a running command finish. The registers are in the
interface (Flash block).

Writer
------

A command is taken from ``FLASH_COMMAND`` in the cycle of its register
write, with a copy of ``FLASH_ADDRESS``, and the sequencer steps through
the transfers below. Every transfer starts with chip select falling and
ends with it rising, and chip select then stays high for at least 16
cycles (128 ns) in ``GAP``. The first transfer of every command waits in
``GAP`` as well, because a flash reset may have raised chip select only a
few cycles before.

.. list-table:: Sequencer states
   :header-rows: 1

   * - State
     - Chip select
     - Action
     - Next
   * - ``IDLE``
     - high
     - waits for a command that is taken
     - ``GAP``, then ``POLL``
   * - ``GAP``
     - high
     - counts 16 cycles
     - the state set by the transfer that ended
   * - ``POLL``, ``POLL_WAIT``
     - low
     - 0x05 and one status byte, kept in ``FLASH_STATUS[15:8]``
     - write-in-progress clear: ``ENABLE`` (erase, program), ``COMMAND`` (others) or ``FINISH`` (the poll after an erase or program). Still set: ``POLL`` again, or ``FINISH`` with ``TIMEOUT`` once the poll has lasted 2^POLL_LOG2 cycles
   * - ``ENABLE``, ``ENABLE_WAIT``
     - low
     - 0x06
     - ``COMMAND``
   * - ``COMMAND``, ``COMMAND_WAIT``
     - low
     - the opcode with its address, or 0x9F with three identification bytes, or 0x05 with one status byte
     - ``FETCH`` (program), ``RECEIVE`` (read), ``POLL`` (erase) or ``FINISH``
   * - ``FETCH``, ``LOAD``, ``SEND_WAIT``
     - low
     - reads one page buffer word and sends it, 64 times
     - ``POLL``
   * - ``RECEIVE``, ``RECEIVE_WAIT``
     - low
     - receives one word and writes it to the page buffer, 64 times
     - ``FINISH``
   * - ``FINISH``
     - high
     - counts the command in ``FLASH_DONE`` and clears ``BUSY``
     - ``IDLE``

The polling timer starts when the command is taken and again when the
erase or program transfer ends, so each of the two polls has its own
2^POLL_LOG2 cycles. It is checked after each status byte, so a poll gives
up at most one status transfer (about 1.2 us) after the limit.

The page buffer is one block RAM of 64 words with one write port and one
read port. Register writes reach it only while no command runs, and the
writer writes it only during a read, so the write port needs no
arbitration. A register read takes the read port ahead of the program
loop, which then waits one cycle in ``FETCH``. The shifter sends each
word as four bytes, bits 31..24 first, as the page layout of the interface
gives.

Register details
~~~~~~~~~~~~~~~~

The interface leaves a few cases open, and the writer settles them as
follows.

* ``FLASH_ADDRESS`` can be written while a command runs. The command
  works on the copy it took, so the new address applies to the next
  command.
* The protection test compares the last byte that the erase (sector end)
  or the program (page end) would change with ``FLASH_PROTECT``. For a
  limit on a 4 KB boundary, as 0x40_0000 is, that is the same as testing
  ``FLASH_ADDRESS`` itself, and it stays safe if the parameter is ever set
  inside a sector.
* A page buffer write refused while a command runs sets ``REFUSED`` and
  counts in ``FLASH_REFUSALS``, like a refused command.
* Bits 31..3 of a ``FLASH_COMMAND`` write are ignored.
* A write to a read-only register, and any access to an address of the
  block that is not in the table, answers with an error (status
  0x0003_nnnn).
* The page buffer can be read while a command runs. During a read command
  the words not yet received still hold their old contents.
* ``FLASH_DONE`` and ``FLASH_REFUSALS`` are 32 bits and wrap.

Every register answers one cycle after its strobe, in the first cycle
after a flash reset as well.

SPI timing
----------

The writer uses SPI mode 0 with SCK at mem_clk / ``SCK_DIV``, 15.625 MHz
with the image's ``SCK_DIV`` of 8. Each bit is ``SCK_DIV`` mem_clk cycles,
and every pin is driven by a fabric flop on mem_clk. Taking the edge that
launches the falling SCK of the previous bit as 0 ns, a bit at the
default divider runs as follows.

.. list-table:: One bit at SCK_DIV = 8 (launch edges on mem_clk)
   :header-rows: 1

   * - Edge
     - Event
   * - 0 ns
     - SCK falls, and the flash starts to drive the next MISO bit
   * - 8 ns
     - MOSI changes, one cycle after the fall
   * - 32 ns
     - SCK rises, and the flash samples MOSI
   * - 56 ns
     - MISO is sampled, one cycle before the next fall
   * - 64 ns
     - SCK falls again

Chip select falls with the launch edge of the first bit's phase 0, so the
first rising edge follows it by half an SCK period. It rises one cycle
after the last falling edge. MISO is sampled as late as the high phase
allows while still leaving a full cycle of hold, because the path out
through ``USRMCLK`` and back through the flash and the input buffer is
the longest one.

Every figure below is assumed. No data sheet of the fitted flash, of the
board or of the device's I/O timing on these pins was in hand, and nextpnr
does not time the path through ``USRMCLK``. The flash figures are typical
of 3.3 V SPI NOR parts with 4 KB sectors.

.. list-table:: Assumed figures
   :header-rows: 1

   * - Figure
     - Value
     - Basis
   * - Fabric flop to pad, LVCMOS33 (chip select, MOSI)
     - 3.0 ns min, 8.0 ns max
     - assumed, estimate for the device with fabric routing
   * - Flop through ``USRMCLK`` to the configuration clock pin
     - 3.0 ns min, 12.0 ns max
     - assumed, estimate for the device
   * - Pad to fabric flop (MISO), and the flop's setup and hold
     - 1.0 ns min, 5.0 ns max, 0.5 ns, 0.5 ns
     - assumed, estimate for the device
   * - Board trace, each way
     - 0.2 ns min, 0.5 ns max
     - assumed, short traces
   * - Flash data setup and hold at SCK rising
     - 2 ns, 3 ns
     - assumed
   * - Flash chip select setup and hold to SCK rising
     - 5 ns, 5 ns
     - assumed
   * - Flash chip select high time
     - 100 ns
     - assumed
   * - Flash output valid after SCK falling, and output hold
     - 8 ns max, 0 ns min
     - assumed
   * - Highest SCK of the read command (0x03)
     - 33 MHz
     - assumed

.. list-table:: Budget at SCK_DIV = 8
   :header-rows: 1

   * - Check
     - Arithmetic
     - Margin
   * - MOSI setup at the flash
     - SCK rises at the flash no earlier than 32 + 3.0 + 0.2 = 35.2 ns, MOSI settles by 8 + 8.0 + 0.5 = 16.5 ns, less 2
     - 16.7 ns
   * - MOSI hold at the flash
     - MOSI changes no earlier than 72 + 3.0 + 0.2 = 75.2 ns, SCK rises by 32 + 12.0 + 0.5 = 44.5 ns, less 3
     - 27.7 ns
   * - MISO setup at the flop (edge 56 ns)
     - SCK falls at the flash by 12.0 + 0.5 = 12.5 ns, MISO is valid there by 20.5 ns and at the flop by 20.5 + 0.5 + 5.0 = 26.0 ns, less 0.5
     - 29.5 ns
   * - MISO hold at the flop (edge 56 ns)
     - the next fall, launched at 64 ns, reaches the flash no earlier than 67.2 ns, so MISO changes at the flop no earlier than 67.2 + 0.2 + 1.0 = 68.4 ns, less 0.5
     - 11.9 ns
   * - Chip select setup
     - chip select falls at the flash by 8.5 ns after its launch edge, SCK rises no earlier than 35.2 ns, less 5
     - 21.7 ns
   * - Chip select hold
     - chip select rises no earlier than 40 + 3.2 = 43.2 ns after the last rising edge's launch, which reaches the flash by 12.5 ns, less 5
     - 25.7 ns
   * - Chip select high time
     - 17 cycles between launch edges (136 ns), less the 5.0 ns spread of the pin's delay, less 100
     - 31 ns

SCK is about half of the assumed 33 MHz limit of the read command. The
divider is a parameter, and an ``SCK_DIV`` of 4 (31.25 MHz) would leave
only 0.7 ns of MOSI setup with these figures, so the image keeps 8.

Command times
-------------

At 64 ns per bit, an erase command is 32 bits (2 us), and a program or a
read is 32 bits and 2,048 data bits (133 us). Between data words a page
program leaves three idle cycles (88 ns SCK periods at the word
boundaries, 1.5 us in all) and a page read two (80 ns, 1.0 us in all). Each poll is 16 bits, 17 cycles of chip select high
and a few state cycles, about 1.2 us. With the assumed typical sector
erase of 45 ms and page program of 0.6 ms (maxima 400 ms and 3 ms), a
command takes:

.. list-table::
   :header-rows: 1

   * - Command
     - Transfers
     - Time
   * - page program
     - poll, write enable, 135 us transfer, about 0.6 ms of polling
     - about 0.74 ms
   * - sector erase
     - poll, write enable, 2 us transfer, about 45 ms of polling
     - about 45 ms
   * - page read
     - poll, 135 us transfer
     - about 0.14 ms

The 2^28-cycle polling limit (2.15 s) is above both assumed maxima.

The host time for a whole primary image depends on its requests as much
as on the flash. ``FLASH_COMMAND`` is below ``FLASH_ADDRESS`` in the map,
and a request runs its words in address order, so the address, the page
and the command take three requests. With a request round trip of 0.25 ms
(assumed, a host on the same link) and an image of 1.8 MB (the compressed
bitstream of release 1.0 is 1.75 MB):

.. list-table::
   :header-rows: 1

   * - Step
     - Count
     - Per step
     - Total
   * - Erase
     - 440 sectors
     - two requests and 45 ms of flash time
     - 20.0 s
   * - Program
     - 7,032 pages
     - three requests, 0.74 ms of flash time polled at the round trip
     - 12.3 s
   * - Read back
     - 7,032 pages
     - address, command, one poll and the page read, four requests
     - 7.0 s
   * - Total
     -
     -
     - about 40 s

Flash layout
------------

We assume a 16 MiB flash with 4 KB sectors, 256-byte pages and 24-bit
addresses. Both images go into it in the dual-boot layout that
``ecpmulti`` assembles.

.. list-table:: Flash layout (16 MiB assumed)
   :header-rows: 1

   * - Addresses
     - Contents
     - Writer
   * - 0x00_0000 .. 0x3F_FFFF
     - primary image (the fan-beam upgrade, or a later shipping release)
     - erase, program, read
   * - 0x40_0000 .. 0xFF_EFFF
     - golden image (the shipping image from release 1.1 on), then free space
     - read only
   * - 0xFF_F000 .. 0xFF_FFFF
     - last sector, with the jump to the golden image in its last 256 bytes
     - read only

An uncompressed bitstream of this device is about 2.3 MiB (13,294
configuration frames of 1,136 bits in the Trellis database, and the block
RAM contents), so either image fits in 4 MiB without compression.

Why the upper 12 MiB are protected
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The device follows the jump when the primary image fails its load, so the
golden image and the jump are what bring a board back after an interrupted
or bad write. Erasing the last sector removes the jump without any visible
effect until the next failed load, and erasing a sector of the golden
image breaks the fallback the same way. One limit, ``PROTECT`` =
0x40_0000, covers both and everything between them. It is fixed in the
image and no register moves it, so no sequence of requests can reach these
sectors. The space between the golden image and the jump sector is given
up for that.

Installing a new primary image
------------------------------

The host erases the sectors of the primary region, programs the new image
page by page and reads every page back before it trusts it. What it writes
is the primary region of a flash file built by ``flow/flash_image.sh``
(from address 0 to the end of the primary image), not the bitstream file,
because ``ecpmulti`` sets the multi-boot flag and the next-boot address in
that copy (``spec/flash_file.rst``). A bitstream file written as it is
would boot, but a refresh from it would not reach the golden image. The running
image is not disturbed, because the device does not read the flash after
configuration.

The new primary takes effect at the next power-up. ``ecpmulti`` sets the
primary's next-boot address to the golden image, so a reconfiguration
started from a running primary (PROGRAMN or a refresh) loads the golden
image, not the new primary. The host must therefore have the board power
cycled. A write that was interrupted (a reset, a power loss, or a host
that stopped) leaves a primary that fails its load, and the board comes up
in the golden image, from which the host can write the primary again.

A board that holds release 1.0 alone has a plain image at address 0 and
no flash writer, so it cannot take a primary image over the network. It
gets the dual-boot layout once over JTAG, with the golden image of
release 1.1 or later. From then on the primary is written over Ethernet.
