# Full-length run of fbp_core

The full-length run drives `fbp_core` at the full geometry (16 detector rows, 720 views,
768 channels, 512 x 512, block 128, 33 areas) from a C++ harness in Verilator, so that
rates, stall, latency and SDRAM traffic can be read over whole rotations. Runs were made
on 2026-12-21 with Verilator 5.046 (`--threads 1`, C++ at -O2) and Python 3.11 with
NumPy for the stimulus.

## Harness

`tb/long/tb_long.cpp` runs four clocks from one picosecond event list: proc_clk 90 MHz,
mem_clk 125 MHz, link_clk 100 MHz +40 ppm and eth_rx_clk 125 MHz -30 ppm. Around the
core it has three models.

| Model | What it does |
|---|---|
| Link source | writes `START`, 768 `DATA` and `END` entries of each frame into `lw_wr_*` at one word per link_clk cycle, one frame every 57.87 us, starting a frame only when `lw_wr_free` holds all of it, as the receiver does |
| SDRAM pair | two x16 parts as one 32-bit memory, full-page bursts with CL 3, checks tRCD, tRP, tRAS, tRC, tRFC, tWR, tMRD, the mode register, refresh gaps (at most nine tREFI), tRAS max and bus contention, counts words per client by page and direction |
| Host | loads the network registers, the three tables and the scaler by UDP register writes, sets `RUN`, reads the processing and memory counters every 50 ms and at each rotation's end, checks FCS, IPv4 sum and image sequence of every frame, and compares every image row with the model |

The stimulus comes from the model: `tb/long/make_stimulus.py` writes the raw rows of four
rotations (the phantoms of the full case in `model/vectors.py`, seed 14), the register
writes and the expected images of the first N rotations into `build/long/stim/`. A
rotation is complete when its 16 images are in at the host. Its latency runs from the
`END` of its last frame (view 719, detector row 15) to the last row of its last image.
The stall fraction comes from the processing block's counters, as lane cycles without an
update over `BUSY_CYCLES`, by cause. The SDRAM power-up wait and PHY reset are shortened
by `FAST_SIM=1`, which affects only the first microseconds.

`tb/long/run.sh check` builds the mid geometry and runs `tests/cases/mid` through the same
harness (bit-exact, 4 images), then shows each check failing once: no overrun with
`--expect-overrun`, a latency target of 0.2 ms, tRCD and tRP tightened to 4 cycles, a
refresh limit of 1,000 cycles, a missing stimulus and one flipped pixel in the expected
image. All seven fail as they must and the check passes.

## Simulation speed

Measured on an 8 ms run (table loading and the first 67 frames) while other jobs loaded
the machine (load average 14 to 20 on 15 cores).

| Threads | Speed | Time per proc_clk evaluation |
|---|---|---|
| 1 | 588 to 694 us/s | 11.4 us |
| 2 | 414 us/s | |
| 4 | 118 us/s | 26.5 us |

One thread is fastest, so every run uses one. The proc_clk evaluations take about three
quarters of the wall time (1,172 s of 1,574 s in `overrun_rate`). A profile puts most of
it in the filter's two FFT pipelines and the four tile engines, which are evaluated on
every edge whether busy or not. Four rotations and the last rotation's latency are about 3.3 s
simulated, so we estimated 80 to 95 minutes per full-length run. The backprojection phase
turned out no slower than the filling phase, and `long4` took 73 minutes (732 us/s over
the whole run).

## Runs

| Run | Design state | Command | Simulated | Wall | Result |
|---|---|---|---|---|---|
| `check` | working tree, 09:20 | `tb/long/run.sh check` | 8 ms per case | 75 s | mid case bit-exact, every planted fault caught |
| `long4` | working tree at 08:39, formats before the filter headroom change | `THREADS=1 NAME=long4 tb/long/run.sh 4` | 3,213.9 ms | 4,391 s | pass, 64 of 64 images equal the model |
| `overrun_rate` | working tree at 08:50 | see below | 1,004.1 ms | 1,574 s | overrun counted, as it must be |
| `long4b` | working tree at 08:50 | `obj_rate/Vfbp_core --rotations 4 --stimulus build/long/stim` | 3,213.9 ms | 4,606 s | pass, 16 of 16 images of rotation 7 equal the model |
| `long4c` | commit b563133, clean `rtl/` | `THREADS=1 NAME=long4c tb/long/run.sh 4` | 1,940 ms by 10:34 | 2,287 s by then | rotations 7 and 8 complete, no miss so far, still running |

The design was being integrated while we ran, so each run names the state it was built
from. `long4` used a stimulus made before the filter formats changed (`FBP_FWD_UNSCALED`
8, `FBP_CMAC_SHIFT` 14), which matches the RTL it was built from. `long4b` and `long4c`
use a stimulus made after the change, with the images of the first rotation only.
`long4` ran the harness as it stood at 08:38, before the `--row-period-us` option, the
poll line and the options of the check mode were added. The later changes touch only
options and printing.

### long4

Every figure below is read from `build/long/long4.log`. Rotations follow each other with
no gap, rotation 7 being the first.

| Rotation | Last view | Last slice out | Latency | Slices/s delivered | Stall | Load wait | Drain wait | Flush |
|---|---|---|---|---|---|---|---|---|
| 7 | 670.75 ms | 1,214.13 ms | 543.38 ms | (first) | 2.68% | 0.03% | 2.63% | 0.02% |
| 8 | 1,337.42 ms | 1,880.80 ms | 543.38 ms | 24.00 | 2.68% | 0.03% | 2.63% | 0.02% |
| 9 | 2,004.09 ms | 2,547.46 ms | 543.38 ms | 24.00 | 2.68% | 0.03% | 2.63% | 0.02% |
| 10 | 2,670.75 ms | 3,213.84 ms | 543.08 ms | 24.01 | 2.62% | 0.03% | 2.58% | 0.02% |

    whole run: stall 2.66% of busy lane cycles (budget 21.0%): load wait 0.03%, drain wait 2.62%, flush 0.02%, other 0.00%
    whole run: 64 slices in 3209.7 ms (19.94 /s delivered); busy 67.1% of proc cycles; capacity 29.70 slices/s of busy time at 90 MHz
    ROWS_RECEIVED 46080, ROWS_KEPT 46080, ROWS_WRITTEN 46080, ROWS_LOST 0, CRC_ERRORS 0, LENGTH_ERRORS 0,
    DROPPED_ROTATIONS 0, OVERRUNS 0, READY_ROTATIONS 4, SLICES_DONE 64, BUSY_CYCLES 193910323,
    LANE_CYCLES 188743680, STALL_LOAD 54992, STALL_DRAIN 5075147, STALL_FLUSH 35880

