# Fan-beam upgrade, full-size place and route

Runs A to C below stopped in placement. They led to runs D to G, which
found the cause in the PFU multiplexers of the mapping: mapped to LUT4s
alone, the upgrade legalises. Runs G to V2 did not route, and runs H to V5
found why and routed it: the sequencer's shipping region and tile engine 3
shared the bottom right, and with the sequencer moved and the lanes'
multiplier stages in the DSP blocks the upgrade routes on every seed.
Runs V6 to V9 then took the limiting paths one by one, and in V9 every
seed meets every clock and the release rule passes, outside a release run. This record
keeps the failed runs and what they show.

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

Every run up to G legalised and reached the router, and none of them
routed. The table gives router1's arcs still queued (its column
"remaining arcs") and router2's overused wires (`overused=`) at the times
shown. Earlier versions of this record called router1's figure overused
wires. Run R1 and R2 take the netlist
of commit 0b8c1eb (the upgrade with the LUT cap pass and the fixes of
the fan-beam scenarios), the upgrade's floorplan and `--router router2`.
The four-seed run is `make IMAGE=fanbeam SEEDS="1 2 3 4" pnr` on commit
0b8c1eb, router1.

| Run | Router | Arcs queued (router1) or wires overused (router2) |
|---|---|---|
| G5, seed 2 | router1 | 191,000 at 17 minutes of routing, 44,480 at 77, 28,090 at 135, 24,045 at 149 |
| R1, seed 1 | router2 | 97,468 after the first pass, 18,561 after the ninth, then 21,402 after the thirteenth |
| R2, seed 2 | router2 | 98,321, 19,842 after the ninth, 23,129 after the twelfth |
| `make pnr`, seeds 1 to 4 | router1 | 108,803, 50,849, 115,467 and 72,015 after 88 to 92 minutes of routing |

For comparison, the shipping netlist of 1.1 on the same machine and
placer (run S1, seed 1, shipping floorplan) went from 188,000 queued
arcs to none in 2,390 s of routing, at proc_clk 97.2 MHz, mem_clk
133.2 MHz, link_clk 125.6 MHz and eth_rx_clk 198.6 MHz, against placer
estimates of 70.8 and 111.0 MHz for the first two. The upgrade's placer
estimates of R1 and R2 are 68.1 and 62.8 MHz for proc_clk and 96.7 and
98.4 MHz for mem_clk, so at the shipping image's ratio of routed to
estimated delay proc_clk would land near 90 MHz and mem_clk near
118 MHz, which would miss mem_clk. That is an estimate, not a routed
figure.

router2 stops gaining after about nine passes, and router1 gains about
4,000 arcs in 15 minutes at the end, so the upgrade's routing demand is
close to what the device offers where its logic sits. The four-seed run
stops at its 2.5-hour limit at about 23:40 with the seeds still routing,
and is not recorded as a result. No run has given a routed Fmax, hold,
crossing or lane-path figure, a placement picture or a bitstream of the
upgrade.

## Next steps after run G

Each of these followed from the figures above, and runs H to V below
took them up:

* lower the flop fill, now 78.9 %, which sets the number of tiles that
  the logic spreads over and so the wire demand; the sequencer's slot
  sums and the rebinning unit's 2,059 flops are the upgrade's own share;
* give the rebinning unit and the fan-row writer regions next to the
  memory unit, so that their wires to the memory unit and the sequencer
  stay short instead of crossing the engines;
* let router1 run longer than 2.5 hours for the upgrade, because run G5
  was still gaining when it was stopped;
* with a route, check mem_clk first, since the estimates point at it.

## Runs H to V: the route

Runs H1, N1, HP and V below are one nextpnr-0.11.1 process each with the
flow's options (`--placer static`, the floorplan named, router1 unless
said), on 2026-12-23. Runs V1 and V4 are `make IMAGE=fanbeam SEEDS="1 2 3 4"
pnr` on the commits named; the others ran the same options by hand with
the floorplan variant shown.

