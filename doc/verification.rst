=======================
Top-level verification
=======================

The top-level testbench runs the whole of ``fbp_top`` from its pins. Around
it sit the acquisition board, two SDRAM parts, the Ethernet PHY and a host,
all written from the specification and not from the RTL. The board sends
the frames of a test case, the host loads the case's tables over UDP, sets
``CONTROL.RUN`` and compares every pixel of every image packet with the
fixed-point model. Each run plays one scenario and ends with ``PASS name``
or ``FAIL name: reason``, and ``tb/top/run.sh`` collects the runs into a
line ``N passed, M failed``.

The bench is plain Verilog with delays and runs in Verilator 5
(``--binary --timing``) and in Icarus 13. The geometry comes from the
case's ``case.vh`` and reaches ``fbp_top`` as its parameters, with
``FAST_SIM`` set.

Bench components
================

.. list-table::
   :header-rows: 1
   :widths: 22 78

   * - File
     - Contents and checks
   * - ``tb/top/tb_top.v``
     - The board: oscillator, reset button, the instances below, the
       scenarios, and probes on the top level's reset and crossing nets
       that time resets against traffic and check the first word through
       each stream crossing after a reset.
   * - ``tb/top/link_tx.v``
     - The acquisition board. A 200 MHz forwarded clock with a settable
       offset and a triangular drift, four data lanes and the frame lane at
       400 Mb/s, training words between frames (at least 16), frames at a
       settable row period, a per-lane skew, and the faults of the link
       scenarios. It can add a fixed number to every rotation number and
       recompute the CRC, so a case can be sent again as new rotations, and
       it can hold back the next frame.
   * - ``tb/top/sdram_model.v``
     - Two 256 Mbit x16 SDR parts side by side. Every command is checked
       against the memory specification's assumed part figures (tRCD, tRP,
       tRAS min and max, tRC, tRFC, tRRD, tWR, tMRD, CL 3, the power-up
       wait, at most 8 refreshes owed), and read data leave tAC after one
       edge and stay tOH past the next. A violation stops the run. The
       model also holds the R6 check (below).
   * - ``tb/top/rgmii_host.v``
     - The PHY and the host. RXC at 125 MHz with its own offset and drift
       and the data centred on it. Frames from the board are checked for
       preamble, FCS, IPv4 header sum, UDP length and sum. The host answers
       ARP checks, sends register requests with session and sequence
       numbers, can drop a response, and reassembles image rows, comparing
       every pixel with ``images.hex`` as it arrives. It also checks that
       image sequence numbers rise, except after an image cut short by a
       memory reset, whose number the next image carries again.
   * - ``tb/models/prim_clock.v``
     - EHXPLLL with the divider and phase arithmetic of nextpnr and Trellis,
       LOCK after ``+pll_lock_us`` (5 by default), and DCCA and DCSC. With
       ``+pll_seed`` each PLL takes its own random phase, because two PLLs
       fed from one oscillator have no fixed phase relation in silicon.

   * - ``tb/top/netlist_cells.v``
     - The ECP5 cell simulation models of yosys for the netlist smoke tests,
       taken without their empty ``DP16KD``, and our own ``DP16KD`` in the
       forms that synth_ecp5 emits for this design (4, 9 and 18 bits true
       dual port, 36 bits written on port A and read on port B). The 4-bit
       form holds the correction table at full geometry and must start
       empty, because the layout of its contents was not checked. Any other
       setting of the cell stops the run.

The other primitive models (link, RGMII and I/O cells) belong to their
units and are used as they are.

The R6 check in the SDRAM model works on pages. Every page read must have
been written since the last mode register set, that is, since the last
memory reset. For a slice area, whose page ``VIEWS a + v`` holds view v of
area a, the page must also have been written no earlier than the area's
view 0 page. Rows are written view by view, so a page older than its
area's view 0 still holds the rotation before, and reading it means that a
rotation was handed to the backprojector before its last rows were in
SDRAM. This is the strong form of the property. It needs no knowledge of
which rotation the sequencer put in which area. Words read past the end of
the data (a full-page read stopped by BURST STOP) are only counted.

Running it
==========

