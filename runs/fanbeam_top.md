# Fan-beam upgrade on the current memory and rebinning units

The fan-beam integration was moved onto the memory unit of the main line
(its fan-row writes and gather access, with the wait bounds of 526, 961
and 1,789 cycles) and onto the final rebinning unit, which adds the
generation in gather requests and responses, rule 7 in the pair table's
own check, rule 8's mirrored entry with bit 15 set, the drop of a lagging
rotation and the full-size `LATE_BOUND`. The integration's copy of the
memory unit differed from the main line's in one comment only. Three
changes of the integration were put back into the final rebinning unit:

* `SAT_REBIN` is kept by the sequencer, which sums the rebinning clamps
  per rotation slot and moves them with the other `SAT` registers. The
  unit answers 0x0203B from the sequencer's value, so it reads the clamps
  of the rotation in `SAT_ROTATION` as the register table of Fan-beam
  upgrade, Registers gives it. The unit's own count of the last `rot_done`
  rotation was removed.
* Gather requests carry the sequencer's segment generation, as Fan-beam
  upgrade, Memory requires, in place of the unit's own counter.
* A step of that generation outside the unit's own reset is a memory
  reset. The unit then abandons both records, the entry being produced,
  the run pipeline and FIFO, the access being emitted and every half being
  filled. Without it the unit waits for ever for the words of accesses that
  the memory reset lost.

The rebinning specification (Rebinning unit) was updated to match, and
the resource figures there are marked as those of the unit before these
changes.

## Top-level testbench

The runs used three simulator jobs on the shared machine (load 13 to 16)
unless the table says otherwise.

| Run | Scenarios | Result | Wall time |
|---|---|---|---|
| shipping table, before the unit update | 27 | 27 passed | 1,122 s |
| shipping and fan-beam table, after the unit update | 30 | 30 passed | 1,156 s |
| the same, after the fixes below, two jobs beside a proof | 30 | 30 passed | 1,676 s |

The fan-beam scenarios and their own run times (Verilator walltime):

| Scenario | Case | Run |
|---|---|---|
| `fan_normal` | fan_mid | 116 s |
| `fan_saturation` | fan_mid_sat | 72 s |
| `fan_refused` | fan_mid_wide | 25 s |

Their three case builds ran beside the five shipping ones. From the first
build to the last took 8.8 minutes, and the runs 10.5 minutes.

    tb_top: REBIN_STATUS 0000007e after the table checks
    tb_top: clamp counts 0 0 0 0 0 0 of rotation 7, 128 image rows flagged
    PASS fan_saturation

`LAST_VIEW_DELAY` reads 0 in both fan-beam cases. The bench prints it but
does not check it. At s = 7 the last entry of the default schedule needs
fan view 62 and leaves before fan view 63 is written, which the rebinning
unit reports as a delay of zero, so the reading is expected but the
register is not tested at the top level.

### Case builds ran one at a time

`tb/top/run.sh` limited its parallel jobs by counting the lines of
`jobs -r`. Bash prints a job's whole command there, and the subshell that
builds a case spans five lines, so one running build already counted as
five and the builds never overlapped. The runs, whose job is one line,
were not affected. The script now counts process ids (`jobs -rp`). With
three jobs the eight builds took 8.8 minutes; one at a time the first
build alone took more than four.

## Shipping image equivalence

`tb/mem/shipping_equiv.sh` proves `mem_top` with `FANBEAM = 0` equal to the
memory unit of release 1.0:

    Of those cells 1873 are proven and 0 are unproven.
    equiv: mem_top with FANBEAM = 0 equals the shipping unit

