# berezina-fbp

The production image of a CT reconstruction board. It takes parallel-beam
sinogram rows from the acquisition board over a four-lane LVDS link,
corrects and ramp-filters them, keeps two rotations of filtered rows in
SDR SDRAM, backprojects each 512 x 512 slice with four tile engines of 16
view lanes at 90 MHz, and sends the images over gigabit Ethernet, which
also carries the register bus. The device is an LFE5U-85F, speed grade 8,
CABGA554. All RTL is Verilog-2005.

Release 2.1 is two images built from this tree: shipping image 1.2, the
parallel-beam image with a flash writer on the register bus, and the
fan-beam upgrade (`FANBEAM = 1`), which rebins raw fan-beam rows into
the parallel rows that the shipping path filters and backprojects. The
upgrade is the primary image of the dual-boot flash and the shipping
image the golden image. Shipping image 1.2 is 1.1 with three mends at the
register and image ports, which the upgrade shares: the memory and link
blocks report their errors as unmapped addresses, the image destination
is sampled per image, and each domain's reset pulse starts at its own
request's response. The release run, `make full` from a clean clone of
commit f031add, passed every stage: both images meet every clock on their committed seed and one other, and the flash file of their bitstreams was read back and checked (`runs/release_2.1.md`). Commits after
f031add leave the RTL, constraints and flow as released and change
testbenches, the planted-fault table and its tool, documents, run records
and placement pictures. The
known issues of both images are listed under Open.

## Layout

| Path | Contents |
|---|---|
| `rtl/` | the design, one folder per unit; `rtl/top/fbp_top.v` is the top level |
| `constraints/fbp.lpf` | pins, I/O standards and clocks |
| `constraints/floorplan.py` | the coarse floorplan, run by nextpnr before placement |
| `model/` | fixed-point model, double-precision reference, phantoms, test vectors, Murphi models |
| `tb/` | unit testbenches, the top-level testbench, the full-length run, simulation models of vendor cells |
| `tests/cases/` | test inputs written by `model/vectors.py` and the flow checks' bad inputs; `tests/mutants.tsv` planted faults |
| `flow/` | synthesis, place and route, pin, floorplan, injector, timing and utilisation checks |
| `doc/` | specification, interface, floorplan, design review, verification |
| `runs/` | records of the runs that decided something |

The hand-off documents are the pin and bank plan (`doc/spec/pins.rst`), the
clock and reset plan with the crossing list (`doc/spec/clocks.rst`), the
floorplan (`doc/floorplan.rst`), the external interface budgets
(`doc/spec/pins.rst`, `doc/spec/memory.rst`, `doc/spec/network.rst`) and
the interface (`doc/interface.rst`).

## Commands

| Command | What it runs |
|---|---|
| `make test` | the CI test: lint, model tests, unit testbenches, the dual-boot flash file check, the top-level testbench, full-size synthesis, packing, pin check, injector check, planted faults |
| `make full` | the release runs outside CI for both images: synthesis, place and route on four seeds with the timing summary and the bitstream for the shipping image and for the fan-beam upgrade, the dual-boot flash file from the two bitstreams, the three full-length Verilator runs, both netlist smoke tests, the four-state run, coverage, the fan-beam top-level scenarios, the upgrade's full-length run and netlist smoke test (`long-run-fanbeam`, `smoke-full-fanbeam`) and the proofs that the units at `FANBEAM = 0` are release 1.0's and 1.1's |
| `make full-route` | place and route, timing summary and bitstream of the shipping image (`build/pnr`, `build/fbp_top.bit`) |
| `make full-route-fanbeam` | the same for the fan-beam upgrade (`build/fanbeam/pnr`, `build/fanbeam/fbp_top.bit`); each stage also runs alone as `synth-fanbeam`, `pnr-fanbeam`, `timing-fanbeam` and `bitstream-fanbeam`, or as `make IMAGE=fanbeam pnr` and so on |
| `make flash-file` | `build/flash.bin` from `build/fbp_top.bit` (golden) and `build/fanbeam/fbp_top.bit` (primary), checked by reading it back; fails if either bitstream is missing |
| `make long-run-fanbeam` | the three full-length runs on the fan-beam upgrade side by side, 43 minutes in release run 2.0 |
| `make smoke-full-fanbeam` | the upgrade netlist at full geometry through one parallel view, 33 minutes in release run 2.0 |
| `make model` | the Murphi models (needs the Debian package rumur) |

