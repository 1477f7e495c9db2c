Sequencer and front end
=======================

The sequencer decides which rows are kept, where each one is stored, when a
rotation may be backprojected and when its slice areas come back. It sits in
the processing domain beside the front end, which corrects and pairs the
rows, and it owns the row writer between the filter output and the row
crossing. The rules below were model-checked in Murphi before the RTL was
written (``model/murphi``), and the RTL follows the model step for step.

Rotations and slice areas
-------------------------

We keep up to four rotations at once, each in a rotation slot. A slot is
taken at the index pulse that starts a rotation and given one free slice
area per detector row (16 at full size, out of 33). The sequencer answers
every frame header with the row's fate. A kept row gets a tag and the word
address of its page, which is the area's first page plus the view
(page = 720 a + v at full size). The tag is the ``START`` payload's bits
31..24 and travels with the row through the filter, the row writer, the
crossing and the memory's write report:

.. list-table:: Row tag
   :header-rows: 1

   * - Bits
     - Contents
   * - 31..29
     - the low three bits of the generation when the row was kept
   * - 28..24
     - rotation slot (0 to 3)

A slot moves through these states:

.. list-table:: Rotation slot states
   :header-rows: 1

   * - State
     - Meaning
     - Leaves when
   * - free
     -
     - an index pulse finds 16 free areas while ``CONTROL.RUN`` is set
   * - filling
     - rows are still arriving from the link
     - the last row (view 719, detector row 15) ends with a good CRC and length
   * - received
     - every row has arrived, some may still be in the filter or the memory
     - all 11,520 rows are reported written
   * - ready
     - waiting in the ready queue for the backprojector
     - its last slice command is taken
   * - issued
     - slices are being backprojected
     - every area has come back (``area_done``)

Any state except free can also be dropped (marked bad). A dropped slot keeps
no area that is not in the backprojector's hands, and it is freed once no
row, write report or end word of it can still arrive. The rotation then
counts in ``DROPPED_ROTATIONS``.

Counting rows
-------------

The sequencer keeps three counts per slot. ``pending`` counts rows kept but
not yet at the row writer, ``posted`` counts rows written into the row
crossing but not yet reported, and ``written`` counts reports. A rotation
becomes ready when it is received, not dropped, and ``written`` equals
11,520. Because it counts the reports of its own rows, a row lost anywhere
after the link keeps the rotation from ever becoming ready, even if nothing
else noticed the loss.

The row writer takes each row from the filter output. It writes the row only
when the whole row fits: the crossing is open and ``row_free`` was at least
S/2 + 4 entries (404 at full size) in the cycle before. A row needs S/2 + 1
entries. The other three cover the last words of the row before, which the
free count does not show yet, because a word passes the start gate's
register and the count is registered too. The compare is registered to keep
the free count's carry chain out of the rotation logic. A row that does not fit is lost, counted
in ``ROWS_LOST``, and its rotation is dropped. A row whose tag carries an old
generation or whose rotation is already dropped is discarded quietly. Since
space is checked before the first word, a row is never cut short except by a
memory reset, which drops every rotation anyway.

Which error drops which rotation
--------------------------------

Every error applies to the rotation it belongs to, and a link error belongs
to the rotation still being received (the filling slot). A rotation that is
fully received is therefore safe from the link, even while its last rows are
still in the filter.

.. list-table::
   :header-rows: 1

   * - Event
     - Rotation dropped
   * - row end with CRC or length bad (from the front end)
     - the rotation of that row, from the tag of its header
   * - header out of order (missing, repeated or foreign row)
     - the filling rotation
   * - index pulse while a rotation is filling
     - the filling rotation (it is incomplete)
   * - link ``EVENT`` word lock lost or frame dropped, link crossing closed
     - the filling rotation, if any
   * - ``CONTROL.RUN`` cleared
     - the filling rotation, if any
   * - row lost at the row writer
     - the rotation of that row
   * - memory reset (any crossing to the memory side closes)
     - every rotation

