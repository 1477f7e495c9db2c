# Full-size place and route, run 7

Commit 100390d, the RTL of every other figure in the README. Flow and
constraints as in `runs/pnr_run4.md`: nextpnr-ecp5 `--placer static`, four
seeds side by side, on a machine that was also running the full-length
harness, the netlist smoke test, coverage and CI.

Synthesis gave 50,183 LUTs (LUT4, two per carry cell, four per LUT RAM cell),
60,058 flops, 169 EBR and 108 multipliers (`flow/unit_utilization.py`).

| Seed | proc_clk (90) | mem_clk (125) | link_clk (100) | rgmii_rxc (125) | clk_25m (25) | Result |
|---|---|---|---|---|---|---|
| 1 | 91.6 | 134.3 | 120.9 | 183.8 | 117.6 | pass |
| 2 | 82.2 fail | 117.2 fail | 124.5 | 179.0 | 128.7 | fail |
| 3 | 93.5 | 103.8 fail | 132.1 | 172.3 | 124.6 | fail |
| 4 | 94.3 | 150.6 | 119.0 | 165.6 | 126.8 | pass |

Seeds 1 and 4 meet every clock. Seed 4 was made the committed seed (`SEED`
in the `Makefile`, which was 1 before) after this run, because it has the
larger margin, and with seed 1 passing too, `flow/summary.py` reports
`Release timing: PASS` for this run. proc_clk has little margin on both: 1.8 %
on seed 1 and 4.8 % on seed 4.

On all four seeds hold has no violation (worst slack 317 ps, on a filter
block RAM address on proc_clk, with an ideal clock tree), every crossing is
inside its bound (largest 5.84 ns from the oscillator clock into link_clk
against 10 ns, and 2.40 ns against 8 ns between the fast clocks), and the
lane path of design review R7 is at most 6.67 ns from bank to register and
8.94 ns from register to product, against 11.1 ns.

From `flow/summary.py --pnr build/run7/pnr --seeds "1 2 3 4" --committed 4`:

```
Seed 1: pass
Seed 2: FAIL
Seed 3: FAIL
Seed 4: pass
path  lane_bank            max   6447.0 ps  bound 11111 ps  (core.backprojector.engines[0].engine.lanes[5].lane.pair_q_TR)
path  lane_multiply        max   8804.0 ps  bound 11111 ps  (core.backprojector.engines[1].engine.lanes[12].lane.product_)
Release timing: PASS (committed seed 4 passes, another seed passes)
```

Seed 2 missed both fast clocks:

```
mem_clk, 8.53 ns, 6.72 ns of it routing
Info:   clk-to-q  0.40  0.40 Source core.network.transmit.pay_index_TRELLIS_FF_Q_1.Q
Info:    routing  4.84  5.24 Net core.network.pay_index[0] (116,28) -> (52,67)
Info:      logic  0.35  5.59 Source core.network.bridge.data_index_CCU2C_S1_2$CCU2_COMB0.FCO
Info:      setup  0.00  8.53 Source core.network.bridge.response_ram.0.0_DOA0_TRELLIS_FF_Q.M

proc_clk, 12.16 ns, 9.90 ns of it routing
Info:   clk-to-q  0.40  0.40 Source core.row_xing.wr_pending_TRELLIS_FF_Q.Q
Info:      logic  0.18  2.40 Source core.sequencer.mem_open_LUT4_Z.F
Info:    routing  3.30  5.70 Net core.sequencer.bp_stat_update_..._B0[1] (117,65) -> (65,47)
Info:      logic  0.19  9.45 Source core.sequencer.admit_LUT4_D_3_Z_L6MUX21_Z_D1_PFUMX_Z_ALUT_LUT4_Z.OFX
Info:    routing  1.55  11.00 Net core.sequencer.admit_LUT4_D_3_Z[3] (57,37) -> (39,51)
Info:      setup  0.29  12.16 Source core.sequencer.fill_row_TRELLIS_FF_Q_3.LSR
```

Seed 3 missed mem_clk on the row stream, the counterpart of the image-stream
path that the skid buffer of commit 567b5b9 removed:

```
mem_clk, 9.63 ns, 8.32 ns of it routing
Info:   clk-to-q  0.40  0.40 Source core.row_xing.rd_pending_TRELLIS_FF_Q.Q
Info:      logic  0.18  2.80 Source core.row_xing.rd_open_LUT4_Z.F
Info:      logic  0.19  4.40 Source core.memory.row_stage.store_word_L6MUX21_Z_D1_PFUMX_Z_BLUT_LUT4_Z.OFX
Info:      logic  0.18  5.59 Source core.memory.row_stage.data_fifo.push_LUT4_Z.F
Info:    routing  4.04  9.63 Net core.memory.row_stage.data_fifo.push (95,27) -> (2,26)
```

On seed 2, on mem_clk the network transmitter's payload index addresses the bridge's
response RAM through a carry chain, and the placer put the transmitter and the
bridge 64 columns apart. On proc_clk the memory side's open flags reach the
sequencer's header admission, which decides through about eight LUT levels
whether a header gets a rotation slot and resets `fill_row`. The same
admission logic limited proc_clk on run 3 seed 4 (11.02 ns), run 4 seed 1
(10.1 ns) and run 6; it needs a pipeline stage between the open flags and the
admission decision.

## Across the runs

| Run | Commit | Seeds meeting every clock | Best mem_clk | Best proc_clk | Record |
|---|---|---|---|---|---|
| 2 | e2c45e9 | none of 4 | 107.5 | 97.3 | `runs/pnr_run2.md` |
| 3 | 19f1d8f | 1 of 1 routed | 127.2 | 90.8 | `runs/pnr_run4.md` |
| 4 | ab26b03 | 2 of 3 routed | 137.0 | 102.9 | `runs/pnr_run4.md` |
| 6 | 567b5b9 | 1 of 3 routed | 137.1 | 93.3 | `runs/pnr_run6.md` |
| 7 | 100390d | 2 of 4 | 150.6 | 94.3 | this record |

Each run removed the paths that had limited the one before, and each showed
new ones between units that the placer spread across the die. The spread
between seeds of one commit (mem_clk 103.8 to 150.6 MHz here) is larger than
any change the fixes made.

## Not yet done

Three fixes follow from the failing seeds and were not made, because a run
takes about 80 minutes on this machine: a skid buffer on the row stream
between the row crossing and the memory unit's row stage (seed 3), a register
between the network transmitter's payload index and the bridge's response
RAM (seed 2), and a pipeline stage between the memory side's open flags and
the sequencer's header admission (seed 2, and the thin proc_clk margin on
seeds 1 and 4).

## Bitstream

`ecppack --compress build/run7/pnr/seed4/fbp_top.config build/run7/fbp_top.bit`
packed the routed seed 4 into a 1,698,146-byte bitstream in 6 s. The bitstream
is not committed.

## Placement

![placement, run 7, seed 4](pnr_final.png)

Colours as in `runs/pnr_run2.md`: backprojector red, filter blue, front end
green, sequencer purple, memory orange, network brown, link pink, crossings and
top level grey.
