==================================
CT reconstruction image: interface
==================================

This document gives everything that can be seen at the pins, on the
network and in the registers. Formats inside the device are in
``specification.rst``.

Network
=======

The board answers ARP for its own IPv4 address and takes IPv4 UDP frames
only. Every multi-byte field below is big-endian.

.. list-table:: UDP ports
   :header-rows: 1

   * - Port
     - Use
   * - 16966 (0x4246), on the board
     - register requests in, responses out to the requester's address and port
   * - 16967 (0x4247), on the board
     - source port of image packets
   * - ``HOST_PORT`` register, on the host
     - destination port of image packets

Register requests
-----------------

A request carries one operation on up to 256 consecutive word addresses.

.. list-table:: Request payload
   :header-rows: 1

   * - Bytes
     - Field
   * - 0 .. 1
     - magic, 0x4252
   * - 2
     - operation: 1 read, 2 write
   * - 3
     - word count minus one
   * - 4 .. 7
     - session number
   * - 8 .. 11
     - sequence number
   * - 12 .. 15
     - first word address (bits 19..0 used, the rest zero)
   * - 16 ..
     - write data, one 32-bit word per address (writes only)

.. list-table:: Response payload
   :header-rows: 1

   * - Bytes
     - Field
   * - 0 .. 1
     - magic, 0x4252
   * - 2
     - operation with bit 7 set
   * - 3
     - word count minus one, as requested
   * - 4 .. 11
     - session and sequence numbers, as requested
   * - 12 .. 15
     - first word address, as requested
   * - 16 .. 19
     - status, below
   * - 20 ..
     - read data, one word per address (reads only; words after a failed one read as zero)

.. list-table:: Status
   :header-rows: 1

   * - Value
     - Meaning
   * - 0
     - every word done
   * - 0x0001_nnnn
     - word nnnn failed: its domain is in reset or its crossing is closed
   * - 0x0002_nnnn
     - word nnnn failed: table write while the pipeline runs
   * - 0x0003_nnnn
     - word nnnn failed: address not mapped
   * - 0x0004_0000
     - malformed request (bad magic, operation or length); nothing done

The words of a request are done in address order, and the request stops at
the first word that fails. A request is a repeat when both its session and
sequence numbers equal those of the last request executed. A repeat is not
executed again, and the saved response of the last request is sent. Any
other request is executed and its response saved. The host picks a new
session number each time it starts, so a restarted host is never taken for
a repeat.

Image packets
-------------

Each image row leaves as one UDP packet from port 16967 to ``HOST_IP`` and
``HOST_PORT``, with ``HOST_MAC`` as the destination MAC address. The three
are sampled together when an image starts, so a whole image goes to one
destination and a change takes effect from the next image.

.. list-table:: Image packet payload
   :header-rows: 1

   * - Bytes
     - Field
   * - 0 .. 1
     - magic, 0x4249
   * - 2 .. 3
     - rotation number
   * - 4
     - [3:0] detector row (slice), [5:4] zero, [6] scaler clamp, [7] filter clamp (below)
   * - 5
     - ring slot
   * - 6 .. 7
     - image row y
   * - 8 .. 9
     - width in pixels
   * - 10 .. 11
     - height in pixels
   * - 12 .. 15
     - image sequence number, counting every image sent since the network reset
   * - 16 ..
     - pixels x = 0 .. width - 1, 16 bits each

Bits 7 and 6 of byte 4 tell the host that the slice left the input class
of the specification and may be wrong. Bit 7 is set when the correction,
a transform, a kernel product or a stored sample clamped a value in any
row of the slice in its rotation. The transforms and products carry two
detector rows at a time, and their clamps flag the slices of both rows.
Bit 6 is set when the scaler clamped any pixel of the slice, as
``SCALE_SHIFT`` (18-bit saturation) or as the pixel clamp to 0 or 65535.
Both bits are known before the first row of a slice is sent, so every
packet of a slice carries the same byte 4. Inside the input class bit 7
is clear, and bit 6 is clear too when the scaler registers leave room for
the image's range, so byte 4 is the detector row as before. The counts are in
the processing block's ``SAT`` registers.

Register map
============

Addresses are 20-bit word addresses. The top eight bits select the domain
whose logic answers.

