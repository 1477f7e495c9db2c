# Full-size place and route, run 6

Commit 567b5b9: run 4's RTL with the front end's lone-row tail, the row room
margin of three entries, and the skid buffers on the memory unit's image
stream and segment responses. Flow and constraints as in `runs/pnr_run4.md`.

| Seed | proc_clk (90) | mem_clk (125) | link_clk (100) | rgmii_rxc (125) | clk_25m (25) | Result |
|---|---|---|---|---|---|---|
| 1 | 93.3 | 110.8 fail | 122.6 | 173.7 | 126.1 | fail |
| 2 | | | | | | stopped while routing |
| 3 | 91.1 | 115.3 fail | 120.1 | 167.5 | 121.9 | fail |
| 4 | 91.2 | 137.1 | 129.2 | 174.3 | 127.8 | pass |

`flow/summary.py` on seeds 1, 3 and 4: `Release timing: FAIL (committed seed 1
fails, another seed passes)`. Hold has no violation on any of them (worst
slack 317 ps, ideal clock tree), every crossing is inside its bound, and the
lane path is at most 7.10 ns from bank to register and 9.18 ns from register
to product, against 11.1 ns. Seed 2 still had 154,000 nets to route after
50 minutes, and was stopped to give its core to run 7.

The skid buffers removed the paths that limited runs 3 and 4, and mem_clk
failed on two new ones:

```
seed 1, 9.02 ns, 7.28 ns of it routing
Info:   clk-to-q  0.40  0.40 Source core.memory.img_stage.in_valid_..._TRELLIS_FF_Q.Q
Info:      logic  0.31  5.03 Source core.memory.img_stage.desc_push_PFUMX_Z_BLUT_LUT4_Z.OFX
Info:    routing  1.64  6.67 Net core.memory.img_stage.desc_push (117,56) -> (119,39)
Info:      logic  0.31  8.49 Source core.memory.img_stage.desc_fifo.level_..._BLUT_LUT4_Z.OFX

seed 3, 8.67 ns, 7.56 ns of it routing
Info:   clk-to-q  0.40  0.40 Source core.network.bridge.reg_addr_TRELLIS_FF_Q_15.Q
Info:    routing  2.76  5.52 Net core.link_reg_xing_m_stb (104,31) -> (59,40)
Info:    routing  2.97  8.67 Net core.link_reg_xing.m_stb_LUT4_D_Z (59,40) -> (117,37)
```

On seed 1 the staging queue's input decode, descriptor push and descriptor
FIFO level formed six LUT levels spread over 25 rows. On seed 3 the register
bridge's address decode drove the link register crossing's hold registers,
with the crossing's logic placed at the far side of the die. proc_clk met on
every routed seed, but by 1.2 to 3.7 %; its limit on seed 3 was the front
end's row-b start, which waits for the filter's ready (10.98 ns, 9.69 ns of
routing).

## What followed

Commit 100390d registers each descriptor before its FIFO and registers the
decoded register strobes and the access once in the top level. Run 7 is in
`runs/pnr_final.md`.

## Placement

![placement, run 6, seed 1](pnr_run6.png)

Colours as in `runs/pnr_run2.md`.