At 90 MHz the backprojector makes 29.70 slices per second of busy time, against the 24
needed, and delivers exactly 24 per second once it is fed steadily. `LANE_CYCLES` is
64 x 2,949,120, one update per lane per pixel and view. The stall is 2.66% against the
21.0% budget, nearly all of it drain wait, so a slice takes 33.67 ms and the worst
latency is 543.4 ms against 800 ms. The specification's estimate of about 8% stall and
570 ms is pessimistic by this run. The overrun counter stayed at zero.

SDRAM traffic, from the harness's word counts by page and direction. The steady-state
column is the interval of rotation 9 (1,880.8 to 2,547.5 ms), worked out from the
cumulative figures printed at the two rotation ends, so it carries their rounding
(about 0.2 MB/s).

| Client | Steady state | Whole run (3,213.8 ms) | Specification |
|---|---|---|---|
| Row writes | 27.6 MB/s | 22.9 MB/s | 27.6 MB/s |
| Segment reads | 91.3 MB/s | 75.5 MB/s | 99.0 MB/s |
| Image writes | 12.7 MB/s | 10.4 MB/s | 12.6 MB/s |
| Image reads | 12.7 MB/s | 10.4 MB/s | 12.6 MB/s |
| Total | 143.9 MB/s | 119.3 MB/s | 151.8 MB/s |

The bus carried data on 23.9% of mem_clk cycles over the whole run. The model saw no
timing violation, 412,031 refreshes with a longest gap of 1,237 cycles (9.9 us), and the
memory block's longest waits were 271 cycles for rows, 1,074 for segments, 1,584 for
image reads and 2,369 for image writes. The host saw 33,699 frames with no FCS, header
or sequence error and no duplicate image row. No link frame was dropped.

### long4b

`long4b` was built after the filter's format change and run with the new stimulus. It
gives the same figures as `long4` to the printed digits: latency 543.38 ms for rotations
7 to 9 and 543.08 ms for rotation 10, stall 2.66% over the run (load wait 0.03%, drain
wait 2.62%, flush 0.02%), 24.00 slices per second delivered in steady state, 29.70 per
second of busy time, `OVERRUNS` 0, and the same SDRAM figures. `BUSY_CYCLES` differs from
`long4` by 345 cycles (193,910,668). The 16 images of rotation 7 equal the model.

### long4c

`long4c` runs the committed design (b563133)
through `tb/long/run.sh` and was still running when this record was written, at 1,940 ms
simulated after 2,287 s (848 us/s). Rotation 10 completes at about 3,214 ms, so the run
needs about another 25 minutes. What it had shown by then:

| Rotation | Last view | Last slice out | Latency | Slices/s delivered | Stall | Drain wait | Images |
|---|---|---|---|---|---|---|---|
| 7 | 670.75 ms | 1,214.13 ms | 543.38 ms | (first) | 2.68% | 2.63% | 16 equal the model |
| 8 | 1,337.42 ms | 1,880.80 ms | 543.38 ms | 24.00 | 2.68% | 2.63% | 16 complete, not compared |

    1904.123 ms: SLICES_DONE 32 READY_ROTATIONS 2 OVERRUNS 0 DROPPED_ROTATIONS 0 ROWS_LOST 0, stall so far 2.68%

The SDRAM figures at the end of rotation 8 equal those of `long4` (row writes 27.6 MB/s,
segment reads 64.5 MB/s, image writes and reads 8.9 MB/s each, cumulative from the
start), with no timing violation. Its final figures will be in `build/long/long4c.log`.

## Directed overrun run

Design review R2 asks for an overrun to be counted when the backprojector falls behind by
more than the margin. We could not hold the segment responses off from the harness
without changing the RTL (see below), so the directed run moves the input instead: rows
arrive every 42.0 us instead of 57.87 us, a rotation every 483.8 ms. Against the lane
rate this is the same as losing 27.4% of lane cycles at the nominal row rate, and with
the measured 2.7% stall it is 29.4%. The 33 areas overrun when 15 slices take longer than
a rotation period, that is above 26.3% stall (15 x 32.77 ms / 666.7 ms = 0.737 of lane
cycles updating), so the run is 3.1 points above the margin and 8.4 points above the
21.0% budget. The spacing stays above the link's shortest tolerated spacing of 40.1 us.

    build/long/obj_rate/Vfbp_core --rotations 3 --stimulus build/long/stim \
        --row-period-us 42 --expect-overrun --log build/long/overrun_rate.log

Rotation 7 became ready at about 488 ms and its slices took 33.7 ms each. At the index
pulse of rotation 9 (971.8 ms) rotation 7 had 14 slices done, so 15 areas were free, and
the next poll read the overrun:

    954.123 ms: SLICES_DONE 13 READY_ROTATIONS 1 OVERRUNS 0 DROPPED_ROTATIONS 0 ROWS_LOST 0, stall so far 2.68%
    1004.123 ms: OVERRUNS now 1, DROPPED_ROTATIONS 0
    1004.123 ms: SLICES_DONE 15 READY_ROTATIONS 2 OVERRUNS 1 DROPPED_ROTATIONS 0 ROWS_LOST 0, stall so far 2.68%

The run stops at the first overrun, after 1,004 ms simulated and 1,574 s of wall time
(637 us/s). It lost no row (`ROWS_LOST` 0, no frame dropped at the link), and the 15
images of rotation 7 that were out by then equal the model. `DROPPED_ROTATIONS` stays 0
because it counts admitted rotations only, and a refused index pulse admits none.
`WAIT_ROW` read 271 cycles, exactly the specification's bound for row writes.

