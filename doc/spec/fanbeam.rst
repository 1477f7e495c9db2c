Fan-beam upgrade
================

The fan-beam upgrade is the second image. It takes raw fan-beam rows from
the link and rebins them on the device to the parallel rows that the
shipping path already filters and backprojects. The corrected fan rows go
to a ring of fan views in the free SDRAM instead of the filter. The
rebinning unit gathers from the ring what each parallel row needs, forms
each parallel sample as a weighted pair of fan samples, and hands the row
to the row formatter and the filter in place of a link row. Everything from
the filter on is unchanged, and the ``MODE`` register still selects
parallel input, in which the image behaves exactly as the shipping image.
Both images are built from the same sources, the upgrade as a second
top-level configuration (``FANBEAM = 1``).

Geometry
--------

A rotation brings 1,440 fan views at 0.25 degrees, each of 16 detector rows
of 768 channels, so a fan row arrives every 28.9 us and a fan view every
463 us (the fan-view period). The output is the shipping rotation, 720
parallel views over 180 degrees. Parallel view m at m x 0.25 degrees is made
either from the fan views around fan view m (direct) or from those around
fan view m + 720 (mirrored), because a ray seen at beta + 180 degrees from
the other side is the same line. The fan half-angle in views, s, bounds how
far from its centre view a parallel view reaches.

The reduced geometries of the specification keep their names and add
``FAN_VIEWS`` = 2 x views and a reduced ring, so that the ring limit is
reached at a small s.

.. list-table:: Fan-beam sizes
   :header-rows: 1

   * - Geometry
     - Fan views
     - Parallel views
     - Channels
     - Ring views R
   * - ``full``
     - 1,440
     - 720
     - 768
     - 384
   * - reduced
     - 2 V
     - V
     - C
     - a multiple of 8, chosen per test case

Fan samples are the corrected samples of the shipping image, signed 16
bits. A channel pair shares one 32-bit word, the even channel in bits
15..0, as in the slice areas.

Host tables
-----------

The host describes the rebinning in five arrays, which the model's table
generator computes from the scanner geometry (source distance, channel
pitch, centre channel, half-angle). The hardware does not know the
geometry. It only checks that the arrays are consistent and that the ring
and the filter can keep up with them. Every array is written only while the
pipeline is stopped, like the shipping tables, and reads answer zero.

.. list-table:: Fan-beam tables (processing domain)
   :header-rows: 1

   * - Addresses
     - Array
     - Entry
   * - 0x40000 + i, i < V
     - schedule, in production order
     - [9:0] parallel view m, [15] mirrored, [26:16] centre fan view
   * - 0x41000 + r, r < 512
     - direct run list
     - [8:0] first word w of the run (channels 2w and 2w + 1), [14:9] words minus one, [24:16] view offset k from the centre, two's complement
   * - 0x41800 + r, r < 512
     - mirrored run list
     - as the direct run list
   * - 0x42000 + 2p + h, p < C
     - direct pair table
     - for parallel channel p, sample A (h = 0) and sample B (h = 1): [10:0] index into the gathered samples, [31:16] weight, unsigned, 15 fraction bits
   * - 0x43000 + 2p + h, p < C
     - mirrored pair table
     - as the direct pair table

A run list is the list of fan-sample runs that every parallel row of its
kind fetches, relative to the centre view. The same lists and pair tables
serve every parallel view and every detector row, because the geometry
only shifts with the view. Run r fetches words w .. w + n - 1 of fan view
centre + k, which give 2n samples, and the gathered samples of a parallel
row are the runs' samples in list order. Sample index 2 x (words of the
runs before it) + 2j + b is bit half b of word j of the run. The pair
table then picks two of these samples for each parallel channel. Mirrored
rows differ only in their run list and pair table, so the channel order
is reversed by the host's indices and the hardware mirrors nothing.

The number of runs in each list is in ``RUN_COUNT_DIRECT`` and
``RUN_COUNT_MIRRORED``. Runs that fall in the same SDRAM page should be
listed one after the other, because the gather opens a page once for all
the consecutive runs in it.

