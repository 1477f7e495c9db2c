Rebinning unit
==============

The rebinning unit (``rtl/rebin/rebin_top.v``) turns the fan views in the
ring into the parallel rows that the filter takes in fan-beam mode. It holds
the host's five tables in block RAM, checks them when the host asks, and
produces every rotation's schedule in order. For each parallel row it
gathers the runs of fan samples from SDRAM into one half of a gather RAM,
while the row gathered before is paired from the other half. It runs on
proc_clk in the processing domain, and the formats, rules and registers it
follows are those of the section Fan-beam upgrade.

The unit is built of four modules:

.. list-table:: Modules
   :header-rows: 1

   * - Module
     - Contents
   * - ``rebin_top``
     - registers, good flags, the table RAMs, counters
   * - ``rebin_check``
     - the check scans of rules 1 to 11
   * - ``rebin_gather``
     - rotation records, production, run pipeline, access emitter, response writer
   * - ``rebin_pair``
     - gather RAM, pair pipeline with the two multipliers, output skid buffer
   * - ``rebin_ram``
     - block RAM with a read-write port and a read port, for the run lists, pair tables and gather RAM

Parameters
----------

.. list-table:: Parameters
   :header-rows: 1

   * - Name
     - Full size
     - Meaning
   * - ``VIEWS``
     - 720
     - parallel views V, fan views per rotation 2 V
   * - ``CHANNELS``
     - 768
     - channels C, at most 1,024
   * - ``DET_ROWS``
     - 16
     - detector rows, at most 16
   * - ``RING_VIEWS``
     - 384
     - ring views R, a multiple of 8 and at most 512
   * - ``RING_BASE_PAGE``
     - 27,856
     - first page of the ring
   * - ``MAX_RUNS``
     - 512
     - entries of each run list
   * - ``GATHER_SAMPLES``
     - 2,048
     - samples that a run list may fetch (rule 6), at most 2,048
   * - ``FILTER_TIME``
     - 1,419
     - filter time of one parallel view, in 1/1024 fan-view periods
   * - ``LATE_BOUND``
     - 97,280
     - late bound of rule 10, in 1/1024 fan-view periods (95 periods)
   * - ``GUARD_VIEWS``
     - 1
     - guard of the ring, in views

The full-size values of ``RING_VIEWS``, ``FILTER_TIME`` and ``LATE_BOUND``
are those derived in the section Fan-beam upgrade, Timing. A reduced
geometry sets all three at the top level, as its test case gives them.

Ports
-----

Every output is a register or decoded from registers, except
``tables_ready``, which is the AND of the flags. The gather and output
streams are valid/ready streams, and the pulses last one cycle.

.. list-table:: Ports of ``rebin_top``
   :header-rows: 1

   * - Port
     - Dir
     - Meaning
   * - ``clk``, ``rst``
     - in
     - proc_clk and the processing reset
   * - ``reg_stb``, ``reg_we``, ``reg_addr[19:0]``, ``reg_wdata[31:0]``
     - in
     - register access, as at the sequencer
   * - ``reg_ack``, ``reg_rdata[31:0]``, ``reg_err``
     - out
     - answer one cycle after ``reg_stb``. With ``reg_err``, ``reg_rdata[1:0]`` is 2 for a refused write and 3 for an address that is not mapped
   * - ``stopped``
     - in
     - the sequencer's ``STATUS`` bit 1
   * - ``generation[3:0]``
     - in
     - the sequencer's segment generation
   * - ``sat_rebin[31:0]``
     - in
     - the sequencer's ``SAT_REBIN``, which the unit answers
   * - ``tables_ready``
     - out
     - all five arrays good and the cross check passed
   * - ``fan_mode``
     - out
     - ``MODE`` bit 0
   * - ``rot_start``, ``rot_base[31:0]``, ``rot_number[15:0]``
     - in
     - a rotation starts, with the running position of its fan view 0 and its number
   * - ``rot_drop``
     - in
     - drop the rest of the rotation being filled
   * - ``rot_done``, ``rot_done_number[15:0]``
     - out
     - the rotation's last scheduled row has left the unit
   * - ``rot_overwrite``, ``rot_overwrite_number[15:0]``
     - out
     - the guard, or the writer two rotations ahead, has dropped this rotation
   * - ``late_error``
     - in
     - a link error after ``rot_done`` of its rotation, counted in ``FAN_LATE_ERRORS``
   * - ``last_view_written``
     - in
     - fan view 2 V - 1 of a rotation is in SDRAM
   * - ``fan_written[31:0]``
     - in
     - every fan view below this running position has all its rows in SDRAM
   * - ``fan_writing[31:0]``
     - in
     - running position of the fan view that the writer is writing or will write next
   * - ``gat_req_valid``, ``gat_req_ready``, ``gat_req_data[35:0]``
     - out, in, out
     - gather requests, with the generation in ``START`` bits 31..28
   * - ``gat_rsp_valid``, ``gat_rsp_ready``, ``gat_rsp_data[35:0]``
     - in, out, in
     - gather responses, each a ``START`` with the generation in bits 3..0 and then its words. ``gat_rsp_ready`` is low only in reset and the cycle after
   * - ``out_valid``, ``out_ready``, ``out_sample[15:0]``
     - out, in, out
     - parallel samples, one row of C samples at a time
   * - ``out_first``, ``out_last``
     - out
     - first and last sample of a row
   * - ``out_clip``
     - out
     - this sample was clamped
   * - ``out_view[9:0]``, ``out_det[3:0]``, ``out_rotation[15:0]``
     - out
     - parallel view, detector row and rotation of the row

