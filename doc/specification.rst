======================================
CT reconstruction image: specification
======================================

The image takes parallel-beam sinogram rows from the acquisition board over
a four-lane LVDS link, corrects and ramp-filters them, stores two rotations
of filtered rows in SDRAM and backprojects each slice with four tile engines
of 16 view lanes. Finished 512 x 512 slices leave over gigabit Ethernet,
which also carries the register bus and every host-loaded table. The device
is an LFE5U-85F, speed grade 8, in the CABGA554 package.

This document fixes the formats, rules and sizes that the RTL, the
fixed-point model and the testbenches are built from. What is seen at the
pins and registers is in ``interface.rst``. The shipping image is described
throughout; the fan-beam upgrade is covered only where it sizes something
now.

Geometry
========

A rotation brings 16 detector rows of 768 channels at each of 720 views, at
1.5 rotations per second. A slice is one detector row of one rotation, so a
rotation gives 16 slices. Every size below is a Verilog parameter of the top
level and of the model, so the same RTL runs the reduced geometries used for
bit-exact tests.

.. list-table:: Geometries
   :header-rows: 1

   * - Name
     - Detector rows
     - Views
     - Channels C
     - Pad P
     - Stored samples S
     - FFT points N
     - Image
     - Block
   * - ``full``
     - 16
     - 720
     - 768
     - 16
     - 800
     - 1,024
     - 512
     - 128
   * - ``row768``
     - 1
     - 16
     - 768
     - 16
     - 800
     - 1,024
     - 32
     - 32
   * - ``mid``
     - 2
     - 32
     - 96
     - 16
     - 128
     - 256
     - 64
     - 32
   * - ``small``
     - 1
     - 16
     - 48
     - 8
     - 64
     - 64
     - 16
     - 16

Every reduced geometry keeps four engines of 16 lanes and the full word
lengths. Views are a multiple of 16, the image is a multiple of the block,
and the block is even. The stored row holds S = C + 2P samples, and sample
index k holds channel k - P. Samples outside the detector are zero.
S must not exceed N, because the filter produces two output blocks of N/2,
and C must be less than N, because the filter's differenced row has C + 1
samples.

Pixel (x, y) is column x and row y of the image, with (0, 0) first in
memory. For view v the detector coordinate of the pixel centre, in stored
sample units, is

    t(x, y) = t0[v] + x cos[v] + y sin[v]

where the host computes the trigonometric table from the scan geometry
(``interface.rst``). With the rotation centre at stored sample
t_c = P + (C - 1)/2 and the image centred on it, every t of the full
geometry lies between 37.5 and 761.5, inside the stored row. The host must
keep every t in [0, S - 1) for every geometry, and the hardware does not
check it.

Fixed-point datapath
====================

Every width and shift in this section is defined once in
``rtl/include/fbp_fixed.vh``, which the model reads. Rounding by a right
shift of m bits means adding 2^(m-1) and shifting arithmetically, that is,
round half up. The one exception is the halving in the transform's
butterflies, which rounds half to even. Saturation to w bits clamps to
[-2^(w-1), 2^(w-1) - 1].

Correction
----------

The link carries 16-bit unsigned raw samples r. The correction table holds a
16-bit unsigned offset o and a 16-bit unsigned gain g (two integer bits,
14 fraction bits) for each detector row and channel. The corrected sample is

    p = sat16( round( (r - o) g, 14 ) )

which needs one 17 x 17-bit signed product.

Filter
------

The ramp filter is uniformly partitioned overlap-save convolution with an
N-point transform and blocks of L = N/2 samples. Two rows, a and b, are
packed into one complex sequence x[n] = a[n] + j b[n], which is exact for a
real kernel. The packed row is differenced,

    d[n] = x[n] - x[n - 1],  n = 0 .. C,

with x zero outside channels 0 .. C - 1, so d has C + 1 samples of 17 bits
and d[C] = -x[C - 1]. A projection's spectrum is large at the lowest bins,
and the difference takes that away, so the forward transform can keep far
more of its bits (``fixed_point.rst``).

