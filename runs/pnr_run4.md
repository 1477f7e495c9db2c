# Full-size place and route, runs 3 and 4

Whole design at full size, LFE5U-85F-8 CABGA554, `flow/pnr.sh` (nextpnr-ecp5
`--placer static`, four seeds side by side), every clock constrained from
`constraints/fbp.lpf`. Setup is nextpnr's routed figure; hold, crossings and
the lane path are `flow/summary.py` on the routed SDF. Run 2 is in
`runs/pnr_run2.md`.

## Run 3: commit 19f1d8f

Run 2 had missed mem_clk on every seed because the segment start gate decided
its ready from block RAM read data, and proc_clk on three seeds by handshakes
between units. Commit 19f1d8f holds the gate's entry in a register and gives
the sequencer the report crossing's open flag through a register.

Seed 4 routed and passed every clock, hold and crossing. Seeds 1 to 3 were
stopped unrouted once run 4, which carries more fixes, had routed its first
seed, so run 3 has one figure.

| Seed | proc_clk (90) | mem_clk (125) | link_clk (100) | rgmii_rxc (125) | clk_25m (25) |
|---|---|---|---|---|---|
| 4 | 90.8 | 127.2 | 109.5 | 188.9 | 126.7 |

Both of its limiting paths had almost no slack. On mem_clk the image
crossing's open flag formed the read valid and went through the image stage
into its descriptor count (7.86 ns, 5.95 ns of it routing). On proc_clk the
registered open flags fanned into the sequencer's header logic and ended at
the synchronous reset of `fill_row` (11.02 ns, 9.00 ns of routing).

## Run 4: commit ab26b03

Seed 4 of run 2 had failed on the row crossing's free count, which reached
the sequencer's rotation logic through a carry chain, and seed 2 on the front
end's row-b busy flag, six LUT levels spread over the die width. Commit ab26b03
registers both (the row room check with a margin for the words the older
count misses). Synthesis was unchanged in size to within a few cells.

| Seed | proc_clk (90) | mem_clk (125) | link_clk (100) | rgmii_rxc (125) | clk_25m (25) | Result |
|---|---|---|---|---|---|---|
| 1 | 98.9 | 130.9 | 128.8 | 190.2 | 122.9 | pass |
| 2 | 98.2 | 137.0 | 134.6 | 183.3 | 124.5 | pass |
| 3 | see below | | | | | |
| 4 | 102.9 | 124.8 fail | 128.1 | 196.2 | 133.3 | fail |

With seed 1 committed and seed 2 passing, `flow/summary.py` reports
`Release timing: PASS` for this run. On seeds 1, 2 and 4 hold has no
violation (worst slack 317 ps, on proc_clk, with an ideal clock tree), every
crossing is inside its bound (largest 6.12 ns from the oscillator clock into
link_clk against 10 ns, and 3.86 ns against 8 ns between the fast clocks), and
the lane path is at most 6.55 ns from bank to register and 9.18 ns from
register to product, against 11.1 ns.

Seed 4 missed mem_clk by 0.2 % on the segment responses:

```
Info:   clk-to-q  0.40  0.40 Source core.seg_rsp_xing.wr_pending_TRELLIS_FF_Q.Q
Info:      logic  0.18  1.42 Source core.seg_rsp_xing.wr_open_LUT4_Z.F
Info:      logic  0.18  2.82 Source core.segment_gate.rst_TRELLIS_FF_LSR_Q_LUT4_Z.F
Info:      logic  0.19  3.74 Source core.segment_gate.in_ready_L6MUX21_Z_D1_L6MUX21_Z_D0_PFUMX_Z_ALUT_LUT4_Z.OFX
Info:      logic  0.18  6.36 Source core.memory.seg_rsp_valid_LUT4_D.F
Info:      logic  0.35  7.38 Source core.memory.seg_rsp_valid_LUT4_D_Z_CCU2C_B1$CCU2_COMB1.FCO
```

The crossing's open flag formed the gate's ready, which the memory unit's
response count added up in the same cycle. Seeds 1 and 2 were limited on
mem_clk by the image-stream path of run 3 (7.64 ns on seed 1), and on
proc_clk by the sequencer's header logic (10.1 ns on seed 1, again ending at
`fill_row`).

## What followed

Commit 567b5b9 puts a two-entry skid buffer with registered valid and ready
on both memory-side streams (image stream and segment responses), which
takes the crossings' open flags out of the memory unit's counts. The
sequencer's header logic was left as it is; it met 90 MHz on every routed
seed of runs 3 and 4, with 0.9 % slack at worst. Run 5, on commit e724b92,
was stopped during placement when the skid buffers were added, and has no
figure. The next run is in `runs/pnr_run6.md`.

## Placement

![placement, run 4, seed 1](pnr_run4.png)

Colours as in `runs/pnr_run2.md`: backprojector red, filter blue, front end
green, sequencer purple, memory orange, network brown, link pink, crossings and
top level grey.
