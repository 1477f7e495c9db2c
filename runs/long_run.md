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
* The stall injector is a raised row rate, not a hold-off of the segment responses or
  of the SDRAM, for the reasons in the table above.
* The top-level `make long-run` target runs `tb/top/run.sh full` into `build/long`, not
  `tb/long/run.sh`, so it does not run this harness.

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
