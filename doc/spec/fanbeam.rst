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

The host must also keep every gather access to at most 512 words, which the
device does not check. An access is one request of the rebinning unit, the
consecutive runs of the list that fall in one page, cut after 16 runs
(Rebinning unit, Gather). The memory unit ends an access at 512 words and
drops the runs after that point, so the rebinning unit would wait for the
lost words and hang. Which runs share a page depends on the slot of the
centre view in the ring, so the host's check (``check_tables`` in
``model/fan_tables.py``) tries every slot from 0 to R - 1 and refuses a
list in which any access holds more than 512 words. For example, nine runs
that read the same 64 words of the centre view pass rules 4 to 6 but are
refused, while 16 runs of 32 words and a 17th of 64 words in the same page
pass, because the 17th run opens a second access. The generator never lists
a word of a view twice, so an access of its lists holds at most the 512
words of one page.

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
pulses since fan-beam mode was set and is 0 for the first rotation. A
missing frame therefore never shifts the slots of the views after it. The
slots do come round again: near the ring's limit the first fan views of
the next rotation reach the slots of the last windows about 112 views into
that rotation, and only the late bound of rule 10, with the guard below, keeps
those windows gathered before then.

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

Every figure below is for proc_clk at 90 MHz, mem_clk at 125 MHz and 1.5
rotations per second. ``model/fan_timing.py`` computes them, and
``tests/model/test_fan_timing.py`` holds the ones that the rules and the
test cases use.

Periods and the filter
~~~~~~~~~~~~~~~~~~~~~~

A fan-view period is 666.67 ms / 1,440 = 463.0 us, or 41,666.7 proc_clk
cycles. A parallel view is 16 rows, so 8 row pairs, and the filter takes
7,214 cycles per pair when pairs are offered back to back (Filter, Steps).
One parallel view therefore takes 57,712 cycles, 1.385 fan-view periods, so
the filter makes at most 0.722 parallel views per period while a rotation
needs 0.5 on average.

The rebinning unit keeps the filter fed. A parallel row's gather is done
within 2,573 proc_clk cycles and forming a row takes 768, both below the
3,607 cycles per row of the filter, and the two halves of the gather RAM
let one row be gathered while the row before it is formed (Memory below).
Production is therefore paced only by readiness and by the filter.

We count time from the start of the rotation's index-pulse frame, in
fan-view periods. Fan view f is whole in SDRAM by time f + 1. Its last
frame starts 28.9 us before the end of its period and lasts 7.74 us, and the
rest of the path takes under 8 us: the front end runs 0.9 us behind the
link, and the fan row is in SDRAM 5.6 us after its last word is staged.

Default schedule
~~~~~~~~~~~~~~~~

Views m < s can only be mirrored, and views m > V - 1 - s can only be
direct. Of the views in between, the host's default makes the even ones
direct and the odd ones mirrored. The entries are listed in ascending order
of centre fan view, which puts every direct view first, in ascending m, and
then every mirrored view, in ascending m. With run lists that reach
k = -s .. s, an entry is ready when fan view centre + s is written, so this
is also the order of readiness, and no two entries become ready in the same
period. The model's table generator writes this schedule.

Stepping through it at the full geometry, the even direct views from s to
V - 1 - s become ready every other period, which the filter follows with
no backlog. Then the direct-only and mirrored-only views become ready one per period,
2s + 2 of them for odd s and 2s for even s, and the filter falls behind by
0.385 periods per entry. After that stretch the odd mirrored views come
every other period again and the backlog shrinks by 0.615 periods per
entry, so the worst case is the last entry of the stretch.

At s = 137 the stretch runs from direct view 582 (ready at 720) to mirrored
view 137 (centre 857, window 720 to 994, ready at 995), 276 entries. The
filter starts the stretch idle, so that entry leaves at
720 + 276 x 1.3857 = 1,102.5, while the writer is at fan view 1,102. Fan
view 720's slot is reused by fan view 1,104, and the guard needs
720 + 384 > 1,102 + 1, which holds with nothing to spare. At s = 138,
mirrored view 134 (window 716 to 992) leaves at 1,099.3, and 716 + 384 is
not above 1,099 + 1, so the ring is too short. The 384-view ring therefore
allows s = 137, a fan half-angle of 34.25 degrees. At s = 120 the smallest
margin is 48 views.