``tb/top/run.sh BUILD MODE`` builds one simulator image per case and runs
the scenarios four at a time, or six in the ``ci`` and ``coverage`` modes,
slowest first (``JOBS``). Every run has its own directory
under ``BUILD/run`` with its log. The script exits nonzero if any scenario
fails, has no result, or could not be built. ``CASES`` and ``DUT`` can point
it at other cases or a partial design. A fan-beam case builds the fan-beam
upgrade, and ``IMAGE=fanbeam`` builds the upgrade for every case, so that
the shipping scenarios run on it in parallel mode.

.. list-table::
   :header-rows: 1

   * - Mode
     - What runs
   * - ``ci``
     - every scenario below in Verilator (``make top-test``)
   * - ``fourstate``
     - the normal scenario on the small case in Icarus, four-state
   * - ``smoke``
     - the normal scenario on a synth_ecp5 netlist of the small geometry in
       Verilator, with the ECP5 cell simulation models (``SMOKE_NETLIST``
       can name a netlist synthesized before)
   * - ``coverage``
     - the ``ci`` scenarios with Verilator line coverage, judged against
       90 % of the lines of ``rtl/``
   * - ``smoke_full``
     - the ``stored_rows`` scenario on the ``full_view`` case, on the
       shipping netlist that ``SMOKE_NETLIST`` names (``make smoke-full``
       passes ``build/synth/fbp_top.json``)
   * - ``full``
     - the normal scenario on the full geometry (``tests/cases/full``)
   * - ``one:CASE:SCENARIO[:PLUSARGS]``
     - a single run, for debugging

