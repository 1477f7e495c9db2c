# Release run 2.0, commit bb1f765

`make full` as one target, from a fresh clone of commit bb1f765 into an
empty build folder (`git clone`, then `make full` in the clone, its log
kept outside the clone), started at 13:36 UTC on 2026-12-23 and ended at
15:05 with `full: all stages passed`. It built and checked both images,
shipping image 1.1 and the fan-beam upgrade, and the dual-boot flash file
from their bitstreams. Two earlier attempts on the same day are recorded
at the end.

The machine has 15 cores. Up to four place-and-route processes of run V10
(`runs/fanbeam_closure.md`) shared it during the first 45 minutes (load
average 12 to 20).

## Stages

From `build/full/times.txt`:

| Stage | Result | Wall time |
|---|---|---|
| synthesis, shipping image | passed | 94 s |
| synthesis, upgrade | passed | 115 s |
| four-state run | passed | 203 s |
| coverage | passed | 1,014 s |
| memory unit proof at `FANBEAM = 0` | passed | 63 s |
| top-level proofs at `FANBEAM = 0` | passed | 798 s |
| netlist smoke test, small geometry | passed | 2,793 s |
| netlist smoke test, full geometry | passed | 2,515 s |
| shipping full-length runs (three side by side) | passed | 2,632 s |
| shipping place and route, four seeds | passed | 3,301 s (seed 2 stopped, below) |
| shipping timing summary, bitstream | passed | 48 s, 15 s |
| upgrade place and route, four seeds | passed | 2,480 s |
| upgrade timing summary, bitstream | passed | 73 s, 17 s |
| every shipping scenario on the upgrade in parallel mode | passed, 30 of 30 | 509 s |
| fan-beam scenarios | passed, 17 of 17 | 684 s |
| upgrade full-length runs (three side by side) | passed | 2,580 s |
| upgrade netlist smoke test | passed | 1,996 s |
| dual-boot flash file | passed | 11 s |

## Synthesis

The shipping netlist is that of commit 7f86e38 byte for byte, and the
upgrade's that of c7a5ffb (SHA-1 of `fbp_top.json` compared).

| Image | LUTs | Flops | EBR | Multipliers |
|---|---|---|---|---|
| shipping image 1.1 | 55,238 | 63,519 | 170 | 108 |
| fan-beam upgrade (LUT4s alone) | 55,552 | 63,001 | 195 | 110 |

The upgrade adds 6,246 LUTs to release 1.0 against the cap of 5,400 with
both mapped to LUT4s alone (`make synth-fan`, `runs/fanbeam_area.md`).

## Place and route, shipping image 1.1

| Seed | proc_clk (90) | mem_clk (125) | link_clk (100) | rgmii_rxc (125) | clk_25m (25) | Hold with allowance | Result |
|---|---|---|---|---|---|---|---|
| 1 (committed) | 102.0 | 129.6 | 113.8 | 197.2 | 123.8 | 17 ps | pass |
| 2 | | | | | | | stopped in strict legalisation |
| 3 | 105.7 | 131.9 | 130.7 | 186.2 | 122.7 | 59 ps | pass |
| 4 | 105.1 | 129.8 | 127.9 | 195.7 | 118.4 | 59 ps | floorplan check fails |

```
Seed 1: pass
check_floorplan: 40920 cells checked, 64 outside their region (0 engine block RAMs or multipliers, 0 more than 10 tiles out): PASS
Seed 2: FAIL no log or SDF
Seed 3: pass
Seed 4: FAIL check_floorplan: 40920 cells checked, 58 outside their region (1 engine block RAMs or multipliers, 0 more than 10 tiles out): FAIL
Release timing: PASS (committed seed 1 passes, another seed passes)
Aim: not met (seeds failing: 2 4; committed seed below 5 % margin: $glbnet$mem_clk 129.6 MHz)
```

