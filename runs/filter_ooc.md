# Filter, out-of-context place and route

`filter_top` at N = 1,024 (CHANNELS 768, PAD 16), run alone on 21 December 2026 at 120 MHz, a
third above proc_clk, with `fbp_fixed.vh` at FFT_IN_SHIFT 0, FWD_UNSCALED 6, INV_UNSCALED 3,
CMAC_SHIFT 12, OUT_SHIFT 0:

    yosys -p "read_verilog -Irtl/include -Irtl/filter rtl/filter/filter_top.v rtl/filter/filter_fft.v \
        rtl/filter/filter_fft_stage.v rtl/filter/filter_butterfly.v rtl/filter/filter_delay.v \
        rtl/filter/filter_cmac.v; synth_ecp5 -top filter_top -json build/filter/final3/filter_top.json"
    nextpnr-ecp5 --85k --package CABGA554 --speed 8 --out-of-context --placer static --seed N \
        --json build/filter/final3/filter_top.json --freq 120 \
        --report build/filter/final3/filter_top_report_sN.json --log build/filter/final3/filter_top_pnr_sN.log

## Result (run F)

| Seed | Fmax (clk) |
|---|---|
| 1 | 136.91 MHz |
| 2 | 138.12 MHz |

| Resource | Used | Estimate of the architecture |
|---|---|---|
| LUT4 before packing (5,270 logic, 3,708 carry, 648 LUT RAM) | 9,626 | 9,500 |
| TRELLIS_COMB after packing | 10,368 | |
| TRELLIS_FF | 10,179 | |
| DP16KD | 28 | 26 |
| MULT18X18D | 40 | 40 |

On both seeds the worst path is a kernel partition's EBR read into a multiply-accumulate unit's
operand register, 7.30 ns on seed 1, of which 4.26 ns is the EBR's clock to output:

    Info:   clk-to-q  4.26  4.26 Source kernel3.0.0.DOB6
    Info:      setup  0.00  7.30 Source product3.hi_TRELLIS_FF_Q_9.M
    Info: 4.75 ns logic, 2.56 ns routing

LUT4 is 1.3% over the estimate and TRELLIS_COMB, which the team's utilisation script counts,
9.1%. EBR is two over. Both come from the delay lines of 15 to 62 entries in LUT RAM and of 63 or
more in block RAM, which the whole-design synthesis needed to free flip-flops. We did not break
down why packing gives 742 more cells than the LUT4 count.

## Runs that led here

The first complete design closed at 89.84 MHz (seed 1) and 81.29 MHz (seed 2) with 30 EBR. Its
worst path ran from the read data of a 256-entry feedback delay in EBR (4.10 ns clock to
output) through both adders of a butterfly back into the delay's write port. We registered the
feedback input and the EBR read data, both counted inside the delay, registered every stage's
positions and the writers' addresses, and put a register behind the twiddle table.

That run reached 119.30 MHz on seed 1 but used 34 EBR: the four kernel partitions, written as
one memory with two read ports, were mapped twice because Yosys did not merge the table write
with a read port. They went back to four memories. At the same time all delay lines under 255
entries became flip-flops and the spectrum buffers got one merged write port each.

The specification then changed the butterfly rounding to round half to even and added the
differenced input, which cost a third adder in every halving butterfly. Sharing the span-1,024
twiddle table between the transforms, clearing the spectrum read registers instead of
multiplexing them, and trimming the twiddle and accumulator sums to the widths their operands
can reach gave runs D and E at 26 EBR and about 24,000 flip-flops.

With FWD_UNSCALED lowered from 8 to 6, two more butterfly stages halve, and seed 1 of that
netlist missed 120 MHz (115.26 MHz, seed 2 130.34 MHz). Its worst path was the two chained adders
of a halved difference in the last stage pair's second butterfly. The difference is now
finished in the next cycle, in the first butterfly inside its feedback delay and in the second
by one more output register, and the delay lines shrank by one entry each. The whole-design
synthesis had meanwhile moved the medium delay lines out of flip-flops (70,552 flops, 84% of the
device, without it), which gives the resources above.

| Run | Formats (FWD_UNSCALED) | Fmax seed 1 / 2 / 3 | LUT4 | FF | EBR | Change before it |
|---|---|---|---|---|---|---|
| A | 0 | 89.84 / 81.29 MHz | 9,410 | 6,161 | 30 | first complete design |
| B | 0 | 119.30 MHz / not kept | 10,277 | 21,140 | 34 | feedback and read registers |
| C | 8 | 137.29 / 123.33 MHz | 9,829 | 24,785 | 26 | four kernel memories, flop delays, half-even butterflies |
| D | 8 | 136.04 / 135.26 / 129.18 MHz | 9,424 | 24,160 | 26 | shared table, cleared read registers, narrower sums |
| E | 8 | 130.16 / 130.57 MHz | 9,412 | 24,160 | 26 | reset on the last-word flag |
| E' | 6 | 115.26 / 130.34 MHz | 9,603 | 24,160 | 26 | the new formats only |
| F | 6 | 136.91 / 138.12 MHz | 9,626 | 10,179 | 28 | differences over two cycles, delay lines in LUT and block RAM |

Run B's seed 2 result was not kept. Two netlists between the runs above were stopped before
routing because a newer one replaced them. No run here includes the rest of the design, so the
routing of the filter beside the tile engines and their DSP rows is unchecked, and hold times
were not looked at.
