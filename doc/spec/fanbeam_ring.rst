Ring ordering model
-------------------

The write of a fan view, its report and its gather, and the overwrite
guard, were model-checked in Murphi (``model/murphi/ring.m``) before the
RTL was written. It is a message model of the fan-row writer, the memory
side's staging, report note and arbiter, the report crossing and the
rebinning unit, with a ghost copy of the ring that records which fan view
each tile holds. ``make -C model/murphi`` runs it after the area, bridge
and memory models.

How the model runs
~~~~~~~~~~~~~~~~~~

The link delivers the rows of a rotation in order, view by view and
detector row by detector row. The fan-row writer takes each row, sets its
position to the row's running position f, and passes the row through the
row crossing. The memory side stages one whole fan row, and the arbiter
then grants its bursts one at a time, each one tile of slot f mod R. A
burst writes its tile at its PRECHARGE. The report note of the row passes
when the controller is idle again, so after the last burst's PRECHARGE,
and it crosses to the rebinning unit in the report crossing.

The rebinning unit counts reports by position, and we take the newest
position with all its detector rows reported as the written view. An entry
starts when the written view has reached centre + k_max. Before each
detector row the unit applies the guard

    centre + k_min + R > writer position + 1

and, if it holds, queues one gather request per page, with consecutive runs
in the same page merged. The arbiter grants a gather only when no fan-row
burst is waiting, and the gather reads its page in the step that grants it,
because only one access runs at a time. If the guard fails, the unit drops
the rotation and goes on with the next one.

A link fault ends the rows of the filling rotation at any point, and the
views it would still have sent pass in silence, one view time each, until
the next index pulse. The rotation is dropped unless the unit has already
produced all of it, in which case the fault is only counted
(``FAN_LATE_ERRORS``). When every rotation has been produced or dropped
and every queue is empty, the model starts again, so a state with nothing
left to do is reported as a deadlock.

.. list-table:: Model sizes
   :header-rows: 1

   * - Quantity
     - Model
     - Full size
   * - Fan views per rotation (2V)
     - 4 (6 in the second and third runs)
     - 1,440
   * - Ring views R
     - 4
     - 384
   * - Views per tile
     - 2
     - 8
   * - Bursts per fan row (channel tiles)
     - 2
     - 6
   * - Detector rows
     - 2 (3 in the third run)
     - 16
   * - Run list
     - 4 runs at offsets -1, 0, 0 and +1, the first two in the first channel tile, so a window of 3 views
     - 2s + 1 views
   * - Schedule
     - centres 1 to V, or 2 to V + 1
     - 720 entries
   * - Rotations, link faults
     - 3, one or two
     -
   * - Row crossing, report crossing
     - one or two rows, one or two reports
     -

A window of R - 1 views is the widest that can pass the guard at all, so a
write and a gather meet on one slot in every rotation of the model. With
2V = 4 every rotation starts on slot 0. The runs with 2V = 6 start each
rotation two slots further on, as the full ring does (1,440 mod 384 = 288).

The guard's margin stands on one timing rule, which the model takes as an
assumption and the bench must assert. From the cycle in which the guard
samples the writer's position to the PRECHARGE of the row's last gather
access, the link must not be able to begin two fan views. A view that
passes in silence after a link fault counts as begun. At full size this
means the window must be shorter than 16 frame spacings at the minimum
spacing of the fan-beam frame-spacing contract (Timing). The model allows
one view to begin in the window, and the run with two (``OVERTAKE=2``)
fails.

Properties
~~~~~~~~~~

* Data. Every tile that a gather reads holds the fan view that the entry
  wants, so the guard never lets a needed view be overwritten between the
  check and the access, for the entry's last row as well.
* Order. Every view that a gather reads has had the report of that
  detector row taken by the rebinning unit, and a report is passed only
  when both tiles of its row are in SDRAM.
* Reports. They reach the unit in the order of the rows, each exactly once,
  and none is lost.
* Deadlock. From every state the model can reach the end of its last
  rotation, so a dropped rotation never leaves the unit waiting for views
  that will not come.
* Unexpected messages. A report with no row behind it, a report of a view
  older than one already counted, gather words with no row open, requests
  of another row still queued, and a ring tile written with an older view
  are all errors.

Results
~~~~~~~