Useful plusargs are ``+sdram_dump=FILE`` (every written SDRAM word at the
end, to compare with the case's ``rows.hex``), ``+row_period=WORDS``,
``+timeout_us=`` and the clock offsets ``+osc_ppm``, ``+link_ppm``,
``+rxc_ppm``, ``+link_drift_ppm``, ``+link_drift_us``, ``+rxc_drift_ppm``,
``+rxc_drift_us`` and ``+link_skew_ps``.

Every run also prints the backprojector's stall fraction by cause and the
SDRAM command counts.

Frame pacing
============

The link specification makes the frame spacing part of the link's
contract, at least 40.1 us at full size, because the filter takes a row pair
only every 80.1 us. The filter's time scales with the transform size, so
the bench scales the spacing by N / 1,024. Frames are sent at the nominal
spacing (5,787 link words at N = 1,024, so 362 words for the small case),
and the scenarios that load the pipeline hardest use the minimum, 4,010
words at N = 1,024 scaled the same way plus 40 words. The filter has a
fixed overhead per row pair that does not scale with N. In the small case
it took a row pair every 5.31 us, where the scaled minimum alone gives
5.02 us, so rows fell 0.29 us further behind with every pair.

The link crossing holds 1,024 entries whatever the geometry, which is about
19 frames of 54 words in the small case. There even 12 frames of a rotation
sent back to back fit, and nothing is dropped. The pacing scenario therefore
runs on the mid case (frames of 102 words, 64 per rotation), where 24
frames back to back overrun the crossing.

After a lost lock or a stopped clock the receiver trains again, which takes
a few hundred microseconds with the model's taps. A reduced rotation is far
shorter than that, so in those two scenarios the board holds back the next
rotation until the lock LED is on again. A real rotation of 667 ms gives the
receiver that time by itself.

Scenarios
=========

Each scenario starts the same way. The reset button is released, the bench
waits for PLL lock, SDRAM initialisation and link word lock on the LEDs,
the host checks the ARP reply and the ``ID`` register, sets the image
destination, loads the case's registers in runs of up to 256 words and sets
``RUN``. In every RTL run the bench also checks that ``sdram_clk`` rises
3.9 to 4.1 ns after mem_clk at the pins once the PLL locks, and its SDRAM
model returns read data with the budget's 4.2 ns of board delay
(``memory.rst``, SDRAM I/O timing budget), so the capture cycle is checked
with the phase the board will have.

.. list-table::
   :header-rows: 1
   :widths: 16 10 50 12

   * - Scenario
     - Case
     - What it does and checks
     - Finding
   * - ``normal_small``, ``normal_mid``, ``normal_row768``
     - small, mid, row768
     - Every rotation of the case. Every image must arrive whole and equal
       the model bit for bit, with no extra or repeated rows, and the first
       word through each stream crossing must be a ``START``. Byte 4 of
       every image header must equal the model's, and the ``SAT``
       registers read after the last rotation must equal the model's counts
       and rotation number. These are zero and the flags clear, except for
       five scaler clamps in ``row768``, which set bit 6 of its one image. The ``stalls``, ``drift``
       and ``r6_sweep`` scenarios check the same.
     -
   * - ``stalls``
     - small
     - Frames at the minimum spacing, so row writes, segment reads, image
       traffic and refresh compete. The top level has no load injector, so
       this is the heaviest arbitration load the pins can give within the
       link's contract. Also checks that the image stream never waits on a
       full crossing.
     - R3
   * - ``drift``
     - small
     - Link clock at +60 ppm and receive clock at -60 ppm, each with a
       triangular drift of 100 ppm peak over 40 us and 30 us.
     -
   * - ``link_crc``, ``link_missing``, ``link_repeat``, ``link_unlock``, ``link_clock_stop``
     - small_drop
     - On the case's frame to corrupt (rotation 1): a CRC error, a missing
       frame, a repeated frame, 64 words of a broken frame lane (lost word
       lock), or a 3 us stop of the forwarded clock in the middle of the
       frame. Rotation 1 must give no image at all, rotations 0 and 2 must
       be exact, and nobody resets the board.
     - S2
   * - ``s4_late_error``
     - small
     - A CRC error on the first frame of rotation 1, sent right behind the
       last row of rotation 0. Rotation 0 must still come out whole.
     - S4
   * - ``reset_link``, ``reset_proc``, ``reset_mem``, ``reset_rx``
     - small
     - A register reset of one domain while rotation 1 is being sent, then
       an access in the first cycle after the reset ends (below), then the
       case sent again as new rotations, which must be exact. Images of the
       interrupted rotations may be missing but must be right when they
       come. After the processing reset the host sets ``RUN`` and the scaler
       registers again.
     -
   * - ``r4``
     - small
     - A memory reset write with a read of a memory register right behind
       it, which must answer status 0x0001_0000. Then a memory reset write
       whose response is dropped, and the same session and sequence sent
       again. Exactly one reset pulse (counted on the top level's
       ``mem_rst``) and exactly one more SDRAM initialisation, and the
       resent response equal byte for byte to the dropped one. Then the
       case again, exact.
     - R4
   * - ``r5_proc_segment``, ``r5_proc_row``, ``r5_mem_segment``
     - mid, small, mid
     - A processing reset in the middle of a segment burst, a processing
       reset in the middle of a row write (frames at the minimum spacing),
       and a memory reset in the middle of a segment burst. A burst runs from
       its ``START`` entry to its ``LAST`` entry on the processing side of
       the row crossing or the segment response crossing. A reset drops the
       rotation, so for rows each attempt aims at the first row pair of the
       next rotation, which is written a fixed time after that rotation's
       second frame ends. The first attempt measures that time and the delay
       from the reset request to the reset, and each later one aims 40 ns
       further in. Segment bursts follow each other closely and are aimed
       from the spacing of the last two. The probe at the reset edge must
       show that the reset landed inside a burst. The case is then sent
       again and every rotation of it must match bit for bit.
     - R5
   * - ``r6_sweep_slow_osc``, ``r6_sweep_fast_osc``, ``r6_sweep_skew``
     - small
     - The smallest geometry with the oscillator at -100 and +100 ppm, the
       link clock at the opposite offset, random PLL phases, and in the
       last one lane skew of 150 ps per lane with frames at the minimum
       spacing.
       Bit-exact images and the SDRAM model's R6 check.
     - R6
   * - ``session``
     - small
     - A host restart: a new session reuses the last sequence number and
       must be executed, and a true repeat of it must be answered but not
       executed.
     - S3
   * - ``error_status``, ``fan_error_status``
     - small, fan_mid
     - Every error cause of the status table. With memory initialised and
       the link locked, writes to every memory register and reads of the
       memory block's holes (0x0300B and up in the shipping image, 0x03010
       and up in the upgrade) must answer 0x0003_0000, and a block read
       over the first hole must stop there with the later words zero. The
       same holds for writes to every read-only link register and for reads
       and writes of the link block's holes, after which ``TRAINING_WORD``
       and the lock are unchanged. Holes in the processing, receive, flash
       and network blocks and in no block answer 0x0003_0000, and a hole of
       the memory or link domain hit during its reset pulse answers
       0x0001_0000.
     -
   * - ``reset_pairs``
     - small
     - Six pairs of ``RESET`` writes to two domains (processing then flash,
       link then memory, memory then processing, memory then link,
       processing then link, link then processing), the second 0 to 3 us
       after the first one's response. Each domain must be in reset before
       its own response reaches the host, ``RESET_STATUS`` must show it
       from the first poll until the domain is back, and no domain may get
       a second or late pulse. A flash page read after the flash domain is
       back must complete, a processing write must hold, and memory and
       link reads must answer.
     -
   * - ``image_port_zero``, ``image_port_moved``, ``image_address_moved``
     - small
     - ``HOST_PORT`` written to 0 or to another port, or ``HOST_IP`` and
       then ``HOST_MAC_LO`` written, once the first packet of an image has
       reached the host. The image in flight must arrive whole, exact and
       at the destination set when it started. The next image must go
       wholly to the new destination, or be skipped and counted in
       ``IMAGES_SKIPPED`` when ``HOST_PORT`` is 0.
     -
   * - ``link_pacing``
     - mid
     - Frames 4 to 27 of rotation 1 sent 16 training words apart, far
       closer than the link's minimum spacing, then the case sent again.
       The link block must count a dropped frame (``DROPPED_FRAMES``), the
       processing block exactly one dropped rotation, rotation 1 must give
       no image, and the three other rotations must become ready and be
       bit-exact, so the rotation after the drop was taken at its index
       pulse.
     - F2
   * - ``saturation``
     - small_sat
     - The normal run on a case outside the input class of the
       specification (fins in detector row 1, the scaler's full scale below
       the peak). The header flags of every image row and the ``SAT``
       registers after the last rotation must equal the model, and the run
       fails unless the counts are nonzero and some rows are flagged.
     -
   * - ``saturation_rotations``
     - small_sat
     - Three passes of the case with the ``SAT`` registers read about every
       6.6 us. A read counts only when ``SAT_ROTATION`` agrees before, during
       and after it, and its counts must be those of the rotation it names,
       which must have sent all its slices. Each register must read zero in
       the first answered read after a processing reset of its own, and a
       rotation dropped for a CRC error must never reach the registers.
     -
   * - ``flash``
     - small
     - The configuration flash beside the case's image traffic, with the
       SPI flash model of ``tb/models/spi_flash.v`` on the flash pins
       (program and erase a thousand times faster than the assumed data
       sheet figures). Reads the identification, erases a sector, programs
       a page and reads it back, and checks that an erase at 0x400000 and a
       program in the jump sector are refused with status 0x0002_0000. Then
       a flash reset while a page program is sent, a probe right behind it
       and an access in the first cycle after the reset ends, and a good
       erase, program and read back. The images must be exact and the
       flash model must see no protocol or timing error. The writer's unit
       bench (``tb/flash``) covers every register, refusal, reset cut and
       the time-out.
     -
   * - ``fan_normal``, ``fan_saturation``
     - fan_mid, fan_mid_sat
     - The fan-beam upgrade. The host loads the case's registers, the
       rebinning unit's arrays among them, runs the five table checks and
       the cross check (``REBIN_STATUS`` must show all six passed), sets ``MODE`` and
       ``RUN`` and sends the fan rows at the case's frame spacing. Every
       image must equal the model bit for bit, ``PARALLEL_VIEWS`` must
       count every parallel view, ``RING_OVERWRITES``, ``FAN_LATE_ERRORS``
       and dropped rotations must stay zero, and ``SAT_REBIN`` and the other
       ``SAT`` registers must equal the model's counts (1,114 rebinning
       clamps in fan_mid_sat, with flagged rows).
     - U1
   * - ``fan_refused``
     - fan_mid_wide
     - Tables whose cross check fails (the schedule's window outlives the
       ring). The cross check must refuse them with the model's code and
       entry, and a write of fan-beam ``MODE`` must answer status
       0x0002_0000 and leave ``MODE`` at zero.
     - U1
   * - ``fan_link_crc``, ``fan_link_missing``, ``fan_link_repeat``
     - fan_mid
     - A CRC error, a missing frame or a repeated frame in fan view 20 of
       the first rotation, which its entries still need. That rotation must
       be dropped (``DROPPED_ROTATIONS`` 1, no image row of it), and the
       second rotation, started by the next index pulse with no reset, must
       be exact. ``FAN_LATE_ERRORS`` and ``RING_OVERWRITES`` stay zero.
     -
   * - ``fan_link_crc_late``
     - fan_mid
     - A CRC error in the first rotation's last frame (fan view 63, row 1).
       At s = 7 the last entry needs fan view 62 only and leaves the
       rebinning unit before that frame ends, so the error must be counted
       once in ``FAN_LATE_ERRORS``, nothing is dropped and both rotations
       are exact.
     -
   * - ``fan_reset_link``, ``fan_reset_proc``, ``fan_reset_mem``,
       ``fan_reset_rx``, ``fan_reset_flash``
     - fan_mid
     - Each domain's reset alone in fan-beam mode, in mid-traffic, with a
       probe access behind it and an access in the first mem_clk cycle
       after it ends, as in ``reset_*``. After a processing reset the host
       writes ``FAN_HALF_VIEWS``, the run counts and the scaler again, runs
       every check and sets ``MODE`` and ``RUN``. The memory reset is aimed
       into a gather burst (at most six attempts, each aimed two fan-view
       periods after a burst start) and must find a gather access open on
       the memory side. The case is then sent again and must be exact.
     -
   * - ``fan_reset_mem_held``
     - fan_mid_tail
     - A memory reset while the rebinning unit holds two rotations. The
       case mirrors views 21 to 24 as well, so rotation 7's last entry
       needs fan view 63 and is still in the unit when rotation 8's index
       pulse admits it. The reset write goes out once the unit holds both
       and rotation 7's last gather is open on the memory side. At the
       reset and at the sequencer's late view of the close, the sequencer
       must mark two slots as held by the unit and the unit must hold two
       records, and in the cycles after the fall neither may hold any.
       Both rotations must be dropped (``DROPPED_ROTATIONS`` 2, no image
       row of either), every rotation slot must come free once their
       frames have ended, the generation must step once and ``OVERRUNS``
       stay zero. The case is then sent again as rotations 9 and 10, which
       the unit also holds two at a time. Both must be exact, with
       ``PARALLEL_VIEWS`` up by 64, ``READY_ROTATIONS`` 2, ``SLICES_DONE``
       4, and ``OVERRUNS``, ``RING_OVERWRITES``, ``FAN_LATE_ERRORS`` and
       ``ROWS_LOST`` unchanged. Once ``RUN`` is cleared the pipeline must
       stop with every rotation slot, slice area and image ring slot free.
     -
   * - ``fan_reset_gather``
     - fan_mid
     - A processing reset from the ``RESET`` register that must meet the
       rebinning unit writing a gathered word into its gather RAM. Early in
       a rotation the unit gathers two rows every other fan view, so the
       request is aimed at the middle of the next burst from the spacing
       of the last two and the request's latency. A probe of the gather
       RAM's write enable at the reset edge decides whether it landed, and
       the scenario fails after three misses, each costing a pass of the
       case. Once the pulse ends, ``MODE`` and ``GATHER_WORDS`` must read
       zero over Ethernet. The host then loads the registers, runs the
       checks and sets ``MODE`` and ``RUN`` again, and the pass's second
       rotation must be exact, with ``PARALLEL_VIEWS`` 32, ``GATHER_WORDS``
       equal to the words of the case's run lists and schedule (3,968), and
       ``RING_OVERWRITES`` and ``FAN_LATE_ERRORS`` zero.
     -
   * - ``fan_load_refused``
     - fan_mid_mode
     - While the fan-beam rotation runs, writes to a schedule entry, a run
       list entry, both pair tables, ``FAN_HALF_VIEWS``, ``RUN_COUNT_DIRECT``,
       ``TABLE_CHECK`` and ``MODE`` must each answer status 0x0002_0000,
       ``REBIN_STATUS`` and ``MODE`` must not change, and the rotation must
       be exact.
     -
   * - ``fan_reload``
     - fan_mid_mode
     - With ``RUN`` cleared in fan-beam mode the host reloads the direct run
       list of a narrower scanner (s = 6), and then ``FAN_HALF_VIEWS`` 8 with
       both run lists of s = 8. After each reload ``REBIN_STATUS`` must show
       the flags that the model clears, ``RUN`` must be refused before and
       after the checks, and the checks must end with the model's code and
       entry (code 8 at entry 0, then code 9 at entry 20). The case's own
       tables are restored after each, ``RUN`` is accepted, and the
       fan-beam rotation must be exact.
     - U1, U4
   * - ``fan_late_schedule``
     - fan_mid_mode
     - A schedule with views 17 to 24 all mirrored, which become ready one
       per fan-view period at the end of the rotation. It passes rule 9 and
       must be refused by rule 10 at entry 31, with ``RUN`` refused.
     - U2
   * - ``fan_mode_switch``
     - fan_mid_mode
     - A fan-beam rotation, then ``MODE`` 0 and a parallel rotation, then
       ``MODE`` 1 again with no new checks (the good flags must be kept) and
       the fan-beam rotation once more. Every image must be exact in its
       mode.
     -

