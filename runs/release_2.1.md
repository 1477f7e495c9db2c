# Release run 2.1, commit f031add

`make full` as one target, from a fresh clone of commit f031add into an
empty build folder (`git clone`, then `make full` in the clone, its log
kept outside the clone), started at 07:20 UTC on 2026-12-24 and ended at
08:45 with `full: all stages passed`. It built and checked both images, shipping image 1.2
and the fan-beam upgrade, and the dual-boot flash file from their
bitstreams. A first attempt on commit 5e9675f is recorded at the end.

Shipping image 1.2 is 1.1 with three mends at the register and image
ports, which the upgrade shares:

- The memory unit and the link answer an error with 3 in `reg_rdata[1:0]`,
  so the bridge reports writes to their read-only registers and accesses to
  their holes as 0x0003_nnnn. They gave 0, which the bridge took for a
  domain in reset (0x0001_nnnn).
- The image sender samples `HOST_MAC`, `HOST_IP` and `HOST_PORT` when it
  takes an image, and sends every packet of that image there. The
  transmitter took them live for every packet.
- Each domain has its own reset pulse counter, started by its own request's
  response. A request taken while another domain's pulse ran waited for
  that pulse to end and was not shown in `RESET_STATUS`.

Each mend has unit-bench and top-level tests that fail on commit cb98a69
and pass on this one (`doc/verification.rst`, `doc/spec/network.rst`).
The proofs that the units at `FANBEAM = 0` equal release 1.0's memory
unit and the main line's other units now apply the same mends to those
bases first (`tb/mem/shipping_mend.patch`, `tb/top/shipping_mend.patch`).

The machine has 15 cores. No other job shared it during the run except
one proof of the top-level units (`make top-equiv` in the working tree,
07:20 to 07:35).

## Stages

From `build/full/times.txt`:

| Stage | Result | Wall time |
|---|---|---|
| synthesis, shipping image | passed | 105 s |
| synthesis, upgrade | passed | 125 s |
| four-state run | passed | 151 s |
| coverage | passed | 1,013 s |
| memory unit proof at `FANBEAM = 0` | passed | 29 s |
| top-level proofs at `FANBEAM = 0` | passed | 700 s |
| netlist smoke test, full geometry | passed | 2,292 s |
| netlist smoke test, small geometry | passed | 2,578 s |
| shipping full-length runs (three side by side) | passed | 2,423 s |
| shipping place and route, four seeds | passed | 2,569 s (seeds 1 and 3 stopped, below) |
| shipping timing summary, bitstream | passed | 41 s, 15 s |
| upgrade place and route, four seeds | passed | 2,318 s |
| upgrade timing summary, bitstream | passed | 60 s, 14 s |
| every shipping scenario on the upgrade in parallel mode | passed, 36 of 36 | 532 s |
| fan-beam scenarios | passed, 18 of 18 | 791 s |
| upgrade full-length runs (three side by side) | passed | 2,566 s |
| upgrade netlist smoke test | passed | 2,193 s |
| dual-boot flash file | passed | 13 s |

## Synthesis

| Image | LUTs | Flops | EBR | Multipliers |
|---|---|---|---|---|
| shipping image 1.2 | 55,108 | 63,654 | 170 | 108 |
| fan-beam upgrade (LUT4s alone) | 55,641 | 63,136 | 195 | 110 |

Both netlists are those of an early run of commit d8b589a byte for byte
(SHA-1 of `fbp_top.json`), so this run's place and route repeats that
run's seeds. The mends add 135 flops to each image, the image
destination register (96) and the pulse counters (39 more than the one
counter and its armed flag). The LUT counts moved by -130 (shipping,
55,238 in release 2.0) and +89 (upgrade), within the spread that yosys
shows on unchanged units (the link receiver moved by 205 LUTs with its
source unchanged, `runs/release_1.1.md`). The upgrade adds 6,335 LUTs
to release 1.0 with both mapped to LUT4s alone (`make synth-fan`), against
the cap of 5,400 (6,246 in release 2.0).

## Place and route, shipping image 1.2