Seeds 1 and 3 meet every clock, hold with the 300 ps allowance (17 ps at
worst, the filter's delay-ring read pointer to a block RAM address),
every crossing (4.69 ns at most, mem_clk into link_clk, against 8 ns) and
the lane path (bank to register 6.64 ns, register to product 8.45 ns at
most, against 11.1 ns). Seed 4 meets every clock but one block RAM or
multiplier of tile engine 1 lies outside its region. Seed 2 sat in
strict legalisation and the flow stopped it after 30 minutes without log
growth, as on the same netlist in run S8. The committed seed is 13.3 %
above proc_clk and 3.7 % above mem_clk, where the flash writer's page
buffer read into its shifter limits it (`runs/release_1.1.md`). The bar
(the committed seed and one other) is met, the aim is not. The placement
of seed 1 is `runs/release_2.0.png`.

## Place and route, fan-beam upgrade

| Seed | proc_clk (90) | mem_clk (125) | link_clk (100) | rgmii_rxc (125) | clk_25m (25) | Hold with allowance | Result |
|---|---|---|---|---|---|---|---|
| 1 | 92.8 | 126.0 | 123.8 | 197.6 | 126.9 | 59 ps | pass |
| 2 | 91.6 | 134.7 | 115.1 | 194.6 | 119.6 | 59 ps | floorplan check fails |
| 3 (committed) | 101.1 | 137.9 | 115.0 | 174.3 | 122.6 | 17 ps | pass |
| 4 | 85.1 | 136.8 | 114.0 | 200.6 | 119.6 | 59 ps | misses proc_clk |

```
Seed 1: pass
Seed 2: FAIL check_floorplan: 44725 cells checked, 33 outside their region (0 engine block RAMs or multipliers, 1 more than 10 tiles out): FAIL
Seed 3: pass
check_floorplan: 44725 cells checked, 24 outside their region (0 engine block RAMs or multipliers, 0 more than 10 tiles out): PASS
Seed 4: FAIL
Release timing: PASS (committed seed 3 passes, another seed passes)
Aim: not met (seeds failing: 2 4; committed seed 5 % above proc_clk and mem_clk)
```

Seeds 1 and 3 meet every clock, hold with the allowance (17 ps at worst,
a lane's control register to its bank address), every crossing of the
image (5.21 ns at most over the four seeds, mem_clk into link_clk; the
four fan-beam crossings 1.97 ns at most, `doc/spec/clocks.rst`) and the
lane path in its three stages (6.95, 4.04 and 5.37 ns at most against
11.1 ns). The committed seed is 12.3 % above proc_clk and 10.3 % above
mem_clk. The bar is met. The aim is not: seed 2 leaves one flop of the
side values' delay line 11 tiles out of the loader region, and seed 4
misses proc_clk at 85.1 MHz. The limit and the attempt that followed
(run V10) are in `runs/fanbeam_closure.md`. The placement of seed 3 is
`runs/release_2.0_fanbeam.png`.

## Bitstreams and flash file

`ecppack --compress` on each committed seed: 1,769,716 bytes for the
shipping image and 1,806,740 for the upgrade. The flash file is built by
`flow/flash_image.sh` with the shipping image as golden and the upgrade
as primary, and read back by `flow/check_flash.py`:

```
check_flash: primary image: 0x000100 .. 0x2450d6, IDCODE 0x41113043, control register 0 0x40100000, next boot 0x400000
check_flash: golden image: 0x400100 .. 0x636e78, IDCODE 0x41113043, control register 0 0x40100000, next boot 0x000000
check_flash: jump sector: 0xffff00, jump to 0x400000
check_flash: build/flash.bin holds the dual-boot layout
```

Neither bitstream nor the flash file is committed; `make full` writes
them to `build/fbp_top.bit`, `build/fanbeam/fbp_top.bit` and
`build/flash.bin`. No bitstream was loaded into a device, and the
fallback to the golden image is the device's configuration logic, not
exercised on hardware.

## Full-length runs

Each at full geometry, four rotations back to back.

| Image | Run | Injected | Stall | Overruns | Worst latency | Images equal to the model |
|---|---|---|---|---|---|---|
| shipping | `long4` | none | 2.66 % | 0 | 543.38 ms | 64 of 64 |
| shipping | `stall_budget` | 19.44 % | 20.99 % | 0 | 668.32 ms | 64 of 64 |
| shipping | `stall_overrun` | 26.76 % | 27.97 % | 1 (rotation 9 refused) | 793.71 ms | 48 of 48 |
| upgrade | `fan_long4` | none | 3.42 % (3.68 % in rotations 8 and 9) | 0 | 549.78 ms | 64 of 64 |
| upgrade | `fan_stall_budget` | 18.75 % | 20.82 % (20.98 % in rotations 8 and 9) | 0 | 668.47 ms | 64 of 64 |
| upgrade | `fan_stall_overrun` | 26.76 % | 28.12 % | 1 (rotation 9 refused) | 798.58 ms | 48 of 48 |

Both images deliver 24.00 slices/s in the steady rotations. SDRAM
traffic in the steady state (rotations 8 and 9) is 143.8 MB/s for the
shipping image and 242.8 MB/s for the upgrade, of which fan-row writes
take 53.1 MB/s and gathers 45.9 MB/s. The upgrade gathers 664.0 words a
parallel row, and each rotation's last parallel view leaves 0.086 ms
after its last fan view is written. No SDRAM timing check fired. The
figures equal those of the attempt on 7f86e38 and of
`runs/fanbeam_long_run.md`, as the writer's fix does not act in a run
that sets the mode once.

## Other stages

Coverage: 92.6 % of 5,756 RTL lines over 31 top-level scenarios (floor
90 %). The four-state run of the small case saw no unknown control output
after reset. The small-geometry netlist smoke test was bit-exact; the
shipping netlist at full geometry went through the table loads and one
view's 16 rows into SDRAM, 6,400 words equal to the model; the upgrade's
netlist with the fan narrowed to s = 8 wrote 17 fan views and the first
parallel view's 16 rows, 6,400 gathered words, equal to the model. The
memory unit and the shipping units at `FANBEAM = 0` were proved equal to
release 1.0's and 1.1's.

The release target does not run the Murphi models, the planted faults or
the unit benches. The planted faults and unit benches run in CI. The
Murphi models (`make model`, rumur v2025.02.02 from the distribution) passed on
commit 082fd97, which has the RTL of bb1f765, outside the release run:
seven runs of the slice-area, register bridge, memory ordering and ring
models, and `make -C model/murphi bad`, in which every planted bug was
reported (16 runs).

## Earlier attempts

### Commit 7f86e38, every stage passed

`make full` from a fresh clone of 7f86e38 ran from 11:39 to 13:00 UTC the
same day and ended with `full: all stages passed` (wall times below). Both
images met the release rule: the shipping image on seeds 1 and 3 as in
this run, the upgrade on all four seeds with committed seed 2 at proc_clk
95.7 MHz and mem_clk 134.8 MHz, which also met the aim (seeds 1 to 4:
proc_clk 90.9, 95.7, 93.2 and 96.2 MHz, mem_clk 133.0, 134.8, 129.7 and
131.2 MHz, the figures of trial run V9a on the same netlist). Its
full-length runs, smoke tests, fan-beam scenarios (17 of 17), parallel-mode
scenarios (30 of 30) and the flash file passed with the figures of this
run. CI passed on it, 11 of 11 stages in 791 s, in a clean clone with an
empty HOME beside the release run.

It was not declared a release because of a fault found beside it: the
fan-row writer kept the last run's positions when `MODE` was set again
without a reset (`runs/fanbeam_top.md`, Mode switch without a reset). The
fix (commit a0d6e1f) changes the upgrade's netlist and leaves the shipping
netlist byte for byte the same.

| Stage | 7f86e38 |
|---|---|
| synthesis, shipping and upgrade | 93 s, 106 s |
| four-state run | 162 s |
| coverage | 901 s |
| memory unit and top-level proofs | 18 s, 543 s |
| netlist smoke tests, small and full geometry | 2,122 s, 2,078 s |
| shipping full-length runs | 2,192 s |
| shipping place and route, timing, bitstream | 2,609 s, 44 s, 15 s |
| upgrade place and route, timing, bitstream | 2,257 s, 53 s, 13 s |
| parallel-mode scenarios, fan-beam scenarios | 456 s, 663 s |
| upgrade full-length runs, netlist smoke test | 2,328 s, 2,024 s |
| flash file | 11 s |

### Commit c7a5ffb, stopped

The second attempt, on c7a5ffb with the writer's fix and the host's
512-word rule, started at 12:58. On the new upgrade netlist committed seed
2 met every clock (proc_clk 91.6 MHz, mem_clk 134.7 MHz) but failed the
floorplan check with one flop of the side values' delay line 11 tiles out
of the loader region, one more than the check allows:

```
outside  core.backprojector.side_pipe[9]_TRELLIS_FF_Q_9  region loader  at X41/Y81, 11 tiles out
check_floorplan: 44725 cells checked, 33 outside their region (0 engine block RAMs or multipliers, 1 more than 10 tiles out): FAIL
```

Seeds 1 and 3 passed every check (proc_clk 92.8 and 101.1 MHz, mem_clk
126.0 and 137.9 MHz), and seed 4 left placement with an estimate of
58.5 MHz on proc_clk and was still routing after 33 minutes. The timing
stage with seed 2 committed would have failed, so the run was stopped at
13:34 and seed 3, which passed every check with the widest margins
(`flow/summary.py --committed 3`: hold 17 ps with the allowance, crossings
4.85 ns at most, lane path 6.95 ns at most), was committed for the upgrade
(commit bb1f765). The netlists of bb1f765 are those of c7a5ffb byte for
byte. CI on c7a5ffb passed 10 of 11 stages: `pack` failed because two
stages synthesized side by side (fixed in 192a69f, see the CI note).

## CI

`.ci/run` in clean clones with an empty HOME:

| Commit | Result | Wall time | Beside it |
|---|---|---|---|
| 7f86e38 | 11 of 11 | 13.2 min | the first release attempt |
| c7a5ffb | 10 of 11, `pack` failed | 14.8 min | the second release attempt |
| 082fd97 (records of this run) | 11 of 11 | 9.4 min | the Murphi models |
| 817c8de (floorplan variants of runs V10 and V11) | 11 of 11 | 10.5 min | nothing |

On c7a5ffb the `pack` and `pins` stages, started side by side after
synthesis, both found the synthesis stamp changed and synthesized again,
and `pack` failed on the stamp's rename. `flow/synth.sh` rewrote its
mapping file before every check, and a stage hashing it while another
truncated it saw it empty (a shell loop read it empty 71 times in 2,000).
The file is now replaced by rename (commit 192a69f).
