Memory unit
===========

``mem_top`` runs on mem_clk (125 MHz) and owns the two SDRAM parts. Its
controller carries out one access at a time: ACTIVE, a single full-page
READ or WRITE, then a burst stop and PRECHARGE, so every access leaves all
banks closed. Row and image writes are staged whole in block RAM before
they are issued, and segment and image reads are given a slot only when
their words have somewhere to go, so a burst never waits for a client once
it has started. A block row that a processing reset cuts in the image
crossing stays staged, and its part is written to its old address when
the next image write starts. The arbiter grants refresh first, then row writes, segment
reads, image reads and image writes, in that fixed order. The image writer
is last because it can always use what the others leave, and the block
drain is paid in lane stalls anyway. The fan-beam upgrade adds fan-row
writes and gather reads on ports of their own (see Fan-beam clients).

Every figure of the SDRAM parts below is assumed. We took the slower value
of each between a common -6 and -7 speed grade of a 256 Mbit x16 part, and
they must be checked against the data sheet of the part that is fitted.

Part timing
-----------

.. list-table:: Assumed part figures and the cycles used at 8 ns
   :header-rows: 1

   * - Figure
     - Assumed
     - Cycles
   * - CAS latency
     - 3 at 125 MHz
     - 3
   * - tRCD, ACTIVE to READ or WRITE
     - 18 ns
     - 3
   * - tRP, PRECHARGE to ACTIVE or REFRESH
     - 18 ns
     - 3
   * - tRAS, ACTIVE to PRECHARGE
     - 42 ns min, 100 us max
     - 6
   * - tRC, ACTIVE to ACTIVE in one bank
     - 60 ns
     - 8
   * - tRFC, REFRESH to the next command
     - 66 ns
     - 9
   * - tWR, last write word to PRECHARGE
     - 15 ns
     - 2
   * - tMRD, mode register set to the next command
     - 2 cycles
     - 2
   * - tREFI, 8,192 refreshes in 64 ms
     - 7.8 us
     - 975
   * - Refresh postponement
     - at most 8 refreshes
     -
   * - tAC, clock to read data (CL 3)
     - 5.4 ns max
     -
   * - tOH, read data hold after the clock
     - 2.5 ns min
     -
   * - tIS, tIH, input setup and hold
     - 1.5 ns, 0.8 ns
     -

Initialisation and refresh
--------------------------

After the domain reset the controller holds CKE high with DESELECT and NOP
for 200 us (2 us with ``FAST_SIM``), then issues PRECHARGE ALL, eight AUTO
REFRESH commands 9 cycles apart, and MODE REGISTER SET with full-page
bursts, sequential order, CL 3 and burst writes (A[12:0] = 0x037). The
status bit ``initialised`` is set 2 cycles later.

A later reset of the memory domain alone skips the 200 us wait. A full-page
burst that the reset cut off keeps running with DQM high, so its bank stays
open until our PRECHARGE ALL, and a 200 us wait would break the part's 100
us tRAS limit. Instead the controller issues a BURST STOP, waits 8 cycles,
which covers tWR and tRAS, and goes on with PRECHARGE ALL. The register
that tells a first start from a later one is cleared only by configuration.
The pin flops have no reset and copy the fabric command registers, so a
reset in mid-cycle changes the pins only at the next clock edge, to
DESELECT with DQM high and the data pins released. A memory reset drops
every row and image held in SDRAM, and nothing the unit holds survives it.

A free-running counter marks a refresh due every 975 cycles (7.8 us). The
arbiter issues it at the next access boundary, ahead of every client, so a
refresh is postponed by at most one access (263 cycles, 2.1 us) and is
never postponed twice. The longest gap between refreshes seen in the
testbench was 9.68 us, against the part's limit of nine intervals
(70.3 us).

Accesses
--------

A word address is {row[12:0], bank[1:0], column[8:0]}. A client's
transfer is cut into accesses of at most 256 words that never cross a page
end, because a full-page burst wraps round inside its page. Command cycles
of one access, counted from its ACTIVE at 0 for n words:

.. list-table:: Access timeline
   :header-rows: 1

   * - Cycle
     - Write
     - Read
   * - 0
     - ACTIVE
     - ACTIVE
   * - 3
     - WRITE, first word
     - READ
   * - 3 .. n+2
     - words on DQ
     -
   * - 6 .. n+5
     -
     - words on DQ (CL 3)
   * - n+3
     - BURST STOP with DQM high
     - PRECHARGE (n >= 3), which ends the burst after n words
   * - n+4
     - PRECHARGE (n >= 2)
     -
   * - next ACTIVE
     - n+7 (at least 9)
     - n+6 (at least 9)

READ and WRITE follow ACTIVE after tRCD. A write's words are pulled from
the staging RAM from cycle 0, three cycles ahead of the fabric command
register, so the first word meets the WRITE. For short accesses PRECHARGE
waits for tRAS (cycle 6), and the next ACTIVE for tRP and tRC (cycle 9). A
read of fewer than 3 words lets one or two extra words out, and they are
ignored. A refresh takes 9 cycles.

Read words are captured by the input flops 5 edges after the READ leaves
the fabric command register (``CAPTURE`` = 5, from the I/O budget below)
and reach the client one cycle later. A delay line beside the data carries
each word's client, its type and the segment generation, so reads of
different clients can follow each other back to back.

Traffic
-------