The numbers of ``rot_done`` and ``rot_overwrite`` have their own ports
because a rotation can finish its output in the same cycle as the guard
drops the one behind it.

Tables and registers
--------------------

The arrays are stored without the bits that no rule reads:

.. list-table:: Table RAMs
   :header-rows: 1

   * - RAM
     - Words
     - Stored entry
     - EBR at full size
   * - schedule
     - 1,024 x 16
     - [9:0] m, [10] mirrored, [11] the centre field equals m or m + V
     - 1
   * - run lists
     - 2 x 512 x 24
     - [8:0] w, [14:9] words minus one, [23:15] k
     - 2
   * - pair tables
     - 2 x 2,048 x 28
     - [10:0] index, [26:11] weight, [27] any of bits 15..11 set
     - 7

The centre is compared with m or m + V as it is written, so the schedule
keeps one bit of it. In the same way a pair word keeps one bit for rule 7,
which is exact however often an entry is rewritten. The 28-bit word fills
seven EBR in their 4,096 x 4 shape and needs no output multiplexer, where
27 bits took six EBR and 56 LUTs to select between their two halves.

The schedule check needs a seen bit per parallel view. They are kept 16 to a
word in the schedule RAM's own spare words above entry V - 1 (45 words at
full size), and the check clears them before its scan, so rule 1 costs no
RAM and no per-view flops. The schedule RAM has a single port, which host
writes, the checks and production take in turn.

In the other RAMs a write and a read of one address never fall in the same
cycle, because tables are written only while stopped and a half of the
gather RAM is never filled and paired at once. The RAM cell therefore
carries ``no_rw_check``, without which yosys copies a RAM to keep the
collision rule of the source.

The registers at 0x02030 .. 0x0203C and the arrays behave as follows:

* A write to a mapped array entry, ``MODE``, ``FAN_HALF_VIEWS``,
  ``RUN_COUNT_DIRECT``, ``RUN_COUNT_MIRRORED`` or ``TABLE_CHECK`` is
  accepted only while ``stopped`` is set and no check runs, and is
  otherwise refused with status 2. A refused write changes nothing and
  clears no flag.
* ``MODE`` can be set to 1 only while ``tables_ready`` is set. Clearing it
  is always accepted while stopped.
* Writes clear flags exactly as the table What a write clears gives.
  A write to ``RUN_COUNT_DIRECT`` or ``RUN_COUNT_MIRRORED`` counts as a
  write to that run list.
* Writing ``TABLE_CHECK`` clears the flag of that check and starts it.
  The values 0 and 6 start nothing. Reading ``TABLE_CHECK`` answers zero.