The backlog is gone long before the rotation ends. At s = 137 the last
entry (mirrored view 581, window up to fan view 1,438) leaves 0.39 periods
(0.18 ms) after the last fan view, and at even s, whose last entry needs
fan view 1,439, it leaves 1.39 periods (0.64 ms) after it.

For a ring of R views and F = ``FILTER_TIME`` (below), the default schedule
passes rule 9 when

    odd s:   floor( (2s + 2) F / 1024 ) <= R - 2
    even s:  floor( 2s F / 1024 ) <= R - 4

and rule 10 when

    odd s:   1024 V + (V/2 + s + 1) F <= 2048 V + LATE_BOUND
    even s:  1024 (V + 1) + (V/2 + s) F <= 2048 V + LATE_BOUND

The second pair binds only in small geometries, where the stretch's
backlog lasts to the end of the rotation. These forms hold when
``LATE_BOUND`` is shorter than 2s + 1 periods, so that the previous
rotation's tail has gone before the first entry is ready. Test cases
take s from ``model/fan_timing.py``, which steps the schedule itself
(``--views V --ring R`` prints the widest s and the code that refuses
s + 1).

A reduced case takes F from its own filter at the bench's frame spacing
(``--points`` and ``--det-rows``), so ``mid`` (N = 256, two detector rows)
has F = 1,439 and not the full geometry's 1,419.

.. list-table:: Widest s of the default schedule (``LATE_BOUND`` of 95 periods scaled to 2V)
   :header-rows: 1

   * - V
     - R
     - F
     - Widest s
     - s + 1 refused by
   * - 720
     - 384
     - 1,419
     - 137
     - rule 9, entry 494
   * - 32
     - 16
     - 1,439
     - 4
     - rule 9
   * - 32
     - 24
     - 1,439
     - 7
     - rule 9, entry 20 (the ``fan_mid`` cases)
   * - 32
     - 32
     - 1,439
     - 8
     - rule 10

Rules 9 and 10
~~~~~~~~~~~~~~

The cross check works in integers, with time in units of 1/1024 of a
fan-view period. Its three constants are parameters of the rebinning unit,
and the model uses the same names and values.

.. list-table:: Timing parameters
   :header-rows: 1

   * - Parameter
     - Full geometry
     - Meaning
     - Rounded
   * - ``RING_VIEWS``
     - 384
     - R, fan views in the ring
     -
   * - ``FILTER_TIME``
     - 1,419
     - units per parallel view in the filter
     - up
   * - ``LATE_BOUND``
     - 97,280 (95 periods)
     - how long the last entry may leave after the end of fan view 2V - 1
     - down

``FILTER_TIME`` is 1024 x (detector rows / 2) x (filter cycles per pair)
divided by the shortest fan-view period in proc_clk cycles. The link and
the oscillator may differ by 100 ppm, so the shortest period is
41,666.7 x (1 - 10^-4) = 41,662.5 cycles, and 1024 x 57,712 / 41,662.5 =
1,418.47 is rounded up to 1,419. The check thus sees the filter a little
slower than it is, which makes every entry later and both rules stricter.
The rules assume an even number of detector rows, so that every row pair
belongs to one view.

The offsets k_min and k_max of each run list are kept from that list's own
check, which reads every offset for rule 4. The check then reads the
schedule once, in order, with ``busy`` starting at ``LATE_BOUND``. For each
entry with centre c and the offsets of its kind:

    ready = (c + k_max + 1) x 1024
    busy  = max(ready, busy) + FILTER_TIME
    rule 9 fails if (busy >> 10) + 2 > c + k_min + R