`.ci/run` installs what the tests need and runs the stages of `make test`,
the top-level bench beside the other stages. `make full` synthesizes both
images, then runs both route chains beside the simulations, and builds the
flash file last. It removes both bitstreams before it starts, so the flash
file is never built from a bitstream of an earlier run. Each timing stage
reports all four seeds and fails unless the committed seed (4 for the
shipping image, 3 for the upgrade) and one
other meet every clock, hold with the skew allowance, every crossing bound
of the image, the lane path and the floorplan check, as the specification
asks; a line below the verdict says whether the aim beyond it (every seed,
and 5 % above proc_clk and mem_clk on the committed seed) is met. A seed is
stopped when its log has not grown for 30 minutes or after 2.5 hours, and a
seed that failed is not run again on the same inputs. The upgrade is mapped
to LUT4s alone and placed with its own floorplan
(`constraints/floorplan_fanbeam_gather.py` on
`constraints/floorplan_fanbeam.py`) and the shipping image's placer
options, unless `FANBEAM_FLOORPLAN`,
`FANBEAM_PNR_OPTIONS` or `FANBEAM_SEED` is set (`FLOORPLAN`, `PNR_OPTIONS`
and `SEED` for the shipping image). Build
output goes to `build/`, and `build/full/times.txt` gives each stage's wall
time. `flow/flash_image.sh GOLDEN.bit PRIMARY.bit OUT.bin` builds the
dual-boot flash file and checks it by reading it back
(`doc/spec/flash_file.rst`).

## Status

Every figure below is from the release run of commit f031add
(`runs/release_2.1.md`) unless its row names another run. The shipping
files are proved logically equal at `FANBEAM = 0` to release 1.0's memory
unit (`tb/mem/shipping_equiv.sh`, `make mem-equiv`) and to release 1.1's
front end, sequencer, network unit, register bridge, filter modules,
backprojector lane, engine and top, and top levels
(`tb/top/shipping_equiv.sh`, `make top-equiv`), each base with the three
mends of shipping image 1.2 applied first (`shipping_mend.patch` beside
each script). The filter's modules take the upgrade's delay-line depths
and the backprojector's modules its DSP registers as parameters, and are
proved at the shipping defaults.

### Met, shipping image 1.2

