Backprojector
=============

The backprojector (``bp_top``, proc_clk) turns one slice area of filtered
rows into one image. It holds a segment loader, the window calculation with
the trigonometric table, an issue stage, four tile engines of 16 lanes, the
scaler and the image packer. A slice is cut into blocks of BLOCK x BLOCK
pixels, taken in raster order, and each engine holds one Q x Q quadrant of
the current block (Q = BLOCK/2). The views of a slice are taken 16 at a
time, as groups, and lane l of every engine handles view 16 g + l of group
g. All 64 lanes visit the same quadrant pixel in the same cycle, so a group
takes Q^2 issue cycles and a block VIEWS/16 groups.

.. list-table:: Blocks, groups and windows
   :header-rows: 1

   * - Geometry
     - Q
     - Issues per group
     - Groups per block
     - Blocks per slice
     - Window, pairs
     - Segment, pairs
   * - ``full``
     - 64
     - 4,096
     - 45
     - 16
     - 91
     - 181
   * - ``row768``
     - 16
     - 256
     - 1
     - 1
     - 23
     - 45
   * - ``mid``
     - 16
     - 256
     - 2
     - 4
     - 23
     - 45
   * - ``small``
     - 8
     - 64
     - 1
     - 1
     - 11
     - 23

The window of a quadrant spans (Q - 1)(abs(cos) + abs(sin)) in t, which is
at most (Q - 1) sqrt(2), so it touches at most floor((Q - 1) sqrt(2)) + 2 pairs. A segment covers
the whole block, so the same bound holds with 2Q - 1 in place of Q - 1. At
the full geometry that is 91 and 181 pairs (the specification allows 182).

Banks and lanes
---------------

Each lane owns a 512 x 36 block RAM, split into two window slots of 256
pair words. Pair word k holds s[k] in bits 15..0 and s[k+1] in bits 31..16,
and sits at address 256 slot + (k - k_min) of its slot. Group g uses slot
g mod 2, counted over all groups since reset, so the loader can fill the
next group's windows while the lanes read the current ones.

A lane does not keep the absolute detector position. The window
calculation hands it t_rel = t(X0, Y0) - 2^16 k_min, which lies in
[0, 2^24) for any window of up to 256 pairs, and the lane walks it with 24-bit
additions of cos along a quadrant row and of sin from one row start to the
next. Bits 23..16 of t_rel are the bank address in the slot and bits 15..4
the interpolation fraction. Because the walk is exact integer arithmetic,
the lane sees the same t as the product form of the model.

The interpolation s[k] 2^12 + 8 + f (s[k+1] - s[k]) needs a 17 x 13-bit
signed product, so every lane uses one MULT18X18D. The lane value fits 24
bits signed, the sum of 16 lanes 28 bits, and both are kept exactly.

Segment loading
---------------

The loader walks a slice in block order and, in each block, in view order,
one step per cycle while its view queue has room. Each step passes the
window calculation, nine register stages (table read, table register,
block offsets and spans, block origin, quadrant origins, extremes, windows,
segment and request columns), and lands in a 16-entry queue. A request is
sent for every queue entry in order, so up to 16 views can be in flight in
the memory unit. The request asks for words floor(seg_min/2) to
floor((seg_max + 1)/2) of page cmd_page + v.