After the last entry, rule 10 fails if busy > 2V x 1024 + ``LATE_BOUND``.

``busy`` is a safe bound on when the entry's last row has been gathered and
handed to the filter. The last pair's input is complete at least 1,713
cycles before it, even when the entry found the filter idle and paid for
its first two gathers. ``busy >> 10`` bounds the fan view that the writer
is writing at that time, and the 2 is the production guard of one view.
``busy`` starts at ``LATE_BOUND`` because the previous rotation's last
entry may hold the filter that long into this rotation. Starting later
only makes every time later, so a schedule that passes this way passes in
every rotation.

The pass stops at the first entry that fails rule 9 and reports code 9
with that entry. If every entry passes, rule 10 reports code 10 with entry
V - 1. The pass follows the scan of both pair tables for rule 8, which
takes three cycles a pair word, and it takes seven cycles an entry,
because the schedule read and each step of the arithmetic have a cycle of
their own. The cross check thus takes 12 C + 7 V cycles (Rebinning unit,
Checks). That costs only set-up time, since checks run while the pipeline
is stopped and the host polls bit 0 of ``REBIN_STATUS`` for the end.
``busy`` stays below 2V x 1024 + V x ``FILTER_TIME``, 2,496,240 at
full size, within 22 bits.

We derive ``LATE_BOUND`` from the shipping image's budgets (Rates and
budgets). At the 21.0 % stall budget a slice takes 32.77 ms / 0.79 =
41.48 ms. A rotation is ready about 0.14 ms after its last rows leave the
rebinning unit, because they still pass the filter and the row DMA. If the
last entry leaves L after the last fan view, every rotation is late by the
same L, so the rotation before has still finished 2.8 ms before this one is
ready. Rotation r + 2's index pulse comes 666.67 ms after r's last fan view
and needs 15 of r's slices done, so L + 0.14 + 15 x 41.48 <= 666.67 gives
L <= 44.35 ms. The latency needs L + 0.14 + 16 x 41.48 + 4.5 <= 800, so
L <= 131.7 ms. The slice areas bind. 44.35 ms is 95.8 periods, and we round
down to 95. At the bound the latency is 44.0 + 0.14 + 663.7 + 4.5 =
712.3 ms. At a reduced geometry the three parameters are set by the case.
``FILTER_TIME`` follows from the case's filter cycles per pair and the
spacing of its frames, and ``LATE_BOUND`` is 95 periods scaled by
2V / 1,440 and rounded down to a unit (4,323 at V = 32) unless the case
sets another.

.. list-table:: Two schedules at the full geometry
   :header-rows: 1

   * - Schedule
     - s
     - Last entry leaves after fan view 1,439
     - Smallest ring margin
     - Cross check
   * - default
     - 137
     - 395 units (0.39 periods, 0.18 ms)
     - 0 views (entries 496 and 497)
     - passes
   * - default
     - 138
     -
     - -1 view (entry 494)
     - code 9, entry 494
   * - views 0 to 679 mirrored, 680 to 719 direct
     - 40
     - 285,424 units (278.7 periods, 129.0 ms)
     - 23 views
     - code 10, entry 719

In the last schedule every entry is ready one per period from 721 to 1,440,
and the filter runs back to back from the first, so ``busy`` ends at
721 x 1024 + 720 x 1,419 = 1,759,984, which is 285,424 units after
1,440 x 1024 against a bound of 97,280. Its windows stay in the ring with
23 views to spare, so only rule 10 refuses it.

Link
~~~~

In fan-beam mode the board sends a frame every 28.9 us (2,893.5 link_clk
cycles), and the path from the link ends at the fan-row writer, which does
not wait for the filter. The shipping contract's 34.1 us wait for the
filter is therefore gone.

.. list-table:: Time per fan frame along the path
   :header-rows: 1

   * - Stage
     - Time
     - Basis
   * - Link
     - 7.9 us
     - C + 6 = 774 words and at least 16 training words, one word per link_clk cycle
   * - Front end
     - 8.6 us
     - 770 crossing entries, one per proc_clk cycle
   * - Memory side
     - 7.7 us after the row is staged
     - 526 cycles of waiting, six bursts of 71 cycles and a refresh

