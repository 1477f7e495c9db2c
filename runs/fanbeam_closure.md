# Fan-beam upgrade, full-size place and route

The fan-beam upgrade has no route yet. Every full-size run so far stopped
in placement, before routing, so there is no Fmax, hold, crossing, lane
path, placement picture or bitstream of the upgrade. This record keeps the
failed runs and what they show.

The netlist of every run below is `flow/synth.sh build fanbeam` of commit
662b533 (yosys 0.69, 199 s). nextpnr-ecp5 packs it into 62,625 of 83,640
LUTs (74 %), 67,371 of 83,640 flops (80 %), 189 of 208 block RAMs and 110
of 156 multipliers. Shipping image 1.1 has 63,519 flops, and the floorplan
notes the static placer's trouble above the device's 72 % flop fill.

## Runs

| Run | Placer | Floorplan | Seeds | Result |
|---|---|---|---|---|
| A | static | `constraints/floorplan.py` of 662b533, the upgrade's new units free | 1 to 4 | spreading ended at 663 to 928 iterations with COMB overlap 13.9 to 16.6 %, FF 5.9 to 7.8 %; every seed then sat in `Strict legalising 76543 cells...` and the flow stopped it after 30 minutes without log growth |
| B | static | regions `rebin` (76, 17)-(99, 47) and `fan_rows` (86, 48)-(99, 66), the upgrade's crossings split by clock, the memory region down to y 85 in the upgrade only | 1, 2 | spreading ended at 1,032 and 694 iterations with COMB overlap 15.3 and 17.4 %; both sat in strict legalisation for over 80 minutes and were stopped by hand |
| C | heap | as B | 1, 2 | `ERROR: Unable to find legal placement for all cells, design is probably at utilisation limit.` after 7 and 63 minutes |

The same floorplan as B with the flash writer's page buffer read
registered (a change that was not merged) gave the same result on four
seeds, COMB overlap 18.2 to 18.5 % at the end of spreading.

Run A, seed 1, the last iteration before legalisation:

```
Info: overlap: COMB=16.6%, FF=7.6%, RAM=0.0%, MUL=0.0%
Info: Strict legalising 76543 cells...
```

The floorplan script's fill table of run B shows where the logic is
crowded. Shared fill counts the cells of every region that covers a tile:

```
floorplan: sequencer  TRELLIS_COMB    7437   14080    53%    78%
floorplan: memory     TRELLIS_COMB    6133   10400    59%    79%
floorplan: rebin      DP16KD            15      20    75%   183%
floorplan: fan_rows   TRELLIS_COMB     676    2016    34%    66%
floorplan: TRELLIS_COMB  31923 of 31923 cells fit at 85% of shared sites
```

## Cause and next steps

The static placer's spreading stops at about three times the overlap at
which the shipping image legalises (run 8 of the shipping image legalised
at about 10 %), and its strict legaliser has no bound on the search for one
cell's site, which is the hang seen once in each shipping release run. The
heap placer with the same regions fails outright. Both point at density:
80 % of the flops in use, and the memory and sequencer regions near 80 %
of their shared logic sites. Not shown yet is whether the upgrade places
without any region at all, which would tell the regions' share from the
device fill.

Each of the following can be justified from these figures, and the next
run should carry them together:

* lower the flop count, which the LUT cap pass (design review U6) also
  needs, starting with the sequencer's per-slot clamp sums and the
  filter's flop delay lines (`g_flops.line`, which yosys maps to registers);
* widen the memory and sequencer regions in the upgrade, or leave the
  sequencer's logic free, so that no region's shared fill is above 70 %;
* a run without `--pre-place`, to measure the device fill alone.
