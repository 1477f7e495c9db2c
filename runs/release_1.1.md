# Release run 1.1, commit b848bf8

`make full` as one target, from a fresh clone of commit b848bf8 into an
empty build folder (`git clone`, then `make full` in the clone, its log kept
outside the clone), started at 05:01 UTC on 2026-12-22 and ended at 08:02
with `full: all stages passed`. The bitstream stage waited on a third start
of seed 3 (below). A first attempt on commit 73f23e5 is recorded at the end.

Shipping image 1.1 is release 1.0 with the configuration flash writer
(`rtl/flash/flash_writer.v`, register block 0x05000, its own reset domain,
USRMCLK and five bank 8 pins) and nothing else in the RTL. The machine has
15 cores; up to seven bench and synthesis jobs of the fan-beam upgrade
shared it during the run (load average 14 to 21).

## Stages

From `build/full/times.txt`:

| Stage | Result | Wall time |
|---|---|---|
| synthesis | passed | 249 s |
| four-state run | passed | 544 s |
| coverage | passed | 1,718 s |
| netlist smoke test, full geometry (`smoke-full`) | passed | 4,147 s |
| netlist smoke test, small geometry (`smoke`) | passed | 4,265 s |
| full-length runs (three side by side) | passed | 5,727 s |
| place and route, four seeds | passed | 5,867 s (seed 3 stopped, below) |
| timing summary | passed | 2,404 s (it started seed 3 again, below) |
| bitstream | passed | 2,348 s (seed 3 again, then 20 s of packing) |

## Synthesis

55,178 LUTs, 63,519 flops, 170 EBR and 108 multipliers against release
1.0's 54,309, 62,930, 169 and 108 (`flow/unit_utilization.py`). The flash
writer takes 628 LUTs, 373 flops and the page buffer's EBR, and its
register crossing 43 LUTs and 209 flops; both count in the row of
crossings, register decode, clocks and I/O (2,203 LUTs). The link receiver
moved from 3,086 to 3,291 LUTs with the same source, as yosys maps its
training block differently when other modules change.

## Place and route

| Seed | proc_clk (90) | mem_clk (125) | link_clk (100) | rgmii_rxc (125) | clk_25m (25) | Hold with allowance | Result |
|---|---|---|---|---|---|---|---|
| 1 (committed) | 100.2 | 139.7 | 125.5 | 179.0 | 118.1 | 17 ps | pass |
| 2 | 100.2 | 129.8 | 131.2 | 181.2 | 119.1 | 59 ps | pass |
| 3 | | | | | | | stopped in strict legalisation |
| 4 | 105.8 | 141.7 | 117.0 | 190.7 | 121.4 | 59 ps | pass |

From `build/pnr/summary.md`:

```
Seed 1: pass
check_floorplan: 40860 cells checked, 40 outside their region (0 engine block RAMs or multipliers, 0 more than 10 tiles out): PASS
hold  $gbuf$proc_clk  worst slack 317.0 ps  allowance 300 ps  with allowance 17.0 ps  violations 0
cross $gbuf$mem_clk -> $gbuf$link_clk  max 4119.0 ps  bound 8000  ok
path  lane_bank      max 6982.0 ps  bound 11111 ps
path  lane_multiply  max 8292.0 ps  bound 11111 ps
Seed 2: pass
Seed 3: FAIL no log or SDF
Seed 4: pass
Release timing: PASS (committed seed 1 passes, another seed passes)
Aim: not met (seeds failing: 3; committed seed 5 % above proc_clk and mem_clk)
```

The committed seed and seeds 2 and 4 meet every clock, hold with the 300 ps
skew allowance (17 ps at worst, the filter's delay-ring read pointer to a
block RAM address, as in release 1.0), every crossing bound (largest
4.48 ns against 8 ns, mem_clk into link_clk) and the R7 lane path (6.78 to
7.04 ns and 8.26 to 8.33 ns against 11.1 ns), and pass the floorplan check
(31 to 40 cells out). The committed seed is 11.3 % above proc_clk and
11.7 % above mem_clk, so the 5 % part of the aim holds, but seed 3 has no
route, so the aim of every seed is not met. The specification's bar, the
committed seed and one other, is met. The placement of seed 1 is
`runs/release_1.1.png`.