.. list-table:: Client traffic (MB/s)
   :header-rows: 1

   * - Client
     - Shipping image
     - Upgrade, our count
     - Upgrade, customer's figure (used)
   * - Row writes (filtered rows, and fan rows after the upgrade)
     - 27.6
     - 80.7
     - 84.2
   * - Segment reads (and window reads after the upgrade)
     - 99.0
     - 152.1
     - 155.6
   * - Image writes
     - 12.6
     - 12.6
     - 12.6
   * - Image reads
     - 12.6
     - 12.6
     - 12.6
   * - Total
     - 151.8
     - 258.0
     - 265.0

Our count for the upgrade adds fan rows of 768 samples at 1,440 views, 16
detector rows and 1.5 rotations per second, 53.1 MB/s written and the same
read back by the rebinner, 106.2 MB/s on top of the architecture's
151.8 MB/s. The customer gives about 265 MB/s, 113.2 MB/s more, which we
split the same way (56.6 MB/s each) and use for every bound below. This
count placed the fan rows on the row write port and the window reads on
the segment port. The upgrade now has ports of its own for them, fan-row
writes above the filtered rows and gathers between the filtered rows and
the segments (see Fan-beam clients), and the bounds at its load are
derived again in Fan-beam upgrade, Timing.

Bandwidth
---------

An access of n words costs n + 7 cycles for a write and n + 6 for a read,
and a refresh 9 cycles every 975 (9 / 975 = 0.92%). The table gives each
client's cost with its usual access size. Row writes are 256 + 144 words,
fan rows 256 + 128, segments 89.5 words on average, window reads 192 and
image reads 256 words. The image writer gets what is left, in the bursts
that the backprojector's packer sends. The packer writes every block row
of 128 pixels as one burst of 64 words with its own ``START`` entry, so an
image write costs 64 + 7 = 71 cycles for 64 words and never crosses a page
end.

.. list-table:: Controller time per client (percent of mem_clk cycles)
   :header-rows: 1

   * - Client
     - Arithmetic (cycles per second / 125,000,000)
     - Shipping image
     - Fan-beam upgrade
   * - Row writes, 17,280 rows of 400 words per second
     - 17,280 x (263 + 151)
     - 5.72
     - 5.72
   * - Fan-row writes, 36,838 rows of 384 words per second
     - 36,838 x (263 + 135)
     -
     - 11.73
   * - Segment reads, 276,480 of 89.5 words per second
     - 276,480 x 95.5
     - 21.12
     - 21.12
   * - Window reads, 73,676 of 192 words per second
     - 73,676 x 198
     -
     - 11.67
   * - Image reads, 12,288 of 256 words per second
     - 12,288 x 262
     - 2.58
     - 2.58
   * - Refresh
     - 9 / 975
     - 0.92
     - 0.92
   * - Total without image writes
     -
     - 30.35
     - 53.74
   * - Left for image writes in 64-word bursts (64 / 71 = 90.1% data)
     - 500 MB/s x (100% - total) x 64 / 71
     - 62.8% of 500 MB/s = 313.9 MB/s
     - 41.7% of 500 MB/s = 208.5 MB/s

The image writer's average need is 12.6 MB/s, 49,152 bursts per second,
which costs 49,152 x 71 = 3.49 M cycles or 2.79% of the controller. The
saturated figure matters only during a block drain.

An earlier count assumed image bursts of 256 words (256 / 263 = 97.3%
data) and gave 339 MB/s and 225 MB/s. The packer's short bursts cost
7 cycles in every 71 instead of every 263, so the image writer now gets
25 MB/s less in the shipping image and 17 MB/s less after the upgrade.

With the image writer saturating at the upgrade's mix, the other clients
move 84.2 + 155.6 + 12.6 = 252.4 MB/s and the image writer 208.5 MB/s, so
460.9 MB/s of the 500 MB/s peak (92.2%) carry data. The architecture
assumed 350 MB/s. The testbench run at this load measured 92.1% of cycles
carrying data (table below).

A block drain is 4 x 4,096 pixels x 2 bytes = 32,768 bytes. With the
SDRAM share above it takes

* shipping image: 32,768 B / 313.9 MB/s = 104.4 us, or 9,394 proc_clk
  cycles at 90 MHz,
* fan-beam upgrade: 32,768 B / 208.5 MB/s = 157.2 us, or 14,146
  proc_clk cycles.

Both are longer than the packer's own limit of 8,320 cycles per drain
group (see Tile engines), so the drain is set by the SDRAM in both images.
A drain group would take 4,096 cycles without a drain, so each of a
slice's 16 blocks loses 9,394 - 4,096 = 5,298 lane cycles in the shipping
image and 14,146 - 4,096 = 10,050 after the upgrade. Against a slice's
2,949,120 update cycles that is

* shipping image: 16 x 5,298 = 84,768 cycles, 84,768 / (2,949,120 +
  84,768) = 2.8% of lane cycles,
* fan-beam upgrade: 16 x 10,050 = 160,800 cycles, 160,800 / (2,949,120 +
  160,800) = 5.2% of lane cycles.

The 256-word count gave 8,700 and 13,100 cycles (2.4% and 4.7%). The
architecture allows the drain 11,400 cycles (3.8%) in the shipping image
and 19,300 cycles (7.6%) after the upgrade, so both images stay inside
their drain allowance and inside the 21.0% stall budget, with less margin
than before. The crossing (512 entries) lets the packer run up to about
seven bursts ahead of the SDRAM, which shortens a drain a little and is
not counted here.

Worst-case waits
----------------

A wait is counted from the cycle a client's access is ready at the
arbiter to the cycle it is granted. An access that has been granted runs
to its end. The longest accesses are the first 256 words of a row or fan
row (263 cycles), and image reads and segment or window reads of 256
words (262 cycles). An image write is at most 71 cycles.