### Where the wires run out

Run H1 routed the placement of run P1 (netlist of 0b8c1eb, seed 1, the
upgrade's floorplan of that commit) with router2 and its congestion maps.
After eight passes 17,717 wires were still overused, and the map of pass 8
(`runs/fanbeam_congestion_h1.png`, tiles with more overused wires
brighter, floorplan regions outlined) has one hot spot, x 64 to 95 and y 56
to 87, where the 8 x 8 tile squares hold up to 1,994 overused wires against
under 100 over most of the device. By unit, tile engine 3 held 11,720 of the
overused wires of pass 8 (6,771 of them on nets inside its lanes) and the
sequencer 7,446, together two thirds of the 37,102.

In that placement engine 3's logic sat at x 55 to 94 (10th to 90th
percentile), where the shipping image of run S1 spread it over x 56 to 119:
the memory unit's fan-beam clients and the four upgrade crossings now fill
the right edge down to y 90, and the rebinning unit the bottom row between
the front end and the memory unit. The shipping sequencer region (70, 60) to
(124, 93) holds the other half of the hot spot. With the sequencer's region
in place the heap placer stopped on both settings tried (runs HP1 and HP2,
`--placer-heap-beta` 0.80 and 0.90): `Unable to find legal placement for
cell 'core.sequencer.h_first_TRELLIS_FF_Q'`.

Run N1 ruled out the LUT4 mapping as the cause: the shipping netlist mapped
with `-nowidelut` (seed 1, shipping floorplan) routed in 883 s against
run S1's 2,390 s with the PFU multiplexers, at proc_clk 98.3 MHz and
mem_clk 141.0 MHz.

### Fixes and runs