The chain absorbs a frame every 8.6 us, so the board's 28.9 us leaves a
factor of 3.4, and frames closer than 8.6 us are outside the contract. A
frame that starts while the link crossing cannot hold it whole is dropped
and counted, and its rotation is dropped, as in the shipping image.

The link crossing (1,024 entries) holds one frame of 770 entries with room
for an event and the ``END`` of a cut frame. At the board's spacing the
front end has emptied it 20 us before the next frame starts. Fan rows reach
the memory side through a crossing of their own (512 entries, one EBR) and
a staging RAM of their own (512 words, one EBR), so that a filtered row
waiting for its staging can never hold a fan row back. A fan row is 385
entries, written two samples per word every other proc_clk cycle, and is
in SDRAM 961 mem_clk cycles after its last word is staged, some 19 us
before the next row begins. The fan-row crossing therefore holds only a
few entries at the board's spacing, and at most 127 at the contract's
8.6 us, when the next row begins while the row before is still staged.

Memory
~~~~~~

In fan-beam mode the arbiter grants refresh, fan-row writes, filtered row
writes, gather reads, segment reads, image reads and image writes, in that
order. Fan rows come first because the link cannot be held. Filtered rows
come next because the filter cannot be held once a pair is in. Gathers go
ahead of segments because a late gather delays a whole parallel view,
while a late segment costs lane cycles that the stall budget counts. The
figures here replace the upgrade columns of the memory unit's Traffic,
Bandwidth and Worst-case waits tables, which carried fan rows on the row
port and window reads at segment priority, sized for 265 MB/s.

A fan-row write is six bursts of 64 words into six pages, 71 cycles each,
426 cycles a row. A gather opens one page, issues a READ for each run so
that the words follow each other without a gap, and ends with a burst stop
and PRECHARGE, so n words in a page cost n + 6 cycles. At s = 120 a
parallel row takes at most 1,100 words from about 36 pages, 1,316 cycles,
and at s = 137 about 40 pages, 1,340 cycles. The memory unit ends a gather
access at 512 words, and the host refuses run lists whose accesses would be
longer (Host tables), so the longest access of any client is a gather of
518 cycles, which also postpones a refresh by up to 4.1 us
(``spec/memory.rst``, Fan-beam clients). The hardware does not bound the
number of pages that a run list opens. The host must keep it near
2s/8 + 6, because a list of short runs in many pages (512 runs of two
words in 512 pages pass rules 4 to 6) makes the gather slower than the
filter, and the timing rules would no longer hold.

.. list-table:: SDRAM traffic (MB/s)
   :header-rows: 1

   * - Client
     - Arithmetic
     - Shipping image
     - Fan-beam upgrade
   * - Fan-row writes
     - 34,560 rows x 1,536 bytes
     -
     - 53.1
   * - Filtered row writes
     - 17,280 rows x 1,600 bytes
     - 27.6
     - 27.6
   * - Gather reads
     - 17,280 rows x 1,100 words x 4 bytes
     -
     - 76.0
   * - Segment reads
     - 276,480 segments x 89.5 words x 4 bytes
     - 99.0
     - 99.0
   * - Image writes
     - 24 images x 512 KB
     - 12.6
     - 12.6
   * - Image reads
     - 24 images x 512 KB
     - 12.6
     - 12.6
   * - Total
     -
     - 151.8
     - 280.9

The customer gives about 265 MB/s for the upgrade. Our 280.9 MB/s takes the
gather at its budget of 1,100 words a row, and with the estimated 900 words
at s = 120 it would be 267.1 MB/s. Every bound below uses 280.9 MB/s
(design review U5 and R8).