The first-cycle access
----------------------

A reset pulse from the ``RESET`` register lasts 1,024 mem_clk cycles, so a
probe request sent right behind the reset write meets the reset and is
answered with status 0x0001_nnnn (in the r4 run its frame started 7.1 us
before the pulse ended). The bench therefore does two things. It
sends a probe request right behind the reset write, waits for the end of
the pulse, and prints how far from the reset end the probe was executed. A
probe that the bridge refused without a bus strobe counts as one that met
the reset. For the receive domain,
whose reset is seen on the wire, the idle gap before the probe is tuned
until the probe frame starts in the first cycle after the reset. Then it
resets the domain once more and drives one access on the top level's
register master (with ``force``) in the first mem_clk cycle after the
domain's reset falls, while the bridge is idle. That access must be
answered exactly once, either with an error or with the right data, and a
write must have taken effect exactly when it was answered without error.

Four-state check
----------------

In the ``fourstate`` run every output pin of ``fbp_top`` is watched from
1 us after PLL lock on. Every control pin (LEDs, SDRAM clock, command,
bank, address and masks, ``rgmii_txc``, ``rgmii_tx_ctl``, ``mdc``,
``mdio`` and ``phy_rst_n``) must never be X or Z, and ``rgmii_txd`` must
not be while ``rgmii_tx_ctl`` is high. The SDRAM data bus has no enable at
the pins, so the SDRAM model checks it instead on every write beat, for
each byte that is not masked. The first 20 violations are printed with the
value of every pin. ``+inject_x_us=T`` makes the sampled ``sdram_cke`` X
for 100 ns at T, to show that the check fires.