`tb/top/shipping_equiv.sh` is new. It proves the other modules that the
integration changed (`net_bridge`, `net_top`, `front_top`, `seq_top`,
`fbp_core`, `fbp_top`), each built with `FANBEAM = 0`, equal to those of
commit b848bf8, the main line before the integration. Each module is
compared alone with the modules below it as black boxes, whose ports
become free inputs and compared outputs. Every memory is mapped to flops,
which is why the front end, whose correction table has 12,288 words, is
compared at the mid case's geometry (`DET_ROWS` 2, `CHANNELS` 96) and
the other modules at full size. Ports that only the new module has (its fan-beam ports and those of the
black boxes below) are removed, and a removed input is left as a free
value, so a module whose shipping logic depended on one would fail. Every
other file of `rtl/` must equal b848bf8's byte for byte, except the memory
unit, which has its own proof. Together the proofs cover the whole
shipping image.

The first proof of `seq_top` left the 160 bits of `sat_stages` unproven.
The sixth sum had widened `slot_sums` and `hold_sums` to 192 bits, so their
flops had no partner in b848bf8's sequencer, and the induction could not
tie them together. The sixth sum now has its own array (`rebin_sums`) and
hold register, and the proof closes.

| Module | Cells proven | Unproven | Gate ports removed |
|---|---|---|---|
| `net_bridge` | 17,048 | 0 | 0 |
| `net_top` | 2,403 | 0 | 0 |
| `front_top` (mid geometry) | 11,180 | 0 | 29 |
| `seq_top` | 3,741 | 0 | 25 |
| `fbp_core` | 4,625 | 0 | 65 |
| `fbp_top` | 589 | 0 | 0 |

The whole script passed in 1,095 s on one core. To see it fail, the fan-beam
register block of `net_bridge` was decoded without its `FANBEAM` test in
a copy of `rtl/` (`RTL=copy UNITS=net_bridge`):

    Of those cells 17047 are proven and 1 are unproven.
    Unproven $equiv ...: \is_mapped_gold \is_mapped_gate
    equiv: net_bridge FAILED

The script is `make top-equiv` and runs in `make full`, not in CI.

## Rebinning testbench

The rebinning bench (`tb/rebin/run.sh`) instantiates `rebin_top` without
the two inputs that the integration added, `generation` and `sat_rebin`.
On the unit of this tree it compiles with both inputs floating:

    tb/rebin/tb_rebin.v:105: warning: Instantiating module rebin_top with dangling input port 11 (generation) floating.

The 30 check cases of fan_small passed, and the production runs stopped
with no gather, because the floating generation holds every row back.
That run was stopped. In a copy of the bench whose instance drives
`generation` like the sequencer (a step in the first cycle after each
reset) and `sat_rebin` with the bench's own clamp count of the last
finished rotation, every case passed and every corrupted expectation was
caught:

    caught corrupt sample: ERROR at cycle 5553: rotation 0 entry 5 row 0 channel 39: 54f5 clip 0, model 54f4 clip 0
    caught corrupt gather: ERROR at cycle 9307: run 5 of row 38: page 27856 column 153 words 6, model 27856 154 6
    caught corrupt status: ERROR at cycle 12879: TABLE_CHECK 2 gives status 00030428 (code 4 entry 0003), model 00030528 (code 5 entry 0003)
    rebin: 77 cases passed, 0 failed

The bench itself needs the same two connections.

## Other stages

| Stage | Result |
|---|---|
| `make lint`, both images | clean |
| `make model-test` | 139 passed in 22 s |
| `make unit-test`, first | 7 of 9 benches and the fan-beam memory bench passed, front and seq failed to compile (below) |
| `make unit-test`, after the fix | 9 of 9 and the fan-beam memory bench passed, 907 s at one job; front and seq catch 11 and 12 planted faults |
| `make pack-fanbeam` | synthesis and pack in 271 s, 66,820 LUT sites, 189 EBR, 110 multipliers (`runs/fanbeam_area.md`) |