Both columns are steady states. Per rotation the shipping image moves
101.2 MB (18.4 MB of rows, 66.0 MB of segments and 8.4 MB of images each
way) and the upgrade 187.3 MB, adding 35.4 MB of fan rows and 50.7 MB of
gathers. The shipping figure of 119.3 MB/s in the README is the average
over a whole full-length run, which moves four rotations' traffic in
3,213.8 ms, or 4.82 rotation periods, because its first rotation only
writes rows and its last only backprojects. Rotations 8 and 9 of that run
moved 143.9 MB/s. That is the steady state with the measured 82.6 words
per segment (144.2 MB/s by the arithmetic above), and the table's 89.5
words, which include burst rounding, make 151.8 MB/s an upper bound.

.. list-table:: Controller time by client (percent of mem_clk cycles)
   :header-rows: 1

   * - Client
     - Cycles per access
     - Average
     - Filter back to back
   * - Refresh
     - 9 every 975
     - 0.92
     - 0.92
   * - Fan-row writes
     - 426 per row
     - 11.78
     - 11.78
   * - Filtered row writes
     - 414 per row
     - 5.72
     - 8.26
   * - Gather reads
     - 1,316 per row
     - 18.19
     - 26.27
   * - Segment reads
     - 95.5 per segment
     - 21.12
     - 21.12
   * - Image reads
     - 262 per image row
     - 2.58
     - 2.58
   * - Total without image writes
     -
     - 60.32
     - 70.93
   * - Left for image writes in 64-word bursts
     -
     - 178.9 MB/s
     - 131.0 MB/s

With the filter back to back, parallel rows come at 16 per 57,712 cycles,
24,951 per second against the average 17,280. That lasts from the start of
the one-per-period stretch until its backlog has drained, 448 entries over
621 periods (287 ms) of each rotation at s = 137.

A block drain is 32,768 bytes. At the average load it takes 183.2 us, or
16,488 proc_clk cycles, of which a group would take 4,096 anyway, so each
of a slice's 16 blocks loses 12,392 lane cycles and the drain costs
16 x 12,392 / (2,949,120 + 16 x 12,392) = 6.30 % of lane cycles. With the
filter back to back a drain takes 22,511 cycles and costs 9.08 %, and with
the 40 pages of s = 137 the two figures are 6.37 % and 9.25 %. Both are
inside the 21.0 % budget, beside 0.05 % for the other causes in the
shipping full-length run. The architecture allowed the drain 19,300 cycles
(7.6 %), which holds at the average load but not for a slice backprojected
during the backlog. The figures are upper bounds, because during a drain
group the loader reads only the next group's segments, not segments at
their average rate.

.. list-table:: Worst-case waits in fan-beam mode (mem_clk cycles)
   :header-rows: 1

   * - Client
     - Bound
     - How it is made up
   * - Fan-row writes
     - 526 (4.2 us)
     - a running access of 518 (a gather of a whole page) and a refresh, less the cycle of arrival
   * - Filtered row writes
     - 961 (7.7 us)
     - a running access, a fan row (426) and two refreshes
   * - Gather reads
     - 1,789 (14.3 us)
     - a running access, a fan row, a filtered row pair (828) and two refreshes
   * - Segment reads
     - 4,931 (39.4 us)
     - a running access, two fan rows, a row pair, two parallel rows' gathers at s = 137 (2 x 1,340) and six refreshes
   * - Image reads
     - 8,520 (68.2 us)
     - a running access, three fan rows, a row pair, two parallel rows' gathers, two groups of 16 segments of 92 words (2 x 1,568) and nine refreshes
   * - Image writes
     - 79,507 (636 us)
     - a running access, 22 fan rows, 8 row pairs, 16 parallel rows' gathers, 14 segment groups, 72 image reads of 256 words (262 each) and 82 refreshes, while an image is sent

The bounds assume the arrival pattern of fan-beam mode: a fan row every
3,617 cycles, filtered rows in pairs at most every 10,019 cycles (7,214
proc_clk cycles), gathers for at most two parallel rows at once (one per
half of the gather RAM) and two more for each pair that the filter takes,
segments in groups of 16 at most every 5,689 cycles (a group's 4,096 issue
cycles), an image row read at most every 1,107 cycles, the time of one
packet, while an image is sent, and a refresh every 975 cycles besides
one that the running access postponed.