* Reads of mapped array entries answer zero. An address in 0x40000 ..
  0x43FFF beyond an array (schedule i >= V, run r >= 512, pair table
  2p + h >= 2C) is not mapped (status 3), as are 0x0203D .. 0x0203F and
  writes to the read-only registers.
* ``REBIN_STATUS`` bit 0 stays set from the write of ``TABLE_CHECK`` until
  the result is in the flags and in bits 31..8, so a host that sees it
  clear reads the outcome of its check. Bits 31..8 keep the last failure
  until the next one.

Checks
------

A check scans its array through the RAM ports and stops at the first
entry that breaks a rule. Where one entry breaks several rules, the lowest
code is reported. The entry field of ``REBIN_STATUS`` then holds:

.. list-table:: Entry of a failure
   :header-rows: 1

   * - Code
     - Entry
   * - 1, 2, 3, 9
     - schedule index i
   * - 4 (count 0 or above 512)
     - 0
   * - 4, 5, 6
     - run index r
   * - 7
     - 2p + h of the first pair word with any of bits 15..11 set
   * - 8
     - 2p + h for the direct pair table, 0x8000 + 2p + h for the mirrored one
   * - 10
     - V - 1
   * - 11
     - the ``TABLE_CHECK`` number of the first array that is not good

The schedule check needs both run lists good (code 11 otherwise), the cross
check all five arrays, and the run list and pair table checks nothing. A
pair table check reads its 2C words for the rule 7 bit.

The run list check keeps, for its list, the least and greatest view offset
(k_min, k_max) and the word count W. The schedule's rule 3, the cross
check's rule 8 and production use these figures, which is safe because
every write that could change them clears the list's flag.

The cross check first compares every pair index with 2 W of its kind
(rule 8, both tables), then steps through the schedule in production order
in integer units of 1/1024 fan-view period. With c the centre of entry i:

    ready_i  = (c + k_max + 1) x 1024
    finish_i = max(ready_i, finish_i-1) + FILTER_TIME,  finish_-1 = LATE_BOUND

Rule 9 fails at entry i when finish_i >= (c + k_min + R - GUARD_VIEWS) x
1024, so the writer, on time, has not reached the window's oldest slot
plus the guard when the entry's last row is gathered. Rule 10 fails when
the last finish is above 2 V x 1024 + LATE_BOUND. The start value lets the
previous rotation's last entry hold the filter up to the late bound. With
a guard of one view, rule 9 is the same as floor(finish_i / 1024) + 2 <=
c + k_min + R.

The outputs of the schedule and run list RAMs are registered once more
before any logic, so a read takes two cycles. At full size a schedule
check takes about 5,100 cycles, a run list check at most 2,050, a pair
table check about 4,600 and the cross check about 14,300 (160 us).

Production
----------

A rotation is accepted at ``rot_start`` only in fan-beam mode with the
tables ready. The unit keeps two rotation records, the rotation being
produced and one behind it, and a third start while both are held is
ignored (a simulation build prints an error). ``stopped`` clears both.

For each record in order, we first reduce ``rot_base`` modulo R, one bit a
cycle (32 cycles). Then, for each schedule entry:

1. The entry is read and its centre c formed. The oldest view
   base + c + k_min, its slot and the guard limit base + c + k_min + R -
   GUARD_VIEWS are computed.
2. The entry waits until ``fan_written`` >= base + c + k_max + 1, so the
   newest view of its window has all its rows in SDRAM.
3. For each detector row d, the row waits for the next half of the
   gather RAM to be free, which is where the filter holds production back.
   The guard is then checked: if the guard limit is not above
   ``fan_writing``, the rotation is dropped (``rot_overwrite``,
   ``RING_OVERWRITES``). Otherwise the half is claimed and the runs are
   walked.

``fan_writing`` is registered on entry, and the guard's compare is
registered again to keep its carry chain off the record logic, so the
guard sees the writer's position of two cycles before the claim. The
timing window of the guard therefore starts two cycles earlier than the
claim, which is nothing against a fan-view period. The guard limit is set
in step 1, at least two cycles before the entry's first row.

