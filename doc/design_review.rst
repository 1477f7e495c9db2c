=============
Design review
=============

The plan was reviewed against the requirements before any design work, by
working concrete cases through it and recomputing its budgets (R1 to R8).
A second review of the plan added cases S1 to S4. When the filter's
arithmetic, the memory unit's access scheme and the sequencer's states had
changed, the changed plan was reviewed again in the same way (F1 to F4).
Each row gives the failing case, its severity, the fix, and the test or run
that covers it. A row stays open until that test exists and passes.

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 26 18 8

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
     - Status
   * - R1
     - A single overlap-save block of N = 1,024 allows 513 taps, but channel 783 depends on channel 0, so the ramp needs 783 channels either side. Cutting it at 256 gave 0.82 % RMS error for a 200-pixel disc and 7.1 % for 512 pixels.
     - serious
     - Uniformly partitioned overlap-save with four kernel partitions of 512 taps (2,048 taps), two output blocks per row.
     - ``model/accuracy.py`` at full size, and its 513-tap case, which must fail
     - open
   * - R2
     - At a 21.4 % stall a rotation takes 667.0 ms against a 666.7 ms period, and with two rotation slots every third rotation is dropped.
     - serious
     - Stall bound of 21.0 % and 33 slice areas mapped by the sequencer, so rotation r + 2 starts once 15 slices of r are done.
     - full-length run of four rotations with the overrun counter at zero, and a directed run with a stall injector that shows the overrun counted
     - open
   * - R3
     - A block drain of 32 KB at two pixels per cycle needs 360 MB/s for 91 us beside the other clients, and the image FIFO overflows.
     - minor
     - Pixel issue in a block's first group is granted from the image packer's free space, and the drain is paid in lane cycles.
     - assertion in the backprojector testbench and the top-level testbench that the image stream never takes an entry without space; full-length run prints the drain stall
     - open
   * - R4
     - A write of the memory-reset bit reset the register bridge before its response, so the host's retry reset the memory again and never got an answer.
     - serious
     - Network reset domain for the MAC, UDP and bridge, reset pulses started after the response is queued, replay state outside every register-resettable domain.
     - top-level scenario ``r4``, the bridge's Murphi model
     - open
   * - R5
     - A processing reset after 40 of a segment's 91 words left 51 words in the crossing, and every later segment was out of step.
     - serious
     - Each crossing resets as one unit with a two-sided flush; start words with addresses and generation numbers on segment responses.
     - top-level scenario ``r5`` and the crossing testbench's first-word assertion
     - open
   * - R6
     - A rotation was made ready from the link, before its last rows were in SDRAM, so a small geometry's bit-exact result depended on the clock ratio.
     - serious
     - Ready when the row DMA reports every row of the rotation written.
     - top-level scenario ``r6`` (small geometry, clock ratios swept) and the SDRAM model's read-before-write assertion
     - open
   * - R7
     - DSP blocks are in tile rows 10, 34 and 58 and EBR in rows 22, 46, 70 and 82, so a lane's multiplier is at least 12 rows from its bank.
     - minor
     - Engines on the EBR rows nearest a DSP row, a register on each side of the route between bank and multiplier.
     - routed delay of the lane path on every seed, with the placement picture
     - open
   * - R8
     - The plan sized the fan-beam traffic from its own 258 MB/s where the customer gives 265 MB/s.
     - minor
     - Arbiter bounds and FIFO depths sized for 265 MB/s, both figures recorded.
     - worst-case wait derivation in the specification and the memory testbench at the upgrade's load
     - open
   * - S1
     - Rows lost at the memory port (memory reset, full crossing) left their rotation good, because readiness came from the last row's report.
     - serious
     - Rows written are counted per rotation; ready only when all are in SDRAM; a row lost after the link marks its rotation bad.
     - sequencer testbench and Murphi model case
     - open
   * - S2
     - Nothing restarted the link domain after the forwarded clock was lost, so the gearing could stay out of step until a host reset.
     - serious
     - A monitor on the oscillator clock holds the link domain in reset while the forwarded clock is absent or off frequency and reruns the gearing start-up when it is back.
     - link testbench clock-stop case
     - open
   * - S3
     - A restarted host reusing sequence number 1 was answered from the replay store and its write silently skipped.
     - serious
     - A session number in every request; a repeat needs both numbers equal.
     - network testbench and top-level scenario ``session``
     - open
   * - S4
     - A link error just after a rotation's last row, while that row was still in the filter, dropped the whole good rotation.
     - serious
     - A received-not-written state; rows, errors and reports are tagged with their rotation, and link errors apply only to the rotation still being received.
     - sequencer testbench and Murphi model case
     - open
   * - F1
     - With 8 forward stages kept whole at a filter gain of 16, a body with 20 fins of 4 x 120 pixels drove both transforms past 18 bits in the views that see the fins edge-on, and gave 1.18 % RMS.
     - serious
     - 6 forward stages kept whole, a filter gain of 8 and a kernel product shift of 12; the finned phantom joins the accuracy check, and the specification bounds the input class.
     - ``model/accuracy.py`` at full size: finned phantom 0.021 % (``runs/model_accuracy.md``)
     - closed
   * - F2
     - The link contract allowed frames 16 idle words apart, and the fifth frame of a view sent in one burst found the link crossing full, so every rotation was dropped.
     - serious
     - The board's even pacing at 57.87 us is part of the link contract, with 40.1 us as the shortest spacing the chain absorbs.
     - a directed run at the shortest spacing
     - open
   * - F3
     - The bandwidth table assumed 256-word image bursts where the packer writes 64, so the image writer had 314 MB/s, not 339.
     - minor
     - Bandwidth, waits and drain figures recomputed for 64-word bursts; every bound still holds.
     - ``doc/spec/memory.rst`` and the memory testbench with the packer's burst pattern (``runs/mem_bandwidth.md``)
     - closed
   * - F4
     - The interface allowed table writes once ``RUN`` was clear, but the processing block refuses them until the pipeline has stopped, up to 1.3 s later.
     - minor
     - The interface states the stopped rule (``STATUS`` bit 1).
     - ``doc/interface.rst``
     - closed

