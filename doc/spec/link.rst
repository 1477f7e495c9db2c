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

While no frame is sent, every data lane carries the training word 0x36C9
repeated (nibbles 0x3, 0x6, 0xC, 0x9 on lanes 3 to 0), and the frame lane
``1100``. The board sends at least 16 training words between frames. Each
lane's training nibble is a rotation of ``0011``, which repeats only after
four bits, so the receiver can find every lane's nibble boundary from its own
bits. (0x5 and 0xA repeat after two bits and would leave a two-bit ambiguity
on lanes 3 and 2.)

Frame pacing
------------

The board sends frames evenly paced, one every 5,787 link_clk cycles
(57.87 us) at 1.5 rotations per second. The receiving chain has little room
for bursts, so the spacing is part of the link's contract. The link
crossing holds one whole frame (1,024 entries for 770), and the front end
reads it at one entry per proc_clk cycle, 8.6 us per frame, while it may
wait up to 34.1 us for the filter to take a row. The filter takes a row
pair at most every 7,209 cycles (80.1 us). So frame starts must be at least
40.1 us apart, and the nominal spacing leaves a factor of 1.44. A frame
that starts while the crossing cannot hold it whole is dropped and counted,
and its rotation is dropped. Frames closer than 40.1 us are outside the
contract. The fan-beam upgrade's 1,440 views per rotation halve the
spacing on the link, so its rebinning unit must buffer fan rows ahead of
the filter.

Receiver
--------

``link_top`` holds the I/O cells and ``link_rx`` the logic behind them. The
forwarded clock passes ECLKSYNCB to become the 200 MHz edge clock, and
CLKDIVF divides it by two for ``link_clk``. Each of the five lanes passes a
DELAYF of 128 taps and an IDDRX2F, which gives four bits per ``link_clk``
cycle. We take Q0 as the first bit received. The behavioural models in
``tb/models/prim_link.v`` do the same, and the bit order of the silicon cell
must be confirmed on the board, because the alignment below assumes it.

Gearing start-up
~~~~~~~~~~~~~~~~

``link_monitor`` runs on the 25 MHz board oscillator, because ``link_clk``
itself stops during the sequence. It counts ``link_clk`` cycles in windows
of 1,024 oscillator cycles (40.96 us, 4,096 cycles expected) through a
16-bit Gray counter. A window is good between 3,892 and 4,300 cycles, that
is 95 to 105 MHz. While the clock is bad, ``link_clk_bad`` holds the link
domain in reset, the divider runs so that it can be measured, and the
IDDRX2F cells are held in reset. After 25 good windows in a row (1.024 ms)
the monitor steps through the table below, eight oscillator cycles
(320 ns) per step, so that the divider and every IDDRX2F start on the same
edge-clock edge.

.. list-table::
   :header-rows: 1

   * - Step
     - ECLKSYNCB ``STOP``
     - CLKDIVF ``RST``
     - IDDRX2F ``RST``
   * - clock bad
     - 0
     - 0
     - 1
   * - 1
     - 0
     - 1
     - 1
   * - 2
     - 1
     - 1
     - 1
   * - 3
     - 1
     - 0
     - 0
   * - 4, then running
     - 0
     - 0
     - 0

When the sequence ends, ``link_clk_bad`` falls and the link reset is
released two ``link_clk`` edges later. Any bad window while running,
including a stopped clock (an empty window), counts a clock loss and goes
back to the bad state, so the link domain is reset within about two windows
of the loss and trains again by itself once the clock has been back for
1 ms. With ``FAST_SIM`` the window is 64 oscillator cycles (2.56 us, 244 to
268 counts) and one good window is enough.

Training
~~~~~~~~

Training starts after every link reset and after lost lock. It runs in
three parts.

#. The frame lane is swept from tap 0 to 127. At each tap the raw nibble
   from the IDDRX2F is watched for 64 cycles, and the tap is good when the
   nibble is a rotation of ``1100`` and differs from the first one at most
   twice (a frame start gives ``1110`` once). Good taps that show the same
   nibble form a window, and the lane is set to the middle of the widest
   one. The frame lane never stops sending its pattern, so this works while
   frames are being sent.
#. The frame lane's nibble boundary is the offset, among four neighbouring
   bits of its 16-bit history, at which it reads ``1100``. From then on the
   receiver knows where frames are and which words are idle.
#. The data lanes are swept in the same way, but only idle words count (64
   of them per tap, taken three cycles behind the frame lane so that no
   frame word can reach them). Each data lane is then aligned to the frame
   lane: its offset is the one of frame offset -1, 0, +1 or +2 bits at which
   it reads its training nibble. Eight idle words in a row must agree.

Each data lane must reach the pins within one bit (2.5 ns) of the frame
lane. The alignment reaches from -1 to +2 bits, but the training nibble
repeats every four bits, so a lane 2 bits early would be taken as 2 bits
late.

Lock is declared after 127 further idle words that all carry the training
word with a valid frame lane, and a ``lock regained`` event is sent. A lane
whose widest window is shorter than 16 taps, or a step that does not
finish, starts training again. With the 25 ps taps of the model a bit is
100 taps, so the sweep of 3.2 ns always holds one whole eye.

An example from the testbench (``tb/link/run.sh``, case ``plus100``, lane i
delayed by 150 ps times i): the frame lane found good taps 38 to 127 and
settled on tap 83, and data lane 0, 300 ps earlier than the frame lane,
settled on tap 89 with a window of 78 taps.

Word lock and its loss
~~~~~~~~~~~~~~~~~~~~~~

Once locked, every word is checked. A frame nibble other than ``1100`` or
``1110`` adds 4 to a score and a good one takes 1 off, and the same is done
for idle words that are not the training word. Lock is lost when either
score reaches 16, which takes four bad words in a row, or when ``CONTROL``
asks for a new training. Losing lock ends a frame in progress with a bad
``END``, sends a ``lock lost`` event and starts training again.

Frames into the crossing
~~~~~~~~~~~~~~~~~~~~~~~~

A frame starts where the frame lane shows ``1110`` while locked. Its
``START`` entry is written when word 3 arrives, then one ``DATA`` entry per
sample, and the ``END`` entry with the last CRC word. The ``END`` has
[0] CRC good and [1] length good, where length good means that word 0 was
the sync word and the frame was not cut short. A frame is cut short, with
an ``END`` of 0, when a new start or lost lock comes before its last word.
A frame shorter than C + 6 words that is followed by idle words is caught
only by its CRC, because the frame lane marks only the first word.

A frame is written only if, at its start, ``lw_free`` covers all its
C + 2 entries, one more for a waiting event, and one more for the ``END``
of a frame cut short in the same cycle. Otherwise the whole frame is
dropped, ``DROPPED_FRAMES`` counts it, and a ``frame dropped`` event is
sent as soon as the crossing has room, always ahead of the next frame's
``START``. The crossing must therefore hold at least C + 3 entries, which is
1,024 entries (``LW_DEPTH_LOG2`` 10, two EBR) at C = 768, and ``link_top``
refuses to elaborate with a smaller one.

Events wait in three pending bits and leave as one ``EVENT`` entry in any
cycle without a frame write. After every link reset the ``lock lost`` bit
is already set, so the first entry after the crossing reopens is an
``EVENT`` that marks the rotation being received bad. If the crossing
refuses a frame entry (it closed for a reset of the processing side), the
rest of that frame is not written, so no tail of it follows the reopen.

Registers
~~~~~~~~~

The link block of the register map is in ``interface/link.rst``.