.. list-table:: Worst-case waits at the upgrade's load, image writer saturating (mem_clk cycles)
   :header-rows: 1

   * - Client
     - Bound
     - How it is made up
     - Testbench
   * - Row writes
     - 271 (2.2 us)
     - a row write of 256 words already running (263), one refresh (9), less the cycle of arrival
     - 270
   * - Segment reads
     - 1,506 (12.0 us)
     - an image read of 256 words (262), a filtered row pair and a fan row in six bursts (2 x 414 + 398 = 1,226), two refreshes (18)
     - 1,016
   * - Image reads
     - 3,488 (27.9 us)
     - the above, a group of 16 segments of 92 words (16 x 98 = 1,568), two window reads (2 x 198 = 396), two more refreshes (18)
     - 2,574
   * - Image writes
     - 4,012 (32.1 us)
     - the above and two image reads of 256 words (2 x 262 = 524)
     - 3,751

The bound for rows holds for any load, because rows come first. The others
assume the arrival pattern of the architecture: rows in pairs from the
filter plus one fan row, a group of 16 segments per 4,096 proc_clk cycles
and window reads at their average rate. A group of 16 segments, together
with the row traffic that can come first, is answered within 3,488
mem_clk cycles (27.9 us, 2,511 proc_clk cycles), inside its group period
of 4,096 proc_clk cycles. The testbench figures are the ``WAIT_*``
registers after the 2 ms memory testbench runs below.

The 256-word image bursts of the earlier count made an image write the
longest access (263 cycles), which gave bounds of 271, 1,507, 3,490 and
4,014 cycles. With 64-word bursts the blocking access of each bound is a
row write or an image read instead, one cycle shorter or the same, so the
bounds hardly move. The image writer's worst wait per burst is the same,
but it now waits once for every 64 words instead of every 256.

FIFO depths
-----------

The row crossing between the filter and the memory domain must never
overflow, because the filter cannot be stopped. Its worst case is a pair
of filtered rows with a fan row right behind them, 1,187 entries arriving
at the filter's peak of two words per proc_clk cycle (1.44 per mem_clk
cycle), while the memory side moves one entry per cycle into its 512-word
staging RAM, writes a burst only when it is complete, and finds each
burst's first slot taken by an access of 263 cycles and a refresh. A
cycle-level model of that case, with the refresh and the blocking access
moved to every alignment, gives a peak of 385 entries (261 in the shipping
image with no fan rows). The model took a 256-word image write as the
blocking access. With the packer's 64-word bursts the longest access that
another client can have running is an image read of 256 words (262
cycles), so 385 is still an upper bound. The testbench peak was 365. We
choose 512 entries, which leaves 127 entries of margin.

.. list-table:: Depths of the crossings and buffers
   :header-rows: 1

   * - Buffer
     - Where
     - Entries
     - Why
   * - Row crossing
     - top level, ``cdc_fifo`` DEPTH_LOG2 = 9
     - 512
     - worst fill 385, derived above
   * - Row report crossing
     - top level, DEPTH_LOG2 >= 2
     - 4 or more
     - one report per row, at most two rows a burst apart, read every proc_clk cycle
   * - Segment request crossing
     - top level, DEPTH_LOG2 = 5
     - 32
     - holds a group of 16 requests and the window reads beside them
   * - Segment response crossing
     - top level, DEPTH_LOG2 >= 4
     - 16 or more
     - the memory side holds up to 513 entries of its own and only reads when they fit
   * - Image write crossing
     - top level, DEPTH_LOG2 = 9
     - 512
     - the packer starts a 64-word burst when ``img_free`` shows 73 entries (the words, the ``START`` and its own 8-entry queue), so the crossing holds about seven bursts
   * - Row and image staging
     - ``mem_wr_stage``, one EBR each
     - 512 words
     - one burst being written while the next is collected
   * - Segment response buffer
     - ``mem_top``, one EBR
     - 513
     - one access of 256 words and its START always fit once the credit check passes

Image completions and image reads stay on mem_clk and need no crossing.

SDRAM I/O timing budget
-----------------------

Every SDRAM pin is driven or captured by a flop in its IOLOGIC, placed
there by nextpnr from the ``syn_useioff`` attribute (checked by
``tb/mem/ioff_check.sh``, which requires all 119 flops in 55 IOLOGIC
cells, and seen in the full-size run 7, whose 61 IOLOGIC cells are these
55, the ``sdram_clk`` cell and the five link lanes). ``sdram_clk`` leaves
through an ODDRX1F from a second output of the same PLL. The budget below
needs it 180 degrees behind mem_clk, so that its edge at the part sits half
a period after the command launch. CKE is held high after configuration
and needs no flop. All figures below are assumed, the FPGA ones as well as
the board and part ones, because no data sheet of the device's I/O timing,
of the board or of the fitted part was in hand.

.. list-table:: Assumed figures
   :header-rows: 1

   * - Figure
     - Value
     - Basis
   * - I/O flop clock to pad, LVCMOS33 fast slew, as tCO
     - 2.5 ns min, 4.0 ns max
     - assumed, estimate for the device
   * - Input flop setup and hold at the pad
     - 0.5 ns, 0.8 ns
     - assumed, estimate for the device
   * - Board trace, each way
     - 0.3 ns min, 0.5 ns max
     - assumed, estimate for short traces
   * - tAC, tOH, tIS, tIH of the part
     - as in Part timing
     - assumed, the slower of the -6 and -7 grades
   * - sdram_clk phase behind mem_clk
     - 4.0 ns (180 degrees)
     - 180 degrees after ``mem_clk``, set in ``mem_pll`` (below)

The clock and the commands leave through the same kind of output cell, so
their tCO track each other in practice, but the budget below takes them
independently, with the worst of each.