.. list-table:: Model runs (``make -C model/murphi``, two threads, this machine)
   :header-rows: 1

   * - Run
     - States
     - Time
     - Result
   * - ``ring``
     - 42,922
     - 1 s
     - no error
   * - ``ring`` with 2V = 6, two faults, two-entry crossings
     - 1,223,191
     - 5 s
     - no error
   * - ``ring`` with 2V = 6, centres 2 to 4, three detector rows, two faults, two-entry crossings
     - 2,442,973
     - 9 s
     - no error
   * - ``ring`` at four rotations, 2V = 6, centres 2 to 4, three detector rows, two faults (``make deep``)
     - 8,162,495
     - 36 s
     - no error
   * - ``ring`` at four rotations, 2V = 6, three faults (``make deep``)
     - 12,986,852
     - 63 s
     - no error
   * - ``ring`` with R = 6 and three views per tile, 2V = 8, two faults (``make deep``)
     - 1,839,945
     - 7 s
     - no error

The machine was shared with other jobs during these runs, and the whole
``model`` target took 5 min 43 s. ``make -C model/murphi bad`` runs the
model with each planted bug, and with its timing assumption removed, and
passes only if every run is reported. It took 2 min 31 s with the other
models' bugs.

.. list-table:: Planted bugs
   :header-rows: 1

   * - Switch
     - Fault
     - Reported as
   * - ``BUG=1``
     - guard without its one-view margin
     - gather reads another view
   * - ``BUG=2``
     - a view counts as written when its first detector row is reported
     - view gathered before its row is reported
   * - ``BUG=3``
     - report note passed while the row's last burst is still running
     - report before the fan row is in SDRAM
   * - ``BUG=4``
     - no guard check before the entry's last detector row
     - gather reads another view
   * - ``BUG=5``
     - guard against the newest reported view instead of the writer's position
     - gather reads another view
   * - ``BUG=6``
     - reported rows counted across views, not per position
     - view gathered before its row is reported
   * - ``BUG=7``
     - a link fault marks its rotation dropped only if the unit is already producing it
     - gather reads another view, and with two rotations a deadlock
   * - ``BUG=8``
     - a note that meets a full report crossing is lost
     - report lost
   * - ``BUG=9`` (2V = 6, centres 2 to 4)
     - no drop when the writer takes a row two rotations ahead of the unit
     - gather reads another view
   * - ``OVERTAKE=2``
     - two views may begin during one row's gather
     - gather reads another view

With 2V = 4, ``BUG=9`` is not reported, because a rotation of four views
starts on the same slot as the one before it and a silent rotation then
hides nothing from the guard. That is why its run uses 2V = 6.

Rules fixed by the model
~~~~~~~~~~~~~~~~~~~~~~~~

The writer's position in the guard is the running position of the newest
fan row that the fan-row writer has taken on the processing side. Rows
behind it in the row crossing and the staging RAM may be written at any
time, so the newest reported view is too old a reference (``BUG=5``).

Reports carry the position and the detector row. The unit counts the rows
of one position and starts again at one when a report of another position
arrives, so the partial view of a dropped rotation is never counted. A
counter that only wraps at 16 lets the next rotation's views count as
written one row early (``BUG=6``). Because the rows of a view arrive in
order and a missing row drops the rotation, all rows of the newest written
view imply all rows of every older view of the rotation, and the ready rule
may compare positions.

A link fault sets a dropped flag for its rotation, which stays set until
the unit leaves that rotation, even if the unit is still producing an
older one at the time. The ready rule and the guard both refuse a dropped
rotation. Without this the next rotation's reports satisfy the position
comparison for views that never came, and the unit gathers tiles holding
older views, or it waits for them for ever if no rotation follows
(``BUG=7``).

The rebinning unit reads the report crossing in every cycle, because a note
that finds it full is lost (``BUG=8``), as in the shipping memory unit.
A note is passed only with the controller idle, after the PRECHARGE of the
row's last burst (``BUG=3``).

We check the guard before every detector row of an entry, because the
filter can hold the unit between two rows for as long as the link needs to
begin several views (``BUG=4``).

One rule had to be added. A rotation that the unit is still producing when
the fan-row writer takes a row of the rotation two after it is dropped and
counted in ``RING_OVERWRITES``. The guard compares positions, and the
writer's position stands still while a dropped rotation passes in silence.
When 2V is not a multiple of R, the first view of the rotation after the
silent one can then land on a slot that the lagging unit still needs. The
model showed it at 2V = 6 and R = 4 with centres 2, 3 and 4. The unit holds
rotation 0's last entry (views 3 to 5) until after a fault at the start of
rotation 1. Rotation 1 passes in silence, and the guard, against writer
position 5, passes. Rotation 2's first view (position 12) is then written
to slot 0 while the gather still wants view 4 there. At full size the same
happens to a lagging unit with 1,440 mod 384 = 288. The late bound of rule
10 keeps the unit well inside one rotation, so the new drop should never
fire in service. It is there because the guard is meant to hold when the
timing does not. A row that was already being gathered when its rotation
is dropped this way may read overwritten tiles, which does no harm because
nothing of that rotation leaves as good.