Netlist smoke test
------------------

The ``smoke`` run synthesizes ``fbp_top`` with synth_ecp5 at the small
geometry and ``FAST_SIM`` set, and runs the normal scenario on it in
Verilator. The cell models are those of the yosys ECP5 library with our
``DP16KD`` (``tb/top/netlist_cells.v``) and the DSP, PLL, link and RGMII
models of ``tb/models/``. Verilator rejects the library's ``TRELLIS_IO``,
whose test of T against Z makes it a tristate top-level port, so the run
uses a copy of ``common_sim.vh`` in the build folder without that test. The
netlist has none of the internal nets that the probes read, so with
``TB_NETLIST`` they read constants and only the checks at the pins remain:
bit-exact images, the SDRAM model's timing and R6 checks, and the packet
checks of the host.
The Verilator build of the netlist is slow (46 minutes with two compile
jobs), while the run itself takes under a minute. ``SMOKE_NETLIST`` skips
the synthesis when a netlist of the small geometry is at hand.

Smoke test of the shipping netlist
----------------------------------

The small netlist is not the one that goes into the bitstream. The
``smoke_full`` run takes that one, ``build/synth/fbp_top.json`` as
``flow/synth.sh`` writes it (full geometry, ``FAST_SIM`` clear), turns it
into Verilog with yosys (``read_json``, ``write_verilog -noattr``) and
builds it in Verilator with the same cell models. The flattened netlist
keeps the module name ``fbp_top`` and its ports, so the bench instantiates
it unchanged. A full slice takes 720 views, far more netlist time than a
run can have, so the scenario ``stored_rows`` sends only the first view of
a rotation (16 frames of the ``full_view`` case) and checks the rows where
they end up, in the SDRAM model. It runs these steps:

