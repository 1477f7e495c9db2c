# Release run 1.0, commit 5abc686

`make full` as one target, from a fresh clone of commit 5abc686 into an
empty build folder (`git clone`, then `make full` in the clone), started at
21:27 UTC on 2026-12-21 and ended at 23:11 with `full: FAILED`. Every
simulation stage passed. The route chain stopped at its first stage,
because the committed seed (4) never left placement: nextpnr sat in the
static placer's strict legalisation of 69,844 cells for 66 minutes without
writing to its log, and the process was stopped by hand after 78 minutes of
CPU time. The timing stage therefore did not run, and neither did the
bitstream stage. Seeds 1, 2 and 3 routed, and the timing summary was run on
them afterwards by hand, with the Makefile's command, in the same build
folder.

The machine has 15 cores. The stages ran side by side after synthesis, so
the run shared the machine with itself (load average 14 to 20) and, for its
first 19 minutes, with a CI run.

## Stages

From `build/full/times.txt`:

| Stage | Result | Wall time |
|---|---|---|
| synthesis | passed | 254 s |
| four-state run | passed | 545 s |
| coverage | passed | 1,759 s |
| netlist smoke test, full geometry (`smoke-full`) | passed | 4,546 s |
| netlist smoke test, small geometry (`smoke`) | passed | 4,592 s |
| full-length runs (three side by side) | passed | 5,784 s |
| place and route, four seeds | FAILED (seed 4 stopped in placement) | 5,987 s |
| timing summary | not run by the target | |
| bitstream | not run by the target | |

## Synthesis

54,640 LUTs, 62,930 flops, 169 EBR and 108 multipliers
(`flow/unit_utilization.py`), against 54,300, 144 and 103 in the unit
table. nextpnr packs the design into 169 of 208 block RAMs, 108 of 156
multipliers and 84 of 365 I/O, the same on every seed.

## Place and route

| Seed | proc_clk (90) | mem_clk (125) | link_clk (100) | rgmii_rxc (125) | clk_25m (25) | Hold with allowance | Result |
|---|---|---|---|---|---|---|---|
| 1 | 100.2 | 147.5 | 119.6 | 196.7 | 125.0 | 59 ps | pass |
| 2 | 106.5 | 139.0 | 126.0 | 206.9 | 114.8 | -37 ps | fail, hold |
| 3 | 102.1 | 150.3 | 116.5 | 196.6 | 128.3 | 17 ps | pass |
| 4 | | | | | | | no placement |

From `python3 flow/summary.py --pnr build/pnr --seeds "1 2 3 4" --committed 4 --markdown build/pnr/summary.md`, run by hand after the target stopped:

```
Seed 1: pass
Seed 2: FAIL
hold  $gbuf$proc_clk   worst slack 263.0 ps  allowance 300 ps  with allowance -37.0 ps  violations 4
      path core.filter.forward.g_pair[2].stage.g_delay1.delay1.g_ram.pointer_TREL -> ...g_ram.mem.0.6$DPRA (3 arcs)
Seed 3: pass
Seed 4: FAIL no log or SDF
Release timing: FAIL (committed seed 4 fails, another seed passes, hold with skew allowance not met on every seed)
```

Every clock meets its target on the three routed seeds, with at least
11.3 % of margin on proc_clk and 11.2 % on mem_clk, so the aim of 5 % above
both fast clocks is met on every seed that routed. Every crossing is inside
its bound on the three (largest 4.95 ns, mem_clk into link_clk, against
8 ns), the lane path of design review R7 is at most 6.99 ns from bank to
register and 8.25 ns from register to product against 11.1 ns, and the
floorplan check passes on each (39 to 87 cells outside their regions, none
of them an engine block RAM or multiplier and none more than 10 tiles out).

Seed 2 misses hold only with the assumed 300 ps clock skew allowance, on
the write address of a distributed RAM in the filter's forward transform
(raw slack 263 ps). The allowance is an assumed figure (`doc/spec/clocks.rst`),
and the rule that every seed meets hold with it is stricter than the
specification's, which asks it of the committed seed and one other.