Rebinning arithmetic
--------------------

A parallel sample is

    q = sat16( round( wA gA + wB gB, 15 ) )

with gA and gB the signed 16-bit samples at the two indices and wA and wB
the unsigned weights with 15 fraction bits. The products are formed in two
MULT18X18D (the sample sign-extended and the weight zero-extended to 18
bits), the 33-bit sum is rounded half up as in every other stage, and a
clamp counts in ``SAT_REBIN`` and sets the filter clamp bit of the slice
(byte 4 bit 7 of its image packets). Weights that sum to at most 1.0
never clamp, so a clamp means that the host's tables carry a gain or that
they are wrong.

Checks
------

Each array is checked on its own when the host asks for it through
``TABLE_CHECK`` after loading it, and the rules that span arrays are checked
when the host asks for the cross check. Writing to an array, or to a
register it depends on, clears the good flag of that array and of every
array that depends on it, and the cross-check flag (design review U4).

.. list-table:: What a write clears
   :header-rows: 1

   * - Written
     - Flags cleared
   * - ``FAN_HALF_VIEWS``
     - all five and the cross check
   * - a run list entry or its ``RUN_COUNT``
     - that run list, the pair table of the same kind, the schedule and the cross check
   * - a pair table entry
     - that pair table and the cross check
   * - a schedule entry
     - the schedule and the cross check

.. list-table:: Rules and error codes
   :header-rows: 1

   * - Code
     - Array
     - Rule
   * - 1
     - schedule
     - every parallel view 0 .. V - 1 appears exactly once
   * - 2
     - schedule
     - the centre is m for a direct entry and m + V for a mirrored one
   * - 3
     - schedule
     - the window, centre + k for every k of its run list, lies inside the rotation's fan views 0 .. 2V - 1 (needs both run lists good)
   * - 4
     - run list
     - the count is 1 to 512, and every view offset k has abs(k) <= s
   * - 5
     - run list
     - a run stays inside one 64-word tile row and inside the fan row (w mod 64 + n <= 64, w + n <= C/2)
   * - 6
     - run list
     - the runs fetch at most 2,048 samples
   * - 7
     - pair table
     - bits 15..11 of every pair word are zero
   * - 8
     - cross
     - every index of a pair table is below the number of samples that its run list fetches
   * - 9
     - cross
     - the schedule's timing keeps every window in the ring until its last row is gathered (design review U1)
   * - 10
     - cross
     - the schedule's last entry leaves the rebinning unit within the late bound after the rotation's last fan view (design review U2)
   * - 11
     - any
     - an array that this check depends on is not good

A check stops at the first entry that breaks a rule and reports that
entry in ``REBIN_STATUS``: for rule 1 the later of two entries that name
one view (or the entry whose view is out of range), for a run count outside
1 to 512 entry 0, for rule 8 the pair word's offset 2p + h with bit 15 set
for the mirrored table, and for rule 11 the ``TABLE_CHECK`` number of the
first array that is not good. A pair table's own check depends on no
other array, and the schedule's check needs both run lists good (rule 11).

With the window reaching exactly k = -s and k = +s, direct entries need
m >= s and mirrored entries m <= V - 1 - s, so parallel views 0 to s - 1
can only be mirrored and views V - s to V - 1 only direct.

``MODE`` can be set to fan-beam, and ``RUN`` set in fan-beam mode, only
while all five arrays are good and the cross check has passed since the
last write that cleared a flag. Otherwise the write is refused with status
0x0002_nnnn. The timing rules 9 and 10 step through the schedule at the
filter's rate. Their exact form and the constants that they use are
derived in Timing below.

Fan-view ring
-------------

The ring holds R fan views (384 at full size, 4,608 pages from page
27,856, 9.0 MiB of the 9.6 MiB free). A tile is one SDRAM page holding 8
views by 128 channels (64 words) of one detector row, so writing a fan row
costs six 64-word bursts. Fan view f of the running sequence sits in slot
f mod R, and the word of channel pair w of detector row d is at

    page   = 27,856 + (d x T + w div 64) x R/8 + slot div 8
    column = 64 x (slot mod 8) + w mod 64