The front end and sequencer benches still instantiated the modules
without their fan-beam ports, and their compile step fails on any
warning, so neither had run since the integration. They now tie the
fan-beam inputs off. Four of their planted faults named lines that the
integration had rewritten (`no_padding`, `pair_beside_lone`,
`link_error_hits_received`, `no_area_check`) and now follow them. Icarus
also refused two uses of a name before its declaration, `stopped` in
`seq_top` and the sequencer's register port wires in `fbp_core`, which
Verilator accepts, so the four-state run could not have built. The
fan-beam block of `seq_top` now follows the declaration of `stopped`, and
the register port wires of `fbp_core` are declared before the sequencer.
An elaboration of `fbp_top` in Icarus with `FANBEAM` 0 and 1 is now clean.

## CI

The top-level stage (`make top-test`) now runs the three fan-beam
scenarios beside the shipping ones, and `pack-fanbeam` (`make synth
IMAGE=fanbeam` and the pack) is a stage of `.ci/run`, started beside the
top-level bench.

| Stage | Measured here | Jobs |
|---|---|---|
| `top-test`, 30 scenarios | 1,156 s | 3 |
| `pack-fanbeam` | 271 to 291 s | 1, beside two others |
| `lint`, both images | 9 s | 1 |
| `model-test` | 23 s | 1 |
| `unit-test` | 580 s, 907 s | 2, 1 |

In CI the top-level stage runs six jobs. Its 30 runs take 1,706 s of
simulation in all, the longest 187 s, so they need about five minutes at
six jobs, and the eight builds now overlap instead of following each
other. The three fan-beam scenarios add three builds and 213 s of runs.
The two CI runs of release 1.0 took 921 s and 18.8 minutes with the
builds one at a time, so the stage should stay near its old time.
`pack-fanbeam` runs beside it and is far shorter. This is an estimate,
not a measurement.

## Not run

The full CI (`.ci/run`) was not run as one job, because it starts more
than three jobs at once. The coverage, four-state, smoke and full-length
runs were not run. The upgrade was not placed or routed.

## Fan-beam scenarios

Thirteen top-level scenarios were added for the upgrade image on the mid
geometry (V = 32, two detector rows, s = 7, a 24-view ring). The link
faults and the domain resets use fan_mid. The reloads, the refused
writes and the mode switch use the new case fan_mid_mode, written by
`model/fan_vectors.py`: one fan-beam rotation, one parallel rotation of
the same detector and scaler, and six reload groups whose flags and check
results come from the model's `TableState`. `tb/top/run.sh BUILD fan`
runs the fan-beam rows of the table only.

The first run used four jobs and took 14.5 minutes, 16 scenarios with the
three that existed. Run times are Verilator wall time on the shared
machine:

| Scenario | Case | Run | First result | After the bench fixes |
|---|---|---|---|---|
| `fan_reset_mem` | fan_mid | 511 s | FAIL | not rerun |
| `fan_mode_switch` | fan_mid_mode | 360 s | FAIL (bench) | PASS |
| `fan_reset_link` | fan_mid | 243 s | PASS | |
| `fan_reset_flash` | fan_mid | 232 s | PASS | |
| `fan_reset_proc` | fan_mid | 231 s | PASS | |
| `fan_reset_rx` | fan_mid | 228 s | PASS | |
| `fan_link_crc` | fan_mid | 143 s | PASS | |
| `fan_link_crc_late` | fan_mid | 141 s | FAIL | not rerun |
| `fan_link_missing` | fan_mid | 135 s | PASS | |
| `fan_link_repeat` | fan_mid | 134 s | PASS | |
| `fan_reload` | fan_mid_mode | 107 s | PASS | PASS |
| `fan_load_refused` | fan_mid_mode | 87 s | PASS | PASS |
| `fan_late_schedule` | fan_mid_mode | 34 s | FAIL (bench) | PASS |

    tb_top: crc fault in frame 40 (fan view 20, detector row 0), which ended at 940.6 us
    tb_top: dropped rotations 1, FAN_LATE_ERRORS 0, PARALLEL_VIEWS 35, RING_OVERWRITES 0, CRC_ERRORS 1
    PASS fan_link_crc

