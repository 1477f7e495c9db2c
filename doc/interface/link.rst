Link block
----------

The link block (0x01000 .. 0x010FF) answers on the link domain, so the
bridge returns status 0x0001_nnnn for it while that domain is in reset or
its register crossing is closed, for example while the forwarded clock is
missing. Every register is cleared by a link reset, and a loss of the
forwarded clock resets the link domain, so only ``CLOCK_LOSSES``, which is
counted on the board oscillator, survives it. Counters are 32 bits and wrap,
except ``CLOCK_LOSSES`` (16 bits). A write to a read-only register, or any
access to an address not in the table, answers with an error, which the
bridge reports as status 0x0003_nnnn.

The acquisition board must start frames at least 40.1 us apart (one every
57.87 us at 1.5 rotations per second). A frame that starts closer is
dropped whole and counted in ``DROPPED_FRAMES``, and its rotation is
dropped. The fan-beam upgrade's frames must start at least 8.6 us apart
(one every 28.9 us). Each data lane must reach the pins within one bit
(2.5 ns) of the frame lane.

.. list-table:: Link block
   :header-rows: 1

   * - Address
     - Name
     - Access
     - Reset
     - Contents
   * - 0x01000
     - ``STATUS``
     - RO
     - 0x2
     - [0] word lock (also LED 1), [1] training, [2] a frame is being received
   * - 0x01001
     - ``CONTROL``
     - RW
     - 0
     - [0] write 1 to drop lock and train again (reads 0)
   * - 0x01002
     - ``FRAMES``
     - RO
     - 0
     - frames passed on with their ``END`` entry, good or bad
   * - 0x01003
     - ``CRC_ERRORS``
     - RO
     - 0
     - frames whose CRC did not match
   * - 0x01004
     - ``LENGTH_ERRORS``
     - RO
     - 0
     - frames with a bad sync word or cut short by a new frame start or by lost lock
   * - 0x01005
     - ``LOCK_LOSSES``
     - RO
     - 0
     - times word lock was lost
   * - 0x01006
     - ``DROPPED_FRAMES``
     - RO
     - 0
     - frames dropped whole because the link crossing had no room for them
   * - 0x01007
     - ``CLOCK_LOSSES``
     - RO
     - 0
     - [15:0] times the forwarded clock stopped or left 95 to 105 MHz (after division), cleared only by the reset pin
   * - 0x01008
     - ``TRAINING_WORD``
     - RO
     - 0x36C9
     - [15:0] the idle training word the receiver expects
   * - 0x01010 + i
     - ``LANE_STATUS`` i
     - RO
     - 0x40000
     - lane i (0 to 3 data lane i, 4 frame lane): [6:0] DELAYF tap, [15:8] width of the chosen good window in taps, [19:16] bit offset of the lane's nibble in its 16-bit history (bit slip)
   * - 0x01018 + i
     - ``TAP_OVERRIDE`` i
     - RW
     - 0
     - lane i: [31] use [6:0] as the tap at the next training instead of the searched one

A tap override takes effect at the next training, which a write of 1 to
``CONTROL`` starts. The searched window width is still reported for the
lane, but its tap is the override.
