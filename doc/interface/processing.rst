Processing block
----------------

The processing block (0x02000 .. 0x020FF) and the three tables answer on
the processing domain, so the bridge returns status 0x0001_nnnn for them
while that domain is in reset. A processing reset clears every register
below, ``CONTROL.RUN`` included. Counters are 32 bits, wrap, and count from
the last processing reset, except the ``SAT`` registers, which hold one
rotation's counts. A read of an address not in the table, or a write
to a read-only one, answers with an error (status 0x0003_nnnn).

.. list-table:: Processing block
   :header-rows: 1

   * - Address
     - Name
     - Access
     - Reset
     - Contents
   * - 0x02000
     - ``CONTROL``
     - RW
     - 0
     - [0] ``RUN``: admit rotations at index pulses and backproject them. Clearing it drops the rotation being filled. Received rotations are still written and backprojected.
   * - 0x02001
     - ``STATUS``
     - RO
     -
     - [0] ``RUN``, [1] stopped (``RUN`` clear, no rotation held, backprojector idle, so tables can be written), [2] memory side open, [3] link crossing open, [9:4] free slice areas, [14:10] free image ring slots, [17:15] rotation slots in use, [23:20] segment generation
   * - 0x02002
     - ``SCALE_SHIFT``
     - RW
     - 0
     - [4:0] scaler shift. A write to this register, ``SCALE_GAIN`` or ``SCALE_OFFSET`` takes effect from the next pixel, so the image being scaled can mix the old and new settings.
   * - 0x02003
     - ``SCALE_GAIN``
     - RW
     - 0
     - [15:0] scaler gain
   * - 0x02004
     - ``SCALE_OFFSET``
     - RW
     - 0
     - [15:0] scaler offset, signed
   * - 0x02010
     - ``ROWS_RECEIVED``
     - RO
     - 0
     - frame headers seen
   * - 0x02011
     - ``ROWS_KEPT``
     - RO
     - 0
     - headers answered with keep
   * - 0x02012
     - ``ROWS_WRITTEN``
     - RO
     - 0
     - write reports of the current generation counted against a rotation
   * - 0x02013
     - ``ROWS_LOST``
     - RO
     - 0
     - rows of a good rotation that did not fit the row crossing or met it closed
   * - 0x02014
     - ``CRC_ERRORS``
     - RO
     - 0
     - kept rows whose row end has the CRC bit clear
   * - 0x02015
     - ``LENGTH_ERRORS``
     - RO
     - 0
     - kept rows whose row end has the length bit clear (cut or wrong length)
   * - 0x02016
     - ``DROPPED_ROTATIONS``
     - RO
     - 0
     - admitted rotations dropped, for any reason
   * - 0x02017
     - ``OVERRUNS``
     - RO
     - 0
     - index pulses refused while ``RUN`` is set, for lack of 16 free areas or a rotation slot
   * - 0x02018
     - ``READY_ROTATIONS``
     - RO
     - 0
     - rotations that became ready
   * - 0x02019
     - ``SLICES_DONE``
     - RO
     - 0
     - slices whose area came back from the backprojector
   * - 0x0201A
     - ``BUSY_CYCLES``
     - RO
     - 0
     - cycles with the backprojector's ``busy`` set
   * - 0x0201B
     - ``LANE_CYCLES``
     - RO
     - 0
     - cycles in which the lanes updated (``stat_update``)
   * - 0x0201C
     - ``STALL_LOAD``
     - RO
     - 0
     - cycles lost waiting for bank windows (``stat_load_wait``)
   * - 0x0201D
     - ``STALL_DRAIN``
     - RO
     - 0
     - cycles lost waiting for image FIFO space (``stat_drain_wait``)
   * - 0x0201E
     - ``STALL_FLUSH``
     - RO
     - 0
     - cycles of flush passes (``stat_flush``)
   * - 0x0201F
     - ``STALL_INJECT``
     - RO
     - 0
     - cycles held by the stall injector (``stat_inject``). Simulation builds only: in the shipping netlist the address is not mapped and a read answers with an error.
   * - 0x02020
     - ``SAT_CORRECTION``
     - RO
     - 0
     - corrected samples clamped to 16 bits
   * - 0x02021
     - ``SAT_FORWARD``
     - RO
     - 0
     - parts clamped in the forward transform, butterflies and twiddle products
   * - 0x02022
     - ``SAT_KERNEL``
     - RO
     - 0
     - parts of kernel products clamped to 18 bits
   * - 0x02023
     - ``SAT_INVERSE``
     - RO
     - 0
     - parts clamped in the inverse transform
   * - 0x02024
     - ``SAT_STORED``
     - RO
     - 0
     - stored samples clamped to 16 bits
   * - 0x02025
     - ``SAT_SCALER``
     - RO
     - 0
     - scaler clamps, 18-bit saturation and pixel clamp each counted
   * - 0x02026
     - ``SAT_ROTATION``
     - RO
     - 0
     - [15:0] rotation number of the counts in ``SAT_CORRECTION`` .. ``SAT_SCALER``

The ``SAT`` registers are not running counters. They hold the clamp
events of one rotation, the last whose slices have all been sent by the
backprojector, and all seven change together when the next rotation is
done. A rotation that is dropped never appears in them. Each clamp that
changes a value is one event, and the real and imaginary parts of a
transform sample count apart. The transforms and kernel products carry
two detector rows at a time, and their events are counted once for the
pair. Where each stage clamps is given in the specification (Fixed-point
formats, Saturation reporting). After a processing reset the registers
read zero until the first rotation is done. Inside the input class of the
specification the filter's counts stay zero, and ``SAT_SCALER`` depends
on the scaler registers as well.

The stall fraction by cause is a stall counter divided by ``BUSY_CYCLES``,
both read as differences over the same interval. At 90 MHz ``BUSY_CYCLES``
wraps after 47.7 s, so the host must read at least that often.

The stall injector exists only in simulation builds, where it holds issue in
N of every million cycles in which a pixel is ready (plusarg
``+stall_inject_ppm=N``, zero without it). An injected cycle counts in
``BUSY_CYCLES`` and ``STALL_INJECT`` and in no other counter.

Table writes
~~~~~~~~~~~~

Writes to the trigonometric table (0x10000 .. 0x10FFF), the correction
table (0x20000 + C d + c, only below DET_ROWS x CHANNELS) and the kernel
spectra (0x30000 .. 0x30FFF) are accepted only while ``STATUS`` bit 1
(stopped) is set, and otherwise refused with status 0x0002_nnnn (the unit answers ``reg_err`` with ``reg_rdata[1:0]`` = 2, and 3 for an address it does not map). Reads of
table addresses answer zero. A correction table address at or beyond
DET_ROWS x CHANNELS is not mapped. The fourth word of a view, and views
at or beyond VIEWS, are accepted and ignored. In a reduced geometry
(N < 1,024), a kernel bin k at or beyond N is written to bin k mod N.