.. list-table:: Commands, address, DQM and write data at the part
   :header-rows: 1

   * - Check
     - Arithmetic
     - Margin
   * - Setup
     - clock at 4.0 + 2.5 + 0.3 = 6.8 ns, data settled at 4.0 + 0.5 = 4.5 ns, less tIS 1.5
     - 0.8 ns
   * - Hold
     - next change at 8.0 + 2.5 + 0.3 = 10.8 ns, clock at most 4.0 + 4.0 + 0.5 = 8.5 ns, less tIH 0.8
     - 1.5 ns

For a READ launched at edge L, the part sees it at L + 6.8 to L + 8.5 ns.
With CL 3 the word is valid at the part from that edge plus 2 periods plus
tAC until the edge plus 3 periods plus tOH, and it reaches our pins one
trace later.

.. list-table:: Read data at the input flops (edge L + 32 ns, four periods after launch)
   :header-rows: 1

   * - Check
     - Arithmetic
     - Margin
   * - Setup
     - valid from L + 8.5 + 16 + 5.4 + 0.5 = L + 30.4 ns, less input setup 0.5
     - 1.1 ns
   * - Hold
     - valid until L + 6.8 + 24 + 2.5 + 0.3 = L + 33.6 ns, less input hold 0.8
     - 0.8 ns

The capture edge is the fourth after the launch edge, which is the fifth
after the command enters the fabric register, so ``CAPTURE`` is 5
(``mem_sdram``). The read window is 3.2 ns wide, and it moves with the sum
of tCO, tAC and both traces. If the fitted part or the board moves it by
more than the margins, the sdram_clk phase is the knob. Moving sdram_clk
later by some amount adds that amount to the command setup margin and to
the read hold margin, and takes it from the command hold and read setup
margins.

``mem_pll`` gives sdram_clk this phase with CLKOS_CPHASE 6 and CLKOS_FPHASE 4
against CLKOP_CPHASE 4, that is 2.5 periods of the 625 MHz VCO, and
``CAPTURE`` is 5. The phase is needed because with sdram_clk in phase with
mem_clk the command hold margin would be 10.8 - 12.5 - 0.8 = -2.5 ns, and a
read's data, valid at our pins from L + 34.4 to L + 37.6 ns, would fall
between the capture edges at L + 32 ns and L + 40 ns, so no value of
``CAPTURE`` would fit.

The unit testbench runs the budget's corners (tCO 2.5 ns with 0.3 ns
traces, and 4.0 ns with 0.5 ns traces), and its model checks tIS and tIH at
the part's pins on every edge. It delays sdram_clk by half a period itself
instead of using the PLL, so it does not see the PLL setting. The top-level
testbench uses the PLL model and measures the delay from mem_clk to
sdram_clk at the pins once the PLL locks, failing outside 3.9 to 4.1 ns. Its
SDRAM model does not check setup and hold, but it returns read data 4.2 ns
later than at the part (tCO 3.2 ns and 0.5 ns each way, the unit bench's
figures), so ``CAPTURE`` 5 takes the right word only with the 180 degree
phase.

Reports and completions
-----------------------

A row write is a START with the page address and tag, 400 words and a
LAST. The staging logic turns the LAST into a report note behind the
row's last burst, and the arbiter passes the note to ``rep_valid`` only
when the controller is idle, which is after that burst's PRECHARGE. An
image END is handled the same way, so ``imgdone_valid`` follows every word
sent before it. Segment requests are answered strictly in order, each with
a START carrying the request's generation, its words as DATA and the last
one as LAST. Words that arrive on a write stream without a START, as after
a reset of the far side, are dropped and counted.

Three streams pass a two-entry skid buffer (``skid_buffer``) on mem_clk:
the row stream and the image stream after the read sides of their
crossings, and the segment responses before the start gate of their
crossing. In each, a crossing's open flag used to reach a carry chain of the
memory unit within one cycle. At full size this left 0.1 to 0.4 ns of slack
on the image and segment streams, and on the row stream one seed missed
mem_clk by 1.6 ns (crossing read flag, row stage ``store_word``, data FIFO
push). The buffer registers valid and ready and adds one cycle of latency.
It holds only words that the crossing or the memory unit has already given,
so the reset rules of the crossings are unchanged, and it takes nothing
while the memory reset is asserted. On the row stream the two words it holds
have already left the crossing, so they are counted free on the processing
side, and the sequencer's room margin for a whole row does not change.

For the same reason each staging queue registers a descriptor before it
enters the descriptor FIFO. The room check then misses up to two pushes
before the current one, so input stops at a level of 12 against the FIFO's
17 entries (16 in RAM and the output register).

A granted burst leaves its descriptor queue one cycle after the grant. At
full size the controller's ready used to reach the descriptor FIFO's read
side within one cycle, through the accept, the client decode and the
queue's pop, and one seed left only 0.55 ns of slack on that path (7.45 ns
against 8 ns) because the controller and the staging queues were placed
far apart. The pop is now a register set by the accept, and the arbiter
ignores a queue whose pop is pending. The controller's idle flag, which
gates the notes, is a register too. It is loaded from the controller's next
state, so it equals the state decode in every cycle. Neither the accept nor
the controller's state reaches a queue in the cycle in which it changes.