Two failures were in the bench. fan_mid_mode first gave `CASE_ROTATIONS`
as its fan-beam rotations only, so the host filed the parallel rotation 8
as a second pass of rotation 7 and compared it with rotation 7's images.
The generator now counts every rotation. `fan_late_schedule` compared the
failure fields of `REBIN_STATUS` after its writes with the model's, which
had run the narrow and wide groups first. It now compares the flags after
the writes and the whole register after a refused check. Both passed
after the fix. `fan_reload` and `fan_load_refused` passed on the first
form of the case and passed again on the fixed one.

### FAN_LATE_ERRORS counts one late error twice

`fan_link_crc_late` corrupts the CRC of frame 127, fan view 63 row 1, the
first rotation's last frame. Rotation 7 left the rebinning unit at
1,568.8 us and the frame ended at 1,570.5 us, so the error is late, and
nothing was dropped and both rotations were exact. But the counter read
two:

    tb_top: dropped rotations 0, FAN_LATE_ERRORS 2, PARALLEL_VIEWS 64, RING_OVERWRITES 0, CRC_ERRORS 1
    ERROR tb_top at 2866.9 us: the CRC error after the last entry was not counted once in FAN_LATE_ERRORS

In `seq_top` the row end with a bad status raises `late_now` when
`end_done` holds, but does not set `fill_stop`, so the rotation is still
the filling one when the next index pulse arrives. The header decision
then sees an incomplete rotation with `fill_done` set and raises
`late_now` a second time. The fix is in Fixes of the two misses below.

### Memory reset in a gather

The third aimed memory reset met four gather accesses open on the memory
side, and the first-cycle access was answered once, with an error. The
rotations sent afterwards did not all come out:

    tb_top: memory reset attempt 2 at 3965.7 us, 288.0 ns after a gather burst start, 4 accesses open: in a gather
    ERROR tb_top: pass 1 incomplete, 3 complete images in all
    tb_top: dropped rotations 2, FAN_LATE_ERRORS 0, PARALLEL_VIEWS 130, RING_OVERWRITES 0, CRC_ERRORS 0

`PARALLEL_VIEWS` of 130 shows production going on after the reset, and
only two rotations were counted as dropped for three resets. The cause
and the fix are in Fixes of the two misses below.

## Shipping scenarios on the fan-beam upgrade

`IMAGE=fanbeam tb/top/run.sh ... ci` was run on a copy of commit 662b533
with two jobs: 30 of 30 passed (the 27 shipping scenarios in parallel
mode and the three fan-beam ones) in 24.4 minutes of wall time and
46.0 minutes of CPU. The 27 shipping runs took 1,224 s of simulation in
all, the longest 169 s (`r5_proc_segment`), and the five extra builds
about 2.5 to 4 minutes each.

In CI the top-level stage already takes about 16 minutes. The new
fan-beam scenarios add about 2,590 s of runs and one build, about eight
minutes at six jobs, and the shipping list on the upgrade would add five
builds and 1,224 s of runs, about six minutes more. Both together would
bring the stage near 30 minutes against the aim of 20, so the shipping
list on the upgrade is the target `top-test-fanbeam`, which `make full`
runs. The new fan-beam scenarios stay in `make top-test`, which now
exceeds the aim by itself (estimate, not measured in CI), and
`fan_reset_mem` at 511 s is longer than a few minutes.

## Covered elsewhere

`fan_saturation` on fan_mid_sat already drives input outside the class
through the rebinning unit: weights scaled by 1.9 clamp 1,114 samples,
`SAT_REBIN` equals the model, the rows are flagged in byte 4 and the
images are exact. No new scenario was added for it. The U1 ring limit is
`fan_normal` at s = 7 and `fan_refused` at s = 8 (code 9, entry 20).

## Not run

The rebinning unit bench case with a generation step (a memory reset
without a unit reset) was not written. The full `make top-test` with the
new scenarios, coverage, the four-state run and the smoke run were not
run. The two failing scenarios were not run again.