Commit b116a3b moves each upgrade lane's multiplier input and product
stages into the MULT18X18D's own registers (`doc/spec/tile_engines.rst`),
which takes 3,648 flops out of the fabric (62,441 after synthesis, 62,322
packed, 74.5 % of the device's flops against 78.9 %), 912 of them in each
engine. Engine alone out of context, seed 1 at 120 MHz: 173.7 MHz with the
DSP registers against 161.7 MHz with flops.

| Run | Netlist | Floorplan change | Seeds | Result |
|---|---|---|---|---|
| V1 | b116a3b | none | 1 to 4 | stopped after 83 to 90 minutes of routing with 96,369, 24,947, 97,527 and 53,563 arcs queued, none gaining |
| V2 | b116a3b | rebinning unit in (64, 80)-(124, 93) | 1, 2 | 142,984 and 191,296 arcs queued after 33 and 31 minutes, behind V1 at the same time; stopped |
| V3a | b116a3b | sequencer's logic free | 1, 2 | routed in 1,592 and 1,549 s; proc_clk 88.25 and 89.43 MHz, mem_clk 109.03 and 99.30 MHz |
| V3b | b116a3b | sequencer region widened to (46, 52)-(124, 93) | 1, 2 | 27,935 and 23,159 arcs queued after 28 and 31 minutes, no longer gaining; stopped |
| V4 | de4cfe0 | V3a and a flash region (52, 80)-(124, 93) | 1 to 4 | every seed routed, in 1,430 to 3,387 s; proc_clk 88.7, 87.3, 87.0 and 90.8 MHz, mem_clk 129.2, 138.4, 132.7 and 123.1 MHz; seeds 1 and 3 fail the floorplan check (three `core.backprojector.side_pipe` flops 11 to 15 tiles out of the loader region) |
| V4b | de4cfe0 | V4 with the sequencer in (20, 62)-(96, 93) | 1, 2 | routed in 1,722 and 2,605 s; proc_clk 87.8 and 88.0 MHz, mem_clk 137.5 and 129.3 MHz |
| V5 | eb3256b | V4b, and the rebinning unit's idle terms registered | 1 to 4 | seeds 1 and 2 routed in 2,032 and 1,483 s, proc_clk 85.1 and 88.1 MHz, mem_clk 145.2 and 127.0 MHz; seeds 3 and 4 routed in 2,943 and 3,469 s and meet every clock: proc_clk 93.2 and 94.2 MHz, mem_clk 127.4 and 138.2 MHz, link_clk 121.9 and 118.7 MHz; both fail the floorplan check on one engine 3 accumulator block RAM one tile out of its region |

In run V3a every mem_clk miss was in the flash writer: EBR rows 22, 46 and
70 are full in the upgrade, so its page buffer sat at (78, 82) and its
logic at (79, 31), and the unregistered page read (4.26 ns clock to output)
crossed 50 rows. The flash region keeps both by row 82. Its proc_clk misses
were the sequencer's slice-area search (`h_area`, -221 ps) and the
rebinning unit's schedule address (-73 ps), with the sequencer spread
along the bottom edge from x 26 to 91.

In run V4 every seed routed, and the flash region brought mem_clk to 129.2
to 138.4 MHz on three seeds. Seed 4's mem_clk (123.1 MHz) missed on the
same page read, 8.12 ns with 4.26 ns of it the block RAM's clock to
output. The timing summary of V4 (`make IMAGE=fanbeam timing`) found hold
met with the 300 ps allowance on every seed (17 ps at worst), every
crossing inside its bound on every seed (4.79 ns at most against 8 ns, the
upgrade's four named ones between 1.06 and 1.65 ns), and the lane path in
its three stages at 6.85, 4.31 and 5.80 ns at most against 11.1 ns. Its
proc_clk misses were of two kinds: the sequencer's slice-area search (`c_area`, -160 ps, the only
failing endpoint of seed 1) and, on seeds 2 and 3, the rebinning unit's
gather and table-write enables (up to -348 ps), reached combinationally
from the backprojector's busy through the sequencer's `pipeline_stopped`,
across 40 columns and back. Run V4b, with the sequencer held at the bottom
edge where it settled in V3a, kept its search inside the period (+243 ps)
and failed on the rebinning unit's enables alone.

Commit eb3256b therefore holds the sequencer in (20, 62)-(96, 93) and
registers the idle terms of `pipeline_stopped` in the upgrade (RUN
undelayed). Run V5 routed on every seed. Seed 1 missed proc_clk on
the sequencer's search again (`h_pslot` to `h_area`, 11.74 ns, 9.19 ns of
it routing), and seed 2 on a new path in the rebinning unit's gather
(`generation` through `lag_far` to `base_shift`, 11.36 ns, 9.41 ns
routing), whose logic the placer spread from (40, 55) to (66, 54) and down
to (39, 84). The rebinning unit has no region. Seeds 3 and 4 routed more
slowly (about 25,000 arcs were still queued after 35 minutes, where seeds 1
and 2 had finished) and met every clock, hold with the allowance (17 ps at
worst), every crossing and the lane path. Both fail the floorplan check
on the same block RAM at the same site:
`core.backprojector.engines[3].engine.acc[6].ram` at (62, 70), one tile
left of engine 3's region, on EBR row 70, whose 52 sites are all used in
the upgrade, which the check counts as a
miss for any engine block RAM or multiplier (design review R7). So no seed
passes the release rule.

`make IMAGE=fanbeam FANBEAM_SEED=4 timing` on V5's four seeds (seed 4,
the best, taken as the committed one for the margin line): hold 17 ps with
the allowance at worst, every crossing inside its bound on every seed
(5.26 ns at most), lane path 7.22, 4.55 and 6.15 ns at most, floorplan
check passed on seeds 1 and 2 and failed on 3 and 4 as above:

