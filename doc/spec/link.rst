Link
====

The acquisition board forwards a 200 MHz clock and sends four data lanes
and a frame lane at 400 Mb/s each, double data rate. The receiver gears
each lane 1:4, so every 100 MHz ``link_clk`` cycle gives one nibble per lane
and one 16-bit word across the four data lanes. Bits are sent most
significant first, and data lane i carries bits 4i+3 .. 4i of the word.

Frame lane
----------

The frame lane sends one nibble per word. It is ``1110`` on the first word
of a frame and ``1100`` on every other word, in frames and while idle. No
rotation of ``1100`` or ``1110`` equals either, so the nibble boundary is
found from the frame lane alone.

Frame format
------------

A frame is one detector row of one view.

.. list-table::
   :header-rows: 1

   * - Word
     - Contents
   * - 0
     - sync, 0xFB5A
   * - 1
     - rotation number
   * - 2
     - [15] index pulse, [14:11] detector row, [10:0] view
   * - 3
     - reserved, zero
   * - 4 .. C + 3
     - raw samples, channel 0 first
   * - C + 4, C + 5
     - CRC-32, bits 31..16 first

The CRC is CRC-32 with the polynomial 0x04C11DB7, initial value 0xFFFFFFFF,
no reflection and a final inversion, computed over words 1 to C + 3, most
significant bit first. The index pulse bit is set on every frame of view 0
of a rotation, and frames arrive view by view, detector rows 0 to R - 1
within a view.

While no frame is sent, every data lane carries the training word 0x5A3C
repeated (nibbles 0x5, 0xA, 0x3, 0xC on lanes 3 to 0), and the frame lane
``1100``.