## Fixes of the two misses

### One late error counted twice

The cause is the one given above. In the row-end branch of `seq_top`, a
bad status of a rotation that the rebinning unit has already reported done
now sets `fill_stop` beside `late_now` when the row belongs to the filling
slot. The rotation stops filling at its first late error, as the
sequencer's Fan-beam mode section requires, so the index pulse after it
finds no filling rotation and counts nothing more. Both terms sit behind
`fan`, so the shipping image does not change.

    tb_top: dropped rotations 0, FAN_LATE_ERRORS 1, PARALLEL_VIEWS 64, RING_OVERWRITES 0, CRC_ERRORS 1
    PASS fan_link_crc

### Rows swapped after a memory reset

We ran `fan_reset_mem` on a copy of the design that printed the
sequencer's slots on every rotation event and each half that the
rebinning unit's pairing takes. The reset that matters is attempt 1 at
3,038.5 us, which the bench counts as a miss because no gather access was
open on the memory side. Inside the unit, half 0 was still being filled
and half 1 was free, with `g_half` 1 and `r_half` 0:

    DBG rebin 3038522222: abandon 1 rot_start 0 num 11 rec_valid 10 g_state 9 rot_done 0 rot_drop 1 ring_drop 0 half 1 0 g_half 1 r_half 0

The abandon set `r_half` to `g_half`, so the next row was claimed in half 1
while the pairing, which takes the halves strictly in claim order, waited
for half 0. From then on the rows left the unit in swapped pairs, and in
every rotation after the reset detector row 1 of the last entry ended the
rotation before detector row 0 of that entry:

    DBG pair 4878688889: half 0 live 1 view 8 det 1 number 9 end 0
    DBG pair 4879855556: half 1 live 1 view 8 det 0 number 9 end 0
    DBG pair 5559255556: half 0 live 1 view 23 det 1 number 9 end 1
    DBG pair 5560422222: half 1 live 1 view 23 det 0 number 9 end 0
    DBG rebin 5560522222: abandon 0 rot_start 0 num 9 rec_valid 00 g_state 0 rot_done 1 rot_drop 0 ring_drop 0 half 0 3 g_half 1 r_half 1

The sequencer took `rot_done`, released the slot from the unit and refused
the row that came after it. Rotations 9 and 10 each lost one of their 64
rows and stayed received for good, so `ROWS_WRITTEN` read 254 where 256
were due. `PARALLEL_VIEWS` counts rows of the last detector row only and
still read 130 (two whole rotations of each pass and two views of the
dropped ones).

At an abandon the next claim now goes to `r_half`, the oldest half that
was being filled, and `r_half` stays where it is. When no half is being
filled the two are equal already. The rebinning specification (Gather)
says so. The rebinning bench has a new case, `memory` on fan_unit_r16,
which steps the generation without a reset while exactly one half is
being filled, drops the accesses in flight and then runs rotation 1. On
the unit before the fix it fails at once:

    memory reset at cycle 8581, halves 3 1, 32 rows out
    ERROR at cycle 9153: row of rotation 1 view 6 detector row 1, model 1 6 0

The bench's aiming loop was not at fault. It restarts the frames as pass
2 while it aims and sends pass 1 after, but every rotation number is new
while it is live, and the specification sets no order on them.

With the unit fixed, the run reached the images and stopped on the host's
sequence check:

    ERROR rgmii_host: image sequence 3 after 3 (rotation 9 detector row 0)
    ERROR tb_top at 6859.0 us: bad frames from the board

Attempt 0 at 2,769.8 us cut rotation 8's second image short while it was
being sent. The image sender counts only images whose rows were all sent
(Network unit, Image sender), so the first image of rotation 9 carries
number 3 again, and the board is right. The host wanted every image to
start with a higher number than the one before, which contradicts that
rule. It now accepts the same number after an image of which it has not
seen every row. After a whole image it still wants a higher number, and
with strict sequence checking exactly one more.

