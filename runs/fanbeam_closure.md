# Fan-beam upgrade, full-size place and route

Runs A to C below stopped in placement. They led to runs D to G, which
found the cause in the PFU multiplexers of the mapping: mapped to LUT4s
alone, the upgrade legalises. This record keeps the failed runs and what
they show.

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

## Runs D to G

Run D repeats the failure on the netlist of bc2c205 with the placer
settings that the error messages point at. Runs F and G take netlists
with the upgrade's filter lines moved out of flops (commits 23f1f1e and
9679408), and G with the upgrade mapped to LUT4s alone. Each run is one
nextpnr process of nextpnr-0.11.1 with the options shown.

| Run | Netlist | Placer and options | Floorplan | Result |
|---|---|---|---|---|
| D1 | bc2c205 | heap, `--placer-heap-cell-placement-timeout 1` | shipping | `Unable to find legal placement for all cells` after 9 minutes |
| D2 | bc2c205 | as D1 | none | as D1 |
| D3 | bc2c205 | static | none | spreading reached COMB 9.9 %, FF 5.4 %, then strict legalisation sat for 21 minutes and was stopped |
| D4 | bc2c205 | heap, `--placer-heap-beta 0.84` | none | as D1 |
| D5 | bc2c205 | simulated annealing | none | initial placement stopped at 114,000 of 134,660 cells for 20 minutes and was stopped |
| F1 | 9679408 | static | shipping | refused by the floorplan: the filter's 32 EBR fill 84 % of its region |
| F2 | 9679408 | static, seed 2 | none | COMB 9.8 % at the end of spreading, strict legalisation sat for 22 minutes and was stopped |
| F3 | 9679408 | heap | none | as D1 |
| G1, G2 | 9679408, LUT4 only | static, seeds 1, 2 | none | legalised, routing stopped by hand; placer estimates proc_clk 56.3 and 62.5 MHz |
| G3 | 9679408, LUT4 only | heap | none | `Unable to find legal placement for cell ... lane.cos_q_TRELLIS_FF_Q_17` after 10,001 attempts |
| G4, G5 | 9679408, LUT4 only | static, seeds 1, 2 | `constraints/floorplan_fanbeam.py` | legalised; placer estimates in the table below |

Run D3 ended spreading at the overlap at which the shipping image
legalises, so the regions were not the cause. The static placer's strict
legaliser places each cluster of cells (a carry chain, a LUT with its
flop, a LUT RAM, a PFU multiplexer tree) in a site where no other
cluster sits, and only single cells can be ripped up, so with no such
site its search never ends. The heap placer runs the same search with a
limit and reports the error. The packed upgrade had 15,357 clusters of
more than one cell, and its 9,127 PFU multiplexers and 2,836 LUT6
multiplexers each tie two to eight LUT sites to fixed slice positions
(a MUX5 in the first LUT of a slice, a MUX6 in the second, a LUT6 tree
rooted in slice 0 or 2).

Mapped with `synth_ecp5 -nowidelut`, the upgrade has no such trees, and
abc maps it into 35,276 LUT4s where it used 41,705 LUT4s and the
multiplexers. The packed design then needs 59,595 LUT sites (71.3 %),
against 66,032 (78.9 %), which is about the shipping image's 59,115. The
flops stay at 65,970 (78.9 %). Both static runs without regions and both
with the upgrade's floorplan legalised.

| Pack of the upgrade | bc2c205 | 9679408 | 9679408, LUT4 only | shipping 1.1 |
|---|---|---|---|---|
| LUT sites (TRELLIS_COMB) | 66,820 | 66,032 | 59,595 | 59,115 |
| Flops | 67,252 | 65,970 | 65,970 | 63,001 |
| EBR | 189 | 195 | 195 | 169 |

The upgrade's floorplan (`constraints/floorplan_fanbeam.py`) takes the
shipping regions and widens the filter's to x 98, so that its EBR fill
stays under the 80 % limit with the delay lines' six new blocks. The
rebinning unit and the fan-row writer stay free.

Placer estimates of G4 and G5, before routing:

| Clock | Target | G4 (seed 1) | G5 (seed 2) |
|---|---|---|---|
| proc_clk | 90 MHz | 61.4 | 65.0 |
| mem_clk | 125 MHz | 96.7 | 101.6 |
| link_clk | 100 MHz | 128.2 | 133.6 |
| eth_rx_clk | 125 MHz | 195.9 | 173.5 |

## Routing

Every run that legalised reached the router, and none has routed. The
table gives the overused wires (nextpnr's router1 column "overused", or
router2's `overused=`) at the times shown. Run R1 and R2 take the netlist
of commit 0b8c1eb (the upgrade with the LUT cap pass and the fixes of
the fan-beam scenarios), the upgrade's floorplan and `--router router2`.
The four-seed run is `make IMAGE=fanbeam SEEDS="1 2 3 4" pnr` on commit
0b8c1eb, router1.

| Run | Router | Overused wires |
|---|---|---|
| G5, seed 2 | router1 | 191,000 at 17 minutes of routing, 44,480 at 77, 28,090 at 135, 24,045 at 149 |
| R1, seed 1 | router2 | 97,468 after the first pass, 18,561 after the ninth, then 21,402 after the thirteenth |
| R2, seed 2 | router2 | 98,321, 19,842 after the ninth, 23,129 after the twelfth |
| `make pnr`, seeds 1 to 4 | router1 | 108,803, 50,849, 115,467 and 72,015 after 88 to 92 minutes of routing |

For comparison, the shipping netlist of 1.1 on the same machine and
placer (run S1, seed 1, shipping floorplan) went from 188,000 overused
wires to none in 2,390 s of routing, at proc_clk 97.2 MHz, mem_clk
133.2 MHz, link_clk 125.6 MHz and eth_rx_clk 198.6 MHz, against placer
estimates of 70.8 and 111.0 MHz for the first two. The upgrade's placer
estimates of R1 and R2 are 68.1 and 62.8 MHz for proc_clk and 96.7 and
98.4 MHz for mem_clk, so at the shipping image's ratio of routed to
estimated delay proc_clk would land near 90 MHz and mem_clk near
118 MHz, which would miss mem_clk. That is an estimate, not a routed
figure.

router2 stops gaining after about nine passes, and router1 gains about
4,000 wires in 15 minutes at the end, so the upgrade's routing demand is
close to what the device offers where its logic sits. The four-seed run
stops at its 2.5-hour limit at about 23:40 with the seeds still routing,
and is not recorded as a result. No run has given a routed Fmax, hold,
crossing or lane-path figure, a placement picture or a bitstream of the
upgrade.

## Next steps

Each of these follows from the figures above:

* lower the flop fill, now 78.9 %, which sets the number of tiles that
  the logic spreads over and so the wire demand; the sequencer's slot
  sums and the rebinning unit's 2,059 flops are the upgrade's own share;
* give the rebinning unit and the fan-row writer regions next to the
  memory unit, so that their wires to the memory unit and the sequencer
  stay short instead of crossing the engines;
* let router1 run longer than 2.5 hours for the upgrade, because run G5
  was still gaining when it was stopped;
* with a route, check mem_clk first, since the estimates point at it.
