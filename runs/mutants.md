# Planted faults, first run

`python3 tools/mutants.py run --table tests/mutants.tsv --build build/mutants`,
2026-12-21 09:12 to 09:22 UTC, on the table as first committed. Each fault
was applied to a copy of the tree and the row's check run on the copy.

| Fault | File | Change | Check | Result |
|---|---|---|---|---|
| M01 | rtl/common/cdc_fifo.v | `&& released` to `\|\| released` in the reopen condition | tb/common/run.sh | caught: 3 failures |
| M02 | rtl/filter/filter_cmac.v | saturation value of the imaginary part loses its inversion | tb/filter/run.sh | caught: full case, 9 of 9 rows differ from the model |
| M03 | rtl/common/cdc_fifo.v | `wr_pending <= 1'b0` stuck at 1 | tb/common/run.sh | caught: 8 failures |
| M04 | rtl/seq/seq_top.v | area scan starts at 1, so area 0 is never used | tb/seq/run.sh | caught: 1 failure |
| M05 | constraints/fbp.lpf | `led[2]` moved to C2 in bank 7 | make pins | caught: bank and VCCIO |
| M06 | Makefile | packing for CABGA381 | make pack-netlist | caught: nextpnr finds no site W21 |

6 passed, 0 failed. The RTL faults were drawn from the units whose code
had settled by then; the backprojector, network unit and top-level
testbench were still changing and have no fault yet.