The late pop changes no order. The next accept comes at least 9 cycles
after a grant (see Access timeline), while the new head is visible two
cycles after it, and the arbiter reloads its registers from that head in
the following cycle. During the pending cycle the head is the granted
burst, which is masked from the arbiter and is not a note, and the
controller is already busy, so a note cannot pass either. No port sees the
pending cycle, and the ordering model's grant, which takes the burst and
removes it in one step, still describes the unit. Bandwidth does not
change, and the testbench runs carry the same data cycles and rates as
without the late pop. A client whose next burst waits behind the one just
granted is seen requesting one cycle later, so its measured wait is one
cycle shorter, and the bounds of Worst-case waits do not change. The
testbench checks that every popped head is the descriptor that was granted
(the arbiter's fields still hold the grant in the cycle after the accept)
and that the registered idle flag equals the state decode.

Each client's own accesses are carried out in the order it sent them.
Between clients the order is free: a read of an address that another
client is writing may return the old or the new words, or a mix at a
burst boundary. A reader sees another client's write for certain only
after that write's report (``rep_valid``) or completion (``imgdone_valid``)
has been given, which is how the sequencer and the network unit use them.

Fan-beam clients
----------------

The fan-beam upgrade builds ``mem_top`` with ``FANBEAM = 1``, which adds two
clients on ports of their own: fan-row writes, which store the corrected fan
rows in the ring, and gather reads, which fetch the runs of fan samples
that the rebinning unit needs. With ``FANBEAM = 0`` their logic is left out
by ``generate``, their outputs are held at zero, their inputs are ignored and
their registers answer with an error, so the shipping image is unchanged.
Every other difference between the two builds is behind a test of the
parameter that the parser resolves (``FANBEAM ? a : b`` or a procedural
``if`` on the parameter alone), because logic that synthesis removes only
later still changes how the shipping unit maps. ``tb/mem/shipping_equiv.sh``
proves ``mem_top`` with ``FANBEAM = 0`` equal to the shipping unit of release
1.0 (commit 36e8751) with a yosys equivalence check (``equiv_simple`` and
``equiv_induct``), the unchanged queues cut out as black boxes.

The arbiter then grants, in this order: refresh, fan-row writes, filtered
row writes, gather reads, segment reads, image reads and image writes. Fan
rows come right after refresh because the link cannot be stopped, so they
are the hard deadline of the upgrade. A fan burst is an ordinary write
access and a gather is a read access of a new kind, and both leave every
bank closed like the others.

Fan-row stream
~~~~~~~~~~~~~~

A fan row is written as bursts, each a ``START`` entry followed by its words
as ``DATA`` entries, the last one as ``LAST``. After the row's last burst
comes an ``END`` with the tag. At full size a row is six bursts of 64 words,
one for each channel tile of the ring.

.. list-table:: Fan-row stream (``fan_valid``, ``fan_ready``, ``fan_data[35:0]``)
   :header-rows: 1

   * - Entry
     - Payload
   * - ``START``
     - [14:0] page, [23:15] first column, [24] first burst of the row
   * - ``DATA``, ``LAST``
     - a word, two samples with the even channel in bits 15..0
   * - ``END``
     - [7:0] tag

A burst holds 1 to 64 words and must not run past the end of its page
(column + words <= 512), because a full-page burst wraps round inside the
page. A row holds at most eight bursts.

The staging RAM (two EBR, 1,024 words) is split into two halves of eight
64-word slots. The row being received fills one half, slot by slot, and
each slot keeps its burst's page, column and length beside it. The ``END``
hands the half to the issue side and the next row goes to the other half,
so a row is always complete in block RAM before its first burst is
offered. The issue side offers the bursts in slot order, each as one write
access of n words (n + 7 cycles, see Access timeline). ``fan_ready`` is low
only while both halves hold rows.

When the last burst of the row has been written, its report waits until
the controller is idle, which is after that burst's PRECHARGE, as for the
filtered rows. ``fanrep_valid`` is then high for one cycle with
``fanrep_tag`` set to the tag of the ``END``, and the half is free again.
Reports leave in the order of the rows. Like ``rep_valid``, the report has
no ready.

The row flag in bit 24 is what lets the unit tell the start of a row from
the rest of it, because every burst has a ``START``. Entries that do not fit
these rules are dropped and counted in ``DROPPED``:

.. list-table:: Fan-row entries that are not written
   :header-rows: 1

   * - Case
     - Outcome
   * - ``START`` with the row flag while a row is open in the filling half (a row cut off by a reset of the processing side)
     - the open row's bursts are given up, neither written nor reported, and a new row begins
   * - ``START`` without the row flag and no row open (the rest of a row cut off by a memory reset)
     - dropped, with its words
   * - ``START`` for a ninth burst of one row
     - dropped, with its words
   * - ``DATA`` or ``LAST`` with no burst open, or a 65th word of a burst
     - dropped
   * - ``END`` with no row open
     - dropped, no report
   * - entry type 0 or 5 to 15
     - dropped
   * - burst ended by ``START`` or ``END`` instead of ``LAST``
     - written with the words it has

A row whose ``END`` follows no burst is reported when the controller is
next idle, without a write.

Gather requests
~~~~~~~~~~~~~~~

A gather reads runs of words from one page. The request is a ``START``
with the page and a generation, then one entry per run, ``DATA`` for every
run but the last, which is ``LAST``.

.. list-table:: Gather request stream (``gat_req_valid``, ``gat_req_ready``, ``gat_req_data[35:0]``)
   :header-rows: 1

   * - Entry
     - Payload
   * - ``START``
     - [14:0] page, [31:28] generation
   * - ``DATA``, ``LAST``
     - [8:0] first column of the run, [14:9] words minus one

A request has at most 16 runs and 512 words. The unit keeps to these bounds
whatever it receives. An access ends at its ``LAST``, at its 16th run, or
at the run that brings it to 512 words, and that run is shortened so that
the total is exactly 512. A ``START`` that arrives while a request is still
open ends that request with the runs it has, and it is carried out like any
other. A request with no runs yet is simply replaced. Run entries with no request open, which includes those after an
access was ended early, and entries of any other type are dropped and
counted in ``DROPPED``.

Accesses are carried out in the order of their requests, and a request is
offered to the arbiter only when it is complete. The runs wait in a queue
of 32 and the closed accesses in a queue of 8, and ``gat_req_ready`` is low
while either is nearly full.

Gather command sequence
~~~~~~~~~~~~~~~~~~~~~~~

For an access of runs 0 .. m - 1 with columns c(k), lengths n(k) and
N = n(0) + .. + n(m - 1) words, the commands are, counted from the ACTIVE
at 0:

.. list-table:: Gather timeline
   :header-rows: 1

   * - Cycle
     - Command
   * - 0
     - ACTIVE of the page's row and bank
   * - 3 + n(0) + .. + n(k - 1)
     - READ at column c(k), for k = 0 .. m - 1
   * - 6 .. N + 5
     - words on DQ (CL 3), without a gap
   * - N + 3 (N >= 3)
     - PRECHARGE, which also stops the burst after its N words
   * - N + 3 and 6 (N < 3)
     - BURST STOP, then PRECHARGE at 6 for tRAS
   * - N + 6, at least 9
     - next ACTIVE

Each READ cuts off the full-page burst of the one before, and with CL 3 its
first word follows the previous run's last word on the next cycle. The
READs of one-word runs are on consecutive cycles. DQM stays low on a
gather's BURST STOP, since it would mask the last word. For example, runs
(column 130, 4 words) and (column 10, 3 words) give ACTIVE at 0, READs at
3 and 7, PRECHARGE at 10, the words on DQ in cycles 6 to 12, and the next
ACTIVE at 13. A gather of 512 words takes 518 cycles, which is the longest
access of the upgrade, so a refresh can now be postponed by up to 518
cycles (4.1 us). It is still never postponed twice.

The controller takes each run's column and length from the run queue as it
issues the READ. A READ at cycle t of a run of n words sets the next READ
to cycle t + n, so the whole schedule follows from the run queue alone.

Gather responses
~~~~~~~~~~~~~~~~

Each access is answered with a ``START`` that carries the request's
generation in bits 3..0, then its N words as ``DATA`` entries in run order,
the final one as ``LAST``. The words pass the same capture and delay line
as segment words. The response buffer (one EBR) holds 513 entries, and an
access is granted only when the entries promised to the buffer and not yet
read, plus its own N + 1, fit in 513. A 512-word access therefore waits
until the buffer is empty, and a burst never waits for the client.

The ``START`` was added to the response for the reset of the processing
side. The memory side does not see that reset, so an access in flight keeps
sending its words after the crossing reopens. With a ``START`` at the head
of every response the start gate in front of the crossing drops that tail,
and the generation lets the rebinning unit drop whole responses of the old
generation, as the loader does with segments.

Order and reset
~~~~~~~~~~~~~~~

Fan bursts are written in the order received and gathers are answered in
the order requested. Between the two clients, and between them and the
shipping clients, the order is free. A gather sees a fan row for certain
only after the row's report, and the rebinning unit waits for that
(see Fan-beam upgrade). A memory reset empties both halves of the fan
staging, the gather queues and the response buffer. Rows and accesses held
there are neither written, reported nor answered. The ports take and give
nothing during the reset and open one cycle after it ends, as the other
ports do.

Waits and depths
~~~~~~~~~~~~~~~~

A fan burst waits at most for the access already running and one refresh.
The longest access is now a gather of 512 words, so the bound is
518 + 9 - 1 = 526 cycles (4.2 us) at any load. A fan row is therefore
written within 526 + 6 x 71 + 9 = 961 cycles (7.7 us) of its ``END``,
well inside the 28.9 us between fan rows, and ``fan_ready`` never goes low
while rows arrive at that rate.

A filtered row burst can now wait for a running gather of 512 words, a
whole fan row and two refreshes, 518 + 426 + 18 - 1 = 961 cycles, instead
of 271. The row crossing does not grow with it. Fan rows no longer share
the row port, so at most one filtered row pair (802 entries) arrives at the
filter's peak of 1.44 entries per cycle, and the staging RAM takes 513 of
its words before it stops. The crossing then holds at most about 802 - 513
= 289 entries of its 512 whatever the wait. The waits of gathers and the
lower clients depend on the load and are bounded in Fan-beam upgrade,
Timing.

.. list-table:: Cost of the fan-beam clients (``mem_top`` alone, synthesis and out-of-context place and route as in ``tb/mem/ooc.sh``, one yosys run per build)
   :header-rows: 1

   * - Build
     - Logic cells placed
     - LUT4 and CCU2C after synthesis
     - Flip-flops
     - EBR
     - LUT RAM (DPR16X4)
   * - ``FANBEAM = 0``
     - 3,281
     - 2,095 and 410
     - 1,698
     - 3
     - 18
   * - ``FANBEAM = 1``
     - 3,798
     - 2,010 and 581
     - 2,282
     - 6
     - 42

The three EBR are the fan staging RAM (two) and the gather response buffer.
The LUT RAM holds the slot table, the run queue and the access queue.

The LUT count of ``FANBEAM = 0`` is not a test of equality with the
shipping unit. ABC maps the same logic differently when only the order or
the names of the cells change. Adding one unused input port to the shipping
``mem_top`` moves its count from 1,711 to 1,701 LUT4, and moving its
three-line ``warm`` block to another place in ``mem_sdram`` moves it to
1,735. The equivalence check above is the test. The two builds also have
the same flip-flops (1,698). In the image's own flow (``synth_ecp5
-noflatten``) the unit maps to 2,229 LUT4, 440 CCU2C and 1,755 flip-flops
with ``FANBEAM = 0``, against 2,218, 443 and 1,755 for the shipping unit.