.. list-table:: Address blocks
   :header-rows: 1

   * - Addresses
     - Block
     - Domain
   * - 0x00000 .. 0x000FF
     - network control and counters
     - network (mem_clk)
   * - 0x01000 .. 0x010FF
     - link status and counters
     - link
   * - 0x02000 .. 0x020FF
     - pipeline control, scaler, counters
     - processing
   * - 0x03000 .. 0x030FF
     - memory status and counters
     - memory
   * - 0x04000 .. 0x040FF
     - receive counters
     - eth_rx
   * - 0x05000 .. 0x050FF
     - configuration flash writer
     - flash (mem_clk)
   * - 0x10000 .. 0x10FFF
     - trigonometric table: view v at 0x10000 + 4 v, words cos, sin, t0
     - processing
   * - 0x20000 .. 0x22FFF
     - correction table: channel c of detector row d at 0x20000 + C d + c, offset in bits 31..16, gain in bits 15..0
     - processing
   * - 0x30000 .. 0x30FFF
     - kernel spectra: bin k of partition p at 0x30000 + 1024 p + k, real part in bits 31..16, imaginary in bits 15..0
     - processing
   * - 0x40000 .. 0x43FFF
     - fan-beam schedule, run lists and pair tables (fan-beam upgrade only, ``spec/fanbeam.rst``)
     - processing

Tables can be written only while the pipeline is stopped, that is, while
``STATUS`` bit 1 of the processing block is set: ``RUN`` is clear, no
rotation is held and the backprojector is idle. This can be up to about
1.3 s after ``RUN`` is cleared, because the rotations already held are
finished first. Tables are never read back (reads answer zero).

.. include:: interface/network.rst
.. include:: interface/link.rst
.. include:: interface/processing.rst
.. include:: interface/memory.rst
.. include:: interface/flash.rst

Pins
====

The top level is ``fbp_top``. LVDS inputs are listed by their true pin;
the complement pin is implied by the I/O standard. Sites and banks are in
``constraints/fbp.lpf`` and in the pin plan of ``specification.rst``.

.. list-table::
   :header-rows: 1

   * - Port
     - Dir
     - Standard
     - Use
   * - ``clk_25m``
     - in
     - LVCMOS25
     - board oscillator, 25 MHz
   * - ``rst_n``
     - in
     - LVCMOS33
     - reset button, low active
   * - ``led[3:0]``
     - out
     - LVCMOS33
     - [0] PLLs locked, [1] link word lock, [2] SDRAM initialised, [3] pipeline running
   * - ``link_clk_p``
     - in
     - LVDS
     - forwarded link clock, 200 MHz
   * - ``link_frame_p``
     - in
     - LVDS
     - frame lane
   * - ``link_data_p[3:0]``
     - in
     - LVDS
     - data lanes
   * - ``sdram_clk``
     - out
     - LVCMOS33
     - SDRAM clock, 125 MHz
   * - ``sdram_cke``, ``sdram_cs_n``, ``sdram_ras_n``, ``sdram_cas_n``, ``sdram_we_n``
     - out
     - LVCMOS33
     - SDRAM control
   * - ``sdram_ba[1:0]``, ``sdram_a[12:0]``, ``sdram_dqm[3:0]``
     - out
     - LVCMOS33
     - SDRAM bank, address, byte masks
   * - ``sdram_dq[31:0]``
     - inout
     - LVCMOS33
     - SDRAM data
   * - ``rgmii_rxc``, ``rgmii_rx_ctl``, ``rgmii_rxd[3:0]``
     - in
     - LVCMOS25
     - RGMII receive
   * - ``rgmii_txc``, ``rgmii_tx_ctl``, ``rgmii_txd[3:0]``
     - out
     - LVCMOS25
     - RGMII transmit
   * - ``mdc``, ``mdio``
     - out, inout
     - LVCMOS25
     - PHY management
   * - ``phy_rst_n``
     - out
     - LVCMOS25
     - PHY reset, low active
   * - ``flash_cs_n``
     - out
     - LVCMOS33
     - configuration flash chip select, low active
   * - ``flash_mosi``
     - out
     - LVCMOS33
     - configuration flash data in (D0)
   * - ``flash_miso``
     - in
     - LVCMOS33
     - configuration flash data out (D1)
   * - ``flash_wp_n``, ``flash_hold_n``
     - out
     - LVCMOS33
     - configuration flash write protect and hold (D2, D3), held high

The flash clock leaves on the device's dedicated configuration clock pin
through ``USRMCLK`` and is not a port of ``fbp_top``.
