# Fan-beam upgrade, LUTs added to shipping image 1.0

These runs measured what the fan-beam upgrade adds to shipping image 1.0
(commit 36e8751), which is what the LUT cap of 5,400 covers. Both images
were synthesized at full size with the commands of `flow/synth.sh`
(`synth_ecp5 -noflatten`, yosys 0.69) and compared unit by unit with
`flow/unit_utilization.py --base`, which `make synth-fan` runs. A LUT is a
LUT4, two for a CCU2C and four for a TRELLIS_DPR16X4.

## Where the LUTs go

The first build of the integrated upgrade added 8,589 LUTs. Of these,
4,563 are in the rebinning unit and the memory unit's fan-beam clients, 628
in the flash writer, and 200 in the link receiver, which changed after
release 1.0 for reasons of its own and is the same in both images of the
current tree. The top-level integration (sequencer, front end, fan-row
writer and crossings) added 3,249.

Two parts of the sequencer were most of its 1,466:

* The pulse that tells the rebinning unit that a rotation's last fan view
  is in SDRAM was made from a queue of two owed rotations with 32-bit end
  positions and a 32-bit comparison against the writer's position (469
  LUTs, measured by synthesizing `seq_top` alone with and without it). The
  front end now flags the last row of fan view 2V - 1 with its header, the
  fan-row writer keeps the flag with each row in flight, and the pulse
  comes with that row's write report.
* The correction and rebinning clamps were summed per rotation slot in
  eight 24-bit accumulators of their own (586 LUTs). The front end's row
  reports now take the path of the filter's clamp reports, in cycles
  without one, so the existing adder serves them, and only a sixth 32-bit
  sum per slot is new.

## Before and after

"Integrated" is the build described above, "current units" the same
integration after it took the memory unit of the main line (unchanged in
logic, one comment differs) and the final rebinning unit, with the
sequencer's `SAT_REBIN` and generation put back into it and the
sequencer's sixth sum in an array of its own (`make pack-fanbeam`,
compared with the synthesis of release 1.0).

| Unit | Release 1.0 | Upgrade, first build | Integrated | Current units | Added now |
|---|---|---|---|---|---|
| LVDS receiver, deskew, framing, CRC | 3,086 | 3,286 | 3,286 | 3,286 | 200 |
| Offset and gain correction, row formatter | 527 | 1,091 | 1,157 | 1,098 | 571 |
| SDRAM controller, arbiter, row and image DMA | 3,234 | 5,128 | 5,128 | 5,128 | 1,894 |
| Gigabit MAC, UDP, register bridge | 4,762 | 4,711 | 4,711 | 4,711 | -51 |
| Sequencer, trig tables, registers, counters | 5,928 | 7,394 | 6,859 | 6,960 | 1,032 |
| Configuration flash writer | 0 | 628 | 628 | 628 | 628 |
| Rebinning unit, tables and checks | 0 | 2,669 | 2,669 | 2,618 | 2,618 |
| Fan-row writer | 0 | 409 | 432 | 432 | 432 |
| Crossings, register decode, clocks and I/O | 1,521 | 2,331 | 2,324 | 2,326 | 805 |
| Total | 54,309 | 62,898 | 62,445 | 62,438 | 8,129 |

The filter and the tile engines are unchanged and left out. The front end
grew by 66 LUTs because it now counts the clamps of each fan row and each
rebinned row.

    Added LUTs 8129 against a cap of 5400: OVER

The cap is missed by 2,729 LUTs. The final rebinning unit, which adds the
lagging-rotation drop and the pair table's rule 7 check, is 51 LUTs
smaller than the copy before it. Its pair tables grew from six to seven EBR
for the rule 7 flag, so the upgrade adds 20 EBR and 2 multipliers. The
front end moved by 59 LUTs with no change to its source, which is ABC mapping it
differently inside a different design. The sequencer grew by 114 LUTs
when its sixth sum (the rebinning clamps) moved out of the 192-bit slot
sums into an array of its own, which the equivalence proof of the shipping
sequencer needs (`runs/fanbeam_top.md`). Before that change the upgrade
added 8,013 LUTs. nextpnr packs the upgrade into 66,820 of 83,640 LUT
sites, 67,252 flops, 189 of 208 EBR and 110 of 156 multipliers.