The arbiter is a strict priority, so a client is granted only once every
access above it that arrives meanwhile has been served. Its bound is
therefore the smallest W at which the running access, less the cycle of
arrival, and the accesses that the clients above can bring within W add up
to W. ``model/fan_timing.py`` finds it by iteration, and the table gives
what each bound holds. Fan-row and filtered row writes wait less than
any period but the refresh interval and are summed by hand. The lower
clients wait across several periods of the clients above. Counting each
client above only once gave 6,934 cycles for image reads and 7,467 for
image writes, which the full-length run at s = 137 exceeded
(``runs/fanbeam_long_run.md``). Image writes come last, and while an image
is sent with the filter back to back the clients above them take 98.9 %
of the cycles, hence their long bound.

A fan row is in SDRAM within 526 + 426 + 9 = 961 cycles of being staged.
A parallel row's gather finishes within 518 + 1,340 + 2 x 426 + 828 + 4 x
9 = 3,574 cycles (28.6 us, 2,573 proc_clk cycles), which is 0.062 of a
fan-view period and far inside the guard of one view.

A segment request can now wait 39.4 us (3,550 proc_clk cycles) against
12.0 us in the shipping image. A group loads in at most 2,976 of its 4,096
cycles, so a group whose first request meets that wait costs up to about
2,430 lane cycles, counted in ``STALL_LOAD``.

Image reads and writes have no deadline of their own. A waiting image
read delays the next packet of its image, and the sender asks for a row
only when it has room for it. Even if every row of a rotation's last
image met the worst wait, the image would take 512 x (8,520 + 262) cycles
= 36.0 ms to leave instead of 4.5 ms. That is still shorter than a slice
at the stall budget (41.48 ms), so images do not queue up for the image
slots, and the latency at ``LATE_BOUND`` would be 743.7 ms. A waiting
image write holds the packer, and that time counts as drain wait in the
stall budget.

.. list-table:: Buffers on the upgrade's memory paths
   :header-rows: 1

   * - Buffer
     - Entries
     - Why
   * - Fan-row crossing
     - 512
     - a few entries at the board's spacing, 127 at the contract's 8.6 us
   * - Fan-row staging
     - 512 words
     - one fan row (385 entries), which must be staged whole, with the next row's first words
   * - Row crossing
     - 512
     - a pair of 802 entries fits in the crossing and the 512-word staging together, so the fill stays below 290 plus the few words in flight. The pair before is written within 4,000 of the 10,019 cycles between pairs
   * - Gather response crossing
     - 512
     - an access is granted only when its words and ``START`` fit, at most 257 entries
   * - Gather RAM
     - 2 x 2,048 samples
     - one row is gathered while the row before is formed, and rule 6 limits a row to 2,048 samples

Gather responses carry the segment generation in their ``START``, like
segment responses, so a response still in flight from before a processing
reset is dropped.

Errors, resets and modes
------------------------

Link errors
~~~~~~~~~~~

A fan frame is checked like a parallel frame, and its header must follow
the one before it in view and detector-row order. An error belongs to the
rotation that is filling, as in the shipping image. While that rotation
still has entries to produce, an error drops it whole. The rebinning unit
finishes the row it is forming, so that the filter always gets whole rows,
and skips the rest of the rotation's schedule, and the sequencer discards
the rotation's rows at the row writer. Headers are refused until the next
index pulse, which starts a new rotation if 16 areas and a slot are free,
with no reset.

Once every entry of the rotation has been handed to the filter, the
rotation is whole, so an error in its remaining fan frames is counted in
``FAN_LATE_ERRORS`` and drops nothing. With the default schedule and run
lists that reach k = +s this cannot happen, because the last entry leaves
after the last fan frame. It can when the windows end early. For example,
at odd s with run lists that reach only k = s - 2, the last entry needs fan
view 1,436 and has left by period 1,438.4, so a CRC error in fan view 1,439
is counted and the rotation is kept.