A dropped filling rotation stops filling. Headers are then refused until the
next index pulse, which starts a new rotation if 16 areas and a slot are
free. Otherwise that rotation is refused too and counted in ``OVERRUNS``.

Slice commands and areas
------------------------

Ready rotations wait in a queue in the order they became ready, which is the
order they were admitted, because their rows pass one ordered pipeline.
The head rotation's slices are commanded in detector-row order, each with a
free image ring slot, and only while the memory side is open. An area is
freed when ``area_done_valid`` names its first page. Areas of a dropped
rotation that are not commanded are freed at once, so a late link error
never starves the next index pulse. Rows of that rotation still on their way
may then be written into an area that a newer rotation already holds. This
is safe because the row pipeline is in order, so the older writes land
before any write of the newer rotation, and the newer rotation is ready only
after all of its own rows are reported.

Image ring slots
----------------

Sixteen ring slots are handed out with the slice commands and come back with
``img_release`` from the network unit. A memory reset loses the images
still in the memory path and the backprojector's current slice, whose
releases never come. The sequencer therefore marks every slot it holds at a
memory reset as old and frees the old slots once the memory side has been
open for 32 IMAGE\ :sup:`2` cycles (8.4 M cycles, 93 ms at full size). That
covers the network sending all 16 images at line rate, so any release for an
image announced before the reset has arrived by then. A processing reset
starts with every slot old for the same reason. A release of a free slot is
ignored.

Generation
----------

``generation`` steps on the first cycle after a processing reset and each
time the memory side closes. The register holding it has no reset, so it
changes on a processing reset too. The low three bits go into every row tag,
and write reports with another value are ignored, which removes reports that
were in flight when the memory side reset. The memory side closing also
withdraws a slice command that has not been taken, frees every area
(the top level holds the backprojector in reset meanwhile, so no
``area_done`` will come) and clears ``posted``.

Registered views of the memory side
-----------------------------------

The crossings to the memory side are placed beside the memory unit, far
from the sequencer, and their flags once reached the rotation slots through
eight LUT levels in one cycle. We therefore register the memory side's
inputs once before the slot logic uses them:

.. list-table::
   :header-rows: 1

   * - Input
     - Seen by the slot logic
   * - ``row_open``, ``rep_open``, ``seg_open``, ``img_open``
     - one cycle late as ``mem_open``, so ``mem_fall`` is one cycle late
       (``rep_open``, ``seg_open`` and ``img_open`` are already registered
       once at the top level, in step with the backprojector's reset)
   * - ``rep_valid``, ``rep_data``
     - one cycle late
   * - the row writer's outcome (row lost, row posted, ``pending`` decrement)
     - one cycle after ``fo_start``

Three smaller changes shorten the same logic. The index test of a header
(``h_is_index``) comes from a register, valid from ``H_ORDER`` on and first
used in ``H_DECIDE``. The expected position of the next header
(``fill_row``, ``fill_view``) no longer waits for the drop decision, so it
also steps on a row kept in the cycle its rotation is dropped. This is
harmless, because it is compared only while ``fill_valid`` is set and is
cleared at the next admission. Readiness reads a flag (``written_full``)
instead of comparing ``written`` with 11,520. The report that brings the
count to 11,520 sets the flag, any other report or an admission clears it,
so the flag equals the compare in every cycle and readiness is decided in
the same cycle as before. A testbench assertion checks the equality.

The row writer itself still decides from ``row_open`` and ``room_q`` in the
cycle of ``fo_start``, so the row stream and the room margin above are
unchanged. The skid buffer on the memory side of the row crossing does not
change the margin either, because the words it holds have left the crossing
and count as free.

Header admission does not look at the open flags. A rotation may be admitted
and its headers kept while the memory side is closed, and its rows are then
lost at the row writer. The flags act through the fall, which drops every
slot in use, clears ``posted``, frees every area and steps the generation.
Seen one cycle late, the fall comes after any header admitted or kept in the
cycle between the close and its late view, and that header's slot is in use
by then, so the fall drops it with the rest. The one-cycle-old flag can
therefore never keep a rotation that the current flag would have dropped. At
most it drops one more, a rotation admitted in the cycle of the close
itself, which the direct view admits in the cycle of the fall and keeps.
A slice command started from the old flag is stopped in ``C_PAGE``, because
its rotation is dropped by then, and the backprojector holds ``cmd_ready``
low while it is in reset.

The testbench assertion in ``seq_top`` (under ``ifndef SYNTHESIS``) checks
this on every fall: in the cycle after ``mem_fall`` every slot that is not
free must be dropped, except a slot admitted in the cycle of the fall
itself. It stops the simulation with ``SEQ ERROR``. The planted fault
``memory_close_keeps_slots`` of ``tb/seq/run.sh``, which drops only issued
rotations at a fall, is caught by it.

The row writer's outcome moves ``pending`` and ``posted`` of a slot in the
same cycle, so their sum never shows a row missing and a slot cannot retire
between them. An increment formed in the cycle of a fall is dropped, just as
the fall's clearing of ``posted`` wins over an increment in the same cycle.
A row kept in the cycle between a lost row and its drop is discarded later
at the row writer, like any row of a dropped rotation, and ``pending``
counts it until then. A write report seen one cycle late still finds its
slot in use, because a slot retires only with ``posted`` at zero. A row
whose first word meets the closed row port before the generation steps is
counted in ``ROWS_LOST``. That window is now two cycles (the close and the
late fall) instead of one.

Front end
---------

The front end reads link words, sends each ``START`` payload to the
sequencer and waits for the answer before it reads on. Refused rows are
skipped to their ``END`` word without a row end. A kept row is corrected
as it arrives and either stored as row a or, when row a of the same rotation
slot is held, streamed to the filter as row b beside row a from its buffer.
A held row a is sent alone (``flt_b_valid`` low, row b zero) when the next
header is refused, when the next kept row has another slot, on a link
``EVENT`` that loses word lock or drops a frame, and when the link crossing
closes. Two row buffers alternate, so a lone row can leave while the next
row a is stored. Full rotations have an even number of rows, so a lone row
only occurs around a drop.

A row b that ends early (short frame, a ``START`` or ``EVENT`` word inside it,
or the crossing closing) is padded with zeros to C samples so that the
filter always gets whole pairs. A kept row that is cut that way ends with
status 00, a long row is cut at C samples, and either kind has the length
bit clear. The correction table holds DET_ROWS x CHANNELS words and is
written through ``tbl_*``. The correction pipeline is five cycles deep,
with the block RAM output registered once more before the subtraction.

Fan-beam mode
-------------

In the fan-beam upgrade (``FANBEAM = 1``) with ``MODE`` set, the link
brings fan rows and the rows that are filtered come from the rebinning
unit. The parallel-mode rules above stay as they are, and the shipping image
has none of what follows.

The front end still sends every frame header to the sequencer, which
checks the order as before over 1,440 views (view field of 11 bits) and
admits a rotation at its index pulse. A kept fan row is corrected and goes
to the fan-row writer instead of the row pairing, and its tag is its running
fan-view position f, which the sequencer keeps as 2V times the index pulses
seen since ``MODE`` was set before the rotation's own, plus the view field,
so view 0 of the first rotation is at position 0. Each row of the rebinning
unit is announced to the sequencer with its rotation number, detector row
and parallel view, and gets a row tag and page exactly as a link row does in
parallel mode (page = area base + parallel view). The pairing then treats it
like a link row, so the filter sees the same pairs. A held row a whose
rotation is dropped is sent alone at once, because the unit may produce no
more rows of that rotation.

In the upgrade every search over the 33 slice areas takes two cycles,
because in one cycle the searches missed proc_clk on placed designs. In
the header path the match of every area against the slot and detector row
of the header (the filling rotation's for a link row, the held rotation's
for a rebinned row) is registered in the first cycle of ``H_LOOK`` or
``H_PLOOK`` and encoded in the second, so each header waits one cycle
longer for its answer. For a slice command the match against the head
rotation and its next row is registered in ``C_IDLE``, from the same
values that ``C_IDLE`` takes, and ``C_LOOK`` encodes it. The slice command
thus sees the areas one cycle earlier than before. That is safe, because
the areas of the head rotation change only when it is dropped, and
``C_PAGE`` tests the drop. For the same reason the upgrade's ``STATUS``
word is read from a register one cycle old, since its free ring count
reached the read data through an adder.

A rotation becomes received when the rebinning unit reports its last entry
produced (``rot_done``), and ready when all 11,520 of its parallel rows are
reported written, as before. A rotation is admitted only while the unit
holds fewer than two rotations. Otherwise the index pulse counts in
``OVERRUNS``, like a lack of slice areas. ``RUN`` cannot be set in fan-beam
mode unless the unit's tables are ready, and the refusal answers status
0x0002_nnnn.

.. list-table:: Link errors in fan-beam mode
   :header-rows: 1

   * - When
     - Outcome
   * - the filling rotation has not been reported done
     - dropped as in parallel mode, and ``rot_drop`` is sent if it is the newer rotation that the unit holds
   * - the filling rotation has been reported done
     - counted in ``FAN_LATE_ERRORS``, and the rotation stops filling without being dropped
   * - the unit reports a ring overwrite
     - that rotation is dropped

The unit drops only the newer of its two rotations, so an older one that
the sequencer drops (a row lost at the row writer) is left to finish, and
its rows are refused. A memory reset is different, because the unit then
abandons both rotations and reports neither as done. The fall therefore
also releases every slot that the unit held, except one admitted in the
cycle of the fall, which the unit takes after its abandon.

A link error after ``rot_done`` ends the fill at once, whether it comes
with a row end, a header or a link event, so a rotation counts at most one
late error. The next index pulse then finds no filling rotation and counts
nothing more.

The front end flags the last detector row of fan view 2V - 1 as it
takes the header, and the fan-row writer gives the unit
``last_view_written`` when the memory side reports that row written.

Clamps in fan-beam mode
~~~~~~~~~~~~~~~~~~~~~~~

The filter sees only parallel rows, so its correction count would stay at
zero. The front end therefore counts the correction clamps of every fan
row it writes and the rebinning clamps of every kept parallel row, and
reports each count at the row's end. The sequencer holds the last report
of each kind until a cycle without a filter report and then adds it to the
rotation's sums through the filter report's own adder. Fan-row clamps go to
the rotation that the row was admitted to (the filling rotation) and count
as correction clamps. Rebinning clamps go to the rotation of the row's tag
and into a sixth sum. Both set the slice's filter clamp flag, as the model
does. The rebinning clamps are kept out of the filter's correction count,
so ``SAT_REBIN`` and ``SAT_CORRECTION`` never count one clamp twice.
``SAT_REBIN`` then changes together with the other SAT registers, when the
rotation's slices are done, and the rebinning unit answers it from the
sequencer's value. A report is at most one per 770 cycles of each kind and
waits at most two cycles, so one held report of each kind is enough.

Fan-row writer
~~~~~~~~~~~~~~

``fan_writer`` takes a row only when the fan row crossing has room for all
of it (T + C/2 + 1 entries and three more, as for filtered rows), computes
the ring slot f mod R serially in 32 cycles when f changes, and then lets
the front end send the corrected samples. Each channel tile becomes a
``START`` (page, column and bit 24 set on the row's first burst, which the
memory side uses to open a row) and up to 64 words, and the row ends with an
``END`` whose tag is three epoch bits and a five-bit row number. The writer
keeps the positions of up to eight rows in flight. A report that matches the
oldest row retires it. The epoch steps when the memory side closes, which
also forgets every row in flight, so a late report is ignored.

.. list-table:: Ring positions given to the rebinning unit
   :header-rows: 1

   * - Output
     - Value
   * - ``fan_writing``
     - position of the newest row taken, from the cycle it is taken
   * - ``fan_written``
     - the position of the oldest row in flight, or, with none in flight, the position of the newest row taken (plus one when it is the view's last detector row)

Because rows arrive in view order, every view below ``fan_written`` has all
its rows written or never will, in which case its rotation has been
dropped.

Setting ``MODE`` to fan-beam returns both outputs to 0, as a reset does,
and forgets the rows in flight as a closing memory side does. The running
fan-view count restarts at zero at the same write, so without this a run
after a switch from parallel mode would see the last run's positions and
gather its first windows from the ring before they are written again.

Model checking
--------------

Two models in ``model/murphi`` are run by ``make -C model/murphi`` (the top
Makefile's ``model`` target). Each compiles rumur's C output with
``-O2 -mcx16``, runs on two threads and fails on any error, a missing
tool, or a run longer than 300 s. ``make -C model/murphi bad`` runs each
model with a planted protocol bug and passes only if every bug is reported.

``areas.m`` is the message model of the slice-area protocol. The link sends
headers and end words in order and may drop a row, send a bad CRC or lose
word lock. The sequencer's header, end, writer, report, ready, command and
retire steps are rules, the filter is an ordered queue of three rows, the
row crossing holds one row, the report crossing one report, and the memory
side can reset once and reopen. The backprojector reads an area while it
holds it, and the network releases image slots at any time. Its checks are:

* ownership: no detector row holds two areas, no area belongs to a free
  slot, a dropped rotation keeps only commanded areas, every good rotation
  holds an area for each slice not yet commanded;
* data: every page the backprojector reads was written by this rotation
  after the area was given to it, from a row with a good CRC, and a
  rotation is ready only if a ghost record of the link shows all its rows
  arrived in order, good and unlost;
* good rotations kept: a rotation is dropped only if that ghost record shows
  it was damaged;
* order: no older good rotation is still uncommanded when a newer one's
  slice is commanded;
* accounting, which stands in for liveness: ``pending`` and ``posted`` equal
  the rows really in the front end and filter, and in the crossing and
  reports; a commanded area and a held image slot each have a command or
  slice that holds them. Together with the retire rule this means no slot,
  area or image slot can leak;
* unexpected messages: a report for a free slot or with nothing posted, an
  ``area_done`` for an area not commanded, an end word for a rotation that
  is not filling.

``bridge.m`` is the register bridge's replay rule. The host sends reads of a
memory-domain register and writes of the memory reset bit, resends after a
time-out, and restarts once with a new session number. Either network frame
can be lost. The bridge executes a request unless session and sequence match
its saved response, queues the response before the reset pulse starts,
answers an access to the domain in reset with an error status, and can be
reset itself once (reset pin). It checks that each request is executed at
most once per bridge lifetime, that a reset write answered as done has
exactly one pulse, that every response equals the first execution's result,
and that no response answers a request that was never executed.

.. list-table:: Model runs on this machine
   :header-rows: 1

   * - Run
     - States
     - Time
     - Result
   * - ``areas`` (one link fault)
     - 4,711,056
     - 117 s
     - no error
   * - ``areas`` with two link faults (``make deep``)
     - 9,633,297
     - 271 s
     - no error
   * - ``bridge``
     - 656,867
     - 3 s
     - no error

What the models leave out
~~~~~~~~~~~~~~~~~~~~~~~~~

The area model runs at two detector rows, one view, five areas (two
rotations and one spare), three rotation slots, one image slot and three
rotation numbers. It allows one link fault and one memory reset per run,
because two faults take 271 s, too close to the five-minute limit for the
default run. It
does not model ``CONTROL.RUN``, processing resets, link resets as such (they
act like a lost word lock), clock-level timing, or the lengths of the
crossings beyond one entry. Rotation numbers are not reused while a rotation
with that number is live, which the 16-bit numbers of the link guarantee.
The register model has two sessions, three sequence numbers, one operation
per request and one memory domain.

Decisions
~~~~~~~~~

* Readiness counts reports rather than trusting the last one, and a lost row
  also drops its rotation at once. Either alone keeps bad data out; both
  together make the drop visible early and in the counters.
* A link error drops only the filling rotation, and a rotation leaves
  filling when its last row ends well, before any of its rows is written.
* Areas of a dropped rotation are freed at once rather than after its rows
  drain, relying on the in-order row path (checked by the data property).
* A slot is not freed while its last kept row's end word is due. The first
  model run found a slot retired before that end word arrived.
* Readiness is decided with the completing report. The model found that a
  decision delayed without bound lets a later rotation overtake an earlier
  one. The RTL registers it in the next cycle, before another report can
  complete a rotation.
* A memory reset withdraws an untaken command and frees every area, because
  the top level holds the backprojector in reset while the memory side is
  closed.
* Image slots held at a memory reset are freed after the release guard, not
  at once, because the network may still release them.
* A request repeated after the bridge's own reset is executed again. The
  pin reset has reset every domain, so the repeat does no harm.

Counterexamples as test cases
-----------------------------

Every counterexample the models produced, and the two cases of the plan
review that concern the sequencer, is a directed case of ``tb/seq/tb_seq.v``
or ``tb/front/tb_front.v``. The top-level testbench should repeat the first
four with real link frames.

.. list-table::
   :header-rows: 1

   * - Case
     - Expected outcome
   * - Row port closed after a memory reset while a new rotation fills, its first rows lost at the row writer (plan review case A, model bug 1)
     - the rotation is dropped, ``ROWS_LOST`` counts the row, nothing of it is commanded, the next rotation runs
   * - Crossing without room for a whole row (case A)
     - as above
   * - Word lock lost and the link crossing closed after the last row of rotation r, before its rows are written, then a CRC error in the first row of r+1 (plan review case B, model bug 2)
     - r becomes ready and all its slices are commanded, r+1 is dropped
   * - Memory reset between a header and its end word, then a bad end word (first model run)
     - no slot is freed before the end word, the generation steps, the next rotation runs
   * - Write report of the old generation arriving after the reset (planted fault ``stale_reports``)
     - ignored, the rotation is ready only after its own last row is reported
   * - Write reports of a dropped rotation arriving after a new rotation took its slot (planted fault ``retire_with_posted``)
     - the dropped rotation keeps its slot until its reports arrive, so the new one is not made ready early
   * - Two ready rotations whose readiness is decided late (model run before readiness moved into the report step)
     - slices are commanded in admission order
   * - Missing row, then the next index pulse
     - the rotation is dropped and the next one is admitted
   * - Backprojector holding two rotations' areas at an index pulse
     - ``OVERRUNS`` counts one, the rotation after it is admitted
   * - Memory reset with slices commanded and not finished
     - areas and image slots all come back, the next rotation runs
   * - Host restart reusing a sequence number (bridge bug 1), replay state reset with the domain (bridge bug 2)
     - belongs to the network unit's tests: the new request is executed, a repeated reset write gives one pulse and the saved response

Plan review cases
-----------------

Case A (rows lost at the memory port leave a rotation good) is handled: rows
are counted per rotation and readiness needs every report, and a row that
does not fit the crossing, meets a closed port or is flushed by a reset
drops its rotation. Case B (a link error after a rotation ends drops it) is
handled by the received state: link errors reach only the filling rotation,
and row errors carry their rotation's tag. Both are model-checked and are
directed cases of the unit testbench.