Without the rebinning unit and the memory unit's clients the upgrade would
add 3,617, so the cap cannot be met by the integration alone. Before the
unit update the shipping image of this tree (`FANBEAM = 0`) had exactly
the cell counts of the main line's, 55,178 LUTs, 870 over release 1.0. It
was not synthesized again after the update. Its logic is proved equal to
the main line's instead (`runs/fanbeam_top.md`).

Not yet tried: sharing the ring-slot division between the fan-row writer
and the rebinning unit (the sequencer could keep the slot of each
rotation's fan view 0), narrowing the running positions below 32 bits,
and dropping the start gates of the three fan-beam crossings whose readers
already drop what a gate would. The LUT figures are from synthesis. The
upgrade was packed but not placed.

## Memory register select and one rebinning clamp adder

Two changes on branch `wt-area`, on top of commit bc2c205, took the added
LUTs from 8,129 to 6,996. The figures are from the working tree of that
branch at each commit, synthesized by `make synth-fan` as above, and the
shipping image was synthesized again (`flow/synth.sh BUILD shipping`)
after each.

The memory unit's register port nested the upgrade's five registers
(0x0B to 0x0F) in the default of the shipping case. Yosys built that as a
second select behind the first, which cost about 1,080 LUTs more than a
single one. The upgrade now reads all sixteen registers through one select
on `reg_addr[3:0]`, in a generate branch, while the shipping image keeps its
own case. The memory unit's own cells went from 2,907 to 1,828 LUTs.

The sequencer summed the rebinning clamps of each rotation slot with an
adder per slot. One adder now takes the slot of the report, as the five
shipping sums already do, and only its result is loaded into the slot.

| Unit | Release 1.0 | Added at bc2c205 | Added after the register select | Added after the clamp adder |
|---|---|---|---|---|
| LVDS receiver, deskew, framing, CRC | 3,086 | 200 | 200 | 200 |
| Offset and gain correction, row formatter | 527 | 571 | 571 | 571 |
| SDRAM controller, arbiter, row and image DMA | 3,234 | 1,894 | 815 | 815 |
| Gigabit MAC, UDP, register bridge | 4,762 | -51 | -51 | -51 |
| Sequencer, trig tables, registers, counters | 5,928 | 1,032 | 1,032 | 978 |
| Configuration flash writer | 0 | 628 | 628 | 628 |
| Rebinning unit, tables and checks | 0 | 2,618 | 2,618 | 2,618 |
| Fan-row writer | 0 | 432 | 432 | 432 |
| Crossings, register decode, clocks and I/O | 1,521 | 805 | 805 | 805 |
| Total | 54,309 | 8,129 | 7,050 | 6,996 |

The filter and the tile engines add nothing and are left out.

    Added LUTs 6996 against a cap of 5400: OVER

Neither change moves a flop, so the upgrade still adds 4,910 flops, 20 EBR
and 2 multipliers. The cap is missed by 1,596 LUTs.

The shipping image's cell counts are the same before and after both
changes, 119,955 cells with 36,810 LUT4, 8,616 CCU2C, 233 TRELLIS_DPR16X4
and 63,120 TRELLIS_FF. Only the wire count of its `stat.txt` differs, by
the two new 32-bit wires that carry the upgrade's read word and clamp sum
and are tied to zero there. Both changes also
came out equal to bc2c205 with `FANBEAM = 1` in a yosys equivalence proof
of the changed unit (every module below it a black box).

The shipping image's mapping reacts to small changes that leave its logic
alone. The clamp adder written as a plain wire outside a generate branch
changed the shipping sequencer from 5,944 to 5,929 LUTs when synthesized
alone, so both changes keep every new expression inside a generate branch
of the upgrade.

nextpnr (`--pack-only`) now packs the upgrade into 65,675 of 83,640 LUT
sites, against 66,820 for bc2c205 packed the same way, with 67,252 flops in
both.

## Checks and timing

| Check | After the register select | After the clamp adder |
|---|---|---|
| `tb/mem/run_fan.sh` | 10 of 10 runs pass | not run, the memory unit is unchanged |
| `tb/rebin/run.sh` | not run | 77 of 77 cases pass, the unit is unchanged |
| `tb/top/run.sh` one:fan_mid:fan_normal, one:fan_mid_sat:fan_normal, one:fan_mid_wide:fan_refused | 3 of 3 pass | 3 of 3 pass |
| `make lint` (both images) | passes | passes, after `sat_rebin_q` was marked unused for the shipping image |
| `make mem-equiv` | passes | passes |
| `make top-equiv` | not run | passes |
| shipping image cell counts | identical | identical |

The memory unit with `FANBEAM = 1` was placed and routed alone as in
`runs/mem_ooc.md` (flattened synthesis, static placer, 166 MHz, about a
third above mem_clk):

| Seed | bc2c205 | After the register select |
|---|---|---|
| 1 | 171.1 MHz | 158.1 MHz |
| 2 | 149.8 MHz | 157.9 MHz |
| 3 | 176.8 MHz | 168.1 MHz |

Only seed 3 now meets 166 MHz, where seeds 1 and 3 did before. On both
failing seeds the worst path lies in the row and image write staging,
logic that this work did not touch, and the register port is not on it. Flattened, the unit maps to 3,833
TRELLIS_COMB against 3,798 before, so the gain of the register select is
in the hierarchical synthesis that the flow and the cap use.

The sequencer with `FANBEAM = 1` was placed and routed alone the same way
at 120 MHz on seed 1 only: 119.9 MHz at bc2c205 and 115.9 MHz with the
shared adder. Both worst paths run from the rebinned row's slot and
detector row through the area lookup into `h_area`, not through the clamp
sums.

The top-level scenarios of `make top-test-fan` and `make top-test-fanbeam`,
the CI stages beyond lint, and place and route of the upgrade were not run
on this branch.

## Tried and not kept

The rebinning unit's mapping moves by up to 234 LUTs for changes that
make its logic smaller, so none of these were kept. "Alone" is the unit
synthesized by itself, "in the upgrade" the rebinning unit's row of
`make synth-fan`, 2,618 before.

| Change | Alone | In the upgrade |
|---|---|---|
| A: rules 9 and 10 in whole views (ready time and ring limit without their ten zero bits) | `rebin_check` 853 to 813 LUTs | 2,706 LUTs |
| B: unmapped control addresses 0x0203D to 0x0203F sharing the select of 0x0203C | `rebin_top` 595 to 553 LUTs, 598 with the case entries in address order | not run alone |
| C: B, and `LAST_VIEW_DELAY` read from the gather's own delay register (32 flops less) | `rebin_top` 584 LUTs | 2,764 LUTs (`rebin_top` 576 to 671, `rebin_gather` 927 to 978) |
| A and C | | 2,852 LUTs |

Slot numbers in place of the sequencer's rotation compares were not
tried, because a stale report would then match a new rotation in the same
slot, which the rotation number now keeps out. The eight compares of
`rot_done_number` and `rot_overwrite_number` cost 165 LUTs in the sequencer
synthesized alone, and those of the rebinned rows' number 16. The start gates of the three
fan-beam crossings were left in place, because dropping one moves every
entry through its crossing by a cycle. The ring-slot division and the
running positions below 32 bits were not tried on this branch.

## LUT4 mapping and the filter's delay lines

The upgrade's closure needed it mapped without PFU multiplexers
(`synth_ecp5 -nowidelut`, `runs/fanbeam_closure.md`), and abc then maps
it into fewer LUT4s than before, because a five- or six-input function no
longer becomes a LUT4 tree around a multiplexer cell that the count leaves
out. Comparing that with release 1.0 in its old mapping would credit the
upgrade with the mapping, so `make synth-fan` now maps release 1.0 to
LUT4s alone as well, with the current `flow/synth.sh`.

The filter of the upgrade also keeps its delay lines of 6 entries in LUT
RAM and of 14 entries and more in EBR (`FLOP_DEPTH` 6, `BLOCK_DEPTH` 14),
which the shipping image keeps at 15 and 63. That takes 1,282 flops and
624 LUTs off the filter for 6 EBR.

`make synth-fan` on commit 0b8c1eb, both images mapped to LUT4s alone:

| Unit | Release 1.0 | Upgrade | Added LUTs | Added flops | Added EBR |
|---|---|---|---|---|---|
| LVDS receiver, deskew, framing, CRC | 2,858 | 2,830 | -28 | 0 | 0 |
| Offset and gain correction, row formatter | 495 | 1,012 | 517 | 155 | 0 |
| Ramp filter | 10,667 | 10,043 | -624 | -1,282 | 6 |
| SDRAM controller, arbiter, row and image DMA | 2,530 | 3,574 | 1,044 | 635 | 3 |
| Four tile engines | 21,607 | 21,607 | 0 | 0 | 0 |
| Gigabit MAC, UDP, register bridge | 3,906 | 3,946 | 40 | 4 | 0 |
| Sequencer | 5,838 | 6,779 | 941 | 396 | 0 |
| Configuration flash writer | 0 | 555 | 555 | 373 | 1 |
| Rebinning unit | 0 | 2,534 | 2,534 | 2,059 | 14 |
| Fan-row writer | 0 | 401 | 401 | 291 | 0 |
| Crossings, register decode, clocks and I/O | 1,405 | 2,141 | 736 | 997 | 2 |
| Total | 49,306 | 55,422 | 6,116 | 3,628 | 26 |

The cap is missed by 716 LUTs, and by 1,340 without the filter's lines,
which are a change of mapping in a shipping unit rather than a saving in
the upgrade. Three passes have now been made (the sequencer's pulse and
clamp sums in the first build, the register select and shared adder
above, and this one), so the figure stands in the README's open items
with what limits it: the rebinning unit itself, whose smaller variants
mapped larger.

## Count on commit eb3256b

`make synth-fan` on commit eb3256b, after the lanes' multiplier stages
moved into the DSP registers and the rebinning unit's idle terms were
registered: 6,220 LUTs added against the cap of 5,400, with 19 flops fewer
than release 1.0 (the engines give back 3,648). The front end counts 624
added LUTs where it counted 517 on 0b8c1eb, with its source unchanged, and
the sequencer 938 against 941.

## Count on commit 12c6bf3

`flow/unit_utilization.py` on the upgrade's synthesis of commit 12c6bf3
(the sequencer's two-cycle area searches, registered `STATUS` and the
fan-view position from 0), against the same LUT4 base of release 1.0:
6,206 LUTs added, 70 flops more than release 1.0. The sequencer counts
924 added LUTs against 938 on eb3256b, although it gained 89 flops for the
registered match vectors and the status word. Every other unit counts as
on eb3256b.

## Count on commit c7a5ffb

`make synth-fan` on commit c7a5ffb, whose fan-row writer restarts its
positions when fan-beam mode is set: 6,246 LUTs added against the cap of
5,400, 71 flops more than release 1.0. The fan-row writer counts 444 LUTs
and 292 flops (401 and 291 on 12c6bf3), the crossings 738 and the front
end 619. Every other unit counts as on 12c6bf3.