.. list-table:: Other events in fan-beam mode
   :header-rows: 1

   * - Event
     - Outcome
   * - overwrite guard fails before a gather
     - the rotation is dropped and counted in ``RING_OVERWRITES``. A schedule that passed rule 9 cannot cause it within the budgets above, so it shows a gather slower than budgeted, such as a run list that opens far more pages than 2s/8 + 6
   * - a fan row that does not fit the fan-row crossing or meets it closed
     - the row is lost and counted in ``ROWS_LOST``, and its rotation is dropped
   * - a rebinning clamp
     - counted in ``SAT_REBIN`` and flagged in the slice's image packets, nothing is dropped
   * - fewer than 16 free areas at an index pulse
     - counted in ``OVERRUNS``, as in the shipping image. A rotation whose last entries are still being produced holds its areas, as a received rotation does

Resets
~~~~~~

The rebinning unit and the running fan-view count are in the processing
domain. The fan-row staging and the gather access are in the memory
domain, and the ring is in SDRAM. Each reset alone does what it does in
the shipping image (Clocks and resets, Sequencer and front end), and the
table gives what is new.

.. list-table:: Each reset alone in fan-beam mode
   :header-rows: 1

   * - Reset
     - New in fan-beam mode
     - Next rotation
   * - link
     - The filling rotation's schedule is discarded with the rotation. A rotation that has received every fan frame and is still being produced is not touched, because its fan views are all in SDRAM. The running fan-view count goes on, so later fan views never meet the slots of that rotation's windows.
     - at the first index pulse after lock
   * - processing
     - ``MODE``, ``FAN_HALF_VIEWS``, ``RUN_COUNT_*``, ``REBIN_STATUS`` and the counters read 0, so the image is in parallel mode with no good flags. The five arrays keep their contents in block RAM. Fan rows in the fan-row crossing are flushed, and gather responses still in flight carry the old generation and are dropped.
     - after the host writes ``FAN_HALF_VIEWS`` and both run counts, runs the five checks and the cross check, and sets ``MODE`` and ``RUN``. The ring starts empty and the count from zero
   * - memory
     - The ring's contents are lost with the rest of SDRAM, the fan-row staging and both gather crossings are flushed, and the rebinning unit abandons its entry and the schedule, since every rotation is dropped. ``MODE``, ``RUN``, the arrays and their flags are kept.
     - at the first index pulse once the memory side is open
   * - Ethernet receive
     - none. A table write lost with its frame is resent by the host, and the good flags show whether each array was checked after its last write
     - not affected
   * - flash
     - none. The flash block clears as its interface states, and the data path goes on
     - not affected

A rotation after any of these resets uses only fan views written after it,
because rule 3 keeps every window inside its own rotation.

Modes
~~~~~

``MODE``, ``FAN_HALF_VIEWS``, the run counts and the five arrays are
written only while the pipeline is stopped (``STATUS`` bit 1). In fan-beam
mode stopped also needs the rebinning unit idle. After ``RUN`` is cleared
the filling rotation is dropped, and a rotation that has received all its
fan frames is still produced, filtered and backprojected, as a received
rotation is in the shipping image. No fan row is written meanwhile,
because headers are refused, so its windows stay in the ring.

``MODE`` can be set to fan-beam only with all five arrays good and the
cross check passed since the last write that cleared a flag. Setting it
restarts the running fan-view count at zero, and the first index pulse
after ``RUN`` is set starts the first rotation, whose first entry waits
only for its fan views. ``MODE`` can be set back to parallel while stopped
with no check, and the arrays and their flags are kept for the next
switch.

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
     - running fan-view position below which every fan view has all its rows in SDRAM. Every index pulse since ``MODE`` was set counts 2V views, so while each rotation is received whole this is the number of fan views written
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