The worst setup paths, from each seed's routed report:

```
seed 1 mem_clk  7.16 ns  core.flash.page.0.0 -> core.flash.shift_out, 2.36 ns routing
seed 2 mem_clk  7.70 ns  core.flash.page.0.0 -> core.flash.shift_out, 2.72 ns routing
seed 4 mem_clk  7.06 ns  core.flash.page.0.0 -> core.flash.shift_out, 2.26 ns routing
seed 1 proc_clk 9.98 ns  core.image_xing.wr_phase -> core.backprojector.packer.gen_payload, 7.37 ns routing
seed 2 proc_clk 9.98 ns  core.link_xing.rd_sees_pending -> core.sequencer.running (enable), 8.13 ns routing
seed 4 proc_clk 9.46 ns  core.link_xing.rd_sees_pending -> core.sequencer.running (enable), 7.61 ns routing
```

The flash writer's page buffer now limits mem_clk on every seed: the block
RAM's unregistered read data goes through the shifter's load multiplexer
into `shift_out`, and two thirds of the path is the block RAM's output
delay. Seed 2 keeps only 3.8 % on mem_clk (129.8 MHz). A register on the
page buffer's output, one more cycle per 32-bit word of a page program,
removes the path. It was found in this run, after the release commit, and
is left for the next closure of both images. Against release 1.0, mem_clk
fell from 148.8 to 153.2 MHz to 129.8 to 141.7 MHz and proc_clk from 97.5
to 108.3 MHz to 100.2 to 105.8 MHz.

Seed 3 hung in strict legalisation, as seed 4 of 5abc686 did: the log
stopped at `Strict legalising 70595 cells...` 14 minutes after the start
and the flow stopped the seed after 30 minutes without growth. The timing
summary and the bitstream targets depend on the `pnr` target, which started
the failed seed again each time, and it hung at the same point both times,
so the timing stage took 2,404 s and the bitstream stage 2,348 s. The flow now keeps a seed that failed on the same inputs from
running again (commit f02fd2b, checked on the silent stand-in).

## Bitstream

`ecppack --compress` on the committed seed 1: 1,773,025 bytes, against
1,751,865 for release 1.0. It is not committed; `make full` writes it to
`build/fbp_top.bit`. The dual-boot flash file needs the fan-beam upgrade's
bitstream as its primary image, so it was not built in this run.

## Full-length runs

All three at full geometry, four rotations back to back, side by side. The
figures are release 1.0's to the hundredth, as the flash writer does not
touch the data path:

| Run | Injected | Stall | Overruns | Worst latency | Images equal to the model |
|---|---|---|---|---|---|
| `long4` | none | 2.66 % | 0 | 543.38 ms | 64 of 64 |
| `stall_budget` | 19.44 % of ready cycles | 20.99 % | 0 | 668.32 ms | 64 of 64 |
| `stall_overrun` | 26.76 % of ready cycles | 27.97 % | 1 (rotation 9 refused) | 793.71 ms | 48 of 48 |

## Other stages

Coverage: 93.7 % of 4,217 RTL lines over the 27 top-level scenarios (the
flash scenario is new), against the 90 % floor. The four-state run watches
the flash pins as well and saw no unknown control output after reset. Both
netlist smoke tests passed (the full-geometry netlist through the table
loads and one view's 16 rows into SDRAM, 6,400 words equal to the model).

## First attempt, commit 73f23e5

The first attempt stopped at `smoke-full` after 92 s: the top-level bench
named a parameter of the flash model by hierarchical reference, and the
netlist builds have no flash model, so the bench did not compile. The bench
now keeps the identification bytes as its own constant (commit b848bf8),
and the run was started again from a fresh clone.