A second fault of the same kind was found by reading the sequencer. At a
memory fall it sent `rot_drop` for the newer of the unit's two rotations
only, and kept the older one marked as held by the unit, on the rule that
the unit finishes it. Since the unit abandons both records, that slot would
never retire, `STATUS` would never show the pipeline stopped, and the unit
would be counted as holding a rotation for good. The fall now releases
every slot that is not free, which the sequencer's specification (Fan-beam
mode) now states. No scenario has two rotations in the unit at a memory
reset, so this change runs in every memory reset of the table but its own
case is not exercised.

### Runs

The simulations ran on the shared machine at a load of 7 to 10, with at
most four of our jobs at once. `RUN_TIMEOUT` was raised to 1,500 s for
the single `fan_reset_mem` runs and the fan-beam table, so that the load
could not end a run early. The table ran with three jobs beside the
equivalence proof.

| Run | Before | After |
|---|---|---|
| `fan_link_crc_late` | FAIL, `FAN_LATE_ERRORS` 2 | PASS, 1 (157 s in the table) |
| `fan_reset_mem` | FAIL, pass 1 incomplete, `ROWS_WRITTEN` 254 (585 s) | PASS (332 s in the table) |
| `tb/top/run.sh BUILD fan`, 16 scenarios | 14 of 16 | 16 of 16 in 22 minutes |
| `reset_mem` on small, shipping image, for the host change | | PASS |
| `tb/rebin/run.sh` | 77 of 77 | 78 of 78, with `memory`, and the three corrupted expectations caught |
| `make top-equiv` | | every unit equal to b848bf8 with `FANBEAM = 0`, `seq_top` 3,741 cells proven and 0 unproven |
| `tb/seq/run.sh` | | passed, 12 planted faults caught |
| `make lint`, both images | | clean |

The CI table (`make top-test`), the shipping scenarios on the upgrade
image (`top-test-fanbeam`), the other unit benches, coverage, the
four-state and smoke runs and synthesis were not run on these changes.

## Memory reset with two rotations in the rebinning unit

At a memory fall the sequencer releases every slot that the rebinning
unit holds, the older of two rotations included (Sequencer and front end,
Fan-beam mode), but no scenario had reached that state. In fan_mid the
last entry needs fan view 62 and leaves the unit before the frame of fan
view 63 ends, so the next index pulse always finds the unit with one
rotation at most. `fan_reset_mem` therefore passes on a copy of the RTL
whose fall keeps the older rotation (below), and the bench's new monitor
saw no period with two rotations held in it.

The new case fan_mid_tail has fan_mid's scanner, ring and frame spacing,
and mirrors views 21 to 24 as well (`late_schedule` of
`model/fan_vectors.py`). Its last four entries become ready one per
fan-view period and the last needs fan view 63, so by the cross check's
bound it leaves 4.13 periods after that view, inside the late bound of
4.22, and every check passes. In the bench rotation 9 stayed in the unit
for 26.6 us (1.8 fan-view periods of 14.5 us) after rotation 10 was
admitted.

The scenario `fan_reset_mem_held` sends rotations 7 and 8, waits until
the sequencer marks two slots as held by the unit, then until rotation
7's last gather is open on the memory side, and sends the memory reset
write. A monitor samples the sequencer's `in_rebin` and the unit's two
records at the rise of `mem_rst` and at `mem_fall`, and checks that both
are empty in the cycles after the fall. The rest of the checks are those
of `doc/verification.rst`: both rotations dropped and counted, every slot
free once their frames have ended, rotations 9 and 10 exact, the counters,
and the pipeline stopping with every slot, area and image ring slot free.

    tb_top: the rebinning unit held two rotations from 1578.6 to 1585.8 us
    tb_top: memory reset 7.1 us after the unit took its second rotation, 2 gather accesses open
    tb_top: rotations held by the rebinning unit at the reset 2 (sequencer) and 2 (unit), at the fall 2 and 2
    tb_top: STATUS 0080421d after the dropped rotations' frames
    tb_top: PARALLEL_VIEWS 31 and ROWS_LOST 0 after the memory reset
    tb_top: the rebinning unit held two rotations from 3438.5 to 3465.1 us
    tb_top: dropped rotations 2, FAN_LATE_ERRORS 0, PARALLEL_VIEWS 95, RING_OVERWRITES 0, CRC_ERRORS 0
    tb_top: STATUS 0080421e after RUN was cleared
    PASS fan_reset_mem_held

