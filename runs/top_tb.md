# Top-level testbench runs

## CI scenarios, 2026-12-21

All 23 scenarios of `tb/top/run.sh` ran in Verilator 5.046 against the RTL
of that morning, on the four cases written by `python3 -m model.vectors`:

    JOBS=2 tb/top/run.sh build/top ci

The four builds took about 7 minutes and the runs about 9, two at a time on
a machine shared with other jobs. Result: 21 passed, 2 failed.

| Scenario | Result |
|---|---|
| normal_small, normal_mid, normal_row768 | pass, every image bit-exact |
| stalls, drift | pass |
| link_crc, link_missing, link_repeat, link_unlock, link_clock_stop | pass |
| s4_late_error, session | pass |
| reset_link, reset_proc, reset_mem, reset_rx | pass |
| r4 | fail, see below |
| r5_proc_row, r5_mem_segment | pass |
| r5_proc_segment | fail, see below |
| r6_sweep_slow_osc, r6_sweep_fast_osc, r6_sweep_skew | pass |

The first full run failed 12 scenarios, nearly all because the bench sent
frames closer than the link's frame pacing allows, so the link crossing
dropped frames and whole rotations. The mid and row768 cases never finished
(`time-out of the whole run`, with 2,048 and 2,400 SDRAM writes and no
reads). The bench now paces frames by the link specification scaled to the
transform size. The small case also showed that the filter's time per row
pair does not scale exactly with N (5.31 us per pair where the scaled
figure gives 5.02 us), so the minimum spacing has 40 words more. The link
fault scenarios lost the rotation after the fault too, because the receiver
retrains for longer than a reduced rotation lasts, so the board now holds
that rotation until the lock is back.

### r4: no host access meets the memory reset

    tb_top: reset of domain 2, gap 12 bytes: probe 544.0 ns after the reset end, answered status 00000000
    tb_top: reset of domain 2, gap 8 bytes: probe 544.0 ns after the reset end, answered status 00000000
    ERROR tb_top at 398.4 us: R4: no host access can reach the memory domain while its reset pulse lasts

The reset pulse lasts 64 mem_clk cycles and starts when the transmitter
takes the response. A memory read sent right behind the reset write is
executed 68 cycles after the reset has ended, whatever the gap, so the
review's check of a 0x0001_nnnn status during the reset cannot pass. The
rest of the scenario (one pulse, one more SDRAM initialisation, the saved
response byte for byte, the case again bit-exact) passed. A pulse of about
200 cycles or more would let the check run.

### r5_proc_segment: a data word first through the segment crossing

    tb_top: R5 attempt 0: reset at 1462.6 us, 783.0 ns after the request and 370.7 ns after a burst start, landed in a burst
    ERROR tb_top at 3304.4 us: first segment word after a reset has type 2

After a processing reset in the middle of a segment burst, the first word
that the segment response crossing passed after it reopened was a `DATA`
entry, not a `START`. It was taken at 3,304 us, when the backprojector
started its next slice, so a stale word of the cut burst waited in the
crossing from the reopen on. The loader dropped it, because no `START` of
the current generation came before it, and the two rotations after it were
bit-exact. The review's R5 row asks that every crossing's first word after
a reset be a start word or a fresh response, so the check stays and fails.

## Second round, 2026-12-21