The response side takes the oldest queue entry, loads its lane parameters
into the next-group registers of lane (v mod 16) in all four engines, and
waits for a ``START`` with the current generation. Every other entry before
that is dropped, which removes stale responses whole. Each response word
then takes two cycles, one for pair 2c - 1 (the previous word's high sample
and this word's low sample) and one for pair 2c. A pair inside the segment
is written in the same cycle to every engine whose window holds it, so one
pair per cycle reaches up to four banks. The ``LAST`` word ends the view, and
the last view of a slice raises ``area_done_valid``.

When ``generation`` changes, the view being received is abandoned and the
requests are sent again from the oldest unfinished view. Any response word
that is still on its way carries the old generation and is dropped. Bank
writes can be repeated, so a view that was half written is simply written
again.

At the full geometry a view needs at most 181 pairs, or 92 words of two
cycles each, plus two cycles to start, so a group loads in at most
16 x 186 = 2,976 cycles of its 4,096. Loading stays ahead of the lanes as
long as the memory unit returns a segment word at least every other cycle
on average.

Grant rules
-----------

The issue stage decides everything that the lanes do, and the decision is
registered ahead of the lanes, which have only a valid bit and never stall.

#. The loader may start a group's first view only when the issue stage has
   taken the group before it. Taking a group is what frees the slot that
   the new group will fill, because the group two back has then issued its
   last pixel.
#. The loader reports a group as loaded six cycles after its last pair,
   once that write has passed the engine registers. The issue stage takes
   it in its next idle cycle, which is the group's one load cycle, and
   issues from the cycle after.
#. In the first group of a block the accumulator is read and replaced, not
   added to. If it held a finished block, the group is a drain group, and
   the old sums of all four engines (four pixels) go to the scaler with each
   issue.
#. In a drain group a pixel is issued only on a registered grant. The grant
   is set when the packer has buffer space for one more issue and cleared
   in the cycle after each issue, so drain issues come at most every other
   cycle.
#. When a block's last group ends with no further group loaded, no view
   queued and no command waiting, the issue stage runs a flush pass. It is a
   drain group with no lane contributions, and it leaves the accumulators
   empty.

``busy`` is high while any of this work is held, and for as long as drained
pixels are still on their way to the image stream. In every cycle where the
issue stage holds work exactly one of the four status outputs is high.

.. list-table:: Status outputs
   :header-rows: 1

   * - Output
     - Cycle counted
   * - ``stat_update``
     - the lanes took one pixel of a group
   * - ``stat_load_wait``
     - no group was loaded yet (this includes the one load cycle per group)
   * - ``stat_drain_wait``
     - a drain group was waiting for its grant
   * - ``stat_flush``
     - a flush pass was running

Pipeline and loop depths
------------------------

Every stage below is one register. Cycle 0 is the issue stage's output.

.. list-table:: Lane and accumulator pipeline
   :header-rows: 1

   * - Cycle
     - Stage
   * - 1
     - engine copy of every input (issue control and loader buses)
   * - 2
     - lane copy of the control, bank address out
   * - 3
     - bank read
   * - 4
     - bank output register, next to the bank
   * - 5
     - difference s[k+1] - s[k] and fraction
   * - 6
     - multiplier input register, next to the multiplier
   * - 7
     - product register
   * - 8
     - lane value
   * - 9 to 12
     - adder tree, one level per cycle; accumulator read address in cycle 9
   * - 10 to 12
     - accumulator read, bank output register and bank select
   * - 13
     - new partial sum, written at the end of the cycle

The bank and its multiplier are in different tile rows (EBR rows 22, 46, 70
and 82, DSP rows 10, 34 and 58), so a lane registers the bank output, the
difference, the multiplier input and the product. The route between the
rows falls into one of these stages. On the routed unit it landed between
the multiplier and the product register, and that stage takes 7.05 ns of
the 8.33 ns period at 120 MHz (``runs/bp_ooc.md``). Each engine and each lane keeps its own copy
of the issue control, so no register drives more than one lane's enables.
Synthesis would merge such copies, so they are placed as flip-flop cells
(``bp_hold``).

In the fan-beam upgrade the multiplier input register and the product
register of cycles 6 and 7 are the MULT18X18D's own A, B and output
registers (``bp_mult``, parameter ``MULT_REGS``), with the same cycles. This
takes 59 flip-flops per lane, 3,648 in all after synthesis, out of the
fabric, which the upgrade needs to route. The route between the rows then
falls between the difference register and the multiplier's input register.
The shipping image keeps the flip-flops, and ``tb/bp/lane.sh`` runs both
forms of the lane side by side on random stimulus with the DSP model of
``tb/models/prim_netlist.v``.

The accumulator of a pixel is read at the end of cycle 9 and written at the
end of cycle 13, so the read-modify-write loop is four cycles deep. The same
address is issued again only after Q^2 issues, which are at least Q^2
cycles, so no forwarding is needed while Q^2 > 4, that is for any Q of 3 or
more. The smallest geometry has Q^2 = 64.

The grant-and-stall loop is one register deep at the issue stage (a loaded
group is seen in the cycle after it is reported), and the drain grant loop
is two registers deep (credit count and grant). Neither reaches into the
lanes.

Drain throttle
--------------

A drain group must issue 4,096 pixels of four engines each, 16,384 pixels
or 8,192 image words per block. At most one issue every other cycle limits
it to 8,192 cycles, and the packer adds a ``START`` entry to every burst of
64 words, so at one entry per cycle a drain group takes 4,096 x 130/64 =
8,320 cycles. A slice has 16 blocks and 16 x 45 x 4,096 = 2,949,120 issue
cycles, so the drain costs 16 x 4,224 = 67,584 cycles, or 2.2% of the
lanes' cycles, when the image stream is never held. The architecture's
estimate with the SDRAM shared during the drain is 11,400 cycles per drain
group, which gives 16 x 7,304 = 116,864 cycles, 3.8%. The flush pass costs
the same again once before idle, and nothing while slices follow each
other.

Scaler and packer
-----------------

The four old sums of a drain issue are scaled two per cycle: first engines
0 and 1, then 2 and 3. The packer pairs consecutive pixels of an engine into
words and collects one quadrant row of all four engines in one of two row
buffers (two EBR, 64 bits wide). A full row is one block row in each of two
image rows, which it sends as two bursts of Q words, each a ``START`` and Q
``DATA`` entries with the final one marked ``LAST``. A burst starts only when
``img_free`` shows room for the whole burst and the packer's own 16-entry
queue, so ``img_valid`` is never high while ``img_ready`` is low. The packer
gives back the buffer space after the second burst, and that is the credit
behind the drain grant.

Image rows are packed at a pitch of IMAGE pixels from the start of the ring
slot, so pixel (x, y) of slot s is in word 23,760 x 512 + 131,072 s +
(y IMAGE + x)/2. After the last burst of the slice's last block the packer
sends the ``END`` entry.

Parameters and limits
---------------------

``bp_top`` takes ``IMAGE``, ``BLOCK``, ``VIEWS`` and ``STORED``. Beyond the
rules of the specification's geometry table, the unit needs BLOCK to be a
power of two of at least 8, IMAGE at most 512, VIEWS at most 1,024, STORED
at most 1,024, every window within 256 pairs and every segment within 256
words. All four geometries of the specification meet these.

Verification
------------

The testbench (``tb/bp``, Verilator) writes the trigonometric table through
``tbl_*``, answers segment requests from the slice areas with random
latency and gaps, and takes the image stream through a model of the
512-entry crossing that is drained at random and reports its free space a
few cycles late. It rebuilds every image from the bursts, and the image of
each ``END`` is compared bit for bit with ``model.fixed`` (backprojection
and scaler). It fails if ``img_valid`` is ever high while ``img_ready`` is
low, if two status outputs are high in one cycle, on a time-out, and on any
stray, missing or misplaced entry. ``tb/bp/run_all.sh`` runs the cases
below, and ``tb/bp/run_all.sh full`` adds the two full-size runs.

.. list-table:: Testbench runs of 21 December 2026
   :header-rows: 1

   * - Run
     - Geometry, slices
     - What it exercises
     - Result
     - Stall
   * - ``small_mixed``
     - small, 4
     - back to back and after idle, stale responses, 3 generation changes, slow image sink
     - bit-exact
     - 91.1%
   * - ``mid_mixed``
     - mid, 3
     - idle between slices 1 and 2, stale responses, 4 generation changes, slow memory and sink
     - bit-exact
     - 78.4%
   * - ``mid_reset``
     - mid, 3
     - reset in mid-slice, slices commanded again in the first cycle after it
     - bit-exact
     - 70.3%
   * - ``mid_slow``
     - mid, 2
     - image sink at 5% of the cycles, drain throttle
     - bit-exact
     - 94.8%
   * - ``row768``
     - row768, 2
     - full row length, flush pass, stale responses, 2 generation changes
     - bit-exact
     - 85.9%
   * - ``full_back_to_back``
     - full, 2
     - second slice drains the first slice's last block
     - bit-exact
     - 3.80%
   * - ``full_idle``
     - full, 2
     - flush pass, stale responses, 2 generation changes
     - bit-exact
     - 3.93%

The reduced geometries stall mostly on loading, because a group there is
only 64 or 256 issues while a view still needs a request and a response.
At the full geometry the stall is 0.06% load wait, 3.55% drain wait and
0.18% flush (``full_back_to_back``, image sink at 0.7 entries per cycle,
segment words at 0.8 per cycle), against the 21% bound.

Four planted faults must be caught by the same script: a lane rounding
constant of 0 instead of 8, a loader that ignores the generation, a
crossing that reports 300 more free entries than it has, and a memory that
never answers. Each fails its run (pixel mismatch, pixel mismatch, the
``img_ready`` check and the time-out).