The worst setup paths are now inside units and short of logic:

```
seed 1 mem_clk  6.78 ns  core.network.bridge.resp_done -> core.network.parser.index CE, 5.49 ns routing
seed 1 proc_clk 9.98 ns  core.link_xing.rd_pending -> core.sequencer.newly_bad, 8.07 ns routing
seed 3 mem_clk  6.65 ns  mem_reset.rst -> core.row_xing.rd_avail, 5.36 ns routing
seed 3 proc_clk 9.80 ns  core.link_xing.rd_sees_pending -> core.sequencer.event_data, 8.02 ns routing
```

Against run 7 (commit 100390d, no floorplan):

| Seed | proc_clk, run 7 -> release | mem_clk, run 7 -> release |
|---|---|---|
| 1 | 91.6 -> 100.2 | 134.3 -> 147.5 |
| 2 | 82.2 -> 106.5 | 117.2 -> 139.0 |
| 3 | 93.5 -> 102.1 | 103.8 -> 150.3 |
| 4 | 94.3 -> no placement | 150.6 -> no placement |

### Seed 4

Seed 4 ran 840 iterations of the static placer's spreading (the other
seeds and run 10's seed 4 about 680) and then started
`Strict legalising 69844 cells...`, after which its log did not change from
21:49 to 22:55. The stack of the stopped process has no symbols, so the
cell it was trying to place is not known. The legaliser searches around a
cell's present location, and with region constraints it can fail to bring a
cell that the spreading left far outside its region back in. The same
netlist with the same floorplan placed in 72 to 76 minutes on seeds 1 and 4
of run 10 and on seeds 1 to 3 here. No fix was tried in this run.

## Bitstream

The target packed none. By hand, `ecppack --compress build/pnr/seed3/fbp_top.config`
packed seed 3 into a 1,750,002-byte bitstream in 6 s. It is not committed.

## Full-length runs

All three at full geometry, four rotations back to back, one Verilator thread
each, side by side (`make long-run`, `runs/long_run.md`):

| Run | Injected | Stall | Overruns | Worst latency | Slices per second, last rotation | Images equal to the model | SDRAM |
|---|---|---|---|---|---|---|---|
| `long4` | none | 2.66 % | 0 | 543.38 ms | 24.01 | 64 of 64 | 119.3 MB/s |
| `stall_budget` | 19.44 % of ready cycles | 20.99 % (21.00 % and 20.98 % in the last two rotations) | 0 | 668.32 ms | 24.01 | 64 of 64 | 114.9 MB/s |
| `stall_overrun` | 26.76 % of ready cycles | 27.97 % | 1 (rotation 9 refused) | 793.71 ms | | 48 of 48 | 84.5 MB/s |

In `stall_overrun` the overrun refuses rotation 9 at its index pulse, and
rotations 7, 8 and 10 complete after the overrun is read, each equal to the
model. The SDRAM models found no timing violation in any run.

## Simulations

| Stage | Result |
|---|---|
| coverage | 27 runs passed (the 26 CI scenarios and the coverage judgement): 93.8 % of 3,984 RTL lines, every unit at 89.6 % (network) or more |
| four-state run | the normal scenario in Icarus, no unknown control output after reset |
| `smoke` | the normal scenario on the small-geometry netlist, bit-exact |
| `smoke-full` | the shipping netlist at full geometry: reset, ARP, register reads and writes, the three table loads, one view's 16 rows into SDRAM, all 6,400 stored words equal to the model's; build 2,510 s, run 2,006 s for 7 ms simulated |

## What failed or went unchecked

- The committed seed did not place, so the release rule (the committed seed
  and one other) is not met on this run, and the route chain stopped before
  its timing and bitstream stages.
- Seed 2 misses hold by 37 ps with the assumed allowance.
- No CI ran on this clone; CI passed on a separate clean clone of the same
  commit with an empty HOME in 18.8 minutes while this run used the machine.

## Placement

![placement, release run, seed 3](release_1.0.png)

Seed 3, since the committed seed has no placement. Colours as in
`runs/pnr_run2.md`, with the floorplan's regions outlined.
