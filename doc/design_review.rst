=============
Design review
=============

The plan was reviewed against the requirements before any design work, by
working concrete cases through it and recomputing its budgets (R1 to R8).
A second review of the plan added cases S1 to S4. When the filter's
arithmetic, the memory unit's access scheme and the sequencer's states had
changed, the changed plan was reviewed again in the same way (F1 to F4).
The fan-beam upgrade's plan was reviewed in the same way before its RTL
(U1 to U6).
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
     - ``model/accuracy.py`` at full size on five phantoms, the largest error 0.037 % RMS, and its 513-tap case, which misses by a factor of 26 (``runs/model_accuracy.md``)
     - closed
   * - R2
     - At a 21.4 % stall a rotation takes 667.0 ms against a 666.7 ms period, and with two rotation slots every third rotation is dropped.
     - serious
     - Stall bound of 21.0 % and 33 slice areas mapped by the sequencer, so rotation r + 2 starts once 15 slices of r are done.
     - ``make long-run``, three full-length runs of four rotations back to back at full geometry, on the release run of commit 36e8751 (``runs/release_1.0.md``): ``long4`` stalls 2.66 % with overrun counter 0; with the simulation-only stall injector, ``stall_budget`` (``--inject-stall 19.44``) stalls 21.0 % in all (20.99 % over the run, 21.00 % and 20.98 % in the last two rotations) with overrun counter 0, worst latency 668.32 ms and 64 images equal to the model, and ``stall_overrun`` (``--inject-stall 26.76 --expect-overrun``) stalls 27.97 %, above the 23.81 % that four rotations absorb (``doc/spec/rates.rst``), refuses rotation 9 at its pulse with the overrun counted, and completes rotations 7, 8 and 10 after it, equal to the model, with no row lost. A run at 24.39 % on the injector's own branch counted its overrun at the fourth rotation (``runs/long_run.md``). ``flow/check_injector.py`` (CI stage ``injector``) keeps the injector out of the netlist. Earlier directed runs with rows every 42.0 us and with mem_clk slowed between row pairs (a harness device, not an operating point) also counted their overruns.
     - closed
   * - R3
     - A block drain of 32 KB at two pixels per cycle needs 360 MB/s for 91 us beside the other clients, and the image FIFO overflows.
     - minor
     - Pixel issue in a block's first group is granted from the image packer's free space, and the drain is paid in lane cycles.
     - the backprojector testbench fails any entry offered to a full image crossing, and never did; the full-length run prints the drain stall (2.62 %) at the shipping load, and 3.61 % at the fan-beam upgrade's load with fan rows and gathers beside the drains, every image equal to the model (``runs/fanbeam_long_run.md``)
     - closed
   * - R4
     - A write of the memory-reset bit reset the register bridge before its response, so the host's retry reset the memory again and never got an answer.
     - serious
     - Network reset domain for the MAC, UDP and bridge, reset pulses started after the response is queued, replay state outside every register-resettable domain.
     - top-level scenario ``r4`` (one pulse, the saved response byte for byte, status 0x0001_0000 for a memory access during the pulse, the case bit-exact afterwards); ``tb/net`` RESET case; the bridge's Murphi model
     - closed
   * - R5
     - A processing reset after 40 of a segment's 91 words left 51 words in the crossing, and every later segment was out of step.
     - serious
     - Each crossing resets as one unit with a two-sided flush; start words with addresses and generation numbers on segment responses.
     - top-level scenarios ``r5_proc_row``, ``r5_proc_segment`` and ``r5_mem_segment``, each with the first-word check at every crossing and the next rotations bit-exact; ``tb/common`` first-word assertion. The memory unit finished a cut burst into the reopened segment crossing until a start gate was put in front of each crossing.
     - closed
   * - R6
     - A rotation was made ready from the link, before its last rows were in SDRAM, so a small geometry's bit-exact result depended on the clock ratio.
     - serious
     - Ready when the row DMA reports every row of the rotation written.
     - top-level scenarios ``r6_sweep_slow_osc``, ``r6_sweep_fast_osc``, ``r6_sweep_skew`` and the SDRAM model's read-before-write check
     - closed
   * - R7
     - DSP blocks are in tile rows 10, 34 and 58 and EBR in rows 22, 46, 70 and 82, so a lane's multiplier is at least 12 rows from its bank.
     - minor
     - Engines on the EBR rows nearest a DSP row, a register on each side of the route between bank and multiplier.
     - ``flow/sdf_timing.py`` lane path on every routed seed, in two stages: bank to register at most 7.22 ns and register through the multiplier to the product at most 8.36 ns against 11.1 ns on the four seeds of the release run, and within the bound on every earlier run; the floorplan holds each engine's block RAMs and multipliers in its rows, and its check fails a seed with one outside (``runs/release_1.0.md``, with the placement picture)
     - closed
   * - R8
     - The plan sized the fan-beam traffic from its own 258 MB/s where the customer gives 265 MB/s.
     - minor
     - Arbiter bounds and FIFO depths sized for 265 MB/s, both figures recorded.
     - ``doc/spec/memory.rst`` derivation for 265 MB/s (and 258 MB/s recorded), and the memory testbench at that load (``runs/mem_bandwidth.md``)
     - closed
   * - S1
     - Rows lost at the memory port (memory reset, full crossing) left their rotation good, because readiness came from the last row's report.
     - serious
     - Rows written are counted per rotation; ready only when all are in SDRAM; a row lost after the link marks its rotation bad.
     - ``tb/seq`` cases A (port closed, crossing full) and C (a back-to-back pair stepped across the room boundary against a model of the crossing and its start gate), and the area Murphi model, which flags the planted bug
     - closed
   * - S2
     - Nothing restarted the link domain after the forwarded clock was lost, so the gearing could stay out of step until a host reset.
     - serious
     - A monitor on the oscillator clock holds the link domain in reset while the forwarded clock is absent or off frequency and reruns the gearing start-up when it is back.
     - ``tb/link`` clock stop and restart at four clock offsets; top-level scenario ``link_clock_stop``
     - closed
   * - S3
     - A restarted host reusing sequence number 1 was answered from the replay store and its write silently skipped.
     - serious
     - A session number in every request; a repeat needs both numbers equal.
     - ``tb/net`` replay cases (same sequence with a new session is executed); top-level scenario ``session``; the bridge Murphi model
     - closed
   * - S4
     - A link error just after a rotation's last row, while that row was still in the filter, dropped the whole good rotation.
     - serious
     - A received-not-written state; rows, errors and reports are tagged with their rotation, and link errors apply only to the rotation still being received.
     - ``tb/seq`` case B and the area Murphi model; top-level scenario ``s4_late_error``
     - closed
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
     - top-level scenario ``stalls`` at the shortest spacing (no drop, bit-exact) and ``link_pacing`` below it (drop counted, rotation dropped, the next one exact)
     - closed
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
   * - F5
     - ``mem_pll`` gave sdram_clk the phase of mem_clk, while the SDRAM I/O budget needs it 180 degrees behind. With the budget's figures the command hold margin is -2.5 ns and no capture cycle fits a read. The top-level SDRAM model returned read data with no board delay, so every bench passed.
     - serious
     - CLKOS at CPHASE 6, FPHASE 4. The command, mask and enable pin flops start at inhibit, masked and not driven, because the first sdram_clk edge can now come before the first mem_clk edge.
     - every RTL run of the top-level bench measures sdram_clk at 3.9 to 4.1 ns behind mem_clk at the pins (seen failing on the old setting), and its SDRAM model adds the unit bench's 4.2 ns of board delay to read data, so the capture cycle is checked at the board's phase (``doc/spec/memory.rst``)
     - closed
   * - F6
     - Outside the input class of the specification (30 fins of 4 x 400 pixels give 7.4 % RMS) the pipeline clamps in the transforms and ships a wrong image with no sign of it.
     - serious
     - Every clamping stage counts its events per rotation (``SAT_CORRECTION`` to ``SAT_SCALER``, ``SAT_ROTATION``), and bits 7 and 6 of byte 4 of every image packet flag a slice that clamped before or in the scaler, so the host can mark it. The image is still wrong outside the class.
     - top-level scenarios ``saturation`` and ``saturation_rotations`` on ``small_sat`` against the model, the normal cases reading zero except five scaler clamps of ``row768``; hand-worked counts in the front-end, filter and scaler benches
     - closed: reported, not corrected
   * - F7
     - The filter's feedback delay rings wrote their distributed RAM at an address taken straight from a flop. A write address has a longer hold time than a flop's data input, and on seed 2 of the first release attempt (commit 5abc686) eight such endpoints had 263 to 279 ps of hold slack, below the 300 ps skew allowance.
     - minor
     - The ring's register holds the read address, and the write address, one entry behind, is decoded from it, so a LUT or carry cell lies on every write address path.
     - the filter bench bit-exact at every geometry; on the release run of commit 36e8751 every seed meets hold with the allowance, and no distributed RAM write address has less than 360 ps on seeds 1 and 3 (``runs/release_1.0.md``)
     - closed
   * - U1
     - Default schedule at s = 140. The 281 views that only one kind can make become ready one per fan-view period from fan view 720, and the filter takes 1.385 periods each, so mirrored view 140 (window 720 to 1,000) is gathered at about period 1,109, after fan view 1,104 has reused fan view 720's slot. Every rotation is dropped.
     - serious
     - The ring limit is derived by stepping the default schedule at the filter's rate (specification, Fan-beam upgrade, Timing): s = 137, 34.25 degrees, for 384 views. Rule 9 of the cross check refuses a wider schedule before ``MODE`` or ``RUN`` is set.
     - top-level fan-beam scenarios at a reduced geometry's widest legal s with the default schedule (no overwrite, every parallel view equal to the model) and at one above it (refused with code 9); the rebinning unit bench. ``tests/model/test_fan_timing.py`` holds the limit of 137 and the code 9 at s = 138, entry 494, and passes.
     - closed: ``fan_normal`` runs the widest legal s of the 24-view ring (s = 7) with no overwrite and every image exact, and ``fan_refused`` and ``fan_reload`` show s = 8 refused with code 9 at entry 20. In the rebinning unit bench, ``r24_f1439`` (``fan_unit_r24`` at the filter time of the ``fan_mid`` cases, 1,439) passes s = 7 and refuses s = 8 with code 9 at entry 20 in its ``checks`` case, and its ``rate`` case runs three rotations at s = 7 with the fan-row writer free at 139 cycles a view, the pairing's rate at that filter time, with no overwrite and every row equal to the model. ``fan_unit_r16`` does the same for the 16-view ring (s = 6 passes, s = 7 is refused with code 9 at entry 0, and ``rate`` runs at 222 cycles a view).
   * - U2
     - s = 40, views 0 to 679 mirrored and 680 to 719 direct. Every view appears once and the windows keep 23 views of ring margin, so a ring-only check passes. The entries become ready one per period from fan view 720, and the last leaves 278.7 periods (129.0 ms) after the last fan view, so rotation r + 2 is refused above 8.6 % stall, against the 21.0 % budget.
     - serious
     - Rule 10 refuses a schedule whose last entry leaves more than 95 fan-view periods (44.0 ms) after the last fan view, a bound taken from the slice-area margin at 21.0 % stall. The check starts with the filter held by the previous rotation's tail up to that bound, so a schedule that passes passes in every rotation.
     - the late schedule scaled to a reduced geometry refused at ``RUN`` with code 10, the default schedule accepted; the full-length run at the upgrade's load printing ``LAST_VIEW_DELAY`` for each rotation. ``tests/model/test_fan_timing.py`` holds code 10 at entry 719 and passes.
     - closed: ``fan_late_schedule`` refuses the late schedule at a reduced geometry with code 10 at entry 31 and refuses ``RUN``, and ``fan_normal`` runs the default schedule. In the full-length run at s = 137 each rotation's last parallel view left 0.086 ms after its last fan view was written (``LAST_VIEW_DELAY`` 7,768 to 7,776 cycles), against the bound of 44 ms (``runs/fanbeam_long_run.md``)
   * - U3
     - A board runs shipping image 1.0 at flash address 0, and its register map has no flash block, so no primary can be written over Ethernet. In the dual-boot layout, erasing the last sector removes the jump to the golden image without a sign, and the primary's next-boot address points at the golden image, so ``PROGRAMN`` or ``REFRESH`` from a new primary loads the golden image.
     - serious
     - A flash writer in both images that refuses to erase or program from ``FLASH_PROTECT`` on, which covers the golden image and the jump sector. Shipping image 1.1 carries it and is closed and proved again. A board with 1.0 gets its first dual-boot layout once over JTAG, and a new primary takes effect at the next power-up.
     - the writer testbench with an SPI flash model (program, erase, read back, refused writes to the protected range, a command cut by a flash reset); the flash file built by ecpmulti from the two release bitstreams and its layout read back, the check seen to fail on a file without the jump sector
     - closed: the writer bench (``tb/flash``) and the top-level ``flash`` scenario pass, and shipping image 1.1 passed its release run (``runs/release_1.1.md``); the flash check is seen to fail on an erased jump sector and swapped images, on test designs in CI. Release run 2.0 built the flash file from the two release bitstreams and read it back: primary at 0x000100 with next boot 0x400000, golden at 0x400100 with next boot 0, the jump sector at 0xFFFF00 pointing at 0x400000, the IDCODE of both, and both bitstreams equal byte for byte (``runs/release_2.0.md``). The fallback itself is the device's configuration logic and was not exercised on hardware
   * - U4
     - At s = 120 direct run list D fetches about 1,780 samples and pair table D indexes up to 1,779. The host reloads only D for s = 100 (about 1,740 samples), which passes on its own, and indices 1,740 to 1,779 then read samples of another detector row with no error.
     - serious
     - A write to a run list clears the good flags of that list, the pair table of its kind, the schedule and the cross check. ``MODE`` and ``RUN`` need all five arrays good and the cross check passed, which checks every pair index against its run list (rule 8) and the schedule's timing (rules 9 and 10) again.
     - the reload sequence at a reduced geometry refused at ``RUN`` and then by the cross check with code 8; a widened run list refused with code 3 or 9; each in the rebinning unit bench and one in the top-level fan-beam scenarios
     - closed: ``fan_reload`` reloads the direct run list of a narrower scanner (refused at ``RUN``, then code 8 from the cross check) and widens both run lists (code 9), with the flags after each reload equal to the model's. In the rebinning unit bench's ``checks`` case a run list is reloaded after its pair check, and over good tables in fan-beam mode the direct run list of a scanner two views narrower is reloaded (code 8 from the cross check), as is each run list of a scanner one view wider with ``FAN_HALF_VIEWS``, refused with code 3 in ``fan_unit_r16`` (entries 0 and 31, outside the rotation's fan views) and with code 9 at entry 22 in ``r24_f1439`` (outside the ring). After each reload ``tables_ready`` is low, so ``RUN`` is refused, a rotation start is ignored, ``MODE`` is refused, and the flags equal the model's.
   * - U5
     - The gather budget took 1,100 words a parallel row, 2,200 samples, more than a 2,048-sample half of the gather RAM, and 17,280 x 1,100 x 4 bytes is 76 MB/s, not 70.
     - minor
     - 1,100 words stay the bound of the gather's cycle budget, about 1,800 samples a row size the gather RAM (2 x 2,048), and 280.9 MB/s in all, above the customer's about 265 MB/s, sizes the arbiter bounds and buffers (specification, Fan-beam upgrade, Timing).
     - the full-length run at the upgrade's load printing ``GATHER_WORDS`` per parallel row and the SDRAM traffic by client; the memory unit bench at 280.9 MB/s with the fan-beam arbiter order
     - closed: 664.0 words per parallel row at s = 137 and 242.8 MB/s in the steady state (45.9 MB/s of gathers), with no SDRAM timing violation (``runs/fanbeam_long_run.md``)
   * - U6
     - The flash writer, the table loaders and checks and the sequencer changes were left outside the upgrade's 5,400 LUTs.
     - minor
     - The cap covers everything the upgrade image adds to shipping image 1.0, measured on the synthesized netlists of both.
     - the synthesis reports of both images, with the difference by unit in the run record
     - open: the upgrade adds 6,335 LUTs to release 1.0 with both mapped to LUT4s alone, on commit 5e9675f, the netlist of release 2.1 (6,246 on c7a5ffb, 6,220 on eb3256b, 6,116 on 0b8c1eb), after three passes that are recorded with what limits them (``runs/fanbeam_area.md``)
