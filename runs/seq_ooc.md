# Out-of-context timing: sequencer and front end

## 2026-12-21, full-size parameters, 120 MHz

Each unit was synthesized alone with its default (full-size) parameters and
routed out of context at 120 MHz, a third above proc_clk:

    tb/seq/ooc.sh seq_top SEED      # and front_top
    # which runs
    yosys -p "read_verilog rtl/seq/seq_top.v; synth_ecp5 -top seq_top -json build/seq/seq_top.json"
    nextpnr-ecp5 --85k --package CABGA554 --speed 8 --out-of-context --placer static \
        --json build/seq/seq_top.json --freq 120 --seed SEED \
        --report build/seq/seq_top_sSEED_report.json --log build/seq/seq_top_sSEED_pnr.log

| Unit | Seed | Fmax `clk` | LUT4 | CCU2C | FF | DP16KD | MULT18X18D |
|---|---|---|---|---|---|---|---|
| `seq_top` | 1 | 125.08 MHz | 2,952 | 371 | 1,499 | 0 | 0 |
| `seq_top` | 2 | 128.39 MHz | | | | | |
| `front_top` | 1 | 154.70 MHz | 498 | 48 | 648 | 26 | 2 |
| `front_top` | 2 | 151.33 MHz | | | | | |

The sequencer is twice the 1,500 LUTs of the customer's table. Most of it is
the seventeen 32-bit counters and the per-area owner map (33 areas, each
compared against a slot and a detector row). The front end's 26 EBR are the
correction table (24) and two row buffers. Its 17 x 17 product was mapped
onto two multipliers where the architecture counts one.

## What failed first

The first front end routed at 118.99 MHz. Its worst path ran from the
correction table's block RAM output through the 17-bit subtraction. We now
register the table word once more before subtracting (the pipeline is five
cycles deep), and it closes at 151 to 155 MHz.

The first sequencer routed at 93.44 MHz. Each worst path was cut in turn:

| Path | Fix | Fmax after (seed 1) |
|---|---|---|
| header order compare through the drop decision into the pending counters | keep decision taken from registered state only | 109.27 MHz |
| `area_done` page compared against 33 constants, straight into the area flags and a counter | page match registered first | 114.92 MHz |
| slice lookup from the queue head through a 33-deep priority chain, and the header order compare feeding the header FSM | one-hot match with an OR encoder, lookup inputs registered, first free area registered (areas allocated every other cycle), order compare in its own state | 128.80 MHz |
| none | area base pages from constants, error causes on `reg_rdata`, lint clean-up (the table above) | 125.08 MHz |

The area base pages are now built from constants, which also removed two
multipliers that synthesis had used for `area * VIEWS`.

Not checked here: hold (out of context there are no I/O paths), and the
units inside the whole design, where the top-level run decides.
