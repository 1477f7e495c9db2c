# Full-size place and route, runs 2 and 3

Whole design at full size, LFE5U-85F-8 CABGA554, `flow/pnr.sh` (nextpnr-ecp5
`--placer static`, seeds side by side), every clock constrained from
`constraints/fbp.lpf`. Setup is nextpnr's routed figure. Hold, crossings and the
lane path are `flow/sdf_timing.py` on the routed SDF (`flow/summary.py`). The
machine was shared with simulations throughout, so a seed took 60 to 90 minutes.

## Run 2: four seeds, commit e2c45e9

Synthesis gave 50,153 LUTs (LUT4, two per carry cell, four per LUT RAM cell),
60,033 flops, 169 EBR and 108 multipliers (`flow/unit_utilization.py`). Packed:
59,497 flops (71 %), 53,675 logic cells (64 %), 169 DP16KD (81 %), 108
MULT18X18D (69 %).

| Seed | proc_clk (90) | mem_clk (125) | link_clk (100) | rgmii_rxc (125) | clk_25m (25) |
|---|---|---|---|---|---|
| 1 | 97.3 | 107.5 fail | 122.7 | 195.2 | 123.7 |
| 2 | 68.3 fail | 107.3 fail | 125.1 | 170.7 | 133.0 |
| 3 | 84.0 fail | 98.2 fail | 128.0 | 202.3 | 129.3 |
| 4 | 89.9 fail | 98.8 fail | 127.3 | 147.4 | 121.8 |

Hold has no violation on any seed; the worst slack is 317 ps (a block RAM address
input on mem_clk, seed 4) and 359 ps elsewhere. These figures assume an ideal
clock tree, because nextpnr's SDF gives zero clock skew. Every crossing is inside
its bound of `doc/spec/clocks.rst`, Crossings (largest 1.93 ns against 8.0 ns).

Lane path (design review R7), worst over the 64 lanes, bound 11.1 ns:

| Seed | Bank read to register | Register through the multiplier to the product |
|---|---|---|
| 1 | 6.35 ns | 9.43 ns |
| 2 | 6.10 ns | 9.40 ns |
| 3 | 6.40 ns | 8.95 ns |
| 4 | 6.96 ns | 8.49 ns |

mem_clk failed on every seed by the same path, with 5.2 to 5.9 ns of logic:

```
Info:   clk-to-q  4.26  4.26 Source core.memory.rsp_fifo.store.0.0.DOB16
Info:    routing  0.33  5.42 Net core.sr_gate_data[34]
Info:      logic  0.19  6.46 Source core.segment_gate.in_ready_L6MUX21_Z_D1_PFUMX_Z_ALUT_LUT4_Z.OFX
Info:    routing  1.80  8.38 Net core.sr_wr_ready (116,67) -> (116,31)
...
```

The start gate in front of the segment crossing decoded the entry type straight
from the memory unit's block RAM read data to form the writer's ready. proc_clk
met on seed 1 (97.3 MHz) and failed on the others by seed-dependent paths: on seed 2 the front end's input handshake was
spread across the whole chip width (14.6 ns, 12.9 ns of it routing); on seed 3
the report crossing's open flag ran into the sequencer's row admission; on seed 4
the row crossing's free count did the same (0.1 % short).

## Run 3: seeds 1 and 2, commit 19f1d8f

The gate now holds the entry in a register and decides from it, and the sequencer
sees the report crossing's open flag through a register.

Both seeds were still routing when this record was written (12:51 UTC, about
75,000 and 89,000 nets left), so this run has no figure yet. Its placement
estimates were mem_clk 89.1 MHz and proc_clk 44.9 MHz on seed 1, which are
placement estimates only (run 2's seed 1 estimated 71.5 MHz for proc_clk and
routed at 97.3 MHz).

## Bitstream

`ecppack --compress build/pnr/seed2/fbp_top.config` packed the routed seed 2 into
a 1,683,984-byte bitstream in 6 s. The bitstream is not committed.

## Placement

![placement, run 2, seed 1](pnr_run2.png)

Colours: backprojector red, filter blue, front end green, sequencer purple,
memory orange, network brown, link pink, crossings and top level grey. DSP rows
are shaded blue, EBR rows yellow. The backprojector spreads over the whole die.
No floorplan constraint was used: the placer chose the rows, and the register on
each side of the route between a lane's bank and its multiplier gave both stages
of the lane path room within the period on every seed.