with T = ceil(C/128) channel tiles. The running fan-view position f is
2V x r + the view field of the frame header, where r counts the index
pulses since fan-beam mode was set and is 0 for the first rotation, so a missing frame never shifts the slots of the views after
it, and the last parallel views of one rotation and the first fan views of
the next never meet in one slot.

Production and the overwrite guard
----------------------------------

The rebinning unit produces the schedule's entries in order. Entry i of a
rotation may start once every fan view up to centre + k_max of its run
list has been written to SDRAM, all detector rows of it, and the filter is
ready for the row. Before each row's gather the unit checks that the
oldest view that the row needs, centre + k_min, has not been reached by the
fan-row writer: its position plus R must be above the position that the
writer is writing, with a guard of one view so that the gather can finish.
A guard failure drops the rotation (``RING_OVERWRITES``). The ordering of a
fan view's write and its gather, and the guard, are checked by the Murphi
model ``model/murphi/ring.m``.

Gather access
-------------

A gather reads the runs of one page: one ACTIVE, a READ at each run's
column, each issued so that its words follow the previous run's words
without a gap, then a burst stop and PRECHARGE. Every access still leaves
all banks closed. The rebinning unit sends each page's runs as one
request, and the words come back in run order.

Timing
------

(Derived below: the fan half-angle limit of the ring, the schedule timing
rules 9 and 10 with their constants, the link's frame-spacing contract in
fan-beam mode, the arbiter's bounds and FIFO depths with fan-row writes as
the hard deadline at 281 MB/s, and the drain stall at that load.)

Registers
---------

The fan-beam registers are in the processing block. In the shipping image
their addresses, and those of the five arrays, are not mapped.

.. list-table:: Fan-beam registers
   :header-rows: 1

   * - Address
     - Name
     - Access
     - Reset
     - Contents
   * - 0x02030
     - ``MODE``
     - RW
     - 0
     - [0] fan-beam. Written only while stopped.
   * - 0x02031
     - ``FAN_HALF_VIEWS``
     - RW
     - 0
     - [7:0] s. Written only while stopped.
   * - 0x02032
     - ``RUN_COUNT_DIRECT``
     - RW
     - 0
     - [9:0] runs in the direct run list
   * - 0x02033
     - ``RUN_COUNT_MIRRORED``
     - RW
     - 0
     - [9:0] runs in the mirrored run list
   * - 0x02034
     - ``TABLE_CHECK``
     - WO
     -
     - [2:0] 1 schedule, 2 direct run list, 3 mirrored run list, 4 direct pair table, 5 mirrored pair table, 7 cross check. Written only while stopped and no check runs.
   * - 0x02035
     - ``REBIN_STATUS``
     - RO
     - 0
     - [0] a check runs, [5:1] good flags in the order of ``TABLE_CHECK`` 1 to 5, [6] cross check passed, [15:8] code of the last failed rule, [31:16] entry of the last failure
   * - 0x02036
     - ``FAN_VIEWS_WRITTEN``
     - RO
     - 0
     - fan views with every row written to SDRAM
   * - 0x02037
     - ``PARALLEL_VIEWS``
     - RO
     - 0
     - parallel views produced
   * - 0x02038
     - ``GATHER_WORDS``
     - RO
     - 0
     - words gathered
   * - 0x02039
     - ``RING_OVERWRITES``
     - RO
     - 0
     - rotations dropped by the overwrite guard
   * - 0x0203A
     - ``FAN_LATE_ERRORS``
     - RO
     - 0
     - link errors in fan views after the rotation's last scheduled view had been produced, counted only
   * - 0x0203B
     - ``SAT_REBIN``
     - RO
     - 0
     - rebinning clamps of the rotation in ``SAT_ROTATION``
   * - 0x0203C
     - ``LAST_VIEW_DELAY``
     - RO
     - 0
     - proc_clk cycles from the last fan view of the last rotation being written to its last parallel view leaving the rebinning unit