Out of context at 166 MHz the fan-beam clients first reached 152.2 and
164.7 MHz on seeds 1 and 2. Their worst paths were the enables of the
command registers in ``mem_sdram`` (seven LUT levels from the wait counter
and the step compares, which now include the gather READs and BURST STOP),
the arbiter's priority chain of six clients behind the segment room
compare, and the fan port's ready, which was muxed by the filling half.
With ``GATHER = 1`` the controller now sets its step flags (READ or WRITE,
BURST STOP, PRECHARGE and the end of the access) a cycle ahead from a
second step count one ahead of ``next_step``. The segment and image read
requests of the arbiter are registered from the terms of their next cycle,
and the fan port's ready is a flop set from the halves of the next cycle.
The gather port's ready is its room flop alone. Each of these equals in
every cycle the signal that it replaces, so no behaviour above changes,
and the fan-beam testbench checks that equality every cycle.

.. list-table:: Out-of-context maximum frequency, target 166 MHz
   :header-rows: 1

   * - Build
     - Seed 1
     - Seed 2
     - Seed 3
   * - ``FANBEAM = 0``
     - 175.1
     - 184.2
     - 181.8
   * - ``FANBEAM = 1``, before
     - 152.2
     - 164.7
     - not run
   * - ``FANBEAM = 1``
     - 171.1
     - 149.8
     - 176.8