## Failed and abandoned attempts

| Attempt | What happened | Action |
|---|---|---|
| proc_clk at 60 MHz as the injector | frame 50 was dropped at the link (725 entries free for 770) in the first 230 ms. At 60 MHz the filter takes a row pair every 120 us, more than two row periods (115.7 us), which breaks the link's frame pacing contract | stopped, the clock stays at 90 MHz |
| Segment responses held off from C++ through Verilator `forceable` on `sr_rd_valid` and `sr_rd_ready` | on the mid case, with the nets made forceable and the injector idle, 10,032 of 16,384 pixels differed from the model. Making the nets forceable changed the simulated design, so its results could not be trusted | dropped, the RTL was left alone |
| Rows every 40.0 us | started before the link's shortest spacing (40.1 us) was stated, and with a stimulus made before the formats changed (`FBP_FWD_UNSCALED` 8 to 6, `FBP_CMAC_SHIFT` 14 to 12) | stopped at 10 ms, rerun at 42.0 us with a new stimulus |

## What was not covered

* Every run is at the shipping image's load. The fan-beam upgrade's load (265 MB/s)
  that design review R3 and R8 ask for was not run, and no run of this harness made
  the figure of 94.9% of cycles carrying data quoted in the memory unit's
  specification.
* The first-group length of a block and an assertion that the image FIFO never
  overflows (R3) are inside the backprojector and are not seen by this harness. Only
  the drain wait is printed.
* The SDRAM model does not assert that no page of a rotation being backprojected is read
  before it is written (R6). A page read before any write would show as 0xDEADBEEF in
  the images, which every compared image rules out only for the pages it used.
* The SDRAM model is cycle-based. tAC, tOH, setup and hold are not checked, and the
  I/O flops of `fbp_top` are not in the run.
* The link receiver, the RGMII I/O cells, ARP, MDIO, register-driven resets
  (`rst_req` never rose) and link errors are not exercised here. The top-level
  testbench covers them at short length.
* `long4b` and `long4c` compare only the 16 images of their first rotation with the
  model. Later rotations are checked for completeness, sequence and FCS only.