A rotation is also dropped and counted in ``RING_OVERWRITES`` while it is
being gathered, from its first entry to its last row, as soon as
``fan_writing`` reaches base + 4 V, which is a row of the rotation two
after it. This is the lagging rotation of the ring model (Fan-beam
upgrade, Ring ordering model). The guard alone misses it, because the
writer's position stands still while the rotation between passes in
silence, and the rotation's own rows may then be held by the filter. The
test runs every cycle, not only before a row, and is registered like the
guard, so it acts about three cycles after the row is taken. A row whose
requests are already out is still read, and its words are discarded
unpaired.

Running positions are compared through the low 16 bits of their
difference, so they may wrap. This is exact because the wait for the
window, the guard and the drop of a lagging rotation keep every position
that is compared within 4 V views of the writer, far below 32,768.

``rot_drop`` drops the newest record, which is the rotation being filled.
A drop, the guard and the drop of a lagging rotation stop a rotation at
the next row boundary, and no further row of it is gathered. A row
already gathered when its rotation is dropped is released without
pairing, and a row already being paired is finished and sent with its
rotation number. If ``rot_drop`` comes in the cycle in which the only
record ends (``rot_done``), the drop is ignored, and the caller counts the
error as late.

``rot_done`` is raised one cycle after the last sample of the last row of
the last entry is taken at the output, and the record then leaves. At that
point ``LAST_VIEW_DELAY`` takes the cycles since its ``last_view_written``. Each
``last_view_written`` pulse belongs to the oldest record that has not had
one. A rotation whose last entry leaves before its last fan view is
written gets a delay of zero, and the pulse that follows is taken as its
own.

Gather
------

For each row, the run list of the entry's kind is read at one run per
cycle and each run goes through a seven-stage pipeline:

.. list-table:: Run pipeline
   :header-rows: 1

   * - Stage
     - Work
   * - 1, 2
     - run list read, output registered
   * - 3
     - offset k - k_min from the oldest view
   * - 4
     - slot of the oldest view plus the offset
   * - 5
     - minus R when at or above R, which is the slot (f mod R)
   * - 6
     - (w div 64) x R/8 + slot div 8 from a table of eight constants, and column 64 (slot mod 8) + w mod 64
   * - 7
     - page = 27,856 + d T R/8 + stage 6, written to the run FIFO

The offset is below R because rule 9 holds (k_max - k_min < R -
GUARD_VIEWS - 1), so one subtraction gives the slot. The page of row d is
kept as a running sum, so no multiplier is used. The FIFO holds eight runs
and a run is issued only while fewer than eight are in flight.

The emitter holds one run back so that it knows whether the next run is on
the same page. It sends ``START`` with [14:0] the page and [31:28] the
generation before the first run of an access, then ``DATA`` with [8:0]
column and [14:9] words minus one for each run but the last of the access,
and ``LAST`` for that one. An access ends at a page change, after 16 runs,
or at the last run of the row. Requests go out at one entry per cycle while
``gat_req_ready`` is high.

The halves of the gather RAM are claimed, filled, paired and freed in
turn. Response words fill the half claimed first. A word goes to address j
of the half (even sample in the even RAM, odd in the odd RAM), and the half
is full after W words of its kind. A response word that arrives while no
half is being filled is dropped (a simulation build prints an error).

Requests carry the sequencer's segment generation, which steps in the
first cycle after each processing reset and whenever the memory side
closes. The memory side does not see a processing reset, so responses to
requests sent before it can still arrive. Every response begins with a
``START`` that returns the request's generation in bits 3..0, and its words
are taken only if that generation is the current one. Words before the
first ``START`` after a reset, words after a ``LAST`` and entries of any
other type are dropped without a message, and none of them counts in
``GATHER_WORDS``.

A step of the generation outside the unit's own reset is a memory reset,
which loses every access in flight, so their words would never come. The
unit then abandons both rotation records, the entry being produced, the run
pipeline and FIFO, the access being emitted and every half being filled.
A half being paired is finished, and a full half whose rotation is no
longer held is released without pairing, as at a drop. The sequencer drops every
rotation at a memory reset anyway, so nothing that is abandoned would have
been kept.