Seed 2 of ``FANBEAM = 1`` misses on a path of the shipping image writer's
staging, from its queue's fill flags through ``img_ready``, the entry
decode and the descriptor select to a register of ``mem_wr_stage`` (seven
LUT levels, 5.0 ns of its 6.7 ns routing). That path is unchanged, and it meets
the clock with ``FANBEAM = 0`` on all three seeds, so the larger unit only
places it worse. It is left as it is, because a change there would also
change the shipping image.

The memory testbench builds ``mem_top`` with ``FANBEAM = 0`` and does not
exercise these clients. Their own testbench is still to be written from
this section.

Ordering model
--------------

The ordering rules above were model-checked in Murphi
(``model/murphi/memory.m``), as a message model of ``mem_top``, its
staging, the crossings and the three processing-side clients. The row
writer sends a ``START`` and two words, the packer sends an image as two
one-word bursts, each with its ``START``, and then an ``END``, and the
loader sends segment requests of two words. Every crossing holds two
entries, each staging queue three descriptors and the response buffer two
entries. The controller takes one burst at a time from either staging
queue in any order, so the check does not rely on the arbiter's
priorities, and it writes the burst's word in a later step. A memory or
processing reset can happen once, at any point. Two runs keep the state
count small: the row writer with the packer (the two write clients), and
the row writer with the loader.

The model checks these properties at the unit's ports and at the clients:

* data: a report or ``END`` leaves the unit only when every word of its
  row or image is in SDRAM, and every word is written where its ``START``
  put it;
* order: reports and ``END`` entries leave in the order of their rows and
  images, and the sequencer and the network see them in the order sent;
  each segment response starts with a ``START`` carrying the generation of
  the oldest open request, its words follow in order and ``LAST`` marks
  the final one;
* stale messages: after a memory reset no report, ``END`` or response
  entry of anything sent before it reaches a client. After a processing
  reset older ones may still arrive, and they must come ahead of every new
  one and carry the old generation;
* unexpected messages: a report, ``END`` or response with nothing owed at
  the port, a response word without its ``START``, or a ``START`` inside a
  response;
* progress, as liveness: from every state the clients can be brought to
  rest with every row reported, every ``END`` passed and every request
  answered. A credit that never frees or a note that is never passed fails
  this.

``make -C model/murphi`` runs the two memory runs after the area and
bridge models, and the whole target took 4 min 9 s on this machine.

.. list-table:: Model runs (``make -C model/murphi``, two threads, this machine)
   :header-rows: 1

   * - Run
     - States
     - Time
     - Result
   * - ``memory``, rows and images
     - 3,559,875
     - 50 s
     - no error
   * - ``memory``, rows and segments (``IMAGES=0 SEGMENTS=1``)
     - 565,962
     - 7 s
     - no error
   * - ``memory``, rows and images, three entries per crossing (``make deep``)
     - 5,938,834
     - 99 s
     - no error
   * - ``memory``, rows and segments, three entries per crossing (``make deep``)
     - 679,519
     - 9 s
     - no error
   * - ``memory`` with ``BUG=1`` (``make bad``), a note passed while its burst is still running
     - 622
     - under 1 s
     - caught: report before the row is in SDRAM

The model found no fault in the rules as the RTL implements them. The
planted bug is the same fault as the ``report`` case of
``tb/mem/bad_inputs.sh``, and its image twin is that script's ``imgdone``
case, so both counterexamples are directed tests of the unit testbench.
We also tried, outside the committed targets, leaving the response buffer
or the write crossings unflushed by a memory reset and requiring three
free response entries for a two-entry buffer. Each was reported (a
response with no request behind it, a report from before the memory
reset, and the segment liveness property).

What had to be decided:

* ``rep_valid`` has no ready, so a report met by a closed report crossing
  is lost. That happens only during a processing reset, after which the
  sequencer ignores reports of the old generation anyway. The model lets a
  note wait while the open crossing is full, standing for the sequencer
  reading every cycle.
* A row cut by a memory reset keeps sending its remaining words after the
  crossing reopens, which is the harder case for the memory side. They
  have no ``START`` and must be dropped.