#. Power-up with the shipping image's own waits (the 200 us SDRAM
   power-up and the full link lock windows).
#. ARP, the ID register and the network registers, as in every scenario.
#. ``STATUS`` must show the processing block stopped. Then the whole of
   the trigonometric table (2,160 words), the correction table (12,288)
   and the kernel spectra (4,096) are loaded with the scaler registers,
   18,547 writes in runs of up to 256 words, each answered with status 0.
   The scaler registers are read back.
#. ``CONTROL.RUN`` is set, and a table write must then be refused
   (0x0002_nnnn).
#. The 16 frames go out at the nominal spacing. ``ROWS_WRITTEN`` is polled
   until it reaches 16, and ``ROWS_RECEIVED``, ``ROWS_KEPT``, ``ROWS_LOST``,
   ``CRC_ERRORS``, ``LENGTH_ERRORS`` and ``DROPPED_ROTATIONS`` are checked.
#. Every word of the 16 stored rows (400 words each) is compared with the
   case's ``rows.hex``. Row r of the first rotation after reset gets slice
   area r, so view v of it is on page ``VIEWS r + v``, with the even sample
   in the low half of each word. A word never written counts as a
   mismatch.

The host model sends nothing while ``phy_rst_n`` is low, and the shipping
image holds it low for 10 ms, which would add about half an hour to the
run. The scenario therefore forces the pin high once the board is up and
prints that it did. ``+corrupt_row_sample=K`` flips the lowest bit of
expected sample K, to show that the compare fails.