The pairing takes the halves strictly in the order they were claimed, so
the next row after an abandon is claimed in the oldest half that was being
filled, the one the pairing waits for. With one half being paired and the
other being filled, for example, the freed half is claimed first and the
paired one after it. Claiming the other half would let every later row
overtake the row before it, and a rotation's last row would end it with
its second-to-last row still to come.

Pairing
-------

Each full half is paired channel by channel, one channel per cycle, and a
row takes C + 1 cycles. The gather RAM is split by half and by sample
parity into four 1,024 x 16 RAMs. The half being filled is written on port
A of its two RAMs, and the half being paired is read on ports A and B, one
for each sample.

.. list-table:: Pair pipeline
   :header-rows: 1

   * - Stage
     - Work
   * - 1
     - pair table read, entries 2p and 2p + 1 on the two ports
   * - 2
     - indices and weights registered
   * - 3
     - gather RAM read at index div 2 on both ports
   * - 4
     - even or odd sample selected
   * - 5
     - two products in MULT18X18D (sample sign-extended, weight zero-extended to 18 bits)
   * - 6
     - 33-bit sum
   * - 7
     - round half up by 15 bits
   * - 8
     - clamp to 16 bits, clamp flag

The gather RAM holds 2,048 samples a half whatever ``GATHER_SAMPLES``
says, which only sets the limit of rule 6. The whole pipeline advances
only while the two-entry output skid buffer
has room, so ``out_ready`` reaches no logic beyond the buffer. A half is
freed when its last sample enters the buffer, and the row's view, detector
row and rotation are taken from the half as the sample enters. Rows leave
in schedule order and, within an entry, in detector row order 0 ..
DET_ROWS - 1.

Counters
--------

.. list-table:: Counter events
   :header-rows: 1

   * - Register
     - Counts or holds
   * - ``FAN_VIEWS_WRITTEN``
     - ``fan_written``, registered
   * - ``PARALLEL_VIEWS``
     - rows of detector row DET_ROWS - 1 taken at the output
   * - ``GATHER_WORDS``
     - response words written into the gather RAM
   * - ``RING_OVERWRITES``
     - ``rot_overwrite`` pulses
   * - ``FAN_LATE_ERRORS``
     - ``late_error`` pulses
   * - ``SAT_REBIN``
     - ``sat_rebin``, the rebinning clamps of the rotation in ``SAT_ROTATION``
   * - ``LAST_VIEW_DELAY``
     - cycles from ``last_view_written`` to ``rot_done`` of that rotation

Resources and timing
--------------------

At full size the unit was synthesized alone with ``synth_ecp5 -nowidelut``
and placed and routed out of context with nextpnr-ecp5 (heap placer, seeds
1 and 2) on the 85k device, CABGA554, speed grade 8, against 120 MHz. A LUT
is counted as in the utilisation report: one for a LUT4, two for a CCU2C
and four for a TRELLIS_DPR16X4.

.. list-table:: Unit alone, full size
   :header-rows: 1

   * - Figure
     - Result
   * - LUTs (1,699 LUT4, 474 CCU2C, 8 TRELLIS_DPR16X4)
     - 2,679
   * - flip-flops
     - 2,156
   * - EBR (DP16KD)
     - 14 (gather RAM 4, pair tables 7, run lists 2, schedule 1)
   * - MULT18X18D
     - 2
   * - Fmax, seed 1
     - 131.1 MHz
   * - Fmax, seed 2
     - 131.2 MHz

With the guard's compare still in the claim's cycle, seed 2 reached only
112.6 MHz. Its worst path ran from the guard limit through the 16-bit
subtraction, the drop of the record and the acceptance of a new rotation
to the load enables of the records (8.88 ns, of which 6.52 ns was routing).
Registering the compare removed it. The worst paths are now in the checks:
on seed 1 from the kind of the pair scan through the word count select and
the rule 8 comparison to the pair address (7.63 ns), and on seed 2 from
the scan index through its end comparisons to the enable of the failure
code (7.62 ns, 5.79 ns of it routing). Other seeds and the unit inside the
whole design were not run.

These figures are of the unit with its own clamp count and generation,
before both were taken from the sequencer and the abandon on a memory
reset was added. The unit in that form has not been measured alone. Its
share of the whole fan-beam upgrade is in the upgrade's synthesis report.
