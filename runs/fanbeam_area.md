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