| Target | Result | Run |
|---|---|---|
| Model within 0.1 % RMS of full scale against double precision, ellipse phantoms, full size | worst 0.037 % (uniform disc, 481 pixels); the finned phantom 0.021 %; the kernel cut to 513 taps misses (2.60 %) as it must. Run on an earlier commit; the fixed-point arithmetic is unchanged since (the regenerated cases' images are identical) | `runs/model_accuracy.md` |
| RTL bit-exact with the model on reduced geometries, all 64 lanes | small, mid, row768 and small_sat bit-exact at the top level, 32 of 32 scenarios; filter and backprojector bit-exact in their unit benches up to full size | `runs/release_2.1.md` (coverage stage), CI |
| 24 slices per second at 90 MHz, stall within 21.0 % | 24.01 slices/s delivered in the last rotation at 2.66 % stall, and 24.01 slices/s with the stall held at 21.0 % by the simulation-only injector (20.99 % over the run), all 64 images equal to the model in both; the same figures as releases 1.0, 1.1 and 2.0 | `runs/release_2.1.md`, `runs/long_run.md` |
| Rotation's 16 slices out within 800 ms of its last view | 543.38 ms worst at 2.66 % stall, 668.32 ms at the 21.0 % budget | `runs/release_2.1.md` |
| No overrun with 33 slice areas, up to the stall budget | 0 over four rotations at 2.66 % and at 21.0 % | `runs/release_2.1.md` |
| Overrun counted when the stall exceeds what the areas absorb (design review R2) | at 27.97 % (23.81 % is the limit over four rotations, `doc/spec/rates.rst`) rotation 9 is refused and counted, and rotations 7, 8 and 10 complete after it, equal to the model | `runs/release_2.1.md` |
| SDRAM traffic about 160 MB/s of 350 usable | 119.3 MB/s averaged over the whole full-length run, fill rotation and tail included, and 143.8 MB/s in its steady rotations 8 and 9 (151.8 MB/s derived per rotation, `doc/spec/fanbeam.rst`, Timing); no timing violation in the SDRAM model | `runs/release_1.0.md`, `runs/release_2.1.md`, `runs/mem_bandwidth.md` |
| Lost or corrupt link drops the rotation and resumes at the next index pulse without a reset | CRC error, missing and repeated frames, lost lock, forwarded-clock loss and frames paced too close, each in the top-level bench | CI |
| Each domain's reset alone in mid-traffic, an access in the first cycle after it | link, processing, memory and Ethernet receive resets; R4 and R5 cases; the network bench's receive reset with a full receive crossing | CI |
| Register and image ports as the interface gives them | every error cause of the status table from every block, the memory and link blocks' holes and read-only registers included (`error_status`, `fan_error_status`); every packet of an image sent to the destination set when it started (`image_port_zero`, `image_port_moved`, `image_address_moved`); a `RESET` for one domain while another's pulse runs, each pulse starting at its own response and shown in `RESET_STATUS` until the domain is back (`reset_pairs`); the same in the network, memory and link unit benches, each test seen to fail on the RTL before these mends (commit cb98a69) | CI, `runs/release_2.1.md` |
| Network receive corner cases | runts and 5- and 6-byte fragments, bad FCS, bare preambles, IHL 0 to 4, IPv4 options, bad sums and fragments, other ports and addresses, a full receive crossing, and a receive reset with the crossing full, each followed by a good request | `tb/net`, CI |
| Saturation outside the input class is reported | per-stage clamp counts of the last rotation (`SAT_CORRECTION` to `SAT_SCALER`, `SAT_ROTATION`) and per-slice flags in byte 4 of every image packet, equal to the model on `small_sat`; hand-worked counts in the front-end, filter and scaler benches | CI, `doc/interface/processing.rst` |
| Protocols model-checked (slice areas, register bridge replay, memory ordering, the fan-view ring's write and gather order) | all pass in rumur, and each flags its planted bugs (16 runs), on commit 5e9675f | `make model`, `doc/spec/sequencer.rst`, `doc/spec/memory.rst` |
| Every port has its pin and I/O standard in the planned bank | 89 port bits, the five flash pins of bank 8 included, checked against the package database | `flow/check_pins.py` in CI |
| CI plants faults, one in the constraints and one in the flow | 17 rows: 15 caught (M13 to M16 in the gather access and the rebinning unit's checks, M17 the reset of the gather RAM's write enable taken out), 2 drawn on lines whose text occurs twice and listed as ambiguous | `runs/mutants.md` |
| The stall injector is absent from the netlist | `flow/check_injector.py` on the full netlist, and it rejects a planted one | CI |
| Testbench covers 90 % of the RTL's lines | 93.7 % of 5,764 lines of both images over the 37 scenarios of the coverage table | `runs/release_2.1.md` |
| No unknown control output after reset (four-state run) | none, in Icarus on the small case, flash pins included | `runs/release_2.1.md` |
| Smoke test on the synthesized netlist | the normal scenario bit-exact on the small-geometry netlist, and the shipping netlist at full geometry through the table loads and one view's rows into SDRAM, 6,400 stored words equal to the model | `runs/release_2.1.md`, `runs/top_tb.md` |
| CI in about 20 minutes | 11 stages, the upgrade's synthesis and packing included, passed in a clean clone with an empty HOME on commit 7ea40db in 9.5 minutes on a quiet machine (top-level stage 9.1 minutes, 37 runs; planted faults 7.4 minutes, 15 rows), and on 5e9675f in 22.6 minutes beside the first release attempt of 2.1 (load average about 30 on 15 cores). Later commits change the README only | `.ci/run`, `runs/release_2.1.md` |
| Every clock and hold on the committed seed and one other, all four reported | seeds 2 and 4 meet every clock and hold with the 300 ps skew allowance (17 ps at worst); committed seed 4: proc_clk 101.4 MHz, mem_clk 135.9 MHz, link_clk 126.3 MHz, eth_rx_clk 195.2 MHz, oscillator 124.8 MHz; seeds 1 and 3 stopped in placement (Open) | `runs/release_2.1.md` |
| Every crossing listed, synchronized and bounded in the routed delays | inside its bound on the two routed seeds, largest 4.83 ns against 8 ns | `runs/release_2.1.md`, `doc/spec/clocks.rst` |
| Tile engine lanes by their block RAM and multipliers (design review R7) | bank to register at most 6.54 ns, register to product at most 8.27 ns against 11.1 ns, on seeds 2 and 4 | `runs/release_2.1.md` |
| Floorplan | regions by the pins and hard blocks in `constraints/floorplan.py`; seeds 2 and 4 pass the check (71 and 50 cells out, none more than 10 tiles) | `doc/floorplan.rst`, `runs/release_2.1.md` |
| The bitstream packs | `ecppack --compress` on the committed seed in `make full`: 1,773,522 bytes | `runs/release_2.1.md` |
| Flash writer in the shipping image, refusing the golden region and the jump sector (design review U3) | 21 unit-bench cases in three configurations against an SPI flash model with its timing checks (program, erase, read back, refusals at 0x400000 up to 0xFFFFFF with nothing sent to the flash, cuts by a flash reset and a network reset, time-out, first-cycle accesses), 55 planted faults caught; the top-level `flash` scenario beside image traffic | `tb/flash`, CI |
| Dual-boot flash file checked by reading it back | the release file from the two release bitstreams: primary (the upgrade) at 0x000100 with next boot 0x400000, golden (shipping 1.2) at 0x400100, jump sector at 0xFFFF00, IDCODE and both bitstreams checked byte for byte; in CI on two small test designs the check refuses an erased jump sector, swapped images, a raw primary, a missing input and a file that is not a bitstream | `runs/release_2.1.md`, `runs/flash_file.md`, CI |

### Fan-beam upgrade

Every figure is from the release run of f031add unless the row names another run.

| Part | State | Run |
|---|---|---|
| Specification | tables, checks and error codes, ring layout, production rule and guard, gather access, rebinning arithmetic, registers; timing derived: s = 137 (34.25 degrees) for the 384-view ring, rules 9 and 10 with a late bound of 95 fan-view periods, waits at 280.9 MB/s, drain stall 9.25 % at worst, SDRAM 187.3 MB per rotation; errors, resets and modes | `doc/spec/fanbeam.rst`, `model/fan_timing.py` |
| Design review U1 to U6 | rows with case, fix and the test or run that covers each; U1 to U5 closed, U6 open (the LUT cap, Open below) | `doc/design_review.rst` |
| Model | analytic fan projections, host table generator and checker (rules 1 to 11, and the host's rule that no gather access exceeds 512 words), bit-exact rebinning, reduced and top-level cases (`fan_small`, `fan_unit_r16`, `fan_unit_r24`, `fan_mid`, `fan_mid_sat`, `fan_mid_wide`, `fan_mid_tail`) | `tests/model`, CI |
| Ring write, report and gather order | model-checked in Murphi, nine planted bugs caught; it added the rule that drops a rotation still produced when the writer takes a row two rotations ahead | `make model`, `doc/spec/fanbeam_ring.rst` |
| Memory unit: fan-row writes and gather access | unit bench from the specification, 10 of 10 runs at both board corners, every client at the upgrade's load inside the bounds; `FANBEAM = 0` proved equal to release 1.0's unit; two planted faults caught | `tb/mem/run_fan.sh`, `make mem-equiv`, CI |
| Upgrade image at the top level | fan-row writer, front end and sequencer in fan-beam mode, rebinning clamps in `SAT_REBIN` and the slice flags; `fan_normal` (four rotations of `fan_mid`), `fan_saturation`, `fan_refused` and `fan_error_status` bit-exact or as specified in CI, and in CI since release 2.1 a processing reset that meets a gather write, after which `GATHER_WORDS` must read 0 and the next rotation be exact (`fan_reset_gather`, `runs/mutants.md`); the scenarios of the fan-beam table (errors, resets, reloads, refused loads, the late schedule, the mode switch both ways without a reset) 18 of 18, and every scenario of the CI table on the upgrade build, the shipping ones in parallel mode, 36 of 36 | `runs/release_2.1.md`, `runs/fanbeam_top.md`, CI |
| Memory reset with two rotations in the rebinning unit | `fan_reset_mem_held` on `fan_mid_tail`, whose last entry leaves after the next index pulse: the reset lands while the unit holds rotations 7 and 8, with 7's last gather open; both are dropped and counted, the sequencer releases both at the fall, every slot comes free, and rotations 9 and 10 are exact with no overrun. It fails on a copy of the sequencer whose fall keeps the older rotation, which `fan_reset_mem` passes | `runs/fanbeam_top.md`, `make full` (`top-test-fan`) |
| Rebinning unit | unit bench from the specification, 97 of 97 cases against the model (production, clamps, every check, what a write clears, U4 reloads (widened and narrowed run lists), the U1 boundary with the fan-row writer free at the pairing's rate, guard and ring-model cases, rules 9 and 10, a processing reset in mid-row and one in the cycle of a gather write with `GATHER_WORDS` read after it, and generation steps in a gather, in a request, with one half being filled, with both halves full, while idle, with a rotation waiting and after a processing reset); 2,679 LUTs, 14 EBR, 2 multipliers, 131 MHz out of context on two seeds; three planted faults caught | `tb/rebin`, `doc/spec/rebin.rst`, CI |
| Full-length runs at full geometry (design review R3, U2, U5) | four rotations of fan rows at s = 137: 24.00 slices/s at 3.68 % stall in the steady rotations, worst latency 549.78 ms, no overrun, 64 of 64 images equal to the model, 242.8 MB/s of SDRAM traffic in the steady state (fan-row writes 53.1, gathers 45.9 MB/s) with 664.0 words gathered per parallel row, each last parallel view out 0.086 ms after its last fan view; at 18.75 % injected 20.98 % stall, 24.00 slices/s, 668.47 ms, no overrun, 64 of 64; at 26.76 % injected rotation 9 refused with the overrun counted and 48 of 48 equal | `runs/release_2.1.md`, `runs/fanbeam_long_run.md` |
| Lanes' multiplier stages in the DSP blocks | the upgrade's 64 lanes keep the multiplier input and product registers in the MULT18X18D (3,648 fabric flops fewer); both lane forms run side by side on random stimulus in the backprojector bench, four planted faults caught; the shipping form proved equal to release 1.1's | `tb/bp/lane.sh`, `make top-equiv`, CI |
| Every clock and hold on the committed seed and one other, all four reported | every seed meets every clock, hold with the 300 ps allowance (17 ps at worst) and the floorplan check; committed seed 3: proc_clk 97.3 MHz, mem_clk 129.5 MHz, link_clk 122.7 MHz, eth_rx_clk 183.3 MHz, oscillator 116.8 MHz | `runs/release_2.1.md` |
| Every crossing, the new ones included, bounded in the routed delays | every pair inside its bound on all four seeds, largest 4.75 ns against 8 ns; the four fan-beam crossings 1.89 ns at most | `runs/release_2.1.md`, `doc/spec/clocks.rst` |
| Lane path (design review R7) | bank to register 6.71 ns, into the multiplier 4.10 ns, product to lane value 5.67 ns at most on all four seeds, against 11.1 ns | `runs/release_2.1.md` |
| Bitstream and dual-boot flash file | `ecppack --compress` on the committed seed: 1,809,087 bytes; the flash file holds it as the primary image, checked by reading it back | `runs/release_2.1.md` |
| Mode switch without a reset | the fan-row writer restarts its positions when fan-beam mode is set; the bench fails when a new rotation's base is behind the writer (it failed on the writer of 7f86e38) and overwrites the ring before the second run | `runs/fanbeam_top.md` |
| Smoke test on the upgrade netlist | full geometry with the fan narrowed to s = 8: the table loads and checks, 17 fan views through the ring and the rebinning unit, the first parallel view's 16 stored rows (6,400 words) equal to the model | `runs/release_2.1.md` |

### Open

Every missed target, failing test and unbuilt part, with its reason.

| Item | State | Reason |
|---|---|---|
| Hold figures | computed from nextpnr's SDF with an assumed 300 ps skew per global clock; 17 ps of slack at worst with it, from a flop to a block RAM address | nextpnr reports no hold and its SDF gives an ideal clock tree; the allowance is not from a data sheet (`doc/spec/clocks.rst`) |
| Floorplan regions | strong, not absolute | in release 2.1 the static placer left 25 to 71 cells of a routed seed outside their regions; the check allows up to 10 tiles, and every routed seed passed it |
| Static placer hang | deterministic for a netlist and seed, stopped by the flow | seeds 1 and 3 of the shipping image in release 2.1, and one shipping seed in each earlier release, never left strict legalisation, while no upgrade seed has since the upgrade was mapped to LUT4s alone. nextpnr seats a clustered cell only where its whole cluster fits in its region and its search has no bound; the shipping netlist keeps 7,946 PFUMX and 2,284 L6MUX21. The same RTL mapped to LUT4s alone left legalisation on all four seeds, but seed 1 then missed mem_clk, so the release keeps the shipping mapping (`runs/release_2.1.md`). The flow stops a seed whose log has not grown for 30 minutes (`doc/floorplan.rst`) |
| EBR kept for the fan-beam upgrade | 39 spare against the 40 planned | trigonometric table (4 EBR), packer (2), filter (28 against 26) and correction (26 against 24) |
| Per-unit LUT estimates of the unit table | shipping image in release 2.1: link 3,329 against 2,500, filter 12,864 against 9,500, network 4,641 against 3,500, sequencer 5,981 against 1,500; total 55,108 against 54,300, with the flash writer's 628 | the clamp counters added 2,200 LUTs to the sequencer and 1,600 to the filter; the design is not cut or padded to meet unit estimates |
| I/O timing budgets (LVDS, SDRAM, RGMII) | worked by hand | part and board figures are assumed; the RGMII receive hold margin is 0.1 ns; the top-level SDRAM model applies one board delay (4.2 ns), the unit bench the two corners |
| DELAYF step, gearing start-up order, IDDRX2F bit order | assumed | no vendor document was available; the bit order must be confirmed on the board |
| Link frame pacing | assumed figure of the acquisition board, to be confirmed | the link crossing holds one frame, so frame starts must be at least 40.1 us apart (8.6 us in the fan-beam upgrade) where the requirements give only the average rate; a closer frame is dropped with its rotation (`doc/interface/link.rst`, `doc/spec/link.rst`) |
| Accuracy target for every input | holds for a bounded input class | 30 fins of 4 x 400 pixels still give 7.4 % (`doc/spec/fixed_point.rst`, Headroom); such slices are now flagged, not corrected. The normal case row768 clamps five scaler pixels of ringing below zero and is flagged, as the model gives |
| Smoke test of the shipping netlist | table loads and one view's rows only | no full rotation fits in the simulation time, so backprojection, the scaler, the packer and image output never run on the full netlist (`doc/verification.rst`) |
| Slice-area model liveness | replaced by accounting invariants | rumur's liveness pass did not finish in five minutes |
| Crossing reset cycle | checked by randomized simulation only | not model-checked |
| Planted faults M09 and M10 | listed as ambiguous | their anchor text occurs twice in its file, so they cannot be placed; the draw now skips such lines (M13 to M16 were drawn with it), and M12 is caught by lint only |
| CI's Python packages on an externally managed Python | `.ci/run` fails at its start | it installs NumPy and pytest with pip only, which a Debian Python 3.13 first in PATH refuses (PEP 668); the CI runs recorded here used a Python where pip may install |
| `SAT_ROTATION` after a reset | reads 0 | cannot be told from a real rotation 0 without clamps |
| Clock monitor reset | the raw reset pin, no synchronizer | harmless by the argument in `doc/spec/clocks.rst`, not tested |
| Aim of the shipping image (every seed, 5 % above proc_clk and mem_clk on the committed seed) | missed in release 2.1: seeds 1 and 3 hung in placement; committed seed 4 is 12.7 % above proc_clk and 8.7 % above mem_clk, seed 2 3.0 % above mem_clk | the placer hang above, and the mem_clk margin below; the bar (committed seed and one other) is met |
| mem_clk margin of the shipping image | 128.8 and 135.9 MHz on the routed seeds of release 2.1 (3.0 % above on seed 2) | the flash writer's page buffer read goes unregistered into its shifter (`runs/release_1.1.md`); a register removes it, and was left out of 1.2, whose RTL changes only at the register and image ports |
| Fan-beam accuracy, 0.3 % RMS of full scale against double precision from analytic parallel projections | missed: best 0.296 to 3.19 % by phantom at 10 and 34.25 degrees; the same rebinning in double precision is within 0.036 % | the pair approximation on point-sampled sharp edges; four attempts (three pair rules and a kernel that compensates the interpolation) recorded in `runs/fanbeam_accuracy.md` |
| Fan-beam netlist smoke test | one parallel view at s = 8 only | the netlist runs 3.7 us per second, and at s = 137 the first entry needs 275 fan views, so backprojection and images never run on the upgrade netlist |
| Fan-beam scenarios at the top level | 4 in CI; the other 14 of the fan-beam table and every CI scenario on the upgrade build run in `make full` (`top-test-fan`, `top-test-fanbeam`), 18 of 18 and 36 of 36 in release 2.1 | they take about two hours of CPU, beyond CI's aim (`runs/fanbeam_top.md`) |
| Aim of the upgrade image (every seed, 5 % above on the committed seed) | missed in release 2.1: every seed passes every check (proc_clk 93.3 to 97.3 MHz, mem_clk 127.3 to 132.0 MHz), but no seed is 5 % above both clocks (committed seed 3: 8.1 % and 3.6 %; seed 1: 3.7 % and 5.6 %) | three attempts on the netlist of release 2.0 are recorded (the V9 floorplan; V10, a region for the side values' delay line; V11, a region for the rebinning unit's gather control, now the default, `runs/fanbeam_closure.md`). mem_clk is limited by the flash writer's page read and register decode, and proc_clk by the packer's valid carry chain |
| Fallback to the golden image | not exercised on hardware | it is the device's configuration logic; the flash file's layout and both images in it are checked by reading the file back, and no bitstream was loaded into a device. ecpmulti writes the jump sector only with a third image, so the script runs it twice (`doc/spec/flash_file.rst`) |
| Upgrade LUT cap (design review U6) | missed: 6,335 LUTs added to release 1.0 against 5,400 on commit f031add, the netlist of release 2.1 (6,246 on c7a5ffb, 6,206 on 12c6bf3, 6,220 on eb3256b, 6,116 on 0b8c1eb, the front end's count moving by 107 with its source unchanged), both mapped to LUT4s alone as the upgrade now is (6,996 with the PFU multiplexers of the shipping mapping), `make synth-fan` | rebinning unit 2,534, memory clients 1,052, sequencer 924, crossings 740, front end 619, flash writer 555, fan-row writer 444, network 155 (the mends of 1.2 counted against 1.0); the filter's delay lines in LUT RAM and EBR give back 624. Three passes are recorded (`runs/fanbeam_area.md`): the sequencer's last-view pulse and clamp sums, the memory unit's register select and one rebinning clamp adder, and the LUT4 mapping with the filter's lines. Changes that made the rebinning unit's logic smaller mapped 88 to 234 LUTs larger, and slot numbers in place of the rotation compares would let a stale report match a new rotation |
| Memory unit with `FANBEAM = 1`, timing alone | 158.1, 157.9 and 168.1 MHz on three seeds against about 167 (171.1, 149.8 and 176.8 before the upgrade's register select) | the failing seeds' paths are in the shipping image's row and image write staging, left unchanged to keep `FANBEAM = 0` equal to release 1.0 (`runs/fanbeam_area.md`) |
| Gather accesses longer than 512 words | refused by the host's table check (`check_tables` in `model/fan_tables.py`, every slot of the centre view in the ring), not by the device | a page's runs can repeat and pass rules 4 to 6; the memory side cuts at 512 words and the rebinning unit does not, so such tables would hang the unit. The device has no rule or error code for it, so tables loaded without the host's check are not protected |

