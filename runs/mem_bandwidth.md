# Image write bandwidth with the packer's 64-word bursts

Run on 2026-12-21 with iverilog 13, by `tb/mem/run_tb.sh RUN_CYCLES=250000` and the
overrides named in the table (2 ms of mem_clk each).

## Cause

The bandwidth table of the memory specification and the unit testbench assumed image
writes of 256 and 128 words. The backprojector's packer (`rtl/bp/bp_packer.v`) sends
every block row of 128 pixels as one burst of QUAD = 64 words, each with its own
`START`, and a second burst 64 image rows lower, so every image write is 64 words. An
access costs n + 7 cycles, so a burst moves 64 words in 71 cycles (90.1%) instead of 256
in 263 (97.3%).

With the other clients' controller time unchanged (30.35% shipping, 53.74% upgrade), the
saturated image writer gets

    shipping: 500 MB/s x 69.65% x 64/71 = 313.9 MB/s   (was 339)
    upgrade:  500 MB/s x 46.26% x 64/71 = 208.5 MB/s   (was 225)

## Fix

The packer is unchanged. The testbench's image writer now sends mini images in the
packer's pattern (32 bursts of 64 words, each with a `START`, then an `END`), and
`PACKER_BURSTS=0` keeps the older mix for the page-end split. The specification's
bandwidth table, drain figures and wait bounds were recomputed from 71-cycle image
accesses.

## Figures

Computed in the specification:

| Figure | 256-word bursts | 64-word bursts |
|---|---|---|
| Saturated image writer, shipping | 339 MB/s | 313.9 MB/s |
| Saturated image writer, upgrade | 225 MB/s | 208.5 MB/s |
| Block drain, shipping (proc_clk cycles) | 8,700 | 9,394 |
| Block drain, upgrade | 13,100 | 14,146 |
| Drain stall, shipping (allowance 3.8%) | 2.4% | 2.8% |
| Drain stall, upgrade (allowance 7.6%) | 4.7% | 5.2% |
| Wait bounds: row, segment, image read, image write | 271, 1,507, 3,490, 4,014 | 271, 1,506, 3,488, 4,012 |

Measured by the testbench. The "before" runs use `PACKER_BURSTS=0`, which gives the
same figures as the bench before the change.

| Run | Data cycles | Image writes | Waits: row, segment, image read, image write | Row crossing fill | Drain at this rate |
|---|---|---|---|---|---|
| Upgrade (265 MB/s), before | 94.9% | 218.3 MB/s | 271, 1,016, 2,611, 3,944 | 365 | 13,507 |
| Upgrade (265 MB/s), after | 92.1% | 204.5 MB/s | 271, 1,016, 2,574, 3,752 | 365 | 14,419 |
| Upgrade, tCO 2.5 ns and 4.0 ns corners, after | 92.1% | 204.5 MB/s | same | 365 | 14,419 |
| Upgrade, memory reset at cycle 100,000, after | 91.6% | 254.4 MB/s (whole run) | 271, 908, 2,035, 2,436 | 365 | |
| Shipping, before | 94.8% | 330.8 MB/s | 271, 929, 2,030, 2,838 | 247 | 8,914 |
| Shipping, after | 90.6% | 309.9 MB/s | 271, 931, 2,021, 2,774 | 247 | 9,517 |

From the upgrade run after the change:

    image writes     102126     204.5   END to imgdone 4382
    image bursts 1595 of 64 words on average, a 32 KB block drain at this rate takes 160.2 us (14419 proc_clk cycles)
    SDRAM data cycles 230066 of 249667 (92.1%), refreshes 256, longest refresh gap 9768 ns
    PASS tb_mem

The bench's other clients carry 257.4 MB/s at the upgrade's load (the table's 252.4 MB/s
plus the `START` entries and the whole-page image reads), so its image writer gets a
little less than the computed 208.5 MB/s. Every run passed.

## Outcome

No target of the specification fails. The drain stays inside the architecture's
allowance (11,400 and 19,300 cycles per drain group) and the 21.0% stall budget, the
wait bounds move by at most two cycles, and the row crossing's peak is unchanged. The
margins are smaller: the upgrade's drain stall goes from 4.7% to 5.2% of lane cycles
against its 7.6% allowance.

## Not checked

The drain figures come from the average SDRAM share. The full-length top-level run that
prints the stall by cause was not run for this change, so the lane stall of a real drain
with the packer and the crossing is not measured here. The earlier cycle-level figure of
385 entries for the row crossing was not rerun. It assumed a 263-cycle blocking access,
and the longest one another client can now hold is 262 cycles.
