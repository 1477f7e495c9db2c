# Full-size place and route, run 8: the coarse floorplan

Same netlist as run 7 (commit 100390d, `build/run7/synth/fbp_top.json`) and
the same LPF, placer (`--placer static`) and seeds, so the floorplan of
`constraints/floorplan.py` is the only change. Four seeds side by side on a
shared machine.

## Cause

Runs 2 to 7 each removed the paths that had limited the run before, and each
showed new ones between units that the placer had spread across the die: the
network transmitter 64 columns from the bridge (run 7, seed 2), the row
crossing far from the memory unit's row stage (run 7, seed 3) and the memory
side's open flags far from the sequencer (run 7, seed 2). The spread between
seeds of one commit (mem_clk 103.8 to 150.6 MHz on run 7) was larger than any
fix. Design review R7 also asks that the tile engines use the EBR rows next
to a DSP row.

## Fix

`constraints/floorplan.py` runs before placement (`--pre-place`) and holds
each unit in a rectangle by its pins and hard blocks. A cell takes the
region of the longest prefix of its hierarchical name, and every cell of a
packer cluster (carry chain, wide multiplexer, LUT RAM, LUT and flop pair)
takes the region of the majority of the cluster, so the carry cells that the
packer adds follow their chain. I/O cells, PLLs and clock buffers stay free.
The script prints the fill of every region and stops the run if one is over
70 % of its own logic sites or 80 % of its block RAMs or multipliers, or if
all regions together do not fit into 85 % of the logic sites they share.
`flow/check_floorplan.py` counts cells outside their region in the routed
design, and `flow/pnr.sh` fails a seed that has any.