* A processing reset does not touch the memory side. Bursts, notes and
  responses already inside it finish, and only the crossings are flushed.
* A segment read returns its words in the step that grants it, because
  the order of responses depends only on the single request in the DMA
  and the FIFO behind it. Write bursts keep the grant and the write apart,
  which is the window a note must not overtake.

The model leaves out burst lengths and page ends (every burst is one
word), the data FIFOs behind the descriptors, refresh and every cycle
count, the image read client and the register port, the crossings' reset
phases (a reset closes and flushes every crossing in one step), the
network domain, and more than one reset or generation wrap (the RTL's
generation has 4 bits). The order between clients is free and is not
checked.

Verification
------------

The unit testbench (``tb/mem/tb_mem.v``) drives ``mem_top`` against our
own model of the two parts (``tb/mem/sdram_pair.v``). The model decodes
every command at the part's clock edge, keeps each bank's state and open
row, runs full-page bursts with CL 3 and DQM, and asserts tRCD, tRP, tRAS
(both limits), tRC, tRRD, tWR, tRFC, tMRD, the refresh interval, the
initialisation sequence, the mode register value and tIS and tIH at its
pins. Its read data appears tAC after the edge and is unknown from tOH
on, so a capture outside the window returns unknown data. Between the
unit's pin flops and the model the bench adds the budget's tCO and trace
delays, with sdram_clk half a period late.

The traffic generators load every client at the upgrade's average rates of
the traffic table, with the image writer offering bursts without a break.
Rows come in pairs at two words per proc_clk cycle through a model of the
512-entry crossing that fails on overflow, with fan rows between them.
Segments come in groups of 16, one in each group over a page end, with
window reads between groups. Image reads are one image row, with every
fourth a whole page that is split in two. The image writer sends mini
images of four pages (eight image rows of 256 words) in the packer's
pattern: 32 bursts of 64 words, each with its ``START``, taken block by
block, with the two bursts of a block row four image rows apart, and then
an ``END``. Only the number of image rows between the two bursts and the
image size differ from the packer at full size, and neither changes an
access. With ``PACKER_BURSTS=0`` the bench sends the older mix instead,
eight bursts of 256 and 128 words with one across a page end, which is the
only traffic that makes the unit split an image write at a page end. Every
word read is checked against what was written. At each report and each
image completion the bench reads the model's storage and requires every
word of that row or mini image to be there already. It also checks the
order of reports and completions, the response types and generations, the
unit's internal credit buffers, that no port moves during reset and that
no control output is unknown after it.

``tb/mem/run_tb.sh RUN_CYCLES=250000`` runs 2 ms (250,000 cycles) and
passes only on its own PASS line. The runs below all passed.

.. list-table:: Memory testbench runs (2 ms each)
   :header-rows: 1

   * - Run
     - Data cycles
     - Rows, segments, image reads, image writes (MB/s)
     - Waits: row, segment, image read, image write
     - Row crossing fill
   * - Upgrade load, tCO 3.2 ns, traces 0.5 ns
     - 92.1%
     - 86.0, 156.0, 15.4, 204.5
     - 270, 1,016, 2,574, 3,751
     - 365
   * - Same, tCO 2.5 ns, traces 0.3 ns
     - 92.1%
     - same
     - same
     - 365
   * - Same, tCO 4.0 ns, traces 0.5 ns
     - 92.1%
     - same
     - same
     - 365
   * - Upgrade load, memory reset at cycle 100,000
     - 91.6%
     - 52.4, 104.6, 14.4, 254.4 (over the whole run)
     - 270, 908, 2,035, 2,435 (after the reset)
     - 365
   * - Shipping load
     - 90.6%
     - 28.9, 99.9, 15.4, 309.9
     - 270, 930, 2,021, 2,773
     - 247
   * - Upgrade load, ``PACKER_BURSTS=0``
     - 94.9%
     - 86.0, 156.1, 15.4, 218.3
     - 271, 1,016, 2,611, 3,943
     - 365

The bench also prints how long a 32 KB block drain would take at the
image write rate it measured. At the upgrade's load that is 160.2 us
(14,419 proc_clk cycles), and at the shipping load 105.7 us (9,517
cycles). Its other clients carry 257.4 MB/s at the upgrade's load, more
than the table's 252.4 MB/s, so these are a little longer than the
computed 14,146 and 9,394 cycles. ``runs/mem_bandwidth.md`` compares these
runs with the 256-word bursts.

Row traffic includes the START entries. The image read rate is above the
table's 12.6 MB/s because every fourth request reads a whole page. In the
reset run the memory domain is reset for 40 cycles in mid-traffic, the
crossings are flushed as one unit, and the row and image streams offer a
START in the first cycle after the reset ends. Traffic then starts again
from empty, and every word read after the reset is checked.

``tb/mem/bad_inputs.sh`` plants one fault at a time and requires a check
to catch it: a capture one edge early, a report passed before its burst is
written, an image ``END`` passed the same way, a row descriptor popped on
another client's grant, a controller idle flag one cycle late, a refresh
interval of 72 us, a WRITE one cycle before tRCD, a row crossing of 256 entries, a
missing place-and-route report, and an inferred tristate on the data pins
that keeps the flops out of the IOLOGIC. ``tb/mem/lint.sh`` runs
Verilator's lint, ``tb/mem/ooc.sh`` the timing of the unit alone
(``runs/mem_ooc.md``) and ``tb/mem/ioff_check.sh`` the pin flop packing.

The bench does not model the input flops' own setup and hold, which the
I/O budget covers, and does not measure line coverage.