The run is not part of ``ci``. ``make smoke-full`` runs it after
synthesis, and ``make full`` includes it. A missing netlist or case, a
failed or timed-out build (``BUILD_TIMEOUT``, 7,200 s) and a run past
``RUN_TIMEOUT`` (3,600 s) all end as ``FAIL``. The Verilator build writes
about 250 MB of C++, which is compiled at ``-O1`` in 24 groups (17 minutes
with three jobs), and the run simulates 6.9 ms at about 6 us per second,
which takes 20 minutes. The table loads take 4.3 ms of that, about 230 ns
a word, because every table write makes its own four-phase handshake
through the register crossing into the processing domain.

.. list-table:: Simulated time of ``stored_rows`` on the shipping netlist
   :header-rows: 1

   * - Step
     - Done at
   * - PLL lock, SDRAM initialisation, link word lock
     - 1,283 us
   * - host set-up
     - 1,291 us
   * - 18,547 table and scaler writes
     - 5,582 us
   * - 16 frames sent
     - 6,465 us
   * - 16 rows written
     - 6,594 us

Line coverage
-------------

The ``coverage`` run builds every case with ``--coverage-line``, runs the
``ci`` scenarios, merges their ``coverage.dat`` files and counts the lines
of ``rtl/`` that ran at least once. ``tb/top/line_coverage.py`` writes the
figure per unit and the largest runs of missed lines to
``coverage_report.txt`` and fails below 90 %, when no line of ``rtl/`` was
counted, or on a line of the lcov file that it cannot parse.

What is not covered
===================

* The image packer's own FIFO is inside the backprojector, so its overflow
  assertion belongs to the backprojector testbench. The top level checks
  only that the image stream never waits on the crossing.
* SDRAM input setup and hold are not checked, because the RTL has no
  output delays. The I/O timing budget covers them.
* The R2 stall-injector run and the four-rotation full-length run need the
  full case and are not part of ``ci``.
* No scenario starts an MDIO transfer, reads the memory block's counters
  or the link block's lane registers, or resets the memory domain during an
  image read. These are the largest gaps in the line coverage apart from
  constant functions, which Verilator counts as lines but never runs.
* The smoke tests run with the probes of the internal nets tied off. The
  small-geometry run covers the normal scenario, images included, but on a
  netlist that is not the shipping one.
* On the shipping netlist only reset, the register bus, the three table
  loads and one view through the link, correction, filter and row writer
  into SDRAM are run. No full-size rotation completes, so the tile
  engines, the crossbar, segment reads, the scaler, the image packer and
  the image output never run on it, and the trigonometric table is
  written but never read. The 10 ms PHY reset is skipped, and no fault,
  reset or drift scenario runs on it.