```
| 3 | $glbnet$mem_clk | 127.4 | 125.0 | PASS |
| 3 | $glbnet$proc_clk | 93.2 | 90.0 | PASS |
| 4 | $glbnet$mem_clk | 138.2 | 125.0 | PASS |
| 4 | $glbnet$proc_clk | 94.2 | 90.0 | PASS |
Seed 3: FAIL check_floorplan: 43314 cells checked, 26 outside their region (1 engine block RAMs or multipliers, 0 more than 10 tiles out): FAIL
Seed 4: FAIL check_floorplan: 43314 cells checked, 10 outside their region (1 engine block RAMs or multipliers, 0 more than 10 tiles out): FAIL
Release timing: FAIL (committed seed 4 fails, another seed fails)
Aim: not met (seeds failing: 1 2 3 4; committed seed below 5 % margin: $glbnet$proc_clk 94.2 MHz)
```

From the timing summary of V4 (`make IMAGE=fanbeam timing` on de4cfe0):

```
Release timing: FAIL (committed seed 1 fails, another seed fails)
Aim: not met (seeds failing: 1 2 3 4; committed seed below 5 % margin: $glbnet$proc_clk 88.7 MHz, $glbnet$mem_clk 129.2 MHz)
```

The placement of V5's committed seed is `runs/fanbeam_v5_seed1.png`
(upgrade units cyan, flash writer olive, sequencer purple along the
bottom edge, floorplan regions outlined).

| Best figure of each run (MHz) | V3a | V4 | V5 |
|---|---|---|---|
| proc_clk (90 MHz) | 89.43 | 90.78 (seed 4) | 94.16 (seed 4) |
| mem_clk (125 MHz) | 109.03 | 138.37 | 145.20 (seed 1) |
| Seeds meeting every clock | 0 of 2 | 0 of 4 | 2 of 4 (floorplan check failed) |

## Runs V6 and V7: block RAM rows, area searches and the fan-row writer

In V5 both seeds that met every clock failed the floorplan check on engine
3's accumulator `acc[6].ram`, placed at (62, 70), one tile left of its
region. EBR rows 22, 46 and 70 have 52 sites each and are full in the
upgrade, and the region of engine 3 takes the 25 sites of rows 46 and 70
right of x 63. On row 70 engine 3 had 17 blocks beside the memory unit's
six, two of the loader's tables and one of the rebinning unit's gather
halves, 26 blocks for 25 sites. The rebinning unit's 14 block RAMs and
those of its two crossings had no region, and the other V5 seeds put one
of them on row 70 as well (seed 1 the gather response crossing at (62,
70), seed 4 the fan row crossing at (64, 70)). Counted by halves of the
rows, the engines, the filter, the network, the memory unit, the link and
the loader need 152 of the 156 sites of rows 22, 46 and 70 once the
fan-beam blocks are elsewhere, with about six spare right of x 63. Row 82
keeps 13 sites spare.

Run V6 therefore held the fan-beam block RAMs on row 82 (`fan_blocks`,
(50, 76)-(124, 93), block RAMs only), on the netlist of V5, in two
variants side by side: V6a with that region alone and V6b with a region
for the rebinning unit's logic, (34, 52)-(84, 93), beside it. No engine
block RAM or multiplier left its region on any of the eight seeds, but no
seed met proc_clk:

| Seed | V6a proc_clk | V6a mem_clk | V6b proc_clk | V6b mem_clk |
|---|---|---|---|---|
| 1 | 72.7 | 129.3 | 83.5 | 124.3 |
| 2 | 89.4 | 112.0 | 84.8 | 137.8 |
| 3 | 85.3 | 131.6 | 87.6 | 128.9 |
| 4 | 87.1 | 123.9 | 78.8 | 130.1 |

The limiting proc_clk path of each seed, from `nextpnr.log`:

