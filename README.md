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
`make full` stops at its timing stage when the committed seed and one other
do not both meet every clock, so the later stages then run only by name.
Build output goes to `build/`.

## Status

The RTL of these figures is commit 100390d. Each figure names its run in
`runs/`, and runs on earlier commits say so.

### Met

| Target | Result | Run |
|---|---|---|
| Model within 0.1 % RMS of full scale against double precision, ellipse phantoms, full size | worst 0.037 % (uniform disc, 481 pixels); the finned phantom 0.021 %; the kernel cut to 513 taps misses (2.60 %) as it must | `runs/model_accuracy.md` |
| RTL bit-exact with the model on reduced geometries, all 64 lanes | small, mid and row768 (768 channels through the 1,024-point filter) cases bit-exact at the top level, 24 of 24 scenarios passed; filter and backprojector bit-exact in their unit benches up to full size | `runs/top_tb.md` |
| 24 slices per second at 90 MHz, stall within 21.0 % | 24.01 slices/s delivered in the last rotation, capacity 29.70 slices/s of busy time, stall 2.66 % (drain 2.62 %, load 0.03 %, flush 0.02 %) over four rotations, all 64 images equal to the model | `runs/long_run.md` (`final_100390d`) |
| Rotation's 16 slices out within 800 ms of its last view | 543.38 ms worst over four rotations | `runs/long_run.md` (`final_100390d`) |
| No overrun with 33 slice areas | 0 over four rotations | `runs/long_run.md` (`final_100390d`) |
| Overrun counted when the backprojector falls behind (design review R2) | counted at a 29.4 % effective stall with the row rate raised, and with the backprojector starved of segments (load wait 30.18 %, no row lost, images equal to the model) on commit e724b92's RTL | `runs/long_run.md` (`overrun_rate`, `r2_window12`) |
| SDRAM traffic about 160 MB/s of 350 usable | 143.9 MB/s measured in steady state; arbiter bounds hold at the upgrade's 265 MB/s in the memory testbench | `runs/long_run.md`, `runs/mem_bandwidth.md` |
| Lost or corrupt link drops the rotation and resumes at the next index pulse without a reset | CRC error, missing and repeated frames, lost lock and forwarded-clock loss, each in the top-level bench | `runs/top_tb.md` |
| Each domain's reset alone in mid-traffic, an access in the first cycle after it | link, processing, memory and Ethernet receive resets; R4 and R5 cases | `runs/top_tb.md` |
| Network receive corner cases | runts, bad FCS, bare preambles, IPv4 options, bad sums and fragments, other ports and addresses, and a full receive crossing, each followed by a good request | `tb/net`, `doc/spec/network.rst` |
| Protocols model-checked (slice areas, register bridge replay, memory ordering) | all pass in rumur, each flags its planted bugs | `doc/spec/sequencer.rst`, `doc/spec/memory.rst` |
| Every port has its pin and I/O standard in the planned bank | 84 port bits checked against the package database | `flow/check_pins.py` in CI |
| CI plants faults, one in the constraints and one in the flow | six faults, all caught | `runs/mutants.md` |
| Testbench covers 90 % of the RTL's lines | 93.5 % of 3,692 lines over the 24 top-level scenarios | `runs/top_tb.md` |
| No unknown control output after reset (four-state run) | none, in Icarus on the small case | `runs/top_tb.md` |
| Smoke test on the synthesized netlist | the normal scenario bit-exact on the small-geometry netlist | `runs/top_tb.md` |
| CI | 8 stages passed in a clean clone with an empty HOME on commits c7d0248 and a36db0b (the RTL of 100390d), in 22.3 and 20.7 minutes | `.ci/run` |
| Every clock met at full size, hold too, on the committed seed and one other | met on seeds 4 (committed) and 1 of run 7 | `runs/pnr_final.md` |
| The bitstream packs | `ecppack --compress` on run 7, seed 4: 1.70 MB | `runs/pnr_final.md` |

### Timing at full size

The last route is run 7 on commit 100390d (`runs/pnr_final.md`). Seeds 1
and 4 meet every clock: proc_clk 91.6 and 94.3 MHz against 90, mem_clk 134.3
and 150.6 MHz against 125, link_clk 120.9 and 119.0 MHz against 100, and
rgmii_rxc 183.8 and 165.6 MHz against 125. Seed 4 is the committed seed, so
the release rule (the committed seed and one other) is met. Seeds 2 and 3
miss mem_clk (117.2 and 103.8 MHz) and seed 2 misses proc_clk (82.2 MHz), on
paths between units that the placer spread across the die. The proc_clk
margin is thin on the passing seeds (1.8 % and 4.8 %). Hold figures assume
an ideal clock tree. Earlier runs are in `runs/pnr_run1.md`,
`runs/pnr_run2.md`, `runs/pnr_run4.md` and `runs/pnr_run6.md`.

### Open

Every missed target, failing test and unbuilt part, with its reason.

| Item | State | Reason |
|---|---|---|
| Timing margin across seeds | two of four seeds meet every clock on commit 100390d; proc_clk has 1.8 % and 4.8 % of margin on them | the row stream lacks the skid buffer of the image stream, the transmitter's payload index reaches the bridge's response RAM in one cycle, and the sequencer's header admission is about eight LUT levels behind the open flags (`runs/pnr_final.md`, Not yet done) |
| Full-length run at the fan-beam upgrade's 265 MB/s (design review R3) | not run | the harness drives the shipping load only; the upgrade load ran in the memory testbench |
| Stall injector on legal clocks (design review R2) | not built | the directed runs raise the row rate or slow mem_clk between row pairs, which is a harness device and not an operating point; holding the segment responses inside the design would need a test hook in the RTL |
| EBR kept for the fan-beam upgrade | 39 spare against the 40 planned | trigonometric table (4 EBR), packer (2), filter (28 against 26) and correction (26 against 24) |
| Per-unit LUT estimates of the unit table | link 3,066 against 2,500, filter 11,411 against 9,500, network 4,754 against 3,500, sequencer 3,699 against 1,500 | the total, 50,183, is below the 54,300 of the table; the design is not cut or padded to meet unit estimates |
| Hold figures | computed from nextpnr's SDF by `flow/sdf_timing.py` | nextpnr-ecp5 reports no hold, and its SDF gives an ideal clock tree (zero skew) |
| I/O timing budgets (LVDS, SDRAM, RGMII) | worked by hand | part and board figures are assumed; the RGMII receive hold margin is 0.1 ns |
| DELAYF step, gearing start-up order, IDDRX2F bit order | assumed | no vendor document was available; the bit order must be confirmed on the board |
| Accuracy target for every input | holds for a bounded input class | 30 fins of 4 x 400 pixels still give 7.4 % (`doc/spec/fixed_point.rst`, Headroom) |
| Slice-area model liveness | replaced by accounting invariants | rumur's liveness pass did not finish in five minutes |
| Crossing reset cycle | checked by randomized simulation only | not model-checked |
| Network corner cases not yet tested | IHL below 5, a receive reset while the receive crossing is full | not written; the whole-frame room rule can also drop a frame that would fit, which the host's retry covers |
| `make full` as one target from a clean checkout | not run | its stages ran one by one on commit 100390d, each from a clean export of the commit (`runs/top_tb.md`) |
| Fan-beam upgrade and flash update | not built | second flash image, outside the shipping image |
| CI time | 20.7 and 22.3 minutes in the last two clean-clone runs against the 20 aimed at | the top-level bench (11 to 12 minutes) and the unit benches (4 minutes) take most of it; the slower run shared the machine with four place-and-route seeds |