| Seed | proc_clk (90) | mem_clk (125) | link_clk (100) | rgmii_rxc (125) | clk_25m (25) | Hold with allowance | Result |
|---|---|---|---|---|---|---|---|
| 1 | | | | | | | stopped in strict legalisation |
| 2 | 99.4 | 128.8 | 132.2 | 173.8 | 130.4 | 17 ps | pass |
| 3 | | | | | | | stopped in strict legalisation |
| 4 (committed) | 101.4 | 135.9 | 126.3 | 195.2 | 124.8 | 17 ps | pass |

```
Seed 1: FAIL no log or SDF
Seed 2: pass
check_floorplan: 40935 cells checked, 71 outside their region (0 engine block RAMs or multipliers, 0 more than 10 tiles out): PASS
Seed 3: FAIL no log or SDF
Seed 4: pass
check_floorplan: 40935 cells checked, 50 outside their region (0 engine block RAMs or multipliers, 0 more than 10 tiles out): PASS
Release timing: PASS (committed seed 4 passes, another seed passes)
Aim: not met (seeds failing: 1 3; committed seed 5 % above proc_clk and mem_clk)
```

Seeds 2 and 4 meet every clock, hold with the 300 ps allowance (17 ps at
worst, a flop to a block RAM address), every crossing (4.83 ns at most,
mem_clk into link_clk, against 8 ns), the lane path (bank to register
6.54 ns, register to product 8.27 ns at most, against 11.1 ns) and the
floorplan check. Seeds 1 and 3 sat in the static placer's strict
legalisation (`Strict legalising 70716 cells...` the last line of the
log), and the flow stopped each after 30 minutes without log growth. The
committed seed 4 is 12.7 % above proc_clk and 8.7 % above mem_clk. The bar
is met; the aim is not, because two seeds never placed. The placement of
seed 4 is `runs/release_2.1.png`.

### The strict legalisation hang and the LUT4 mapping

The hang has now stopped one shipping seed in each release and two in
this one, and no seed of the upgrade since the upgrade has been mapped to
LUT4s alone. In nextpnr's static placer a cell with relative placement (a
carry chain or a PFU multiplexer tree and its LUTs) is seated only where
its whole cluster fits inside its region without ripping up another
cluster, and the search for that site has no bound. The shipping netlist
carries 7,946 PFUMX and 2,284 L6MUX21, each fixing its LUTs in one slice.