| Seed | Path | Delay |
|---|---|---|
| V6a 1 | the rebinning unit's `fan_mode` through the front end's `fan_row_valid` into the fan-row writer, spread from x 29 to 115 along the bottom edge | 13.76 ns, 12.46 ns routing |
| V6a 2 | the sequencer's `h_pslot` to `h_area`, the slice-area search of a rebinned row | 11.19 ns, 8.63 ns routing |
| V6a 3 | the sequencer's `c_row` to `c_area`, the slice-area search of a slice command | 11.71 ns, 8.98 ns routing |
| V6a 4 | `generation` through the rebinning unit's `lag_far` and `guard_fail` to `row_base` | 11.48 ns, 9.54 ns routing |
| V6b 1 | the fan-row writer's `list_write` to its `list_position` RAM, x 41 to 115 and back | 11.98 ns, 9.95 ns routing |
| V6b 2 | `c_row` to `c_area` | 11.79 ns, 9.06 ns routing |
| V6b 3 | `h_pslot` to `h_area` | 11.41 ns, 8.68 ns routing |
| V6b 4 | the fan-row writer's `list_write`, as seed 1 | 12.70 ns, 10.59 ns routing |

Two seeds (V6a 4 and V6b 3) also failed the floorplan check on
`core.backprojector.side_pipe[13]` flops 11 tiles out of the loader's
region, as in V4. That line is the side values' delay to the scaler, and
its last stages were pulled towards the scaler.

The slice-area searches limited five of the ten seeds of V5 and V6 that
missed proc_clk. Each compares the 33 areas' owner and row with a key that
was registered only in the cycle before and encodes the last match, about
twelve LUT levels. The upgrade now spreads each search over two cycles
(`doc/spec/sequencer.rst`): the match vector is registered, and the
encoding is left to the next cycle. The fan-row writer, free until now,
gets a region beside the front end, whose `fan_row_valid` reaches it
combinationally, and the last four stages of the side delay line a region
over the output units. The rebinning unit's `generation` path was left:
registering the step in the unit moved its abandon a cycle behind the
rotation starts that follow a memory reset, and the unit bench failed six
of its generation cases, two of them hanging, so that change was not kept.