* `FAST_SIM=1` shortens the SDRAM power-up wait to 2 us and the PHY reset to 1 us.
* The first directed overrun run raises the row rate. The later one starves the
  backprojector by slowing mem_clk between row pairs (section "Directed overrun run
  from SDRAM starvation"), which is a harness device and not an operating point. No
  run holds off the segment responses inside the design.

### final4

`THREADS=1 NAME=final4 tb/long/run.sh 4`, started 11:18 UTC on the RTL of commit e2c45e9
(crossing read registers, start gates, 1,024-cycle reset pulses, the memory unit's local
port flop and the registered open flags), 2,863 s of wall time on a loaded machine.

| Rotation | Last view | Last slice out | Latency | Stall |
|---|---|---|---|---|
| 7 to 9 | | | 543.38 ms each | 2.68 % |
| 10 | 2,670.75 ms | 3,213.84 ms | 543.08 ms | 2.62 % |

    images: 64 complete, 16 compared with the model, 0 pixels differ
    rotations complete: 4 of 4, worst latency 543.38 ms (target 800 ms)
    whole run: stall 2.66% of busy lane cycles (budget 21.0%): load wait 0.03%, drain wait 2.62%, flush 0.02%, other 0.00%
    ROWS_RECEIVED 46080, ROWS_KEPT 46080, ROWS_WRITTEN 46080, ROWS_LOST 0, DROPPED_ROTATIONS 0, OVERRUNS 0, SLICES_DONE 64
    sdram over 3213.9 ms: ... total 119.3 MB/s, data on 23.9% of cycles, 412031 refreshes, longest refresh gap 1237 cycles, 0 timing violations
    RESULT PASS

The figures match `long4` to the printed digits. Two later changes (the start gate
decides from a register, and the sequencer sees the report crossing's open flag
through a register) were not run at full length.

## Directed overrun run from SDRAM starvation

The row-rate run above makes the input faster rather than the backprojector slower. In
these runs the backprojector itself falls behind: the harness lowers mem_clk until the
SDRAM can no longer read a slice's segments in time, and the RTL is left as it is. The
runs were made on 2026-12-21 with the harness built by `BUILD_DIR=build/h_r2
tb/long/run.sh` into `build/h_r2`, with the stimulus of `build/long/stim` copied there
with its file dates. `r2_window18`, the constant-clock runs and the first
`tb/long/run.sh check` used the RTL of commit ab26b03 (`git rev-parse HEAD` at the
start, `rtl/` clean). `r2_window12` was rebuilt when it started, from a working tree
whose `rtl/` equals commit e724b92 (row room margin of three entries, the front end's
lone-row sender), and the second check and the last bad-value run from later trees.

The harness has three new options.

| Option | Effect |
|---|---|
| `--mem-mhz F` | mem_clk frequency for the whole run (default 125 MHz) |
| `--mem-slow-mhz F` | after the first 16 row pairs, mem_clk runs at `--mem-mhz` only in a window around each row pair and at F between windows |
| `--mem-window-us W` | length of that window (default 15 us), opened 3 us before the pair leaves the filter |

A frequency or window that is not a positive number, or a window that is not shorter
than a row pair period, stops the harness with `FATAL`. With `--expect-overrun` the run
now also fails when a row is lost or a rotation dropped, so an overrun that came from
lost rows cannot pass.

### How far mem_clk must fall

Rotation r overruns when it has fewer than 15 slices done at the index pulse of r + 2.
It is ready about 0.14 ms after its last view, so it has 666.5 ms for 15 slices. That is
44.43 ms per slice, or 26.25% stall (32.77 ms of updates in 44.43 ms).

The SDRAM work of one slice, in mem_clk cycles, follows from the access costs in the
memory specification. We took the segment length from `long4`, where segment reads
carried 91.3 MB/s at 24 slices per second, 951 k words per slice or 82.6 words per
segment. The specification's 89.5 words would make the limits below a little higher.

| Client | Arithmetic | Cycles per slice |
|---|---|---|
| Segment reads | 951,000 words + 16 blocks x 720 views x 6 | 1,020,120 |
| Image writes | 2,048 bursts x 71 | 145,408 |
| Image reads | 512 rows x 262 | 134,144 |
| Total | | 1,299,672 |

Row writes take 17,280 x 414 = 7.15 M cycles per second whatever the slice rate, and
refresh takes 9 cycles in 975. With every cycle in use, a slice at a constant mem_clk f
therefore takes at least 1,299,672 / (0.9908 f - 7.15 M) seconds, and 44.43 ms needs f
below 36.7 MHz. Image reads come after segment reads in the arbiter and can fall behind
the slices, and without them the limit is 33.7 MHz.

Row writes fail well before that. The filter sends row a (a `START` and 400 words) and
row b's `START` in the very next cycle, one entry per proc_clk cycle, and the row writer
takes row b only if the 512-entry row crossing shows 403 free entries. In the 401 cycles
(4.46 us) of row a the memory side must therefore take 292 entries, at one per mem_clk
cycle and after about three cycles of synchronizer, which needs about 67 MHz. At
125 MHz it could take 551. We ran each constant clock for 30 ms (about 20 ms of rows)
with `--limit-ms 30`.

| mem_clk | ROWS_WRITTEN | ROWS_LOST | DROPPED_ROTATIONS |
|---|---|---|---|
| 36 MHz | 1 | 1 | 1 |
| 60 MHz | 1 | 1 | 1 |
| 64 MHz | 1 | 1 | 1 |
| 66 MHz | 1 | 1 | 1 |
| 68 MHz | 408 | 0 | 0 |
| 72 MHz | 410 | 0 | 0 |

In every losing run the first pair's row b was lost and the rotation dropped, and its
later rows were discarded quietly (`ROWS_KEPT` 4). So a constant mem_clk that keeps the
rows (68 MHz here) still lets the SDRAM carry a slice in 21.6 ms against the 32.77 ms of
issue, and one slow enough for an overrun (36.7 MHz or less) loses the first row b. The approach with a constant clock fails, and at 125 MHz the row crossing is not
at risk.

### mem_clk slowed between row pairs

Row pairs leave the filter at fixed times, every 115.74 us, so the harness keeps
mem_clk at 125 MHz only while a pair leaves the filter and slows it in between. It runs at
125 MHz until 16 row pairs have been written, takes each pair's start from its first row
burst (the WRITE command, less the burst's words and 8 cycles), requires the 16 starts to
repeat within 1 us, and then opens a 15 us window at 125 MHz from 3 us before each pair.
It also counts the pairs whose first row burst falls outside the window.

A row pair period then holds 15 x 125 + 100.74 F cycles at a slow clock of F MHz. Less
refresh (0.92%) and the pair's two row writes (828 cycles), this leaves for segments and
images:

| F | Cycles left per pair period | Slice time, stall | Slice time, stall, image reads left out |
|---|---|---|---|
| 20 MHz | 3,026 | 49.7 ms, 34.1% | 44.6 ms, 26.5% |
| 18 MHz | 2,826 | 53.2 ms, 38.4% | 47.7 ms, 31.3% |
| 12 MHz | 2,227 | 67.5 ms, 51.5% | 60.6 ms, 45.9% |

The slice times are lower bounds, since not every cycle can be used. We chose 18 MHz as
the highest round figure at which both columns stay clearly above 44.43 ms (20 MHz is
only 0.2 ms above it when image reads fall behind). The 18 MHz run then showed the stall
split about evenly between load wait and drain wait (below), so we ran 12 MHz as well to
take the load wait alone above 26.25%. That choice assumed the drain wait would stay near
18% and the load wait would take the rest of the bound.

### Runs

    BUILD_DIR=build/h_r2 NAME=r2_window18 tb/long/run.sh 3 --mem-slow-mhz 18 --expect-overrun
    BUILD_DIR=build/h_r2 NAME=r2_window12 tb/long/run.sh 3 --mem-slow-mhz 12 --expect-overrun

Clocks in both: proc_clk 90 MHz, link_clk 100 MHz +40 ppm, eth_rx_clk 125 MHz -30 ppm,
rows every 57.87 us, and mem_clk at 125 MHz until the window was placed at 6.06 ms, then
125 MHz in the windows and 18 MHz or 12 MHz between. The harness placed the window from
16 pairs with a spread of 19 ns.

From `build/h_r2/r2_window18.log`:

    1304.205 ms: SLICES_DONE 12 READY_ROTATIONS 1 OVERRUNS 0 DROPPED_ROTATIONS 0 ROWS_LOST 0, stall so far 34.99% (load wait 17.00%, drain wait 17.99%)
    1354.204 ms: OVERRUNS now 1, DROPPED_ROTATIONS 0
    whole run: stall 34.72% of busy lane cycles (budget 21.0%): load wait 16.86%, drain wait 17.87%, flush 0.00%, other 0.00%
    ROWS_RECEIVED 23330, ROWS_KEPT 23040, ROWS_WRITTEN 23040, ROWS_LOST 0, ... DROPPED_ROTATIONS 0, OVERRUNS 1, READY_ROTATIONS 2, SLICES_DONE 13, BUSY_CYCLES 61499345, LANE_CYCLES 40143867, STALL_LOAD 10368194, STALL_DRAIN 10987297, STALL_FLUSH 0
    memory: ... WAIT_ROW 271 WAIT_SEGMENT 672 WAIT_IMAGE_READ 65535 WAIT_IMAGE_WRITE 65535 DROPPED 0
    mem_clk since 6.059 ms: 21786481 edges at 125.000 MHz, 21129472 at 18.000 MHz, 31.833 MHz on average; 11520 row pairs, 0 of them starting outside the window
    images: 7 complete, 7 compared with the model, 0 pixels differ
    RESULT PASS

From `build/h_r2/r2_window12.log`:

    1304.176 ms: SLICES_DONE 9 READY_ROTATIONS 1 OVERRUNS 0 DROPPED_ROTATIONS 0 ROWS_LOST 0, stall so far 48.87% (load wait 30.29%, drain wait 18.57%)
    1354.206 ms: OVERRUNS now 1, DROPPED_ROTATIONS 0
    whole run: stall 48.64% of busy lane cycles (budget 21.0%): load wait 30.18%, drain wait 18.46%, flush 0.00%, other 0.00%
    ROWS_RECEIVED 23330, ROWS_KEPT 23040, ROWS_WRITTEN 23040, ROWS_LOST 0, ... DROPPED_ROTATIONS 0, OVERRUNS 1, READY_ROTATIONS 2, SLICES_DONE 10, BUSY_CYCLES 61499564, LANE_CYCLES 31585697, STALL_LOAD 18563255, STALL_DRAIN 11350624, STALL_FLUSH 0
    memory: ... WAIT_ROW 271 WAIT_SEGMENT 751 WAIT_IMAGE_READ 65535 WAIT_IMAGE_WRITE 65535 DROPPED 0
    mem_clk since 6.059 ms: 21827498 edges at 125.000 MHz, 14083127 at 12.000 MHz, 26.636 MHz on average; 11520 row pairs, 0 of them starting outside the window
    images: 6 complete, 6 compared with the model, 0 pixels differ
    RESULT PASS

| Run | Injector | Stall | Load wait | Drain wait | Slice time | Slices done at the pulse | Overrun read | Wall |
|---|---|---|---|---|---|---|---|---|
| `overrun_rate` | rows every 42.0 us, mem_clk 125 MHz | 2.68% | 0.03% | 2.65% | 33.7 ms | 14 | 1,004.1 ms | 1,574 s |
| `r2_window18` | mem_clk 18 MHz between row pairs | 34.72% | 16.86% | 17.87% | 50.2 ms | 13 | 1,354.2 ms | 1,241 s |
| `r2_window12` | mem_clk 12 MHz between row pairs | 48.64% | 30.18% | 18.46% | 63.8 ms | 10 | 1,354.2 ms | 1,266 s |

The slice time is `BUSY_CYCLES` over the slices' worth of `LANE_CYCLES` (for example
61,499,345 cycles, 683.3 ms, for 13.61 slices at 18 MHz). Rotation 7 was ready at about
671 ms, and at the index pulse of rotation 9 (1,337.5 ms) it had 13 slices done at
18 MHz and 10 at 12 MHz. With rotation 8 holding 16 areas, fewer than 16 were free and
rotation 9 was refused. The next poll read `OVERRUNS` 1 at 1,354.2 ms and the run
stopped. The 290 rows of rotation 9 that arrived
before the end were refused with its index pulse (`ROWS_RECEIVED` 23,330 against
`ROWS_KEPT` 23,040). No row was lost, no rotation was dropped, no link frame was dropped,
every one of the 11,520 row pairs started inside its window, the SDRAM model saw no
timing violation, and every image that reached the host equals the model.

Both slice times fall about midway between the two bounds of the table above (47.7 and
53.2 ms at 18 MHz, 60.6 and 67.5 ms at 12 MHz), because image reads fell partly
behind. Only 7 of 13 slices (18 MHz) and 6 of 10 (12 MHz) had reached the host, image
reads carried 2.8 and 2.3 MB/s, and `WAIT_IMAGE_READ` and `WAIT_IMAGE_WRITE` read 65,535,
which is where these 16-bit registers stop.

The stall is well above the margin in both runs, but it is not all load wait. Image
writes come last in the arbiter, so while the loader keeps segment requests waiting the
packer's bursts wait too, and each block's drain group waits for them. The drain wait
therefore rose with the load wait, to about 18% in both runs. At 18 MHz the load wait
alone (16.86%) stays below the 26.25% at which a rotation overruns, and only the sum
(34.72%) is above it. At 12 MHz the load wait alone is 30.18%, 3.9 points above the
margin and 9.2 points above the 21.0% budget. Both runs show the overrun counted from a
real backprojector stall, which the row-rate run could not.

### What these runs do not show

* Neither clock plan is a legal operating point. Refresh is issued every 975 mem_clk
  cycles, which is 54 us at 18 MHz and 81 us at 12 MHz against the parts' 7.8 us, and the
  SDRAM model checks the interval only in cycles and holds no charge. The RGMII transmit
  side runs on mem_clk and is no longer gigabit, although the host model takes one byte
  per mem_clk edge and saw no frame error.
* The period of mem_clk changes at an edge, which no PLL does. The harness finds the
  window from the row bursts it sees in SDRAM, so a change in the filter's timing would
  lose rows, and the run would then fail on `ROWS_LOST`.
* The check that the first 16 pairs repeat within 1 us was not shown failing, because the
  filter's timing cannot be disturbed from the harness. The other new checks were shown
  failing once at full size with `--mem-mhz 0` and `-1`, `--mem-window-us 200` (longer
  than a pair period), a window never placed (`--mem-slow-mhz 18 --limit-ms 5`) and
  `--mem-mhz 36 --expect-overrun --limit-ms 25`, which fails on the lost row as well as
  on the missing overrun. `tb/long/run.sh check` now also requires `--mem-mhz 0` and
  `--mem-slow-mhz -20` to fail.
* The constant-clock runs are meant to fail (`RESULT FAIL`, no rotation comes out) and
  were read for their counters only. The limit near 67 MHz was measured with the room
  margin of two entries (ab26b03). The margin of three in e724b92 asks for one entry more.
* No full-length run at the nominal clocks was made with the changed harness. Its
  changes take effect only with the new options, and `tb/long/run.sh check` passes with
  them.
* The runs end at the first overrun, so they do not show what follows it: rotation 9 is
  refused and rotation 10 should be admitted at its own index pulse.

## Runs on commits 567b5b9 and 100390d

`NAME=final_<commit> tb/long/run.sh 4`, each from a clean export of its commit
with its own `build/`, on a machine that was routing four seeds at the same
time. Commit 567b5b9 adds the front end's lone-row tail, the row room margin of
three and the memory-side skid buffers; commit 100390d adds the staging
queues' descriptor register and the register-bus stage. The stimulus now
carries the model's images of all four rotations, so every image is compared.

| Run | Commit | Wall time | Images compared | Worst latency | Stall | Overruns | Result |
|---|---|---|---|---|---|---|---|
| `final_567b5b9` | 567b5b9 | 3,542 s | 64 of 64 equal the model | 543.38 ms | 2.66 % | 0 | pass |
| `final_100390d` | 100390d | 3,869 s | 64 of 64 equal the model | 543.38 ms | 2.66 % | 0 | pass |

From `final_100390d`:

    === rotation 10 complete at 3213.858 ms (wall 3869 s): last view 2670.775 ms, last slice out 3213.858 ms, latency 543.08 ms (target 800 ms); 16 of 16 images compared, 0 pixels differ
    rotation 10: 16 slices in 666.4 ms (24.01 /s delivered); busy 80.8% of proc cycles; capacity 29.72 slices/s of busy time at 90 MHz
    whole run: stall 2.66% of busy lane cycles (budget 21.0%): load wait 0.03%, drain wait 2.62%, flush 0.02%, other 0.00%
    ROWS_RECEIVED 46080, ROWS_KEPT 46080, ROWS_WRITTEN 46080, ROWS_LOST 0, CRC_ERRORS 0, LENGTH_ERRORS 0, DROPPED_ROTATIONS 0, OVERRUNS 0, READY_ROTATIONS 4, SLICES_DONE 64, BUSY_CYCLES 193910152, LANE_CYCLES 188743680, STALL_LOAD 54999, STALL_DRAIN 5074969, STALL_FLUSH 35880
    sdram over 3213.9 ms: row writes 22.9 MB/s, segment reads 75.5 MB/s, image writes 10.4 MB/s, image reads 10.4 MB/s, total 119.3 MB/s, data on 23.9% of cycles, 412034 refreshes, longest refresh gap 1237 cycles, 0 timing violations
    RESULT PASS

The latencies and the stall by cause equal those of `final4` to the printed
digits. `BUSY_CYCLES` is 1,220 cycles below `final4`'s (193,911,372), and
that of `final_567b5b9` 1,097 below, because the changed stages move segment
and image traffic by a cycle here and there.

## Runs at the stall budget and above it

Every run above stalled 2.66 %, far from the 21.0 % budget from which the
rotation period and the 33 slice areas are sized. These runs add a stall
injector to the issue stage (`bp_issue`), present in simulation builds only.
It holds issue in N of every million cycles in which a pixel is ready, paced
by a phase accumulator, so the fraction is exact over a run. A held cycle is
counted as `STALL_INJECT` (0x0201F) and in no other stall counter. The
harness sets N from its new option and reads the new counter with the others.

| Option | Effect |
|---|---|
| `--inject-stall P` | passes `+stall_inject_ppm=` P x 10,000 to the simulator, so issue is held in P % of the cycles in which a pixel is ready; P must be at least 0 and below 100, or the harness stops with `FATAL` |

Each rotation line and the whole-run line now give the injected share of
busy lane cycles next to the other causes, and a second line gives the stall
without it and the injected share of ready cycles as measured. With
`--expect-overrun` the run no longer stops at the first overrun. It goes on
until every frame has been sent and every rotation that was admitted
(`ROWS_KEPT` over 11,520) is out, and it fails unless an overrun was counted,
no row was lost and no rotation dropped, no rotation was kept in part, every
admitted rotation came out, and at least one rotation completed after the
overrun was read, with every image of it equal to the model.

The runs were made on 2026-12-21 from the working tree on commit af1fa18 with
the injector added (`rtl/` as committed plus the injector and its counter),
with a stimulus made for this tree, `THREADS=1`, and up to three full-length
runs and other jobs sharing the machine.

### Choosing the injected fraction

With injection, the lanes update in U cycles, the injector holds
I = U p / (1 - p) cycles for a fraction p of ready cycles, and the other
causes take N cycles. The total stall is (N + I) / (U + N + I). From the
natural stall of 2.66 % (N / U = 0.0273) and a total of 21.0 % this gives
p = 19.2569 %. Started with that fraction, the run showed 20.81 % after six
slices:

    954.146 ms: SLICES_DONE 6 READY_ROTATIONS 1 OVERRUNS 0 DROPPED_ROTATIONS 0 ROWS_LOST 0, stall so far 20.81% (load wait 0.03%, drain wait 1.90%, injected 18.89%)

The drain wait fell from 2.62 % to 1.90 %. In the first group of a block a
pixel is issued only on a grant from the image packer's free space, and
while issue is held the packer keeps emptying rows, so fewer grants are
missing when issue resumes. The stall that is left is the one issue in two
cycles of the drain groups (65,536 cycles per slice, 2.22 % of the update
cycles), and it cannot fall below that. We stopped the run
(`stall_budget_first`) and took N / U again from its line at 904 ms (20.82 %
in all, 18.88 % injected), 1.94 / 79.18 = 0.0245, which gives
p = (0.21 / 0.79 - 0.0245) / (1 + 0.21 / 0.79 - 0.0245) = 19.44 %.

The overrun run needs a stall above 23.81 %, the most that four rotations
back to back absorb (the specification's "Stall the areas cannot absorb"),
and below 26.26 %, so that the overrun falls on the fourth rotation and the
third is still admitted. We aimed at 24.6 %, midway, and took
p = 23.0137 % from the natural 2.66 % before the first run had shown the
drain wait falling. The run came out at 24.39 %, 0.58 points above the
bound and 1.87 below the next one.

### Commands

    NAME=stall_budget tb/long/run.sh 4 --inject-stall 19.44
    NAME=stall_overrun tb/long/run.sh 4 --inject-stall 23.0137 --expect-overrun

`make long-run` now runs these two and the plain `long4` side by side, after
`tb/long/run.sh prepare` has made the stimulus and the simulator.

### Results

| Run | Injected, of ready cycles | Stall | Load wait | Drain wait | Flush | Injected | Overruns | Worst latency | Images | Wall | Result |
|---|---|---|---|---|---|---|---|---|---|---|---|
| `stall_budget` | 19.44 % | 20.99 % | 0.02 % | 1.89 % | 0.02 % | 19.06 % | 0 | 668.32 ms | 64 of 64 equal the model | 4,415 s | pass |
| `stall_overrun` | 23.0137 % | 24.39 % | 0.02 % | 1.76 % | 0.00 % | 22.60 % | 1 | 751.58 ms | 48 of 48 equal the model | 3,751 s | pass, rotation 10 refused |
| `stall_overrun_third` | 26.76 % | 27.97 % | 0.02 % | 1.62 % | 0.01 % | 26.32 % | 1 | 793.71 ms | 48 of 48 equal the model | 3,786 s | pass, rotation 9 refused, 10 admitted |

From `build/long/stall_budget.log`:

    === rotation 10 complete at 3338.948 ms (wall 4415 s): last view 2670.775 ms, last slice out 3338.948 ms, latency 668.17 ms (target 800 ms); 16 of 16 images compared, 0 pixels differ
    rotation 9: 16 slices in 666.7 ms (24.00 /s delivered); busy 99.5% of proc cycles; capacity 24.11 slices/s of busy time at 90 MHz
    rotation 9: stall 21.00% of busy lane cycles (budget 21.0%): load wait 0.02%, drain wait 1.90%, flush 0.02%, injected 19.06%, other 0.00%
    whole run: stall 20.99% of busy lane cycles (budget 21.0%): load wait 0.02%, drain wait 1.89%, flush 0.02%, injected 19.06%, other 0.00%
    whole run: stall without the injected part 1.93% of busy lane cycles; injected in 19.4400% of the cycles in which a pixel was ready
    ROWS_RECEIVED 46080, ROWS_KEPT 46080, ROWS_WRITTEN 46080, ROWS_LOST 0, CRC_ERRORS 0, LENGTH_ERRORS 0, DROPPED_ROTATIONS 0, OVERRUNS 0, READY_ROTATIONS 4, SLICES_DONE 64, BUSY_CYCLES 238900028, LANE_CYCLES 188743680, STALL_LOAD 55502, STALL_DRAIN 4518450, STALL_FLUSH 35880, STALL_INJECT 45545892
    images: 64 complete, 64 compared with the model, 0 pixels differ
    rotations complete: 4 of 4, worst latency 668.32 ms (target 800 ms)
    RESULT PASS

At the budget the backprojector is busy 99.5 % of the time in steady state
and delivers exactly 24.00 slices per second, against a capacity of 24.11
per second of busy time. Rotations 8 and 9 stall 21.00 % and rotation 10
20.98 %. The whole run gives 20.995 % (1 - 188,743,680 / 238,900,028), which
is the 21.0 % of the budget to its one decimal. The latency of every
rotation is 668.2 to 668.3 ms, against the specification's worst case of
668.4 ms at 21.0 % and the 800 ms target, and the injector held exactly
19.4400 % of ready cycles (45,545,892 of 234,289,572). No row, frame or image
was lost, the SDRAM model saw no timing violation, and the memory block's
longest waits stayed at 271 cycles for rows and 997 for segments.

From `build/long/stall_overrun.log`:

    2004.146 ms: SLICES_DONE 30 READY_ROTATIONS 2 OVERRUNS 0 DROPPED_ROTATIONS 0 ROWS_LOST 0, stall so far 24.39% (load wait 0.02%, drain wait 1.77%, injected 22.60%)
    2054.146 ms: OVERRUNS now 1, DROPPED_ROTATIONS 0
    === rotation 8 complete at 2062.384 ms (wall 2770 s): last view 1337.442 ms, last slice out 2062.384 ms, latency 724.94 ms (target 800 ms); 16 of 16 images compared, 0 pixels differ
    rotation 8: 16 slices in 693.4 ms (23.07 /s delivered); busy 100.0% of proc cycles; capacity 23.07 slices/s of busy time at 90 MHz
    === rotation 9 complete at 2755.691 ms (wall 3751 s): last view 2004.109 ms, last slice out 2755.691 ms, latency 751.58 ms (target 800 ms); 16 of 16 images compared, 0 pixels differ
    whole run: stall 24.39% of busy lane cycles (budget 21.0%): load wait 0.02%, drain wait 1.76%, flush 0.00%, injected 22.60%, other 0.00%
    ROWS_RECEIVED 46080, ROWS_KEPT 34560, ROWS_WRITTEN 34560, ROWS_LOST 0, CRC_ERRORS 0, LENGTH_ERRORS 0, DROPPED_ROTATIONS 0, OVERRUNS 1, READY_ROTATIONS 3, SLICES_DONE 48, BUSY_CYCLES 187222507, LANE_CYCLES 141557760, STALL_LOAD 36790, STALL_DRAIN 3302630, STALL_FLUSH 8970, STALL_INJECT 42316201
    images: 48 complete, 48 compared with the model, 0 pixels differ
    overrun run: 3 of 4 rotations admitted, refused: 10, complete after the overrun was read: 8 9
    RESULT PASS

A slice takes 43.34 ms at 24.39 %. Rotation 7 was done at about 1,366 ms, so
rotation 8 started then and had 14 slices done at rotation 10's index pulse
(2,004 ms), where the specification's arithmetic gives 14.76. With rotation
9 holding 16 areas, 15 were free and rotation 10 was refused, as the
specification has it. Its 11,520 rows were received and not kept, so
`ROWS_KEPT` is three rotations' worth. Rotations 8 and 9 completed after the
overrun and every one of their images equals the model, no row or frame was
lost and no rotation dropped. The latency grows by 26.7 ms per rotation
(16 x 43.34 ms - 666.7 ms), to 751.6 ms for rotation 9, which the overrun run
does not judge.

### A refused rotation followed by an admitted one

At 24.39 % the refused rotation is the last of the stimulus. A third run
stalls above the 26.26 % at which the third rotation is refused, so that the
fourth is admitted at its own index pulse after the refusal. We took 28 %
in all and the natural part measured in `stall_overrun` (1.79 % of busy
cycles, N / U = 0.0237), which gives p = 26.76 %.

    NAME=stall_overrun_third tb/long/run.sh 4 --inject-stall 26.76 --expect-overrun

From `build/long/stall_overrun_third.log` (3,786 s wall):

    1304.146 ms: SLICES_DONE 13 READY_ROTATIONS 1 OVERRUNS 0 DROPPED_ROTATIONS 0 ROWS_LOST 0, stall so far 27.97% (load wait 0.02%, drain wait 1.63%, injected 26.32%)
    1354.154 ms: OVERRUNS now 1, DROPPED_ROTATIONS 0
    === rotation 8 complete at 2131.154 ms (wall 2551 s): last view 1337.442 ms, last slice out 2131.154 ms, latency 793.71 ms (target 800 ms); 16 of 16 images compared, 0 pixels differ
    === rotation 10 complete at 3403.295 ms (wall 3786 s): last view 2670.775 ms, last slice out 3403.295 ms, latency 732.52 ms (target 800 ms); 16 of 16 images compared, 0 pixels differ
    whole run: stall 27.97% of busy lane cycles (budget 21.0%): load wait 0.02%, drain wait 1.62%, flush 0.01%, injected 26.32%, other 0.00%
    ROWS_RECEIVED 46080, ROWS_KEPT 34560, ROWS_WRITTEN 34560, ROWS_LOST 0, CRC_ERRORS 0, LENGTH_ERRORS 0, DROPPED_ROTATIONS 0, OVERRUNS 1, READY_ROTATIONS 3, SLICES_DONE 48, BUSY_CYCLES 196521407, LANE_CYCLES 141557760, STALL_LOAD 39019, STALL_DRAIN 3184836, STALL_FLUSH 17940, STALL_INJECT 51721540
    images: 48 complete, 48 compared with the model, 0 pixels differ
    overrun run: 3 of 4 rotations admitted, refused: 9, complete after the overrun was read: 7 8 10
    RESULT PASS

A slice takes 45.5 ms, so rotation 7 had 14 slices done at rotation 9's
index pulse (1,337.5 ms) and rotation 9 was refused. Rotation 10 was
admitted at its own pulse, waited for its last row, and
came out 732.5 ms after its last view with every image equal to the model.
Rotation 8 came out 793.7 ms after its last view, because it started only
when rotation 7 was done, 6.3 ms inside the 800 ms target.

### The injector switched off

`long4` was run from the same simulator without the option
(`NAME=long4 tb/long/run.sh 4`, 4,092 s to rotation 10). Its counters equal
those of `final_100390d` cycle for cycle (`BUSY_CYCLES` 193,910,152,
`STALL_LOAD` 54,999, `STALL_DRAIN` 5,074,969, `STALL_FLUSH` 35,880), with
`STALL_INJECT` 0, a stall of 2.66 %, a worst latency of 543.38 ms and 64 of
64 images equal to the model.

### Checks of the new parts

`tb/long/run.sh check` passes with two new rows that must fail,
`--inject-stall 100` and `--inject-stall -1` (both stop with `FATAL`), and a
new passing row, the mid case with `--inject-stall 20`, whose 4 images equal
the model and whose injector held 19.99 % of ready cycles (2,047 of 10,239;
the phase of the last cycle is left over). The old `bad_overrun` row now
fails on two counts, no overrun and no rotation completed after one.

The injector and its counter sit inside `ifndef SYNTHESIS`, and the new CI
stage `injector` runs `flow/check_injector.py` on the full-size netlist. It
fails if a module, port, cell, cell type or net name contains "inject", and
also when the netlist is missing, cannot be parsed, or has no net of the
issue stage to judge. On the netlist of this tree:

    check_injector: no injector name among 111363 cells and 56924 nets of fbp_top (134 issue-stage nets)
    injector: tests/cases/injector/planted.json rejected as expected (check_injector: FAIL, 1 injector names in tests/cases/injector/planted.json)
    injector: build/injector_missing.json rejected as expected (check_injector: cannot read build/injector_missing.json as a netlist with module fbp_top ([Errno 2] No such file or directory: 'build/injector_missing.json'))

`planted.json` is a small netlist of the issue stage's grant path with one
injector net. A truncated JSON file was also rejected when run by hand. A
netlist synthesized with `SYNTHESIS` undefined for `bp_issue` cannot be
made, because yosys stops at the plusarg (`Can't resolve function name
'\$value$plusargs'`). The synthesized design of this tree has the same
111,363 cells, cell for cell by type and by unit, as commit af1fa18
synthesized from a clean export, and one wire more (`issue_ready`, the
renamed term of the issue condition).

### What these runs do not show

* The check that a rotation completing after the overrun equals the model
  was not seen to fail on a bad image, which would need a third full-length
  run of about an hour. The image comparison it reads is the one that
  `bad_image` shows failing.
* With four rotations the overrun at 24.39 % falls on the last rotation, so
  no rotation is admitted after the refused one in `stall_overrun`. Only
  `stall_overrun_third` shows that, at 27.97 %, and it is not part of
  `make long-run`.
* The measured injected share is printed but not checked against the
  option.

## Release run, commit 5abc686

`make long-run` in the release run (`runs/release_1.0.md`) ran the three
runs side by side from a fresh clone, 5,784 s in all, on the RTL with the
clamp counters, the pipeline stages and the SDRAM clock phase that came in
after the runs above. `long4` repeats `final_100390d` exactly in stall,
latency and images. The overrun run now injects 26.76 %, the setting of
`stall_overrun_third`, because that is the one whose refused rotation is
followed by an admitted one.

| Run | Stall (injected) | Overruns | Worst latency | Last rotation | Images | SDRAM over the run |
|---|---|---|---|---|---|---|
| `long4` | 2.66 % (0) | 0 | 543.38 ms | 24.01 slices/s | 64 of 64 equal | 119.3 MB/s |
| `stall_budget` | 20.99 % (19.06 %) | 0 | 668.32 ms | 24.01 slices/s | 64 of 64 equal | 114.9 MB/s |
| `stall_overrun` | 27.97 % (26.32 %) | 1, rotation 9 refused | 793.71 ms | | 48 of 48 equal | 84.5 MB/s |

```
overrun run: 3 of 4 rotations admitted, refused: 9, complete after the overrun was read: 7 8 10
RESULT PASS
```
