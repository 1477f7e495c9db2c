# Full-size place and route, run 10: the floorplan fixes of run 9

Seeds 1 and 4 of the netlist that `flow/synth.sh` wrote from the working
tree that became commits 34dd165 (SDRAM clock phase, pin flops starting at
inhibit) and 30c01fc (image crossing split by clock, reset synchronizers and
the filter's pair input in regions), placed with the floorplan of 30c01fc.
The stall injector merged after it (be4ede4) is outside synthesis, so the
release run's netlist has the same cells and only other source positions.
Both seeds ran side by side with the release run's simulations on a shared
machine and took 72 and 76 minutes.

| Seed | proc_clk (90) | mem_clk (125) | link_clk (100) | rgmii_rxc (125) | clk_25m (25) |
|---|---|---|---|---|---|
| 1 | 107.99 | 154.49 | 130.91 | 194.44 | 117.32 |
| 4 | 107.78 | 145.26 | 124.86 | 183.99 | 122.12 |

Against run 9 (same seeds, before the fixes):

| Seed | proc_clk, run 9 -> 10 | mem_clk, run 9 -> 10 |
|---|---|---|
| 1 | 91.97 -> 107.99 | 121.52 -> 154.49 |
| 4 | 99.74 -> 107.78 | 126.28 -> 145.26 |

Both seeds meet every clock with at least 19.7 % of margin on proc_clk and
16.2 % on mem_clk, and `flow/summary.py` gives `Release timing: PASS` for
the two. Hold with the 300 ps skew allowance has 17 ps of slack at worst
(mem_clk, seed 1) and 59 ps elsewhere. The largest crossing delay is 5.62 ns
from mem_clk into link_clk against 8 ns, and the lane path of design review
R7 is at most 6.73 ns to the register and 8.39 ns to the product against
11.1 ns. The floorplan check finds 100 and 70 cells outside their regions,
none of them an engine block RAM or multiplier and none more than 10 tiles
out.

The worst paths are now inside units:

```
seed 1 mem_clk  6.47 ns  core.memory.img_stage.desc_fifo.out_valid -> desc_fifo.out_data CE, 5.54 ns routing
seed 1 proc_clk 9.26 ns  core.link_xing.rd_sees_pending -> sequencer lw_open carry chain, 7.29 ns routing
seed 4 mem_clk  6.88 ns  core.memory.img_stage.desc_fifo.out_valid -> desc_fifo.rd_ptr CE, 5.95 ns routing
seed 4 proc_clk 9.28 ns  core.sequencer.rel_valid ... -> sequencer.c_ring LSR, 7.32 ns routing
```

Seeds 2 and 3 and the bitstream were left to the release run, which
routes all four seeds of the commit after these changes
(`runs/release_1.0.md`).

![placement, run 10, seed 4](pnr_run10.png)

Colours as in `runs/pnr_run2.md`, with the floorplan's regions outlined.
