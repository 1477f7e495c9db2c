# Out-of-context timing: common crossing cells and the link receiver

## Common cells, 2026-12-21

Each cell was synthesized alone and routed out of context with both of its
clocks at 166 MHz, the target of the fastest domain that uses them:

    yosys -p "read_verilog rtl/common/cdc_fifo.v; chparam -set DEPTH_LOG2 9 cdc_fifo; \
              synth_ecp5 -top cdc_fifo -json build/link/synth/cdc_fifo_9.json"
    nextpnr-ecp5 --85k --package CABGA554 --speed 8 --out-of-context --placer static \
        --json build/link/synth/cdc_fifo_9.json --freq 166 \
        --report build/link/synth/cdc_fifo_9_report.json --log build/link/synth/cdc_fifo_9_pnr.log

The same was run for `cdc_fifo` with `DEPTH_LOG2` 4 and for `reg_xing`.

The first version of `cdc_fifo` failed at 166 MHz (read side 150.7 MHz,
write side 162.0 MHz). Its worst paths ran from the synchronized pointer
through the empty compare, the pointer increment and the Gray conversion in
one cycle on the read side, and through the free-count subtraction after the
write decision on the write side. We now keep each pointer plus one in a
register, prepare both outcomes of a read or write ahead so that the
handshake only selects between them, and register the read side's
"word available" flag.

| Cell | Clock | Before | After |
|---|---|---|---|
| `cdc_fifo` 36 x 512 | `rd_clk` | 150.69 MHz | 262.95 MHz |
| `cdc_fifo` 36 x 512 | `wr_clk` | 162.05 MHz | 210.48 MHz |
| `cdc_fifo` 36 x 16 | `rd_clk` | | 300.93 MHz |
| `cdc_fifo` 36 x 16 | `wr_clk` | | 215.84 MHz |
| `reg_xing` | `net_clk` | | 326.58 MHz |
| `reg_xing` | `far_clk` | | 283.37 MHz |

Crossing paths, as reported by nextpnr (the bound is in the specification,
Crossings):

    cdc_fifo 36 x 512   Max delay posedge rd_clk -> posedge wr_clk: 1.15 ns
                        Max delay posedge wr_clk -> posedge rd_clk: 1.13 ns
    cdc_fifo 36 x 16    Max delay posedge rd_clk -> posedge wr_clk: 1.13 ns
                        Max delay posedge wr_clk -> posedge rd_clk: 1.14 ns
    reg_xing            Max delay posedge far_clk -> posedge net_clk: 1.22 ns
                        Max delay posedge net_clk -> posedge far_clk: 1.13 ns

Utilization: `cdc_fifo` 36 x 512 takes 1 DP16KD, 182 LUTs and 156 flops,
36 x 16 takes 9 distributed RAM cells, 169 LUTs and 127 flops, and `reg_xing`
44 LUTs and 209 flops.

Out of context, the input ports (`wr_valid`, `rd_ready`) have no input delay,
so these figures leave out the logic that drives them in a real unit. Only
the default seed was run.

## Link receiver logic, 2026-12-21

The I/O cells (DELAYF, IDDRX2F) must connect to top-level pins, so
nextpnr refuses to place `link_top` out of context ("DELAYF 'lanes[4].delay'
must be connected directly to top level input or output"). We therefore time
`link_rx`, which is `link_top` without its cells, and leave the IDDRX2F to
fabric transfer to the full-chip run. Every clock was constrained at
133 MHz, so `ref_clk` (25 MHz in use) is over-constrained here.

    yosys -p "read_verilog rtl/link/link_monitor.v rtl/link/link_train.v rtl/link/link_frame.v \
              rtl/link/link_rx.v; synth_ecp5 -top link_rx -json build/link/ooc/link_rx.json"
    nextpnr-ecp5 --85k --package CABGA554 --speed 8 --out-of-context --placer static --seed N \
        --json build/link/ooc/link_rx.json --freq 133 \
        --report build/link/ooc/link_rx_sN.json --log build/link/ooc/link_rx_sN.log

The first runs missed 133 MHz on `clk`. The worst paths went through the
alignment search of the training logic: the nibble select was written as a
part-select at `15 - offset`, which Yosys builds as a subtractor and a
shifter, the candidate offsets were added in the same cycle, and the idle-word
flag compared an 11-bit count in the path to the state register. We now
select the nibble by a constant part-select per offset, register the
candidate offsets and the search results (the alignment needs eight agreeing
words, so a cycle of delay costs nothing), and keep the idle-word comparison
in a register.

| Run | `clk` seed 1 | `clk` seed 2 | `ref_clk` seed 1 | `ref_clk` seed 2 |
|---|---|---|---|---|
| first version | 116.60 MHz | 116.85 MHz | 125.74 MHz | 129.92 MHz |
| search results registered | 120.58 MHz | 115.86 MHz | 122.46 MHz | 136.99 MHz |
| constant nibble select | 140.63 MHz | 143.55 MHz | 133.69 MHz | 136.99 MHz |

Crossing paths in the final runs (bound 10 ns for `link_clk` and the
25 MHz oscillator, by the rule in the specification, Crossings):

    seed 1  Max delay posedge clk     -> posedge ref_clk: 1.13 ns
            Max delay posedge ref_clk -> posedge clk    : 1.02 ns
    seed 2  Max delay posedge clk     -> posedge ref_clk: 0.96 ns
            Max delay posedge ref_clk -> posedge clk    : 0.92 ns

Utilization of `link_rx`: 3,038 logic cells (2,296 LUT4 and 274 CCU2C
carry pairs after synthesis) and 1,153 flops, no EBR. The customer's
estimate for the LVDS receiver is 2,500 LUTs, so we are over it once the
carry cells are counted as two LUTs each; the five 32-bit counters alone
take 80 CCU2C. The crossing's two EBR are counted with the top level.

We also tried to save LUTs by letting the nibble select cover only the
offsets that can occur (3 to 9). After flat synthesis that gave 2,394 LUT4
instead of 2,296, and the routed `clk` fell to 122.70 MHz (seed 1) and
118.30 MHz (seed 2), so the change was taken back and the figures above
were run again from the kept version, with the same results.

Not run: the routed IDDRX2F-to-fabric paths and the DELAYF control paths,
which only the full-chip run with the pin constraints can time.
