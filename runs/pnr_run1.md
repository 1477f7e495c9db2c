# Full-size place and route, runs 1 and 2

Whole design at full size, LFE5U-85F-8 CABGA554, `nextpnr-ecp5 --placer static`,
every clock constrained from `constraints/fbp.lpf`. Hold, crossings and the lane
path come from `flow/sdf_timing.py` on the routed SDF.

## Trial (seed 1, netlist of 09:01)

The first synthesis had 70,552 flops (84 % of the device), and placement sat in
strict legalisation for over 25 minutes before it was stopped. The filter's delay
lines of 15 to 127 entries were moved from flops into LUT RAM and block RAM,
which brought the design to 59,290 flops. Placed and routed on seed 1:

| Clock | Target (MHz) | Fmax (MHz) |
|---|---|---|
| proc_clk | 90 | 82.9 |
| mem_clk | 125 | 85.1 |
| link_clk | 100 | 129.1 |
| rgmii_rxc | 125 | 191.0 |
| clk_25m | 25 | 122.1 |

```
Info:   clk-to-q  4.26  4.26 Source core.image_xing.block.mem.0.0.DOB17
Info:    routing  0.95  5.21 Net core.im_rd_data[35] (64,46) -> (64,47)
...
Info:   clk-to-q  4.26  4.26 Source core.link_xing.block.mem.0.1.DOB16
Info:    routing  1.05  5.32 Net core.lw_rd_data[34] (33,46) -> (33,47)
```

Every failing endpoint (listed with `sdf_timing.py --period`) was fed by a
crossing's block RAM read data, which arrives 4.26 ns after the clock. The read
data of `cdc_fifo` now pass one more flop stage.

## Run 1 (four seeds, netlist of 10:12, commit 'Register the read data of every crossing FIFO in flops')

Seed 1 routed in about 50 minutes on a machine shared with simulations. Seeds 2 to
4 were still routing (75,000 to 172,000 nets left) when the fixes below were
ready, and were stopped.

| Clock | Target (MHz) | Seed 1 Fmax (MHz) |
|---|---|---|
| proc_clk | 90 | 92.46 |
| mem_clk | 125 | 102.30 (fail) |
| link_clk | 100 | 116.60 |
| rgmii_rxc | 125 | 183.12 |
| clk_25m | 25 | 116.97 |

Hold on seed 1 has no violation: the worst slack is 359 ps on every clock (the
SDF gives zero clock skew, so this assumes an ideal global clock tree). Every
crossing is inside its bound (largest 1.93 ns, mem_clk to proc_clk, against
8.0 ns; the unsynchronized gearing controls from the oscillator reach the link
cells in 5.60 ns against 10.0 ns).

```
Info:   clk-to-q  0.40  0.40 Source mem_reset.rst_TRELLIS_FF_Q.Q
Info:    routing  2.87  3.27 Net mem_rst (64,8) -> (107,24)
Info:      logic  0.18  3.44 Source core.memory.row_stage.data_fifo.in_ready_LUT4_Z.F
Info:    routing  1.49  5.59 Net core.row_rd_ready (107,24) -> (80,23)
Info:    routing  1.63  9.11 Net core.row_xing.rd_move (51,23) -> (83,23)
Info: 1.29 ns logic, 8.48 ns routing
```

The mem_clk path ran from the memory reset net through the row write stage's
ready into the row crossing's fetch enable, 56 columns away. The proc_clk path
(10.82 ns, 0.29 ns slack) began at the segment crossings' open flags beside the
memory unit and ran into the sequencer's row admission logic. The fix for run 2:
the memory unit's ports open from a local flop one cycle after reset, and the
sequencer sees the memory side's ports through a register.

![placement, run 1 seed 1](pnr_run1_seed1.png)

Colours: backprojector red, filter blue, front end green, sequencer purple,
memory orange, network brown, link pink, crossings and top level grey. DSP rows
are shaded blue, EBR rows yellow.