Run V7 had both searches in two cycles (the rebinned row's in `H_PLOOK`,
the slice command's in `C_IDLE` and `C_LOOK`), the fan-view position
from 0 (`runs/fanbeam_long_run.md`), the fan-row writer and side delay regions, on four seeds with the
floorplan alone (V7a) and four with the rebinning unit's logic region of
V6b as well (V7b). Every seed passed the floorplan check, and the fan-row
writer, the rebinning unit and the slice command left the critical paths,
but no seed met proc_clk:

| Seed | V7a proc_clk | V7a mem_clk | V7b proc_clk | V7b mem_clk |
|---|---|---|---|---|
| 1 | 82.5 | 121.7 | 84.0 | 114.7 |
| 2 | 84.1 | 136.1 | 88.1 | 127.7 |
| 3 | 85.5 | 126.6 | 85.1 | 120.9 |
| 4 | 82.9 | 136.4 | 86.0 | 109.0 |

Every limiting proc_clk path was in the sequencer, of two kinds. Five
seeds ended in `h_area` from `fill`, `p_row` or `h_par`: the link row's
search in `H_LOOK` still took one cycle, and its key passed the multiplexer
between a link row's and a rebinned row's slot and row (11.1 to 12.1 ns,
8.8 to 9.2 ns of routing). Three seeds ended in bit 11 of the register read
data, the free ring count of `STATUS`, a sum over the 16 ring slots
(11.4 to 12.1 ns, 8.3 to 9.0 ns of routing). The mem_clk misses were the
flash writer's guard compare from the register crossing (V7a seed 1) and
the fan row crossing into the memory unit's fan stage (V7b seed 1).

Run V8 therefore takes two cycles in `H_LOOK` as well, with one registered
match for both header searches, and reads the upgrade's `STATUS` word from
a register one cycle old. The shipping image's netlist changes with every
edit of `seq_top.v`, even with the upgrade's logic under `FANBEAM != 0`
(yosys maps the unchanged logic differently), so the shipping image must be
closed again on the next release commit. Run S7, the shipping netlist of
V7, met every clock on seeds 2, 3 and 4 (proc_clk 109.4, 108.6 and
107.9 MHz, mem_clk 137.6, 137.7 and 132.1 MHz), and seed 1 was stopped
after 3,013 s of routing with 49,489 arcs left. Run S8, the shipping
netlist of 12c6bf3, met every clock on seeds 1 and 3 (proc_clk 102.0 and
105.7 MHz, mem_clk 129.6 and 131.9 MHz; seed 1's mem_clk is 3.7 % above
its target, below the 5 % aim). Seed 2 sat in strict legalisation with
its log unchanged for 52 minutes, the static placer's hang of release
runs 1.0 and 1.1, and was stopped. Seed 4 met every clock as well (proc_clk
105.1 MHz, mem_clk 129.9 MHz).

Run V8 (commit 12c6bf3's netlist, both variants of V7) met every clock
on one seed, V8b seed 3: proc_clk 98.3 MHz, mem_clk 128.4 MHz, link_clk
119.6 MHz, the first upgrade seed above 95 MHz. No other seed of either
variant met both processing and memory clocks:

| Seed | V8a proc_clk | V8a mem_clk | V8b proc_clk | V8b mem_clk |
|---|---|---|---|---|
| 1 | 92.2 | 123.4 | 89.2 | 119.7 |
| 2 | 89.9 | 136.1 | 94.4 | 113.4 |
| 3 | 87.7 | 120.7 | 98.3 | 128.4 |
| 4 | 89.2 | 133.6 | 91.9 | 124.8 |

The sequencer left the critical paths but for one seed (V8a 3, the
backprojector's busy through `stopped`). The proc_clk misses are now the
rebinning unit's gather control, reached from `generation` (V8a 2 and 4,
11.1 and 11.2 ns, 9.3 ns of routing) and from the processing reset (V8b
1, 5.2 ns of its route from the reset synchronizer at (106, 14)). The
mem_clk misses are the fan row crossing's read side, which followed its
block RAM and the writer to the bottom middle (x 53 to 72) and sent its
open flag 35 columns to the fan stage (V8b 1, 2 and 4), and the shipping
image's image staging FIFO in the memory unit (V8a 1 and 3, 8.1 to 8.3 ns).

`flow/summary.py --committed 3 --image fanbeam` on V8b's four seeds: seed
3 meets hold with the 300 ps allowance (59 ps at worst), every crossing
(5.02 ns at most against 8 ns, the four fan-beam crossings 1.34 to
1.62 ns), the lane path in its three stages (7.11, 4.00 and 5.61 ns
against 11.1 ns) and the floorplan check. The placement of that seed is
`runs/fanbeam_v8b_seed3.png`.

```
Seed 3: pass
check_floorplan: 49043 cells checked, 49 outside their region (0 engine block RAMs or multipliers, 0 more than 10 tiles out): PASS
path  lane_bank            max   7112.0 ps  bound 11111 ps
path  lane_multiply        max   3995.0 ps  bound 11111 ps
path  lane_product         max   5609.0 ps  bound 11111 ps
Release timing: FAIL (committed seed 3 passes, another seed fails)
Aim: not met (seeds failing: 1 2 4; committed seed below 5 % margin: $glbnet$mem_clk 128.3 MHz)
```

Run V9 keeps the netlist and holds the memory side of the three fan-beam
crossings by the memory unit (`fan_mem_side`, (96, 25)-(124, 93)).

Every seed of V9 met every clock, in both variants:

| Seed | V9a proc_clk | V9a mem_clk | V9b proc_clk | V9b mem_clk |
|---|---|---|---|---|
| 1 | 90.9 | 133.0 | 94.5 | 135.3 |
| 2 | 95.7 | 134.8 | 96.3 | 132.7 |
| 3 | 93.2 | 129.7 | 97.8 | 134.1 |
| 4 | 96.2 | 131.2 | 90.2 | 130.6 |

V9a, the committed floorplan, passes the floorplan check on all four
seeds; V9b's seed 1 fails it on one cell 11 tiles out. `flow/summary.py
--committed 2 --image fanbeam` on V9a's seeds 1 to 3 (seed 4 had not
finished routing when it ran):

```
| 2 | 17.0 | 300 | $gbuf$proc_clk | core.backprojector.engines[1].engine.lanes[0].lane.control_hold.bits[0].cell/Q -> ...
Seed 2: pass
path  lane_bank            max   6508.0 ps  bound 11111 ps
path  lane_multiply        max   4037.0 ps  bound 11111 ps
path  lane_product         max   5301.0 ps  bound 11111 ps
Release timing: PASS (committed seed 2 passes, another seed passes)
Aim: met (every seed passes; committed seed 5 % above proc_clk and mem_clk)
```

Hold is met with the allowance on the three seeds (17 ps at worst), every
crossing is inside its bound (5.16 ns at most against 8 ns), and the lane
path's three stages are at most 7.40, 4.04 and 5.77 ns. Seed 2 is now the
upgrade's committed seed (`FANBEAM_SEED`). Its placement is
`runs/fanbeam_v9a_seed2.png`. These routes ran outside `make full`
(`nextpnr-ecp5` with the options of `flow/pnr.sh`), on the netlist that
`flow/synth.sh` gives for 12c6bf3, so the release run must repeat them
before a bitstream of the upgrade is packed.

## Limit and next steps

Since V5 each run has removed the paths that limited the one before: the
accumulator's placement (block RAM rows, V6), the fan-row writer and the
sequencer's searches (V7), the link row's search and the `STATUS` ring
count (V8) and the fan row crossing's read side (V9). The release rule is
met in V9, outside a release run. What is left for the margin is
routing-bound: the rebinning unit's gather control from `generation` and
the processing reset, the shipping image's image staging FIFO in the
memory unit, and the flash writer's page read and guard compare. The next
step is the release run, `make full` from a clean clone, with both images
and the flash file.

## Release netlist: the committed seed and run V10

The release attempt on commit c7a5ffb (`runs/release_2.0.md`) brought a
new upgrade netlist, whose fan-row writer restarts its positions at a
mode set. On it seeds 1 and 3 pass every check, seed 2 meets every clock
but leaves one flop of the side values' delay line 11 tiles out of the
loader region, and seed 4 misses proc_clk. On every seed of the two
release attempts the delay line's stages 7 to 9 were the loader cells
furthest out, pulled towards stage 10 in `side_out`:

| Stage | Cells out, 8 routes | Furthest |
|---|---|---|
| 6 | 1 | 6 tiles |
| 7 | 4 | 8 tiles |
| 8 | 11 | 9 tiles |
| 9 | 38 | 11 tiles |

Run V10 gave stages 6 to 9 a region of their own, `side_path`, over the
loader's and the output units' regions together, (35, 35) to (100, 93),
on the same netlist and seeds (`constraints/floorplan_fanbeam_sidepath.py`,
taken with `FANBEAM_FLOORPLAN`):

| Seed | proc_clk | mem_clk | Floorplan check |
|---|---|---|---|
| 1 | 86.5 MHz | 133.6 MHz | pass, 31 out |
| 2 | 96.4 MHz | 128.3 MHz | pass, 42 out |
| 3 | 87.1 MHz | 137.6 MHz | pass, 48 out |
| 4 | 91.9 MHz | 131.8 MHz | fail, 2 cells more than 10 tiles out |

It cleared the delay line but moved the placement as a whole, and two
seeds missed proc_clk on the paths named in the limit above:

```
seed 1  core.sequencer.generation -> core.fanbeam.rebin.gather.lag_far, net core.generation[3] (81,84) -> (59,84)
seed 3  proc_reset.rst -> core.fanbeam.rebin.gather.lag_far, net proc_rst (100,4) -> (85,89), 4.63 ns routing
```

V10 is not taken. The upgrade keeps the floorplan of V9 with seed 3
committed, which meets the release rule on this netlist, and the aim
(every seed) is missed by seeds 2 and 4. On the netlist before the
writer's fix the same floorplan met the aim (V9a and the release attempt
on 7f86e38). The gather control's inputs from `generation` and the
processing reset are the next fix: a registered copy of each next to the
rebinning unit's gather state.

## Run V11: a region for the gather control

The third attempt on the release netlist holds the rebinning unit's gather
control (`core.fanbeam.rebin.gather.`, 994 LUTs and 867 flops, no block
RAM) in a region from (40, 62) to (96, 93), between the sequencer that
sends it `generation` and the gather request crossing. In release run
2.0 it stretched along the bottom edge from x 34 to 118 (10th to 90th
percentile of its cells on seeds 3 and 4), and its paths from
`generation` limited proc_clk on seeds 1 and 4. The region is in
`constraints/floorplan_fanbeam_gather.py`, which adds it to the upgrade's
floorplan and is taken with `FANBEAM_FLOORPLAN`; the default stays the
floorplan of the release. Same netlist (c7a5ffb), same seeds, `flow/pnr.sh`:

| Seed | proc_clk | mem_clk | link_clk | rgmii_rxc | clk_25m | Hold with allowance | Floorplan check |
|---|---|---|---|---|---|---|---|
| 1 | 93.6 | 136.2 | 124.1 | 198.6 | 125.9 | 59 ps | pass, 27 out |
| 2 | 92.9 | 133.3 | 119.2 | 161.3 | 128.2 | 17 ps | pass, 44 out |
| 3 | 94.9 | 128.2 | 124.9 | 202.2 | 113.6 | 17 ps | pass, 16 out |
| 4 | 95.7 | 130.9 | 125.0 | 190.1 | 110.5 | 17 ps | pass, 25 out |

`flow/summary.py --committed 4 --image fanbeam`:

```
Seed 1: pass
Seed 2: pass
Seed 3: pass
Seed 4: pass
Release timing: PASS (committed seed 4 passes, another seed passes)
Aim: not met (every seed passes; committed seed below 5 % margin: $glbnet$mem_clk 130.9 MHz)
```

Every seed meets every clock, hold with the allowance, every crossing
(5.25 ns at most) and the lane path (6.72, 3.83 and 5.79 ns at most), and
passes the floorplan check, so the first half of the aim holds. No seed
is 5 % above both clocks: seed 4 is 6.4 % above proc_clk and 4.7 % above
mem_clk, seed 3 5.4 % and 2.6 %. The gather control left the critical
paths. What limits them now:

```
seed 1 proc_clk  core.sequencer.end_last -> core.sequencer.rep_current
seed 2 proc_clk  core.backprojector.packer.img_valid carry chain
seed 3 proc_clk  core.backprojector.packer.img_valid carry chain
seed 4 proc_clk  core.backprojector.packer.img_valid carry chain
seed 1 mem_clk   core.flash.page (block RAM read) -> core.flash.reg_rdata
seed 2 mem_clk   core.flash.page (block RAM read) -> core.flash.reg_rdata
seed 3 mem_clk   core.fanbeam.fan_xing.rd_pending -> core.fanbeam.fan_xing.rd_open
seed 4 mem_clk   core.flash_reg_xing.s_addr -> core.flash.reg_we
```

The placement of seed 4 is `runs/fanbeam_v11_seed4.png`.

Three attempts on the release netlist are now recorded (the V9 floorplan,
V10 and V11). V11 is the best: every seed passes, and the 5 % margin is
missed on mem_clk by the flash writer's page read and register decode,
the shipping image's limit as well. It was run after the release run and
was not taken into release 2.0, whose bitstream comes from the V9
floorplan with seed 3 committed. The next closure of the upgrade should
take V11's region and register the flash writer's page read.