Rotation 7 had produced 31 of its 32 parallel views when the reset came.
The first form of the scenario sent the reset as soon as the unit held
both rotations. It landed 0.8 us later with no gather open and passed with
the same counts, and the aim at the last gather was added so that the
abandon also cuts accesses in flight.

### The check on a bad input

A copy of `rtl/` in the build folder had the fall's term removed from the
release of `in_rebin` in `seq_top`, so only the newer rotation left the
unit's count at a fall (through `rot_drop`), as before the release was
made. The scenario fails on it, and so do the black-box checks on their
own:

    ERROR tb_top at 1585.8 us: the sequencer still marks 1 slots as held by the rebinning unit after a memory fall
    tb_top: STATUS 0080c21d after the dropped rotations' frames
    ERROR tb_top at 3504.1 us: a rotation slot stayed in use after the memory reset dropped every rotation
    ERROR tb_top: pass 1 incomplete, 2 complete images in all
    tb_top: dropped rotations 2, FAN_LATE_ERRORS 0, PARALLEL_VIEWS 63, RING_OVERWRITES 0, CRC_ERRORS 0
    ERROR tb_top at 9386.7 us: OVERRUNS counted a rotation after the memory reset
    ERROR tb_top at 9596.9 us: the pipeline did not stop after RUN was cleared
    FAIL fan_reset_mem_held: a rotation slot stayed in use after the memory reset dropped every rotation

Rotation 7's slot stays in use for good. Rotation 9 is admitted beside
it, so the unit's count is full at rotation 10's index pulse, which is
refused and counted in `OVERRUNS`, and clearing `RUN` never stops the
pipeline. The copy was not committed.

### Runs

Each run built its case alone (one compiler job, about 3.5 minutes) on
the shared machine at a load of 6 to 8, with at most three of our jobs at
once. `RUN_TIMEOUT` was 1,800 s for every run.

| Run | Result | Wall time |
|---|---|---|
| `python3 -m pytest -q tests/model` | 151 passed | 18 s |
| `tb/top/run.sh BUILD one:fan_mid_tail:fan_reset_mem_held`, reset at the second admission | PASS | 8.4 min (292 s of simulation) |
| the same, reset aimed at the last gather | PASS | 7.3 min (277 s) |
| the same on the copy without the release | FAIL, as above | 12.1 min (558 s) |
| `tb/top/run.sh BUILD one:fan_mid:fan_reset_mem` on that copy | PASS | 9.4 min (391 s) |
| `tb/top/run.sh BUILD one:small:reset_mem`, shipping image, for the bench change | PASS | 4.0 min |
| `JOBS=2 tb/top/run.sh BUILD fan`, the fan-beam table with `fan_reset_mem_held` (commit 345ff4a) | 17 of 17 | 41.9 min, 79.6 min of CPU |
| `JOBS=3 tb/top/run.sh BUILD ci`, the CI table (`make top-test`) on the same bench | 30 of 30 | 23.8 min, 62.9 min of CPU |

In the fan-beam table `fan_reset_mem_held` took 293 s of simulation,
less than each of the other five resets (327 to 410 s), and it is the
only one of the 17 in which the unit holds two rotations at once. It
stays out of CI and runs in `make full` (`top-test-fan`) with the other
fan-beam resets. The build of its case adds about 3.5 minutes of one
core.