These runs are on the RTL of 11:07 (with the crossing start gates, reset
pulses of 1,024 mem_clk cycles, the reset replay fix in `net_regs.v` and
the memory unit's registered port opening), each in its own folder under
`build/top_verif/`. Earlier tries on older RTL are named where they matter.

| Run | Command | Result |
|---|---|---|
| four-state | `tb/top/run.sh build/top_verif/fourstate2 fourstate` | pass, no X or Z on any output, 6 minutes |
| coverage | `JOBS=2 tb/top/run.sh build/top_verif/coverage2 coverage` | pass, 93.5 % of 3,628 RTL lines, all 24 scenarios passed, 15 minutes |
| link pacing | part of the coverage run (`link_pacing`, mid case) | pass |
| normal_small | `tb/top/run.sh build/top_verif/final_one one:small:normal` | pass |
| smoke | `JOBS=2 tb/top/run.sh build/top_verif/smoke smoke` | pass on the RTL of 10:54, about 53 minutes (below) |
| four-state again | `tb/top/run.sh build/top_verif/fourstate3 fourstate` | pass, on the tree of 11:51 |
| link pacing again | `tb/top/run.sh build/top_verif/pacing3 one:mid:link_pacing` | pass, on the tree of 11:53, same counts |

The last two ran on the RTL of 11:07 with an uncommitted change to
`rtl/common/xing_start_gate.v` (11:50) in the tree. The change to
`rtl/top/fbp_core.v` at 11:54 came after every run here.

### Four-state run

Icarus 13 now elaborates the whole design, and the normal scenario of the
small case ran (545 us simulated) with every image bit-exact. The check is
now armed 1 us after PLL lock, not after the host set-up, so SDRAM
initialisation, link training and the register loads are watched too. No
control output was X or Z, and `rgmii_txd` never was while `TX_CTL` was
high. The SDRAM model checks every unmasked byte of each write beat. A first
run on the RTL of 10:43 passed as well. To show the check firing, that
build ran with `+inject_x_us=30 +timeout_us=80`:

    tb_top at 30000.0 ns: led 0101 clk 0 cke x cs/ras/cas/we 0111 ba 00 dqm 0000 a 0000000110111 ...
    ERROR tb_top at 30.0 us: a control output is X or Z after reset
    FAIL fourstate_inject: a control output is X or Z after reset

### Coverage

All 24 ci scenarios ran with `--coverage-line`, two at a time. The merged
figure is 93.5 % of the 3,628 counted lines of `rtl/`, against the floor of
90 %.

| Unit | Lines | Covered |
|---|---|---|
| bp | 509 | 98.0 % |
| common | 279 | 97.8 % |
| filter | 342 | 93.0 % |
| front | 199 | 89.9 % |
| link | 497 | 90.3 % |
| mem | 451 | 95.8 % |
| net | 831 | 89.5 % |
| seq | 497 | 95.6 % |
| top | 23 | 100.0 % |

The largest runs of missed lines are these.

| Lines | Where | Why |
|---|---|---|
| 22 | `net/net_mdio.v:54-81` | no scenario starts an MDIO transfer |
| 16 | `mem/mem_top.v:402-417` | no passing scenario reads the memory block's registers |
| 15, 6, 6, 6 | `filter/filter_fft.vh:4-29`, `filter/filter_fft.v:28-34`, `front/front_top.v:48-54`, `seq/seq_top.v:96-102` | constant functions, which run at elaboration only, so about 33 of the missed lines can never count |
| 11, 8 | `net/net_image.v:209-237` | a memory reset that cuts an image read in flight (r5_mem_segment aims at segment bursts) |
| 8, 6 | `link/link_rx.v:164-186` | link block registers, including `LANE_STATUS` and `TAP_OVERRIDE` |
| 6 | `front/front_top.v:246-252` | the `F_PAD` state of the front end is never entered |
| 5 | `net/net_rx_mac.v:200-204` | error answer to an unmapped address |
| 5 | `seq/seq_top.v:358-362` | an index pulse refused while `RUN` is set (`OVERRUNS`) |
| 4 | `common/reg_xing.v:152-155` | a request that waits while the crossing closes |
| 4 | `link/link_frame.v:167-170` | a frame write refused because the link crossing closed |

A first coverage run on mixed RTL and bench versions gave 94.2 %, with r4
and r5_proc_row failing. Its extra lines came from the register dump that
the bench reads after a failure, which is why the block registers above
show as missed now.

### Netlist smoke test

The smoke run synthesized the small geometry (synth_ecp5, 6 minutes, 1.04
million lines of Verilog), built it in Verilator and ran the normal
scenario on it. Every image was bit-exact, and the SDRAM counts match the
RTL run of the same scenario:

    sdram: 918 reads, 1920 writes, 76 refreshes, 1 initialisations, 0 reads of unwritten words
    PASS smoke_netlist
    - Verilator: $finish at 545us; walltime 44.632 s; speed 12.214 us/s

Verilator took 46 minutes to build it with two compile jobs, nearly all of
it in one of the two C++ units (183 MB of C++), so the run took about 53 minutes
in all, well over the half hour aimed at. Three things were needed first.
The cell library's `DP16KD` is an empty black box, and this netlist has 90
of them (81 and 4 in the 36-bit write-A, read-B form, 3 of 18 bits and 2 of
9 bits, true dual port), so `tb/top/netlist_cells.v` models them. A small
testbench of that model (36-bit byte enables, reset of the read latch, and
read-before-write with byte enables at 18 bits) ran in Icarus first.
Verilator stops on the library's `TRELLIS_IO` (`Unsupported: tristate in
top-level IO: 'T'`), so the run patches a copy of `common_sim.vh`. And
run.sh passed the RTL file list to yosys with newlines, which end a yosys
command, so its synthesis step could not have worked (`ERROR: No such
command: .../rtl/bp/bp_hold.v`).

After the run, `netlist_cells.v` lost its own includes of `cells_ff.vh` and
`cells_io.vh`, which `common_sim.vh` already brings (33 `MODDUP` warnings
of identical modules). That change was checked with a preprocessor pass and
a Verilator lint, not with a new smoke run. With `SMOKE_NETLIST` naming a
missing file the mode fails as it should:

    FAIL smoke: no netlist of the small geometry (see .../smoke_bad/netlist/yosys.log, or SMOKE_NETLIST)
    0 passed, 1 failed

### Link pacing (F2)

The first try sent frames of rotation 1 of the small case 16 training words
apart. With 4, 8 and 12 such frames nothing was dropped and rotation 1 came
out bit-exact, so the scenario failed as it should on a case that cannot
overrun the crossing:

    tb_top: 12 frames closer than the minimum: 0 frames dropped by the link, 0 rotations dropped, 3 ready
    FAIL p12: F2: no frame drop counted in the link block

The link crossing holds 1,024 entries at every geometry, about 19 frames of
the small case, so the small case cannot show a drop within one rotation.
The scenario now runs on the mid case (frames of 102 words, 64 per
rotation) with 24 close frames, and the case is then sent again. In the
coverage run:

    tb_top: 24 frames closer than the minimum: 11 frames dropped by the link, 1 rotations dropped, 3 ready
    PASS link_pacing

The counters of the first passing run (RTL of 10:53) were these.

| Counter | Value |
|---|---|
| link `FRAMES` | 245 |
| link `DROPPED_FRAMES` | 11 |
| `ROWS_RECEIVED`, `ROWS_KEPT`, `ROWS_WRITTEN` | 245, 209, 202 |
| `DROPPED_ROTATIONS` | 1 |
| `READY_ROTATIONS` | 3 |

The first mid run failed on `READY_ROTATIONS` (2) because the host
excused the dropped rotation in the second pass too, so the bench read the
counters while the last rotation was still being backprojected. The host
now excuses it only in its own pass.

### r4 and r5 after the longer reset pulse

In the ci run of the RTL with the 1,024-cycle pulse, r4, r5_proc_row and
r5_proc_segment failed. The pulse now outlasts both the reset response and
the probe response, so the bench took the end of the previous pulse as the
reset end (`probe 380328.0 ns after the reset end, answered status
00010000`), and r5 loaded the case registers while the processing domain
was still in reset (`status 00010000`). The bench now waits for the end of
the pulse before it measures, and counts a probe that the bridge refused
without a bus strobe as one that met the reset. In the coverage run r4
gave `probe -7136.0 ns after the reset end, answered status 00010000` and
passed, and both r5 scenarios passed.

## Runs on commit 100390d

The last RTL change of the shipping image so far. Each run used a clean
export of the commit (`git archive`) with its own `build/`, on a machine
that was routing four seeds and running the full-length harness at the
same time.

| Run | Command | Result |
|---|---|---|
| ci | `tb/top/run.sh build/top ci` | 24 passed, 0 failed |
| four-state | `tb/top/run.sh build/fourstate fourstate` | pass, no X or Z on any control output |
| coverage | `JOBS=2 tb/top/run.sh build/coverage coverage` | pass, 93.5 % of 3,692 RTL lines, all 24 scenarios passed |
| smoke | `JOBS=2 tb/top/run.sh build/smoke smoke` | pass, the normal scenario bit-exact on the small-geometry netlist |

Commit 567b5b9 (before the descriptor and register-bus stages) passed the
same four runs: 24 of 24, four-state clean, 93.5 % of 3,669 lines, and the
smoke test bit-exact on its netlist.

### Faults found by the unit benches

Three faults were found by unit benches written against the specification,
and each was fixed before these runs. None had shown at the top level.

* The front end could start a row pair while the last two samples of a lone
  row were still in its output registers. The filter ignores a start while
  its input is busy, so the pair was lost and its rotation never retired.
  The lone-row sender now counts as busy for two cycles after its last
  sample (`tb/front`, fault `no_sender_tail`).
* The sequencer's registered room check for a row asked for two entries more
  than a row. With the start gate's register between the writer and the
  crossing, the free count misses three words of the row before, so a row
  that followed another at once could be cut. The margin is now three
  (`tb/seq` case C, fault `room_margin_2`).
* The first skid buffer took a word while its reset was asserted
  (`tb/common`, fault `ready_in_reset`).

## Smoke test on the shipping netlist, 2026-12-21

Until now the netlist smoke test ran on a netlist of the small geometry,
so the netlist that goes into the bitstream, with its full-size memories
and transforms, had never been simulated. The new `smoke_full` mode runs
the `stored_rows` scenario on the `full_view` case (the first view of one
rotation at full geometry, 16 frames, with the whole of the three tables)
on the synthesized `fbp_top.json` of build run 7, written out by
`yosys read_json; write_verilog -noattr`. Its `inputs.sha` equals the hash
that `flow/synth.sh` takes of the RTL of this tree, so it is the netlist of
the current RTL. The flattened netlist keeps the module `fbp_top` and its
25 ports, so the bench needed no wrapper.

    SMOKE_NETLIST=.../run7/synth/fbp_top.json JOBS=3 tb/top/run.sh build/smoke_full smoke_full

    tb_top: phy_rst_n 0 at 1282.8 us, forced high
    tb_top: host set-up done at 1291.3 us
    tb_top: 18547 table and scaler writes done at 5581.6 us
    tb_top: 16 frames sent at 6465.2 us
    tb_top: 16 rows written at 6594.4 us
    tb_top: rows received 16, kept 16, written 16, lost 0, CRC errors 0, length errors 0, dropped rotations 0
    tb_top: 0 of 16 stored rows differ from the model
    sdram: 0 reads, 6400 writes, 828 refreshes, 1 initialisations, 0 reads of unwritten words
    PASS smoke_full
    - Verilator: $finish at 7ms; walltime 1201.048 s; speed 5.726 us/s

Every one of the 6,400 stored words of the 16 rows matched the model, so
the link, the correction table in its 4-bit block RAMs, the 1,024-point
transforms with the kernel spectra and the row writer agree with the model
bit for bit at full size. The whole netlist fitted well inside the hour, so
the unit benches were not needed as a fallback.

Both builds ran on a machine shared with place-and-route runs (load
average between 7 and 33 during this one).

| Figure | Small netlist (`smoke`, commit 100390d) | Shipping netlist (`smoke_full`) |
|---|---|---|
| Verilog netlist | 1.04 M lines | 1.43 M lines, 73 MB |
| Verilator conversion | 330 s | 423 s |
| C++ | 204 MB, 2 groups at -Os | 247 MB, 24 groups at -O1, start-up code at -O0 |
| C++ compile | 3,183 s, 2 jobs | 564 s, 3 jobs |
| Simulated | 545 us | 6.9 ms |
| Speed | 12.2 us/s | 5.7 us/s |
| Run | 45 s | 1,201 s |

Three things had to change first. The full-size netlist has 24 `DP16KD`
in the 4-bit form (the correction table of 12,288 words), which the cell
model did not have, so `netlist_cells.v` now models the 1, 2 and 4-bit
forms and stops the run if such a block starts with contents. A random
testbench of the 4-bit form against an array (6,000 cycles, writes and
reads on both ports) passed in Icarus before the build. The host model
waits for `phy_rst_n`, which the shipping image holds low for 10 ms
(29 minutes of netlist time at this speed), so the scenario forces the pin
high after link lock and prints that it did. And the start-up waits of
the normal scenario are those of `FAST_SIM`, so the scenario has its own
with the longer SDRAM and link limits.

The same scenario passed on the RTL at full geometry
(`tb/top/run.sh build/rtl_full one:full_view:stored_rows`, 148 s build,
178 s run, 36 us/s). With `+corrupt_row_sample=4000`, which flips the
lowest bit of the first expected sample of view 0, row 5, it failed as it
should, on the RTL and on the shipping netlist (the same netlist build,
1,597 s):

    ERROR tb_top: view 0 row 5 word 0: stored ffecffeb (valid 1), expected ffecffea
    tb_top: 1 of 16 stored rows differ from the model
    FAIL smoke_full_corrupt: stored rows differ from the model

The mode fails when it cannot run:

    FAIL smoke_full: no shipping netlist (SMOKE_NETLIST='/nonexistent/fbp_top.json')
    FAIL smoke_full: no verilator build of case full_view (see .../verilator-full_view/build.log)

the second with a truncated JSON file, which gives no module `fbp_top`.

What it does not reach. No full-size rotation completes, so the tile
engines, the crossbar, segment reads, the scaler, the image packer and the
image output never run on the shipping netlist, and the trigonometric
table is written but never read. The PHY reset count is skipped, and no
fault, reset or drift scenario ran on it. The small-geometry `smoke` run
still covers backprojection and images, on its own netlist. It passed
again with the new `netlist_cells.v` and the bench of this change, on the
small netlist of commit 100390d (`SMOKE_NETLIST`, 3,469 s build, 53 s run,
every image bit-exact):

    PASS smoke_netlist
    - Verilator: $finish at 548us; walltime 53.432 s; speed 10.259 us/s

## Not run or not passed

* `make full` was not run as one target from a clean checkout. Its stages
  ran one by one on commit 100390d: synthesis and place and route
  (`runs/pnr_final.md`), the full-length run (`runs/long_run.md`) and the
  four runs above.
* The network unit's own bench has no line coverage; the unit is covered at
  the top level (89.5 %).

## Release run, commit 5abc686

From the release run (`runs/release_1.0.md`), in a fresh clone:

| Stage | Result | Wall time |
|---|---|---|
| coverage (the 26 CI scenarios) | 27 passed, 0 failed; 93.8 % of 3,984 RTL lines, network 89.6 % the lowest unit | 1,759 s |
| four-state | pass | 545 s |
| smoke, small-geometry netlist | pass, images bit-exact | 4,592 s |
| smoke_full, shipping netlist | pass, 6,400 stored words equal to the model | 4,546 s |

The CI scenarios passed 26 of 26 in a clean clone of the same commit (CI,
18.8 minutes). From commit 34dd165 on, every RTL scenario measures the
sdram_clk phase at the pins and reads SDRAM data through the budget's
4.2 ns board delay. The normal scenario on the small case fails at the
phase check with the old in-phase PLL setting, and with the new phase but
no board delay in the model 25 of 26 scenarios failed on pixels, which is
how the model's missing delay was found.
