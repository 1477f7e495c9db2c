# Generation steps in the rebinning bench

A step of the sequencer's generation while the rebinning unit is out of
reset is a memory reset, and the unit must then abandon both rotation
records, the entry, the run pipeline and FIFO, the access being emitted
and every half being filled (Rebinning unit, Gather). The bench never
stepped the generation that way, so we added a memory side close to its
sequencer (`memory_close`) and eight scenarios on `fan_unit_r16`. At each
step the bench's memory side loses the ring and its queued accesses, and
the rotations held are dropped, as the sequencer does. Accesses still
queued are answered afterwards with their old generation, and their words
are not counted. Rows after the step are checked bit-exact against the
model's `parallel.hex`, and every gather `START` must carry the current
generation.

| Scenario | Step | Result |
|---|---|---|
| `gen_mid` | rotation 0's last entry requested in four accesses, 14 words of the first answered, rotation 1 started; the old responses arrive while rotation 2 fills its first half | PASS |
| `gen_mislabel` | as `gen_mid`, and one old access answered with the new generation before rotation 2 starts, 39 words dropped with the unit's message | PASS |
| `gen_edge` | as `gen_mid`, with an old word taken in the cycle that first sees the new generation | FAIL, PASS after the fix |
| `gen_full` | filter held, one half being paired and one full | PASS |
| `gen_emit` | request port stalled inside an access, runs in the pipeline, FIFO and emitter | FAIL, PASS after the fix |
| `gen_reset` | processing reset with the `gen_mid` accesses open, generation stepping in the first cycle after it, old responses arriving while the first new row is filled | PASS |
| `gen_idle` | idle between rotations, rotation 1 started in the first cycle of the new generation | PASS |
| `gen_waiting` | rotation 1 waiting for its first window, rotation 2 started in the first cycle of the new generation | PASS |

`tb/rebin/run.sh` with two jobs gave 83 of 85 cases in 98 s on the unit
as it was, and the three corrupted expectations were caught. The fixes
below are now in the RTL, beside the `memory` case of the top-level
`fan_reset_mem` investigation (`runs/fanbeam_top.md`), and the bench gives
86 of 86 with four jobs.

## Rows out of order after a step

`gen_emit` stalls the request port in rotation 0's row 32 (entry 16,
detector row 0). At the step, in cycle 8,478 (94.2 us), half 0 is being
filled for row 32 and half 1 is being paired with row 31. The claim
pointer `g_half` is 1 and the pair stage's `p_half` is 0. The abandon
frees half 0 and sets `r_half` to 1. Rotation 2 then claims half 1 for
view 6 row 0 and half 0 for row 1, but the pair stage still waits for
half 0:

    PROBE cycle=8899 claim half 1 for view 6 det 0
    PROBE cycle=8920 claim half 0 for view 6 det 1
    PROBE cycle=9011 half 1 full
    PROBE cycle=9128 half 0 full
    PROBE cycle=9130 pair takes half 0
    ERROR at cycle 9139: row of rotation 2 view 6 detector row 1, model 2 6 0

Every later entry leaves with its two detector rows swapped (8,217
errors). This needs exactly one half claimed and not yet paired at the
step, which is common when the gather waits for SDRAM, and `gen_mid`
misses it because both halves are filling there. A row writer that counts
rows in order would leave such rotations incomplete, which fits the
top-level `fan_reset_mem` miss. On a copy of the unit we pointed the claim
at the half being filled instead (`g_half <= r_half` on the abandon,
`r_half` kept). The copy passed `gen_emit` and the other 84 cases.

## A word in the cycle of the step

In `gen_edge` the generation input changes to 2 at the start of cycle
13,124 (145.8 us). In that cycle `abandon` is high, a `DATA` word of a
generation 1 response is valid with `gat_rsp_ready`, `rsp_keep` is still
set and half 0 is being filled, so the word is written and counted:

    GATHER_WORDS reads 7827 (00001e93), error 0, expected 7826

The specification takes a word only if its generation is the current one.
Gating `take_word` with `~abandon` on the same copy passed. At the top
level the response crossing closes before the generation steps, so the
word may never arrive there.

## Other findings

The sequencer's step in the first cycle after a processing reset raises
`abandon` for one cycle, the second after the reset. The unit holds
nothing then and `MODE` is 0, so the ports show no effect.

`half_live` is a continuous assignment of the function `live`, which
reads `rec_valid` and `rec_serial` without taking them as arguments.
Icarus re-evaluates it only when `meta_serial` changes, so after a drop or
an abandon it still reads 1. In `gen_full` the full half (row 61) was
paired and sent, where a copy with the expression written out released it
unpaired. The bench takes either. The specification says a full half is
finished at a memory reset and released unpaired at a drop.

## Planted faults

Each fault was planted in a copy of `rtl/rebin` and the eight scenarios
were run on it once. The table gives the first error of the scenarios
that caught it.

| Fault | Caught by |
|---|---|
| no abandon | `gen_mid`, `gen_mislabel`, `gen_edge` (two rotations held), `gen_full`, `gen_emit` (request after the step), `gen_waiting` (overwrite of the abandoned rotation) |
| `rsp_keep` kept through the step | `gen_mid`, `gen_edge` (rows of rotation 2 wrong), `gen_mislabel` (48 messages against 39) |
| `rsp_keep` set by any generation | `gen_mid`, `gen_edge`, `gen_mislabel`, `gen_reset` (rows wrong) |
| filling half not freed | `gen_mid`, `gen_edge`, `gen_emit` (writer waits for ever), `gen_mislabel` (`GATHER_WORDS`) |
| run FIFO not flushed | `gen_emit` (request after the step, cycle 8,480) |
| records kept | `gen_mid`, `gen_mislabel`, `gen_edge`, `gen_full`, `gen_emit`, `gen_waiting` |
| rotation start lost in the step cycle | `gen_idle`, `gen_waiting` (rotation never produced) |
| `START` with another generation | all eight (`gather START with generation 9, sequencer at 1`) |
| `gat_rsp_ready` high in reset | `gen_reset` (port active in the first cycle after reset) |
| row being paired cut when its rotation is not live, with `half_live` written out | `gen_full` (output at row 60 channel 11), `gen_emit` |

The same cut with the function left in place was not caught, because the
stale `half_live` never drops. `gen_edge` and `gen_emit` fail on the unit
as it stands, and pass on the copy with both changes.

## Fixes

Three changes went into `rebin_gather.v`. The abandon sets the claim
pointer to the half being filled and keeps `r_half`, which is the fix that
`fan_reset_mem` also needed. `take_word` is gated with `~abandon`. And
`half_live` is written out as an expression of `rec_valid`, `rec_serial`
and `meta_serial`, so every simulator and the synthesized logic agree that
a full half of a rotation no longer held is released unpaired.

## Not run

The new scenarios run on `fan_unit_r16` only. Verilator and the
synthesized netlist were not compared with Icarus on the old `half_live`.