Icarus does not elaborate `tb_top.v` with a fan-beam case, on this commit
or on the one before it, because `scenario_domain_reset` reads
`fan_overwrites` above its declaration. The four-state run uses the small
case and is not affected, and Verilator accepts the order. With that
declaration moved up in a copy of the bench, Icarus elaborated the bench
with fan_mid_tail and the new scenario. The bench itself was left as it
is then; the declaration is moved up since commit a0d6e1f (next section).

Not run on these changes: coverage, the four-state run, the smoke runs,
the shipping scenarios on the upgrade image (`top-test-fanbeam`) and the
unit benches. No RTL changed.

## Tables on the RTL of commit 12c6bf3

Commit 12c6bf3 changes the upgrade's sequencer (two-cycle area searches,
`STATUS` read from a register, the fan-view position from 0). Its RTL was
run in copies of the tree beside the place-and-route runs:

| Run | Result |
|---|---|
| `JOBS=3 tb/top/run.sh BUILD fan` (bench before the merge of `fan_reset_mem_held`) | 16 of 16 |
| `IMAGE=fanbeam JOBS=2 tb/top/run.sh BUILD ci`, every shipping scenario and the three fan-beam ones on the upgrade | 30 of 30 |
| `tb/top/run.sh BUILD one:fan_mid_tail:fan_reset_mem_held`, merged bench | pass |
| `IMAGE=fanbeam tb/top/run.sh BUILD one:fan_full_view:fan_stored_rows`, on an earlier form of the change with the same fan-view position and a one-cycle `H_LOOK` | pass, `FAN_VIEWS_WRITTEN` 17 after 17 fan views, compared exactly |

The first run of `fan_stored_rows` stopped at the table's wall-clock limit
of 600 s with the machine loaded and passed with `RUN_TIMEOUT=3600`.
Not run on 12c6bf3: coverage, the four-state run, the smoke runs and the
full-length runs, which `make full` runs.

## Mode switch without a reset, commit a0d6e1f

`fan_mode_switch` runs a fan-beam rotation, a parallel one and a fan-beam
one again, with `MODE` cleared and set while stopped and no reset between.
The second fan-beam run sends the same fan rows as the first, so a gather
of the ring's old words would give the same images and the scenario could
not see it. Probes in a copy of the bench showed what the rebinning unit
saw at the second run's rotation start:

```
ROTSTART t=3208422000 written=64 writing=63 base=0 mode=1
TAKE t=3208522000 pos=0 det=0 written=64
TAKE t=3215656000 pos=0 det=1 written=0
```

The running fan-view count restarts at zero when `MODE` is set, but the
fan-row writer kept the last run's positions, so the unit's first entries
looked written. Only the first row being taken 9 cycles after the
rotation start, before the unit had finished the 32 cycles of its ring
slot division, kept it from gathering the old words.

The writer now returns `fan_written` and `fan_writing` to 0 when fan-beam
mode is set and forgets the rows in flight, as it does when the memory
side closes. The bench fails when a new rotation's base is behind
`fan_written`, and it overwrites the ring in the SDRAM model before the
second fan-beam run.

| Run | Result |
|---|---|
| `tb/top/run.sh BUILD one:fan_mid_mode:fan_mode_switch`, new bench on the writer of 7f86e38 | FAIL, `the fan-row writer's position is ahead of a new rotation's base` |
| the same, ring overwritten but no position check, on the writer of 7f86e38 | pass (no gather read the overwritten words) |
| `JOBS=5 tb/top/run.sh BUILD fan`, the fan-beam table on a0d6e1f | 17 of 17 |
| lint, `make lint` | pass |
| shipping synthesis of a0d6e1f | the netlist of 7f86e38, byte for byte |

Icarus elaborates the bench with the fan_mid case since this commit, and
`fan_normal` on fan_mid ran to its end in Icarus (`iverilog -g2005`,
`vvp`, 2.88 ms simulated) and passed.
