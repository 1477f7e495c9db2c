# Backprojector, out-of-context timing

The backprojector was placed and routed alone at 120 MHz, a third above its
90 MHz proc_clk, first one engine and then the whole `bp_top` at the full
geometry (IMAGE 512, BLOCK 128, VIEWS 720, STORED 800). All runs are from
21 December 2026 with yosys 0.69 and nextpnr-ecp5 0.11.

    tb/bp/ooc.sh bp_engine|bp_top SEED

runs `synth_ecp5` and then

    nextpnr-ecp5 --85k --package CABGA554 --speed 8 --out-of-context --placer static \
        --json build/bp/bp_top.json --freq 120 --seed SEED \
        --report build/bp/bp_top_sSEED_report.json --detailed-timing-report \
        --log build/bp/bp_top_sSEED_pnr.log

and prints Fmax, utilization and the lane path from `tb/bp/ooc_report.py`.
The script fails when nextpnr misses the clock or the report lacks a
section. It was shown failing on a report file that does not exist.

## Results

Final netlist (run v7 below, `bp_top` at the full geometry):

| | Seed 1 | Seed 2 | Budget (architecture's table) |
|---|---|---|---|
| Fmax of clk | 141.7 MHz | 135.1 MHz | 120 MHz |
| TRELLIS_COMB (LUT4) | 22,243 of 83,640 | same | 31,000 engines, 800 scaler and packer |
| TRELLIS_FF | 32,344 of 83,640 | same | |
| DP16KD | 102 of 208 | same | 96 engines, 2 scaler and packer |
| MULT18X18D | 66 of 156 | same | 64 engines, 2 scaler |
| TRELLIS_RAMW | 88 | same | |

The 102 block RAMs are 64 row banks, 32 for the accumulators, 4 for the
trigonometric table (cos, sin and two for t0, which this unit holds) and 2
for the packer's row buffers. The 66 multipliers are the 64 lanes and the
scaler's two. The window calculation uses shifts and adds and no
multiplier.

One engine alone (`bp_engine`, 4,096 pixels, final RTL, seed 1): 157.2 MHz,
4,740 TRELLIS_COMB, 7,096 TRELLIS_FF, 24 DP16KD, 16 MULT18X18D. Its
critical path is a bank read into the bank output register:

    clk-to-q  4.26  4.26 Source lanes[0].lane.bank.mem.0.0.DOB2
    routing   1.80  6.07 Net lanes[0].lane.bank.mem.0.0_DOB17[20] (105,22) -> (116,21)
    logic     0.18  6.24 Source lanes[0].lane.bank.rd_data_LUT4_Z_18.F
    routing   0.12  6.36 Net lanes[0].lane.bank_rdata[20] (116,21) -> (116,21)

The first engine run (seed 1, before any of the changes below) gave
166.6 MHz, limited by the multiplier stage (6.00 ns, with 1.36 ns of route
from tile row 41 to the DSP in row 34).

## Lane path

The lane path runs from the bank read to the product in four register
stages. The figures are the worst arrival time over all 64 lanes at each
register, from the detailed timing reports of run v7 and of the engine
alone, each against the 8.33 ns period.

| Stage | bp_top, seed 1 | bp_top, seed 2 | Engine alone |
|---|---|---|---|
| bank read to bank output register | 5.80 ns | 5.80 ns | 4.44 ns |
| bank output register to difference register | 3.35 ns | 3.47 ns | 3.76 ns |
| difference register to multiplier input register | 3.62 ns | 4.05 ns | 2.05 ns |
| multiplier input register to product register | 7.05 ns | 7.07 ns | 5.93 ns |
| bank read to product, four cycles | 19.82 ns | 20.39 ns | 16.18 ns |

The worst multiplier stage is the critical path of `bp_top` on seed 1:

    clk-to-q  0.40  0.40 Source engines[0].engine.lanes[1].lane.diff_4_TRELLIS_FF_Q_12.Q
    routing   1.03  1.42 Net engines[0].engine.lanes[1].lane.diff_4[12] (100,56) -> (100,58)
    logic     3.07  4.49 Source engines[0].engine.lanes[1].lane.frac_4_MULT18X18D_B9.P15
    routing   2.57  7.05 Net engines[0].engine.lanes[1].lane.frac_4_MULT18X18D_B9_P9[15] (100,58) -> (83,83)

The multiplier is inferred without its own registers, so the route to the
DSP row and the route back are in the same stage as the multiplier. Here
the inter-row route of 25 tile rows is on the product side, from the DSP in
row 58 to the product register by the bank in row 83. The multiplier input
register sits beside the multiplier as intended, but nothing holds the
product register there. Using the DSP's own output register, or one more
fabric register after the product, would give that route a cycle of its
own. Neither was tried, because the stage meets 120 MHz with 1.3 ns to
spare.

## What was wrong, and the fix

The first full build routed very slowly and its placement estimate was
83.1 MHz. Yosys had merged the per-engine and per-lane copies of the issue
control despite their `keep` attribute, so one flip-flop drove the enables
of all 64 lanes. The copies are now placed as `TRELLIS_FF` cells
(`bp_hold`), which synthesis never merges. That cost about 4,800 flip-flops
and gave 102.6 MHz.

The critical path then moved to the window calculation. A trigonometric
table of 720 words spans more than one block RAM, and the 4.26 ns output of
the block RAM went through the select and then into a six-add chain for
(Q - 1) cos. We now form (Q - 1) cos as one subtraction (113.5 MHz), and
register the table output before any arithmetic (118.0 and 119.0 MHz on
seeds 1 and 2).

The last misses were in the segment loader. A change of generation fed the
end-of-view logic, whose events went to registers across the chip, and the
pair index fed four window comparisons in the same cycle as the bank write
enable. The generation input is registered, the group and slice events are
taken one cycle after the view ends, and pairs pass one register before the
window test. An extra register before each lane multiplier went in at the
same time.

| Run | Change | Seed | Fmax, MHz | Critical path |
|---|---|---|---|---|
| v1 | first build | 1 | 83.1 (placement estimate) | routing stopped after 9 min; one flip-flop drove the control of all 64 lanes |
| v2 | control copies placed as flip-flop cells | 1 | 102.6 | table read, select, (Q - 1) sin add chain, 9.75 ns |
| v3 | (Q - 1) cos as one subtraction, packer address over two cycles | 1 | 113.5 | table read, select, bx BLOCK cos, 8.81 ns |
| v4 | table output registered | 1 | 118.0 | generation compare to end-of-view events, 8.48 ns |
| v4 | | 2 | 119.0 | pair index to window test to bank write enable, 8.40 ns |
| v5 | loader changes, generation loaded into its register at reset | | none | synthesis stopped: a flip-flop with an asynchronous load cannot be legalized; the register now resets to zero |
| v6 | loader changes above, extra lane register before the multiplier | 2 | 128.4 | packer queue room to START payload enable, 7.79 ns |
| v6 | | 1 | none | routing stopped after 18 min with 70,286 arcs left |
| v7 | packer queue room registered, queue of 16 | 1 | 141.7 | lane multiplier to product register, 7.05 ns |
| v7 | | 2 | 135.1 | scaler shift to saturation compare, 7.40 ns (5.07 ns of it route) |

## Not met or not checked

- Only seeds 1 and 2 of the final netlist were run, out of context. These
  runs report no hold check, and the unit has not been placed
  inside the whole design, where the engines share the chip with the other
  units and their EBR rows are no longer the unit's alone.
- The engines are not floorplanned. The placer chose the EBR and DSP sites,
  and nothing yet ties an engine to the EBR row next to a DSP row.
- On seed 1 the v6 netlist did not finish routing in 18 minutes and was
  stopped. The v7 netlist routed in 5.5 minutes on the same seed.
- The budget's 31,000 LUTs are met with 22,243 TRELLIS_COMB for the whole
  unit. The flip-flop count (32,344) has no budget line. It grew by about
  4,800 when the copies of the control were kept apart (v1 to v2).