To test that cause, the same RTL was synthesized with
`SYNTH_WIDELUT=-nowidelut` and placed on the same four seeds with the
same floorplan (probe run outside `make full`, commit d8b589a with the
image sender's header comment one line longer):

| Seed | proc_clk (90) | mem_clk (125) | Result |
|---|---|---|---|
| 1 | 98.5 | 117.0 | misses mem_clk (flash register crossing to the writer's decode), one cell more than 10 tiles out of its region |
| 2 | 103.1 | 136.9 | pass |
| 3 | 101.3 | 140.1 | pass |
| 4 | 94.9 | 126.4 | pass |

Every seed left strict legalisation, including seeds 1 and 3, which hang
with the PFU multiplexers, and the design took 50,252 LUT4 sites against
55,349. The probe supports the cause but does not meet the aim either,
since seed 1 misses mem_clk and the floorplan check, so the release keeps
the shipping mapping and its measured seeds. The placement of probe
seed 3 is `runs/shipping_lut4_seed3.png`.

## Place and route, fan-beam upgrade

| Seed | proc_clk (90) | mem_clk (125) | link_clk (100) | rgmii_rxc (125) | clk_25m (25) | Hold with allowance | Result |
|---|---|---|---|---|---|---|---|
| 1 | 93.3 | 132.0 | 122.5 | 199.2 | 133.6 | 17 ps | pass |
| 2 | 94.1 | 128.1 | 123.4 | 195.9 | 123.3 | 59 ps | pass |
| 3 (committed) | 97.3 | 129.5 | 122.7 | 183.3 | 116.8 | 17 ps | pass |
| 4 | 94.0 | 127.3 | 132.0 | 198.1 | 116.7 | 59 ps | pass |

```
Seed 1: pass
check_floorplan: 46837 cells checked, 56 outside their region (0 engine block RAMs or multipliers, 0 more than 10 tiles out): PASS
Seed 2: pass
check_floorplan: 46837 cells checked, 25 outside their region (0 engine block RAMs or multipliers, 0 more than 10 tiles out): PASS
Seed 3: pass
check_floorplan: 46837 cells checked, 41 outside their region (0 engine block RAMs or multipliers, 0 more than 10 tiles out): PASS
Seed 4: pass
check_floorplan: 46837 cells checked, 51 outside their region (0 engine block RAMs or multipliers, 0 more than 10 tiles out): PASS
Release timing: PASS (committed seed 3 passes, another seed passes)
Aim: not met (every seed passes; committed seed below 5 % margin: $glbnet$mem_clk 129.5 MHz)
```

The upgrade is placed with the gather-control region of run V11
(`constraints/floorplan_fanbeam_gather.py`, now the default). Every seed
meets every clock, hold with the allowance (17 ps at worst), every
crossing of the image (4.75 ns at most, mem_clk into link_clk; the four
fan-beam crossings 1.89 ns at most), the lane path in its three stages
(6.71, 4.10 and 5.67 ns at most against 11.1 ns) and the floorplan check.
The committed seed 3 is 8.1 % above proc_clk and 3.6 % above mem_clk, and
no seed is 5 % above both (seed 1: 3.7 % and 5.6 %). As in run V11,
mem_clk is limited by the flash writer's page read and register decode,
which the mends leave alone. The bar is met, the aim is not. The
placement of seed 3 is `runs/release_2.1_fanbeam.png`.

## Bitstreams and flash file

`ecppack --compress` on each committed seed: 1,773,522 bytes for the
shipping image and 1,809,087 for the upgrade. The flash file is built by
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
`build/flash.bin`. No bitstream was loaded into a device.

## Full-length runs

Each at full geometry, four rotations back to back. Every figure equals
that of release 2.0 to the last digit printed, as the mends act only on
register accesses, a destination written during an image and overlapping
resets, none of which these runs do.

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
take 53.1 MB/s and gathers 45.9 MB/s, with 664.0 words gathered a
parallel row. No SDRAM timing check fired.

## Other stages

Coverage: 93.7 % of 5,764 RTL lines over 37 top-level scenarios (floor
90 %). The four-state run of the small case saw no unknown control output
after reset. The small-geometry netlist smoke test was bit-exact; the
shipping netlist at full geometry went through the table loads and one
view's 16 rows into SDRAM, 6,400 words equal to the model; the upgrade's
netlist with the fan narrowed to s = 8 wrote 17 fan views and the first
parallel view's 16 rows, 6,400 gathered words, equal to the model. The memory unit and the shipping units
at `FANBEAM = 0` were proved equal to their bases with the mends applied.
Every scenario of the CI table, the new ones included, passed on the
upgrade build (36 of 36, the shipping ones in parallel mode), and the
fan-beam table 18 of 18.

The release target does not run the Murphi models, the planted faults or
the unit benches. The planted faults and unit benches ran in CI on
5e9675f, whose RTL and benches are those of this commit (11 of 11 stages
in 1,357 s in a clean clone with an empty HOME, beside the first
attempt). The Murphi models (`make model`, rumur v2025.02.02) passed on
5e9675f beside the first attempt, seven runs, and `make -C model/murphi
bad` reported every planted bug (16 runs); the model files are unchanged
since. The models do not contain the RTL. The bridge model's rule of one
pulse per executed reset write is what each domain's counter now keeps,
and the model was not changed for the counters.

## First attempt, commit 5e9675f

`make full` from a fresh clone of 5e9675f started at 06:30 UTC. Synthesis
(the same two netlists), the four-state run, coverage (93.7 % of 5,764
lines) and the memory unit proof passed. The top-level proof failed in
800 s:

```
equiv: rtl/net/net_image.v differs from b848bf8 but is not compared
```

`tb/top/shipping_mend.patch` had been taken from the working tree before
the image sender's header comment was rewrapped, so the patched base
differed from the committed file in comment lines only. The proof's own
check that every file it does not compare is unchanged caught it. The
patch was taken again from the committed RTL (commit f031add), and the
run was stopped at 07:20 with its routes unfinished, since any stage that
fails makes the release run fail. Its place and route had reached the
same points as the early run of the same netlists (shipping seeds 1 and 3
in strict legalisation). CI passed on 5e9675f beside it, 11 of 11 stages
in 1,357 s.
