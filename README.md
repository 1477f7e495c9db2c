# berezina-fbp

The production image of a CT reconstruction board. It takes parallel-beam
sinogram rows from the acquisition board over a four-lane LVDS link,
corrects and ramp-filters them, keeps two rotations of filtered rows in
SDR SDRAM, backprojects each 512 x 512 slice with four tile engines of 16
view lanes at 90 MHz, and sends the images over gigabit Ethernet, which
also carries the register bus. The device is an LFE5U-85F, speed grade 8,
CABGA554. All RTL is Verilog-2005.

This is the shipping image. The fan-beam upgrade is a later, second flash
image, and only its sizing is covered here.

## Layout

| Path | Contents |
|---|---|
| `rtl/` | the design, one folder per unit; `rtl/top/fbp_top.v` is the top level |
| `constraints/fbp.lpf` | pins, I/O standards and clocks |
| `model/` | fixed-point model, double-precision reference, phantoms, test vectors, Murphi models |
| `tb/` | unit testbenches, the top-level testbench, the full-length run, simulation models of vendor cells |
| `tests/cases/` | test inputs written by `model/vectors.py`; `tests/mutants.tsv` planted faults |
| `flow/` | synthesis, place and route, pin, timing and utilisation checks |
| `doc/` | specification, interface, design review |
| `runs/` | records of the runs that decided something |

## Commands

| Command | What it runs |
|---|---|
| `make test` | the CI test: lint, model tests, unit testbenches, the top-level testbench, full-size synthesis, packing, pin check, planted faults |
| `make full` | full-size runs outside CI: place and route on four seeds, bitstream, full-length Verilator run, netlist smoke test, four-state run, coverage |
| `make model` | the Murphi models (needs the Debian package rumur) |

`.ci/run` installs what the tests need and runs `make test` stage by stage.
Build output goes to `build/`.

## Status

The figures below come from the runs recorded in `runs/`, on the commits named there.

### Met

| Target | Result | Run |
|---|---|---|
| Model within 0.1 % RMS of full scale against double precision, ellipse phantoms, full size | worst 0.037 % (uniform disc, 481 pixels); the finned phantom 0.021 %; the kernel cut to 513 taps misses (2.60 %) as it must | `runs/model_accuracy.md` |
| RTL bit-exact with the model on reduced geometries, all 64 lanes | small, mid and row768 (768 channels through the 1,024-point filter) cases bit-exact at the top level; filter and backprojector bit-exact in their unit benches up to full size | `runs/top_tb.md`, `runs/filter_ooc.md`, `runs/bp_ooc.md` |
| 24 slices per second at 90 MHz, stall within 21.0 % | 24.00 slices/s delivered, capacity 29.70 slices/s of busy time, stall 2.66 % (drain 2.62 %, load 0.03 %, flush 0.02 %) over four rotations | `runs/long_run.md` (`final4`, commit e2c45e9) |
| Rotation's 16 slices out within 800 ms of its last view | 543.4 ms worst over four rotations | `runs/long_run.md` (`final4`) |
| No overrun with 33 slice areas; overrun counted above the margin | 0 over four rotations; counted at 29.4 % effective stall | `runs/long_run.md` |
| SDRAM traffic about 160 MB/s of 350 usable | 143.9 MB/s measured in steady state; arbiter bounds hold at the upgrade's 265 MB/s | `runs/long_run.md`, `runs/mem_bandwidth.md` |
| Lost or corrupt link drops the rotation and resumes at the next index pulse without a reset | CRC error, missing and repeated frames, lost lock and forwarded-clock loss, each in the top-level bench | `runs/top_tb.md` |
| Each domain's reset alone in mid-traffic, an access in the first cycle after it | link, processing, memory and Ethernet receive resets; R4 and R5 cases | `runs/top_tb.md` |
| Protocols model-checked (slice areas, register bridge replay, memory ordering) | all pass in rumur, each flags its planted bugs | `doc/spec/sequencer.rst`, `doc/spec/memory.rst` |
| Every port has its pin and I/O standard in the planned bank | 84 port bits checked against the package database | `flow/check_pins.py` in CI |
| CI plants faults, one in the constraints and one in the flow | six faults, all caught | `runs/mutants.md` |
| Testbench covers 90 % of the RTL's lines | 93.5 % of 3,628 lines over the 24 top-level scenarios | `runs/top_tb.md` |
| No unknown control output after reset (four-state run) | none, in Icarus on the small case | `runs/top_tb.md` |
| Smoke test on the synthesized netlist | the normal scenario bit-exact on the small-geometry netlist (RTL of 10:54) | `runs/top_tb.md` |
| CI | 8 stages passed in a clean clone with an empty HOME, in 24 to 27 minutes on a loaded machine | `.ci/run` |
| The bitstream packs | `ecppack --compress` on run 2, seed 2: 1.68 MB | `runs/pnr_final.md` |