What had to be decided
~~~~~~~~~~~~~~~~~~~~~~

* A rotation is left only at a row boundary. Requests already queued for a
  dropped rotation are carried out and their words are discarded.
* A fault in a rotation whose entries the unit has all produced, or that
  the guard has already dropped, is counted in ``FAN_LATE_ERRORS`` and
  drops nothing.
* The views that a fault skips pass in silence, each taking one view's
  time, because the next index pulse comes when they would have ended. The
  timing rule above counts them, and this is what keeps the guard sound
  for a unit less than one rotation behind.
* The gather's response path is left out. The unit only moves on to its
  next row after the last access has read, and any delay in between is
  the same as the unit waiting longer.
* No pipeline model was written. The guard reads the writer's position and
  the unit's own counters in the step that queues the row's requests, and
  it writes only the unit's own entry and rotation, so no later stage
  writes what an earlier stage reads. If the RTL registers the writer's
  position before the compare, the timing window above starts at that
  register's load.

What the model leaves out
~~~~~~~~~~~~~~~~~~~~~~~~~

The model works with bursts and pages, not words or columns. It leaves out
the mirrored run list, which has the same window and reads other columns,
the gather RAM and the pair tables, refresh, the filtered-row, segment and
image clients of the arbiter, every cycle count, the schedule's timing
(rules 9 and 10), the register counters, resets of any domain, and the
width of the position counters (the RTL compares differences, so the count
may wrap). At most three link faults are tried, and one fan row is staged
at a time.

Test cases from the model
~~~~~~~~~~~~~~~~~~~~~~~~~

Each counterexample is a directed case of the rebinning unit's testbench,
at geometry ``mid`` (two detector rows, 64 fan views) with R = 16 and
s = 7 unless the line says otherwise. Here o is the oldest view of the
entry that is checked.

.. list-table::
   :header-rows: 1

   * - Case
     - Expected outcome
   * - Row checked while the writer takes view o + 15, the link then beginning view o + 16 during the gather (``BUG=1``)
     - the guard fails, ``RING_OVERWRITES`` counts one, the rotation is dropped and the next one is produced
   * - Row checked while the writer takes view o + 14, view o + 15 begun during the gather
     - the row is produced and equals the model
   * - Filter held between the entry's first and last detector row until the writer takes view o + 15 (``BUG=4``)
     - the check before the last row fails and the rotation is dropped
   * - Reports held back after view o + 14 while the writer takes the first row of view o + 15 (``BUG=5``)
     - the guard fails
   * - Report of detector row 0 of view centre + k_max taken, that of row 1 held back (``BUG=2``)
     - the entry waits for the report of row 1
   * - Link fault after detector row 0 of a view, then the next rotation (``BUG=6``)
     - ``FAN_VIEWS_WRITTEN`` does not count the partial view, and the next rotation's first entry waits for both rows of its newest view
   * - Link fault at the first view of rotation r + 1 while the unit is still on rotation r's last entry, with r + 1 the last rotation of the run and again with one after it (``BUG=7``)
     - r completes, r + 1 is dropped without a gather, the rotation after it is produced, and at the end the unit is idle
   * - A gather granted between the last two bursts of a fan row (``BUG=3``)
     - the report follows the PRECHARGE of the row's last burst, and the SDRAM model sees no report before the row's last write
   * - Fan rows at the shortest frame spacing while the unit gathers (``BUG=8``)
     - every report is counted once and ``FAN_VIEWS_WRITTEN`` equals the views written in the SDRAM model
   * - R = 24, so that 64 fan views are not a multiple of R, entry of mirrored parallel view 17 (window 42 to 56) held by the filter, link fault at the first view of the next rotation, the unit held until the writer takes the first row of the rotation after (``BUG=9``)
     - the lagging rotation is dropped when that row is taken and counted in ``RING_OVERWRITES``, the faulted rotation is dropped, the next one is produced and equals the model
   * - Every gather access delayed by fan-row bursts and refresh at the shortest frame spacing (``OVERTAKE=2``)
     - the bench's assertion holds that no two fan views begin between a guard check and the last PRECHARGE of its row
