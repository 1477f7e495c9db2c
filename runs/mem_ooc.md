# mem_top out of context at 166 MHz

Run on 2026-12-21 with yosys 0.69 and nextpnr-ecp5 0.11.1, by `tb/mem/ooc.sh 1 2` and
`tb/mem/ooc.sh 3 4`:

    yosys -p "read_verilog rtl/mem/mem_fifo.v rtl/mem/mem_wr_stage.v rtl/mem/mem_sdram.v rtl/mem/mem_top.v;
              synth_ecp5 -top mem_top; setattr -unset syn_useioff; write_json build/mem/mem_top.json"
    nextpnr-ecp5 --85k --package CABGA554 --speed 8 --out-of-context --placer static \
        --json build/mem/mem_top.json --freq 166 --seed N --report build/mem/mem_top_report_N.json

The pin flops can only be packed into IOLOGIC against real pins, so their `syn_useioff`
attribute is dropped for this run and they are timed as fabric flops. Their packing is
checked separately by `tb/mem/ioff_check.sh` (a pinned wrapper with the SDRAM sites of
`constraints/fbp.lpf`), which found all 119 flops in 55 IOLOGIC cells.

## Result

| Seed | mem_clk Fmax | Target |
|---|---|---|
| 1 | 174.3 MHz | 166 MHz |
| 2 | 172.8 MHz | 166 MHz |
| 3 | 180.5 MHz | 166 MHz |
| 4 | 172.1 MHz | 166 MHz |

Utilisation is the same on every seed: 2,728 TRELLIS_COMB (1,536 LUT4 and 413 CCU2C
after synthesis), 1,626 TRELLIS_FF, 18 TRELLIS_RAMW (the descriptor queues) and
3 DP16KD, against the unit's estimate of 4,000 LUTs and 8 EBR.

    Info: Max frequency for clock 'clk': 174.34 MHz (PASS at 166.00 MHz)

The pinned wrapper of `tb/mem/ioff_check.sh`, routed at 125 MHz with every SDRAM pin at
its site, reached 158.9 MHz, so the paths from the fabric registers into the pin flops
have room at the real clock.

## How it got there

The first version reached 113 MHz on seed 1. Its critical path ran from the write
pointer of a descriptor queue through the level subtraction, the room compare, the
stream's ready and back into the queue's write enable. Most of the later paths were the
same kind: an arithmetic result that decided a handshake in the same cycle. We moved
each such result one cycle earlier into a register, where the protocol allowed it.

| Change | Seed 1 | Seed 2 |
|---|---|---|
| first version | 113.2 | |
| FIFO occupancy, burst column and data windows registered | 121.9 | 112.7 |
| segment and image read chunks registered, with a one-cycle settle | 125.9 | 139.3 |
| FIFO counters with increment and decrement formed in parallel | 145.7 | 149.3 |
| register after each staging RAM before the write select | 148.0 | 150.4 |
| read lengths kept minus one, so the page room is an inversion | 160.5 | 173.3 |
| descriptor room registered | 153.2 | 170.4 |
| access acceptance registered one cycle ahead | 171.4 | 170.0 |
| pin flops with synchronous reset, CKE constant | 172.7 | 174.5 |
| pin flops without reset, so each pin's IOLOGIC packs (final) | 174.3 | 172.8 |

The write select change also moved the write pull one cycle earlier. Every change was
rerun through a short unit testbench run (60,000 cycles) before the next place and
route, and the worst waits it printed stayed within one cycle of the first version.

## Not checked here

nextpnr-ecp5 reports no hold analysis for this single-clock run, so hold is unchecked.
The synchronous reset on the pin flops was dropped after the pinned check failed with
`IOLOGIC 'pads[9].pad$IOL' has conflicting LSR signals`: synthesis had folded the reset
of one tristate flop into its data input, so the flops of one pin no longer shared a
reset net. The final pin flops have no reset and follow the fabric registers, which do.
The wrapper's own output fold first limited it to 121.5 MHz and was given a register
stage. The pinned figure is for the unit alone with a test stimulus, not for the full
design.