### Timing at full size

The latest routes are in `runs/pnr_final.md`. On the four seeds of commit
e2c45e9, link_clk (122.7 to 128.0 MHz), rgmii_rxc (147.4 to 202.3 MHz) and the
oscillator clock meet their constraints, hold has no violation (worst slack
317 ps, ideal clock tree), every crossing is inside its bound, and the lane
path meets the period in both its stages on every seed. proc_clk meets 90 MHz
on seed 1 (97.3 MHz) and misses on the other three (68.3 to 89.9 MHz), and
mem_clk misses on all four (98.2 to 107.5 MHz against 125), so the release
timing target is not met. The cause of the mem_clk miss, a start gate that
formed its ready from block RAM read data, is fixed in commit 19f1d8f, whose
route had not finished when these figures were recorded.

### Open

Every missed target, failing test and unbuilt part, with its reason.

| Item | State | Reason |
|---|---|---|
| Every clock met at full size, hold too, on the committed seed and one other | not met: mem_clk 107.5 MHz at best against 125 on every seed; proc_clk met on seed 1 only (commit e2c45e9) | two full-size attempts so far, each with its cause found and fixed (`runs/pnr_run1.md`, `runs/pnr_final.md`); the proc_clk paths are placement-dependent handshakes between units spread across the die |
| Full-length run on the final RTL | passed on commit e2c45e9 (`final4`); the last commit's two register changes were not run at full length | a run takes about 50 minutes |
| Full-length run at the fan-beam upgrade's 265 MB/s (design review R3) | not run | the harness drives the shipping load only; the upgrade load ran in the memory testbench |
| Directed overrun run of design review R2 | run by raising the row rate | forcing the segment responses in Verilator changed the design's results, so no true stall injector was built |
| EBR kept for the fan-beam upgrade | 39 spare against the 40 planned | trigonometric table (4 EBR), packer (2), filter (28 against 26) and correction (26 against 24) |
| Per-unit LUT estimates of the unit table | link 3,029 against 2,500, filter 11,411 against 9,500, network 4,754 against 3,500, sequencer 3,714 against 1,500 | the total, 50,153, is below the 54,300 of the table; the design is not cut or padded to meet unit estimates |
| Hold figures | computed from nextpnr's SDF by `flow/sdf_timing.py` | nextpnr-ecp5 reports no hold, and its SDF gives an ideal clock tree (zero skew) |
| I/O timing budgets (LVDS, SDRAM, RGMII) | worked by hand | part and board figures are assumed; the RGMII receive hold margin is 0.1 ns |
| DELAYF step, gearing start-up order, IDDRX2F bit order | assumed | no vendor document was available; the bit order must be confirmed on the board |
| Accuracy target for every input | holds for a bounded input class | 30 fins of 4 x 400 pixels still give 7.4 % (`doc/spec/fixed_point.rst`, Headroom) |
| Netlist smoke test on the final RTL | passed on the RTL of 10:54 | its Verilator build takes about 50 minutes |
| Slice-area model liveness | replaced by accounting invariants | rumur's liveness pass did not finish in five minutes |
| Crossing reset cycle | checked by randomized simulation only | not model-checked |
| Network corner cases | frames under 64 bytes, IPv4 options and a full receive crossing not tested | time |
| Fan-beam upgrade and flash update | not built | second flash image, outside the shipping image |
| CI time | 24 to 27 minutes against the 20 aimed at | the link unit bench takes about eight minutes |