Input blocks are B_i = d[iL .. iL + L - 1], zero beyond sample C and for
i < 0. Because C < 2L, only B_0 and B_1 can be nonzero, and the input
windows W_i = [B_(i-1), B_i] of N samples are nonzero for i = 0, 1, 2. The
window is placed in the 18-bit datapath shifted left by
``FBP_FFT_IN_SHIFT`` bits, and its forward transform X_i is stored.

The kernel is the running sum of the ramp, g[n] = sum of h[m] over m <= n,
which undoes the difference. It is delayed by D = 2L + P samples,
g'[n] = g[n - D], and split into four partitions of L taps. The host loads
partition p as the spectrum H_p = FFT_N([g'[pL .. pL + L - 1], zeros(L)]),
scaled and rounded to 16-bit signed real and imaginary parts in natural bin
order. Output block j is

    Y_j[k] = sat18( round( sum_p X_(j-p)[k] H_p[k], FBP_CMAC_SHIFT ) )

summed over the partitions with 0 <= j - p <= 2, and its time samples are
the last L samples of the inverse transform of Y_j. Blocks j = 2 and 3 give
stored samples k = 0 .. 2L - 1 of both rows, because the delay D places
channel k - P at convolution index k + 2L. So a row pair needs three forward
transforms, two inverse transforms and six spectrum products.

The stored sample is sat16(round(y, ``FBP_OUT_SHIFT``)), taken from the real
part for row a and the imaginary part for row b. Samples S .. 2L - 1 are
dropped.

Both transforms are the same radix-2^2 decimation-in-frequency pipeline of
18-bit complex words. The inverse transform swaps the real and imaginary
parts at its input and output, which gives the inverse without its 1/N
factor. The transform of N = 4^m points runs m stage pairs. A stage pair of
span M (M = N at the first, N/4 at the second and so on) works on each
contiguous group of M samples, with the index in the group written
n = n1 M/2 + n2 M/4 + n3.

#. The first butterfly forms u = x[n2 M/4 + n3] and w = x[M/2 + n2 M/4 + n3]
   and gives (u + w) at k1 = 0 and (u - w) at k1 = 1.
#. The second butterfly takes, for each k1, c at n2 = 0 and d at n2 = 1,
   multiplies d by -j when k1 = 1, and gives (c + d) at k2 = 0 and
   (c - d) at k2 = 1.
#. The result at (k1, k2, n3) is multiplied by the twiddle factor
   W_M^(n3 (k1 + 2 k2)) and placed at k1 M/2 + k2 M/4 + n3 for the next
   stage pair. The last stage pair (M = 4) has no twiddle.

Each butterfly output is halved with round half to even (1 is added before
the shift only when the two lowest bits are both set), except in the first
``FBP_FWD_UNSCALED`` (forward) or ``FBP_INV_UNSCALED`` (inverse) butterfly
stages of the transform, where it is kept whole. A count larger than the
transform's 2m stages keeps every stage. Every butterfly output is then
saturated to 18 bits. The product by -j is exact, so a negated -2^17 must
not wrap before the second butterfly. Round half up would add about a
third of an output bit to every stored sample, which the backprojection
turns into an offset of the whole image of about 0.1% of full scale. The
twiddle factor W_M^e = exp(-2 pi j e / M) is held as 18-bit signed parts,
floor(65536 cos(2 pi e / M) + 0.5) and floor(-65536 sin(2 pi e / M) + 0.5).
The twiddle product is formed from four exact real products, rounded by 16
bits and saturated to 18 bits. The output leaves in bit-reversed order and is
stored at its natural bin index. The inverse transform's input is read in
natural bin order.

Backprojection
--------------

The trigonometric table gives, for each view, cos and sin as 18-bit signed
numbers with 16 fraction bits and t0 as a 32-bit signed number with 16
fraction bits. Because x cos + y sin is computed exactly in integers, the
incremental form used by the lanes equals the product form used by the
model. The sample index is k = floor(t) and the interpolation fraction is
f = bits 15 .. 4 of t (``FBP_INTERP_BITS`` = 12 bits, unsigned).

A lane value is

    u = ( s[k] 2^12 + 8 + f (s[k+1] - s[k]) ) >> 4

with an arithmetic shift, so u is a 26-bit signed number with 8 fraction
bits. The 16 lane values of an engine are summed exactly, and the sum is
added to the pixel's 36-bit partial sum. A full slice adds 720 lane values of
at most 2^23 in magnitude, about 2^32.5, so the accumulator cannot
overflow and is not saturated.

Scaler
------

A finished partial sum A becomes a 16-bit unsigned image pixel with three
registers, ``SCALE_SHIFT`` (0 to 31), ``SCALE_GAIN`` (16-bit unsigned) and
``SCALE_OFFSET`` (16-bit signed):

    a = sat18(A >> SCALE_SHIFT), arithmetic shift (floor)
    q = round(a SCALE_GAIN, 16)
    pixel = clamp(q + SCALE_OFFSET, 0, 65535)

Tile engines
============

A slice is processed as (image/block)^2 blocks in raster order. Engine e
(0 to 3) holds quadrant (e mod 2, e div 2) of the current block, of
Q x Q pixels with Q = block/2, so its quadrant origin is
X0 = bx block + (e mod 2) Q and Y0 = by block + (e div 2) Q. All four
engines work on the same group of 16 consecutive views, and lane l handles
view 16 g + l. Every lane of every engine visits the same quadrant pixel in
the same cycle, in raster order (x fastest).

Bank windows and pair words
---------------------------

Each lane owns one row bank of 512 pair words. Pair word k holds
(s[k], s[k+1]), with s[k] in bits 15..0. The window of engine
e for view v is the pair range [k_min, k_max] with k_min = floor of the
smallest t over the quadrant and k_max = floor of the largest, computed from
the corners:

    t_min = t(X0, Y0) + min(0, (Q-1) cos) + min(0, (Q-1) sin)
    t_max = t(X0, Y0) + max(0, (Q-1) cos) + max(0, (Q-1) sin)

Pair k is stored at bank address base + k - k_min, with base 0 or 256 for
the two window slots (current and next group). At the full geometry a window
is at most 91 pairs.

Segment loading
---------------

The segment of a block for view v is the union of the four engines' windows,
[min k_min, max k_max], at most 182 pairs at the full geometry. The loader
requests samples s[seg_min] .. s[seg_max + 1] from the slice area and forms
pair words from consecutive samples. It multicasts pair k to every engine
whose window holds k, writing the bank of lane (v mod 16), so one pair
is written per cycle into up to four banks.

Issue, accumulation and drain
-----------------------------

Lanes start group g + 1 when all 64 banks hold its windows. The decision is
made at the issue stage only, and inside a lane pipeline there is no stall.
The first group of each block reads the old partial sum of each pixel,
which is the finished sum of the previous block at that address, sends it
to the scaler and writes the new contribution without adding. In that group
a pixel is issued only when the image packer has space for its four
pixels, and at most every other cycle, because the scaler takes two
pixels per cycle. After the last block before idle, a flush pass with zero
contributions drains the accumulators.

The accumulator is read and written a fixed number of cycles apart, and an
address returns only after Q^2 cycles, so the read-modify-write needs no
forwarding while Q^2 is larger than that loop. The smallest geometry has
Q^2 = 64.

SDRAM memory map
================

Two 256 Mbit x16 SDR SDRAMs side by side give a 32-bit, 64 MB memory of
32,768 pages of 2 KB (512 words). A word address is {page[14:0],
column[8:0]}, and the page number is {row[12:0], bank[1:0]}, so consecutive
pages are in different banks.

.. list-table:: Memory map (pages)
   :header-rows: 1

   * - Region
     - First page
     - Pages
     - Contents
   * - Slice areas 0 to 32
     - V a, with V = 720 views at full size
     - V each
     - page v of area a holds the filtered row of view v, S samples, two per word
   * - Image ring slots 0 to 15
     - 23,760 + 256 i
     - 256 each
     - 512 x 512 pixels, row-major, two per word, even pixel in bits 15..0
   * - Free
     - 27,856
     - 4,912
     - reserved for the fan-beam upgrade

Internal streams
================

Every stream that crosses between clock domains or units uses 36-bit
entries, so that one EBR holds 512 of them. Bits 35..32 give the entry type.

.. list-table:: Entry types
   :header-rows: 1

   * - Type
     - Name
     - Payload (bits 31..0)
   * - 1
     - ``START``
     - stream-specific start word
   * - 2
     - ``DATA``
     - data word
   * - 3
     - ``LAST``
     - last data word of a burst
   * - 4
     - ``END``
     - stream-specific status word
   * - 5
     - ``EVENT``
     - stream-specific event

Link words (link to processing)
-------------------------------

One frame becomes a ``START`` entry with the header, one ``DATA`` entry per
sample (bits 15..0) and an ``END`` entry with the check result. A link event
is sent in order with the frames.

.. list-table:: Link word payloads
   :header-rows: 1

   * - Entry
     - Payload
   * - ``START``
     - [31:16] rotation, [15] index pulse, [14:11] detector row, [10:0] view
   * - ``DATA``
     - [15:0] raw sample
   * - ``END``
     - [0] CRC good, [1] length good
   * - ``EVENT``
     - [0] word lock lost, [1] word lock regained, [2] frame dropped for lack of FIFO space

Row write stream (processing to memory)
---------------------------------------

A stored row is a ``START`` entry, S/2 - 1 ``DATA`` entries and a ``LAST``
entry. The ``START`` payload is [23:0] the word address of the page and
[31:24] a tag (bits 28..24 the rotation slot). Each data word holds two
samples, the even one in bits 15..0. After the last word of a row is written
to SDRAM, the memory side returns a report with the tag.

Segment requests and responses
------------------------------

A request is one 36-bit word: [35:32] generation, [31:17] page, [16:8]
first column, [7:0] word count minus one. The response is a ``START`` entry
with the generation in bits 3..0, then the words as ``DATA`` entries with the
final one as ``LAST``. Requests are answered in order. The generation changes
on every reset of either side, and a response whose generation is not the
current one is dropped by the loader.

Image write stream (processing to memory)
-----------------------------------------

The packer sends bursts of 64 words (at most 256 by the format), each a ``START`` entry with the
word address in bits 23..0 and the ring slot in bits 27..24, ``DATA``
entries and a ``LAST`` entry, two pixels per word. When every pixel of a
slice has been sent it sends an ``END`` entry with [3:0] the ring slot,
[7:4] the detector row, [23:8] the rotation. The memory side passes the
``END`` to the network unit after every preceding word is in SDRAM.

Local register port
-------------------

Every unit that has registers takes a local port on its own clock. The
register crossing presents ``reg_stb`` for one cycle with ``reg_we``,
``reg_addr[19:0]`` and ``reg_wdata[31:0]`` held until the answer. The unit
answers with ``reg_ack`` for one cycle, in the same or a later cycle, with
``reg_rdata[31:0]`` and ``reg_err``. Exactly one ``reg_ack`` follows each
``reg_stb``. An unmapped address answers with ``reg_err``.

With ``reg_err``, ``reg_rdata[1:0]`` gives the cause that the register
bridge reports to the host: 2 for a table write refused while the pipeline
runs and 3 for an address the unit does not map. Any other value means the
domain is in reset or its crossing is closed, which is how ``reg_xing``
answers for itself.

.. include:: spec/rates.rst
.. include:: spec/units.rst
.. include:: spec/fixed_point.rst
.. include:: spec/filter.rst
.. include:: spec/tile_engines.rst
.. include:: spec/link.rst
.. include:: spec/sequencer.rst
.. include:: spec/memory.rst
.. include:: spec/network.rst
.. include:: spec/clocks.rst
.. include:: spec/pins.rst
.. include:: spec/flash.rst
.. include:: spec/flash_file.rst
.. include:: spec/fanbeam.rst
.. include:: spec/fanbeam_ring.rst
.. include:: spec/rebin.rst