The device has DSP rows at y 10, 34 and 58 and EBR rows at y 22, 46, 70 and
82 (tile coordinates from nextpnr's `getBelLocation`). The link pins are on
bank 6 (left edge, y 47 to 56), SDRAM on banks 2 and 3 (right edge, y 11 to
80) and RGMII on bank 1 (top edge, x 71 to 98).

| Region | x | y | Holds | Sites used | Reason |
|---|---|---|---|---|---|
| engine0 | 2-62 | 17-57 | block RAMs, multipliers | 24 of 54 EBR, 16 of 27 DSP | EBR rows 22 and 46, each 12 rows from DSP row 34 |
| engine1 | 63-124 | 17-57 | block RAMs, multipliers | 24 of 50 EBR, 16 of 25 DSP | as engine0, right half |
| engine2 | 2-62 | 46-81 | block RAMs, multipliers | 24 of 54 EBR, 16 of 27 DSP | EBR rows 46 and 70, each 12 rows from DSP row 58 |
| engine3 | 63-124 | 46-81 | block RAMs, multipliers | 24 of 50 EBR, 16 of 25 DSP | as engine2, right half |
| filter | 2-90 | 2-36 | block RAMs, multipliers | 28 of 38 EBR, 40 of 76 DSP | DSP rows 10 and 34 and EBR row 22, above the engines |
| link | 2-30 | 38-69 | all | 51 % LUT, 22 % flop | bank 6, with the link-side crossings |
| front | 2-50 | 58-93 | all | 4 % LUT, 26 of 42 EBR | EBR rows 70 and 82 for the correction tables, below the link |
| loader | 35-90 | 35-70 | all | 15 % LUT, 22 % flop | the middle of the four engines |
| output | 41-100 | 56-93 | all | 10 % LUT, 2 of 26 DSP | packer, scaler and image crossing, between the engines and memory |
| sequencer | 70-124 | 60-93 | all | 29 % LUT | beside memory and the row crossing |
| memory | 100-124 | 25-80 | all | 38 % LUT, 23 % flop | banks 2 and 3, with the memory-side crossings |
| network | 72-124 | 2-24 | all | 57 % LUT, 40 % flop | bank 1 (RGMII and the oscillator) |

The engines and the filter are held by their block RAMs and multipliers
alone. With their logic in regions too (the first table, in which every
region was sized at 70 % of its own sites but the engines, filter, link and
loader overlapped), the static placer's spreading never reached the 10 %
overlap at which it legalises: on seed 4 the flop overlap stayed at 24 to
25 % for three tries, up to iteration 1,580, where run 7 legalised at about
iteration 580.

```
Info: iter=1580 steplen=1.881186 a=792.664978 penalty=[1121.59, 1121.59, 1121.59, 1121.59]
Info: overlap: COMB=10.9%, FF=24.8%, RAM=0.0%, MUL=0.0%
```

The default placer (`--placer heap`) with the same regions stopped on all
three tries:

```
ERROR: Unable to find legal placement for cell '$nextpnr_CCU2C_1238$CCU2_COMB0' of type 'TRELLIS_COMB' after 24992680 attempts, ...
ERROR: Unable to find legal placement for cell '$PACKER_GND' of type 'TRELLIS_COMB' after 24992680 attempts, ...
ERROR: Unable to find legal placement for all cells, design is probably at utilisation limit.
```

The first came from a carry chain whose added carry cells took another
region than the chain, which the cluster rule above now prevents. The flow
keeps `--placer static` with the table above.

## Result

Setup is met on every clock on seeds 1, 2 and 3. Seed 4, the committed
seed, misses mem_clk at 120.2 MHz. The floorplan check fails on every seed,
so no seed passes in `flow/summary.py`, and the release verdict is FAIL.

| Seed | proc_clk (90) | mem_clk (125) | link_clk (100) | rgmii_rxc (125) | clk_25m (25) |
|---|---|---|---|---|---|
| 1 | 91.6 -> 95.9 | 134.3 -> 136.9 | 120.9 -> 132.0 | 183.8 -> 189.2 | 117.6 -> 121.1 |
| 2 | 82.2 -> 103.8 | 117.2 -> 127.2 | 124.5 -> 132.7 | 179.0 -> 185.6 | 128.7 -> 114.0 |
| 3 | 93.5 -> 102.3 | 103.8 -> 126.4 | 132.1 -> 122.0 | 172.3 -> 193.8 | 124.6 -> 107.0 |
| 4 | 94.3 -> 99.8 | 150.6 -> 120.2 fail | 119.0 -> 126.1 | 165.6 -> 180.9 | 126.8 -> 123.2 |
| Spread | 12.1 -> 7.9 | 46.8 -> 16.7 | 13.1 -> 10.7 | 18.2 -> 12.9 | 11.1 -> 16.2 |

Figures are MHz, run 7 then run 8. proc_clk gained on every seed, with the
worst seed at 95.9 MHz against 82.2, and the spread of mem_clk fell from
46.8 to 16.7 MHz. mem_clk margin is thin on seeds 2 and 3 (1.7 % and 1.1 %).

| Check, every seed | Run 7 | Run 8 |
|---|---|---|
| Hold slack, ideal clock tree | 317 to 359 ps | 317 to 359 ps |
| Hold slack less 300 ps skew allowance | 17 ps (seed 1) | 17 ps (seed 2) |
| Largest crossing path, fast clocks | 2.40 ns | 3.62 ns (mem_clk to link_clk, seed 4), bound 8 ns |
| Lane path, bank to register | 6.45 to 6.67 ns | 6.21 to 6.53 ns |
| Lane path, register to product | 7.78 to 8.94 ns | 7.72 to 8.42 ns |
| Cells outside their region | no floorplan | 26, 14, 17, 5 |

The cells outside their region are flops and a few LUTs of the logic regions
(front 13, loader 24, sequencer 14, output 8, link 2, memory 1 over the four
seeds), each 1 to 5 tiles past a region edge. No block RAM or multiplier
is outside its region, so the engines' banks and multipliers are in the rows
of design review R7 on every seed. The static placer's legaliser does test
regions, so these cells were most likely moved by its annealing refinement,
which we have not confirmed. Seed 1:

```
outside  core.sequencer.front_tbl_data_TRELLIS_FF_Q_4  region sequencer  at X69/Y62
outside  core.front.tbl_addr_TRELLIS_FF_DI_5  region front  at X55/Y71
check_floorplan: 36046 cells checked, 26 outside their region: FAIL
```

### Why mem_clk is worse on seed 4

On seeds 1, 3 and 4 the mem_clk limit is the memory domain reset through the
image crossing's read handshake:

```
Info:   clk-to-q  0.40  0.40 Source mem_reset.rst_TRELLIS_FF_Q.Q
Info:    routing  2.65  3.05 Net mem_rst (85,11) -> (79,56)
Info:    routing  2.02  5.59 Net core.image_xing.rd_ready_LUT4_D_Z[1] (79,56) -> (69,81)
Info:    routing  2.08  7.85 Net core.image_xing.rd_move (69,81) -> (80,56)
Info:      setup  0.00  8.32 Source core.image_xing.rd_ready_LUT4_B_Z_TRELLIS_FF_CE.CE
```

8.32 ns on seed 4, 7.20 ns of it routing (7.30 ns on seed 1, 7.91 ns on seed
3). The reset synchronizer `mem_reset` is a top-level cell and stays free, so
the placer put it at y 11, 45 rows from its loads. The image crossing's read
side runs on mem_clk but sits in the output region with the packer, whose 38
rows let its three LUTs lie 25 rows apart, and 20 to 30 columns from the
memory region. The region change that follows is to move `core.image_xing.` and
`core.image_skid.` into the memory region, or to cut the output region to
the rows next to it, and to place the reset synchronizers in the regions of
their domains (`mem_reset.` and `net_reset.` with memory, `proc_reset.` with
the loader, `link_reset.` with the link).

proc_clk is limited on seeds 1, 3 and 4 by the path of run 7 seed 2, from
the row crossing's open flag through the sequencer's header admission, at
9.8 to 10.4 ns, now with hops of 1.1 to 1.9 ns between the memory and
sequencer regions against 3.3 ns on run 7:

```
Info:   clk-to-q  0.40  0.40 Source core.row_xing.wr_pending_TRELLIS_FF_Q.Q
Info:    routing  1.74  3.08 Net core.row_wr_open (118,57) -> (96,65)
Info:    routing  1.73  4.99 Net core.sequencer.bp_stat_update_CCU2C_A0_S1_CCU2C_S1_1_B0[1] (96,65) -> (85,79)
Info:      setup  0.29  10.42 Source core.sequencer.fill_row_TRELLIS_FF_Q.LSR
```

From `flow/summary.py --pnr build/run8/pnr --seeds "1 2 3 4" --committed 4`:

```
Seed 1: FAIL check_floorplan: 36046 cells checked, 26 outside their region: FAIL
Seed 2: FAIL check_floorplan: 36046 cells checked, 14 outside their region: FAIL
Seed 3: FAIL check_floorplan: 36046 cells checked, 17 outside their region: FAIL
Seed 4: FAIL check_floorplan: 36046 cells checked, 5 outside their region: FAIL
hold  $gbuf$proc_clk                                     worst slack    317.0 ps  allowance   300 ps  with allowance     17.0 ps  violations 0
      path core.backprojector.engines[1].engine.lanes[12].lane.t_cur_TRELLIS_FF_Q -> core.backprojector.engines[1].engine.lanes[12].lane.bank.mem.0.0/ADB12 (1 arcs)
Release timing: FAIL (committed seed 4 fails, another seed fails, hold with skew allowance met on every seed)
```

## Failed or not checked

- No seed passes: every seed has cells outside its region, and the committed
  seed misses mem_clk. The floorplan is not yet fit for a release.
- `flow/pnr.sh` of this run ran the floorplan check only when nextpnr exited
  cleanly, so it was skipped on seed 4, whose mem_clk miss makes nextpnr exit
  with an error. It was run by hand with the same command, and the script now
  checks every seed that has a routed design.
- The heap placer was not tried with the final table, because four seeds
  were already running on the shared machine.
- The post-placement estimates (proc_clk 70 to 75 MHz, mem_clk 83 to 98 MHz,
  against 57 to 70 and 67 to 116 MHz on run 7) are printed in the logs but
  were not used for any decision.
- Hold uses an assumed 300 ps clock skew allowance (the clock specification,
  Hold and the clock skew allowance). With it, every seed of runs 7 and 8
  keeps at least 17 ps.
- No bitstream was packed from this run.

## Placement

![placement, run 8, seed 4](pnr_run8.png)

Colours as in `runs/pnr_run2.md`, with the region outlines drawn in a darker
shade of their unit's colour. The engines' logic (red) is free and fills the
die around its block RAM and multiplier rows.
